# ==============================================================================
# settings_bad.mk
# Flow settings with a loose utilization and channel
# ==============================================================================
# Fails with: CORE_UTILIZATION is 0.55

export CORE_UTILIZATION := 0.55
export MACRO_HALO       := 1.08
export CHANNEL_MIN      := 12.0
export CHANNEL_MAX      := 20.0
export M7_RESERVED      := 0.3333
export SIGNAL_LAYERS    := M1-M7
