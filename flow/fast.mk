# ==============================================================================
# fast.mk
# Settings of the speed grade vse_tile_fast
# ==============================================================================

# Included by flow/settings.mk for REVISION=fast only. Every setting that is
# not named here is the base's: the outline, the pins, the macro plan, the M7
# reservation and the bump grid are those of vse_tile (Spec 11).

# The function of eco3, with the speed grade's RTL patch, in a patched copy
# of eco3's sources, and a patched copy of the constraints with clk at 833 ps
FAST_SRC                := build/$(TOP)_fast/src
export RTL_DIR          := $(FAST_SRC)/rtl
export FUNC_SDC         := $(FAST_SRC)/constraints/func.sdc
# The files that the copy's constraints name are found by reading the
# committed file that it was copied from
SDC_ORIGIN              := constraints/func.sdc

# Floorplan
# The west-edge pins are placed by their connections, so the speed grade's
# own netlist would move them. Every pin is copied from the base's floorplan.
PDN_INPUT               = $(BUILD)/2_pins.odb
export PIN_REFERENCE    := build/$(TOP)/2_floorplan.def

# Power grid
# The macros' full-load power scales with the access rate, 1.2 times the
# base's, and so does the SRAM views' own power at the workload
export MACRO_POWER_MW   := fakeram_256x128 3.6 fakeram7_64x256 2.4 fakeram_256x64 2.4 fakeregfile_128x64 2.4
export MACRO_VIEW_POWER_MW := fakeram_256x128 3.5 fakeram7_64x256 3.2 fakeram_256x64 3.4 fakeregfile_128x64 6.6

# With the base's mesh the sign-off drop read 2.43% at the centred bumps, and
# the base's worst bump offset (2.56% on VSS at the visited banks, R22) would
# read about 3.1%. The M8 rows over the bank row and the M9 columns over its
# width take the derivative's dense straps, the widest of the kit at the
# wide-metal spacing every 6 um (Spec 11.6).
PDN_SCRIPT              := flow/pdn_local.tcl
PDN_EXTRA_SETTINGS      := LOCAL_MESH LOCAL_MESH_AREA
export LOCAL_MESH       := 2.0 1.0 6.0
export LOCAL_MESH_AREA  := 70.0 90.0 230.0 138.0

# Clock trees
# Repair after the tree took out the placement buffer of query_valid, which
# left the port wired to logic, so those nets are held (R25)
CTS_INPUT               = $(BUILD)/6_ports.odb

# Clock balance
# Two early leaf groups of the first balanced layout had a driver that put
# them 27.5 and 28.0 ps before the latest leaf with hold kept at its margin,
# which the base's 3 ps margin inside the 30 ps target refused (R25). The
# balance's own estimate read within 0.2 ps of the final extraction there.
export CLOCK_SKEW_MARGIN := 1
