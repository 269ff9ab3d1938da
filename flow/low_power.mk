# ==============================================================================
# low_power.mk
# Settings of the low-power revision vse_tile_low_power
# ==============================================================================

# Included by flow/settings.mk for REVISION=low_power only. Every setting
# that is not named here is the base's: the outline, the pins, the macro
# plan, the power grid, the M7 reservation and the bump grid are those of
# vse_tile (Spec 12).

# The function of eco3, with the power patch, in a patched copy of eco3's
# sources. The constraints are the base's.
export RTL_DIR          := build/$(TOP)_low_power/src/rtl

# Floorplan
# The west-edge pins are placed by their connections, so the revision's own
# netlist would move them. Every pin is copied from the base's floorplan.
PDN_INPUT               = $(BUILD)/2_pins.odb
export PIN_REFERENCE    := build/$(TOP)/2_floorplan.def

# Clock trees
# Each macro clock pin loads its gate with 25 fF, so the gates of the macro
# clock pins take the widest gate cell before the tree is built (Spec 12.5)
CTS_INPUT               = $(BUILD)/6_gates.odb
export MACRO_GATE_CELL  := ICGx8DC_ASAP7_75t_R
export MACRO_GATE_COUNT := 29
