# ==============================================================================
# settings_good.mk
# Flow settings that meet the floorplan targets
# ==============================================================================

export CORE_UTILIZATION := 0.46
export MACRO_HALO       := 1.08
export CHANNEL_MIN      := 15.0
export CHANNEL_MAX      := 20.0
export M7_RESERVED      := 0.3333
export SIGNAL_LAYERS    := M1-M7
