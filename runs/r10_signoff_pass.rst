.. ============================================================================
.. r10_signoff_pass.rst
.. Routing from M2, and the first passing sign-off
.. ============================================================================

=================================
R10 Routing from M2 and Sign-Off
=================================

With the routing stages starting at M2 (commit 6f01b8d), the detailed route
closed with no violation and no M1 wire, and the whole sign-off run on the
layout that commit f7a036c builds gave SIGNOFF PASS: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The
verdict lines are in ``runs/signoff/r10_full_signoff.txt`` and the worst
paths in ``runs/signoff/r10_worst_paths.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 218 s
   PASS  drc          3 of 3 items passed, 852 s
   SIGNOFF PASS vse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The detailed route stage also fell from 517 s to 75 s, since M1 pin access no
longer competed with routed wire.

A tighter bound for the tree builder was tried on the way. At 20 ps in place
of 30 ps the routed tree of ``clk`` read 36.1 ps of skew and 412.7 ps of
insertion at the slow corner, against 32.9 ps and 374.2 ps, so the bound went
back to 30 ps. A third try routed the 566 clock nets first in the detailed
route, and gave the same 32.9 ps, so the gap lies between the tree builder's
wire estimate (22.8 ps) and extraction, not in the routing. The skew stays
2.9 ps over the 30 ps of Spec 8.9, and ``make check-final`` lists it. The sign-off window for port registers is met
with 17.1 ps.

=================================  ============  ============
Figure                             R09           R10
=================================  ============  ============
V0.M1.AUX.3 markers                2             0
Routed M1 wire (um)                966           0
Setup, SS (ps)                     +85.6         +92.3
Hold, FF (ps)                      +8.3          +8.0
Static drop VDD / VSS              2.02%, 1.58%  2.02%, 1.57%
Placed setup, global routes (ps)   +26.9         +26.9
Skew of clk, SS (ps)               28.6          32.9
Insertion of clk, SS (ps)          372.5         374.2
SLVT share                         4.1%          4.2%
Delay cells                        2,161         2,122
Cells                              45,089        45,122
Power, typical (mW)                141.26        141.39
Detailed route stage (s)           517           75
=================================  ============  ============

The project's own checks ran on this layout: the scan shift passed through
all 16 chains and its self-test caught a cut chain, the floorplan and size
checks passed, and the four-state reset check passed. ``check_final`` failed
only on the skew above.
