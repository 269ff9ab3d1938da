.. ============================================================================
.. r09_clean_route.rst
.. First clean route and whole sign-off run
.. ============================================================================

=================================
R09 Clean Route and Sign-Off
=================================

Commit 1bb23fb routed the tile with no router violation, and the whole
sign-off run on that layout passed every check but ``drc``. The other checks
that the run lists as failed did so only on rows of ``signoff/pending`` under
which nothing failed any more. The verdict lines are in
``runs/signoff/r09_full_signoff.txt``, and the worst setup and hold paths in
``runs/signoff/r09_worst_paths.txt``.

Setup is met by 85.6 ps at the slow corner, on the input path from
``query_valid`` to ``u_intake.intake_idle``. Hold is met by 8.3 ps at the fast
corner, on a scan input in ``u_beam1``. The port registers of ``clk`` lie
within 14.2 ps of their mean arrival, and the static drop is 2.02% on VDD and
1.58% on VSS.

The deck found two markers of one rule that stock blocks do not have.

.. code-block:: text

   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
        the direction perpendicular to the M1 length' at (127.20, 80.86),
        (85.72, 159.70)

At the first, routed M1 of ``net3066`` runs over a pin of AO21x1 ``_69187_``
through its V0. At the second, the router's M1 patches on ``_32055_`` widen a
pin of OAI21x1 ``_62669_`` beside its V0. R07's single marker of the same rule
was of the same kind. The router does not know this rule, so the routing
stages now start at M2 and leave M1 to the cells' pins, as the stock platform
does (R10).

==============================  ============  ============
Figure                          R07           R09
==============================  ============  ============
Router violations               --            0
Setup, SS (ps)                  +96           +85.6
Hold, FF (ps)                   -2.85         +8.3
Ports without a buffer          150           0
Structure findings              12            0
V0.M1.AUX.3 markers             1             2
Cells                           --            45,089
Power, typical (mW)             141.18        141.26
==============================  ============  ============
