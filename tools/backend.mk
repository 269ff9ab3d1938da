# ==============================================================================
# backend.mk
# laypnr options of the back-end stages
# ==============================================================================

# The tree builder spends skew on timing unless -max_skew bounds it. The
# bound in ps keeps the port registers inside sign-off's 30 ps window. A
# bound of 20 ps gave a deeper tree with more skew once routed (36.1 ps and
# 412.7 ps of insertion in R10, against 32.9 and 374.2 at 30 ps), because
# lone leaves on their own buffer still arrive early.
export CTS_OPTIONS  := -max_skew 30

# At 30 ps the extracted trees of eco4 and the speed grade came to 41.6 and
# 34.8 ps, with the AXI port's read data registers early in groups too large
# for any leaf driver to slow. A bound of 20 ps gave 27.0 and 27.1 ps. On the
# base it gave 26.2 ps but an insertion delay of 443.8 ps, so the base keeps
# 30 ps (R37).
ifneq ($(filter eco4 fast,$(REVISION)),)
export CTS_OPTIONS  := -max_skew 20
endif

# Hold repair pads ends that already meet the margin unless told otherwise,
# which took 1,866 buffers for 147 failing ends on global routes
export HOLD_OPTIONS := -hold_missed_only

# Four-state simulation of the scan shift testbench, given its files.
# $(1) scratch folder.
scan_shift_simulator = poppy sim --threads $(THREADS) --cache $(1)/cache --top scan_shift_tb

# Four-state simulation of the reset bench on a netlist, given its files.
# $(1) scratch folder.
xcheck_netlist_simulator = poppy sim --threads $(THREADS) --cache $(1)/cache --top vse_reset_xcheck_tb

# Repair on extracted parasitics after the detailed route, which routes its
# own changes and takes back a round that leaves violations. Without
# -hold_missed_only its hold step put 1,159 buffers on 12 failing ends. A
# hold margin of 5 ps left one end at -2.8 ps in sign-off (R07), whose
# extraction reads a few ps below this one, so the margin is 10 ps.
export ROUTED_REPAIR = repair_routed_timing -setup_margin 0 -hold_margin 10 \
                       -hold_args {-hold_missed_only} \
                       -extract_args {-ext_model_file $(RCX_RULES)}
