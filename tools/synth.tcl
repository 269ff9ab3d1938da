# ==============================================================================
# synth.tcl
# gatesyn script for vse_tile at the slow corner
# ==============================================================================

set top      $::env(TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
set stages   $::env(SYNTH_STAGES)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# A proof outside the memory wrappers synthesizes with them as black boxes
set read_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend read_options -blackbox $module
    }
}

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$read_options $::env(RTL_FILES)

# Registers keep their names and their polarity, so that the scan swap finds
# every flop as a DFFHQN and sign-off pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(FUNC_SDC)

# Paths between registers are built 5% longer than the constraints' own
# derates, to leave room for the clock tree, hold buffers and routing.
set_layout_estimate -figures {derate 0.10}

# Instantiated clock gates stay, also those whose enable is constant
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $stages

report_results               > $reports/1_synth_results.txt
report_estimate              > $reports/1_synth_estimate.txt
report_cell_usage            > $reports/1_synth_cells.txt
report_checks -path_count 20 > $reports/1_synth_paths.txt

write_netlist $netlist
