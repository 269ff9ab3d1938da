# ==============================================================================
# compact_settings_bad.mk
# Compact overlay that keeps the base's utilization
# ==============================================================================
# Fails with: CORE_UTILIZATION is 0.46, not 0.52

export CORE_SIZE        := 277.668 173.610
export MACRO_PLAN       := compact
