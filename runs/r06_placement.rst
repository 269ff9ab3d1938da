.. ============================================================================
.. r06_placement.rst
.. Global placement after the scan change
.. ============================================================================

=========================
R06 Placement Repeated
=========================

Global placement of commit ecaa5f8, with scan flops, clock gates, 5% OCV and
30 ps setup uncertainty at the slow corner, gave these figures.

.. code-block:: text

   [INFO DPL-0009] Utilization: 48.3%
   worst slack max 41.8                  (wires from the placement)
   worst slack max 30.2                  (wires from the global routes)
   tns max 0.0
   [INFO GRT-9010] 595 gcell edges exceed the adjusted capacity by 638 tracks; all have free tracks.

The worst path now runs through the beam insertion of ``u_beam1``, a chain
of about 15 AND-OR cells from ``u_walker.u_slot1.insert_id``. The squarer
path of R02 is no longer among the worst.

The table below compares the two placements.

=========================  ==========  ===========
Figure                     R02         R06
=========================  ==========  ===========
Placed cells               37,580      41,400
WNS, global routes         +11.5 ps    +30.2 ps
TNS                        0           0
Overflow, tracks           173         638
=========================  ==========  ===========

R06 counts the placed cells without the taps, and the count of R02 was read
from its placement log without a breakdown. The overflow grew between the two
runs, whose RTL differs in the scan's second row queue and extractor. It is
spread over 595 edges with free tracks beside each, and the tightest spot is 110% of what
detailed routing can fill on 0.2% of the die, so the route stage is judged on
its own global route after the clock tree.
