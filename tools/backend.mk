# ==============================================================================
# backend.mk
# laypnr options of the back-end stages
# ==============================================================================

# The tree builder spends skew on timing unless -max_skew bounds it. Its
# bound holds on estimated wires, and the routed tree read 3 to 5 ps more
# (32.9 ps against the 30 ps target in R10's first route), so it is 20 ps.
export CTS_OPTIONS  := -max_skew 20

# Hold repair pads ends that already meet the margin unless told otherwise,
# which took 1,866 buffers for 147 failing ends on global routes
export HOLD_OPTIONS := -hold_missed_only

# Four-state simulation of the scan shift testbench, given its files.
# $(1) scratch folder.
scan_shift_simulator = poppy sim --threads $(THREADS) --cache $(1)/cache --top scan_shift_tb

# Repair on extracted parasitics after the detailed route, which routes its
# own changes and takes back a round that leaves violations. Without
# -hold_missed_only its hold step put 1,159 buffers on 12 failing ends. A
# hold margin of 5 ps left one end at -2.8 ps in sign-off (R07), whose
# extraction reads a few ps below this one, so the margin is 10 ps.
export ROUTED_REPAIR = repair_routed_timing -setup_margin 0 -hold_margin 10 \
                       -hold_args {-hold_missed_only} \
                       -extract_args {-ext_model_file $(RCX_RULES)}
