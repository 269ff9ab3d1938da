# ==============================================================================
# cts.tcl
# Clock trees, macro clock check and timing repair
# ==============================================================================

read_db $::env(STITCH_ODB)

set block   [ord::get_db_block]
set reports $::env(REPORTS)

# ------------------------------------------------------------------------------
# Corners and constraints
# ------------------------------------------------------------------------------

# The macros have a typical view only, which serves both corners
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

# Repair sees the shift paths too. scan_en and test_mode are freed from their
# functional case analysis, so that hold is mended on every scan input.
proc read_constraints {} {
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
}
read_constraints

source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set_dont_use $::env(DONT_USE)

# The delay cells are barred for synthesis but serve hold repair, where each
# takes the place of two or three buffers
unset_dont_use $::env(HOLD_CELLS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Sign-off asks for a buffer at every port that switches, and placement left
# many ports wired straight to logic or registers. The cell is named, since
# the smallest usable buffer is now a delay cell.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Delay cells abutting one another left M1 corner spacing markers that the
# router could not clear, all on nets between them (R08). A free site on
# each side gives their pins room.
set_placement_padding -masters $::env(HOLD_CELLS) -left 1 -right 1
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The macro clock pins stay on the clock nets, so the tree builder takes them
# as leaves beside the registers and balances them to the same latency.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_OPTIONS)

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# A small clock can be left without a tree, so its port would still drive
# register or macro clock pins directly
foreach clock $::env(CLOCK_PORTS) {
    set net [[$block findBTerm $clock] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
            incr direct
        }
    }
    if {$direct} {
        insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) \
            -buffer_name ${clock}_root_buffer -net_name ${clock}_root
        puts "cts: $clock drove $direct clock pins directly and gets a root buffer"
    }
}

# ------------------------------------------------------------------------------
# Timing before repair
# ------------------------------------------------------------------------------

# The port delays now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
foreach corner {slow fast} {
    puts [format "cts: before repair, %s setup %.1f hold %.1f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Registers that launch into a macro's inputs, through its input logic
proc launching_flops {macro} {
    set flops   {}
    set seen    [dict create]
    set pending {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[is_flop $inst]} {
            lappend flops $inst
        } elseif {![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $flops
}

# Mean of early and late arrival of the rising clock at a pin, slow corner
proc arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc clock_of {pin} {
    return [lsort [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]]
}

# Each macro clock pin is held to the mean arrival of the registers that
# launch into the macro on the same clock. A late pin costs hold buffers on
# every input of the macro, so a miss beyond the tolerance stops the stage.
set table  [open $reports/7_cts_macro_clocks.txt w]
set misses 0
puts $table [format "%-36s %-5s %9s %9s %8s %6s" macro pin arrival target offset flops]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set launching [launching_flops $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
        set pin   [[$iterm getMTerm] getName]
        set clock [clock_of "[$inst getName]/$pin"]
        set total 0.0
        set count 0
        foreach flop $launching {
            if {[clock_of "[$flop getName]/CLK"] eq $clock} {
                set total [expr {$total + [arrival "[$flop getName]/CLK"]}]
                incr count
            }
        }
        if {!$count} {
            error "cts: no register launches into [$inst getName] on the clock of $pin"
        }
        set target  [expr {$total / $count}]
        set arrives [arrival "[$inst getName]/$pin"]
        set offset  [expr {$arrives - $target}]
        if {abs($offset) > $::env(MACRO_CLOCK_TOLERANCE)} {
            incr misses
        }
        puts $table [format "%-36s %-5s %9.1f %9.1f %8.1f %6d" [$inst getName] $pin $arrives $target $offset $count]
    }
}
close $table
if {$misses} {
    error "cts: $misses macro clock pins arrive over $::env(MACRO_CLOCK_TOLERANCE) ps from their launching registers, see $reports/7_cts_macro_clocks.txt"
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_OPTIONS)

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "cts: after repair, %s setup %.1f hold %.1f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 10 \
        -fields {slew capacitance fanout} -format full_clock_expanded > $reports/7_cts_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 \
        -fields {slew capacitance fanout} -format full_clock_expanded > $reports/7_cts_hold_$corner.txt
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area

set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(TAP_CELL)} {
        incr cells
    }
}
puts "cts: $cells cells"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db      $::env(STAGE_ODB)
write_def     $::env(STAGE_DEF)
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_NETLIST)
