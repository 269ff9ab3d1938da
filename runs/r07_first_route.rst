.. ============================================================================
.. r07_first_route.rst
.. First routed layout and whole sign-off run
.. ============================================================================

==============================
R07 First Route and Sign-Off
==============================

The back-end stages of commit fd901bf took the placement of R06 through scan
stitching (16 chains, 8,738 flops), clock trees, repair, routing and the GDS
merge. The whole sign-off run on that layout failed. Its verdict lines are in
``runs/signoff/r07_full_signoff.txt``.

Setup slack at the slow corner was +96 ps, and hold missed by 2.8 ps on one
scan input at the fast corner. 150 ports had no buffer, and structure, drc
and record failed. A later route left one M1 corner spacing violation, with
+45.2 ps setup and +5.7 ps hold after extraction; it was not signed off.
