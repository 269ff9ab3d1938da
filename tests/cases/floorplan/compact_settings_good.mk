# ==============================================================================
# compact_settings_good.mk
# Compact overlay that meets the derivative's targets
# ==============================================================================

export CORE_UTILIZATION := 0.52
export CORE_SIZE        := 277.668 173.610
export MACRO_PLAN       := compact
