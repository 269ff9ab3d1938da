.. ============================================================================
.. r40_sweep_eco.rst
.. Bump sweeps of eco3 and eco4
.. ============================================================================

==================================
R40 Bump Sweeps of Eco3 and Eco4
==================================

Eco3 and eco4 share the base's mesh and feed points, and their sign-off so
far judged the drop with the bumps centred only. Their bump sweeps,
``make REVISION=eco3 bump-sweep`` and then ``make REVISION=eco4 bump-sweep``,
ran in the working copy on their layouts of 95ffb80, which equal those of
R37 byte for byte, from 21:31 to 22:10 on 2026-12-25, eight offsets at a
time with nothing else running. Each is the sign-off command's ir check at
the 16 alignments of the bump grid, VSS keeping its half-pitch offset.

.. code-block:: text

   eco3  worst VDD: 2.296% at x000.0_y025.0, u_filter.u_visited1_2.u_mem (202.3, 114.1)
   eco3  worst VSS: 2.554% at x012.5_y025.0, u_filter.u_visited1_2.u_mem (202.3, 113.8)
   eco3  0 of 16 offsets over 3%
   eco4  worst VDD: 2.296% at x000.0_y025.0, u_filter.u_visited1_2.u_mem (202.3, 114.1)
   eco4  worst VSS: 2.553% at x012.5_y025.0, u_filter.u_visited1_2.u_mem (202.3, 113.8)
   eco4  0 of 16 offsets over 3%

Both follow the base (2.30% and 2.56%, R38) within 0.01 point, at the same
offsets and the same bank. The sweep is now one of the project checks of
eco3's and eco4's sign-off (``DERIVATIVE_CHECKS`` in the Makefile), as it is
of every other layout. Their whole sign-off was not run again with it; their
R37 runs and these sweeps together cover every check that it now holds.

CI passed on a clean clone of 2cea3eb, which adds this record and the
sweep to the Makefile's checks, with an empty ``HOME`` in 516 s, with nothing
beside it.
