.. ============================================================================
.. r01_trial_synthesis.rst
.. First synthesis and the lane count
.. ============================================================================

=====================================
R01 First Synthesis and Lane Count
=====================================

The first synthesis of the full RTL (commit bff00c8) gave 34,484 cells and
21 macros at 32 lanes, with 7,764 registers and 4.3% SLVT cells. The same RTL
at 16 lanes gave 31,120 cells. The specification estimates about 50,000
placed cells and accepts 16 to 32 lanes, so 32 lanes come nearest and
``LANES`` stays at 32.

The table below gives the two builds.

=====  ========  ===========================
Lanes  Cells     Cycles per distance
=====  ========  ===========================
32     34,484    4
16     31,120    8
=====  ========  ===========================

The logs of this run were not kept. R04 repeats the comparison on a later
commit with its report lines.
