# ==============================================================================
# final.tcl
# Final database, netlist, parasitics and timing reports
# ==============================================================================

read_db $::env(ROUTE_ODB)

set block   [ord::get_db_block]
set reports $::env(REPORTS)

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF for
# sign-off are written first
write_db  $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(FINAL_NETLIST)

# ------------------------------------------------------------------------------
# Corners and constraints
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

# Functional mode as sign-off reads it, with the case analysis in force
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# One set of rules serves both corners. Each corner reads the file on its
# own, since a single read left fast-corner hold a few ps off.
source $::env(RC_SCRIPT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set summary [open $reports/final_summary.txt w]
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    puts $summary [format "%-5s setup %8.1f ps   hold %8.1f ps" $corner $setup $hold]
    puts [format "final: %s setup %.1f hold %.1f" $corner $setup $hold]

    report_checks -path_delay max -corner $corner -group_path_count 20 \
        -fields {slew capacitance fanout} -format full_clock_expanded > $reports/final_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 20 \
        -fields {slew capacitance fanout} -format full_clock_expanded > $reports/final_hold_$corner.txt
    report_checks -path_delay max -corner $corner -group_path_count 200 -format end \
        > $reports/final_setup_ends_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 200 -format end \
        > $reports/final_hold_ends_$corner.txt
}
close $summary

report_tns -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# Rising clock arrival, early and late, at every register and macro clock pin.
# Clock gates are branch points of the tree, not leaves.
proc clock_leaves {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

set leaves [open $reports/final_clock_leaves.txt w]
puts $leaves [format "%-5s %-5s %9s %9s  %s" clock corner early late pin]
foreach pin [clock_leaves] {
    set clocks [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        error "final: $pin is reached by [llength $clocks] clocks"
    }
    foreach corner {slow fast} {
        with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins $pin]}
        if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "final: no rising clock arrival at $pin"
        }
        puts $leaves [format "%-5s %-5s %9.1f %9.1f  %s" $clocks $corner $early $late $pin]
    }
}
close $leaves

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Standard cells by threshold flavor, taps and fill left out
set flavors [dict create R 0 L 0 SL 0]
set cells   0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $::env(PHYSICAL_CELLS)} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        dict incr flavors $flavor
    }
    incr cells
}
puts [format "final: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL] \
    [expr {100.0 * [dict get $flavors SL] / $cells}]]
