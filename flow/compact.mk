# ==============================================================================
# compact.mk
# Settings of the compact derivative, vse_tile_compact
# ==============================================================================

# Included by flow/settings.mk for REVISION=compact only. Every setting that
# is not named here is the base's.

# The function of eco3: its patched copy of the RTL, synthesized afresh
export RTL_DIR          := build/$(TOP)_eco3/src/rtl

# Core outline in um, from the frozen netlist's 25,050 um2 of cells and
# macros at 52% and 1.6:1, snapped to whole sites and rows (Spec 10.2)
export CORE_UTILIZATION := 0.52
export CORE_SIZE        := 277.668 173.610
export MACRO_PLAN       := compact

# Height between the bitmaps and the banks and queues above them, which the
# wires that pass under the banks need (Spec 10.3)
export SOUTH_GAP        := 11.88

# The global route of the first compact floorplans overflowed M4 at the
# north mouth of a bitmap channel 18.25 um wide, so the channels take the
# widest width of Spec 8.2
export CHANNEL_MIN      := 20.0

# Placement
# The band under the queues and the first five banks, which stand higher
# than the base's
export PLACE_BLOCKAGES  := 83.75 88.32 229.81 98.28

# Power grid
# Sign-off read a drop of 5.0% at the visited banks by the east edge with the
# base's mesh, which has 15 bumps for each rail here. The widest M8 and M9
# straps at the wide-metal spacing, every 6 um, bring the estimate to 2.5%
# (Spec 10.4).
export SUPPLY_MESH      := 2.0 1.0 6.0
