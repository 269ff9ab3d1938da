# ==============================================================================
# clock_balance.tcl
# Leaf driver sizing against the extracted clock skew
# ==============================================================================

read_db $::env(MEND_ODB)

set block   [ord::get_db_block]
set reports $::env(REPORTS)

set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)

# ------------------------------------------------------------------------------
# Corners, constraints and parasitics
# ------------------------------------------------------------------------------

set corners {slow fast}
define_corners {*}$corners
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics reach both corners only through a SPEF, as in the
# final stage
source $::env(RC_SCRIPT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/9_balance_start.spef
foreach corner $corners {
    read_spef -corner $corner $reports/9_balance_start.spef
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Register and macro clock pins by their clock, as the final stage reports them
proc clock_leaves {} {
    set leaves [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set clocks [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
            if {[llength $clocks] != 1} {
                error "clock_balance: $pin is reached by [llength $clocks] clocks"
            }
            dict lappend leaves [lindex $clocks 0] $iterm
        }
    }
    return $leaves
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 [get_pins [pin_name $iterm]]}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_balance: no rising clock arrival at [pin_name $iterm]"
    }
    return $late
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Earliest, latest and mean arrival of some leaves at a corner
proc spread {iterms corner} {
    set values [lmap iterm $iterms {arrival $iterm $corner}]
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

# The net on the clock input of a buffer or a clock gate
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
            return [$iterm getNet]
        }
    }
    error "clock_balance: [$inst getName] has no clock input"
}

# The leaf of latest arrival at a corner
proc latest_leaf {iterms corner} {
    set latest ""
    foreach iterm $iterms {
        set value [arrival $iterm $corner]
        if {$latest eq "" || $value > $best} {
            set latest $iterm
            set best   $value
        }
    }
    return $latest
}

proc worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set slew [get_property [get_pins [pin_name $iterm]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

proc width_of {name} {
    return [[[ord::get_db] findMaster $name] getWidth]
}

# ------------------------------------------------------------------------------
# Leaf groups
# ------------------------------------------------------------------------------

# The tree builder balances on its own wire estimate, and after extraction a
# few small leaf groups on a lightly loaded buffer arrive well before the
# rest (two flops of u_scan.load_write 33 ps before the latest beam register
# in R10). Each group that starts before the skew window gets a weaker or a
# delay cell as its driver, chosen on the extracted tree, of no greater width,
# so that it stays in place and only the driver's two nets are routed again.
# Where the clock stays over the window, the group that holds its latest leaf
# gets a faster cell in the same way.
set target    $::env(CLOCK_SKEW_TARGET)
set margin    $::env(CLOCK_SKEW_MARGIN)
set slew_cap  $::env(CLOCK_SLEW_LIMIT)
set rounds    4
set report    [open $reports/9_balance.txt w]
set changed   {}

# A change must keep setup and hold above their repair margins, or above
# the start's slack where that is already lower
set setup_floor [expr {min([worst_slack -max -corner slow], $::env(SETUP_MARGIN))}]
set hold_floor  [expr {min([worst_slack -min -corner fast], $::env(HOLD_MARGIN))}]
puts $report [format "start setup %.1f ps slow, hold %.1f ps fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

set leaves [clock_leaves]
foreach clock [dict keys $leaves] {
    set groups [dict create]
    foreach iterm [dict get $leaves $clock] {
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL"} {
            dict lappend groups [$driver getName] $iterm
        }
    }

    foreach corner $corners {
        lassign [spread [dict get $leaves $clock] $corner] first($corner) last($corner) mean($corner)
        set floor($corner) [expr {$last($corner) - $target + $margin}]
        puts $report [format "%-5s %-5s before  earliest %6.1f  latest %6.1f  mean %6.1f  skew %5.1f ps" \
            $clock $corner $first($corner) $last($corner) $mean($corner) [expr {$last($corner) - $first($corner)}]]
    }

    dict for {name iterms} $groups {
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
            set lists [list $::env(BALANCE_BUFFERS) $::env(BALANCE_SLOW_BUFFERS)]
        } elseif {[string match ICG* $master]} {
            set lists [list $::env(BALANCE_GATES)]
        } else {
            continue
        }

        set early 0
        foreach corner $corners {
            lassign [spread $iterms $corner] low($corner) high($corner) middle($corner)
            if {$low($corner) < $floor($corner)} {
                set early 1
            }
        }
        if {!$early} continue

        # Fitting cells, scored by the group's distance from the clock's mean.
        # A buffer's second list, of larger buffers, is tried only where no
        # cell of the first fits, so that each choice of the first stands.
        set best    $master
        set score   ""
        foreach candidates $lists {
            foreach candidate $candidates {
                if {$candidate eq $master || [width_of $candidate] > [width_of $master]} continue
                replace_cell [get_cells $name] $candidate
                set fits [expr {[worst_slew $iterms] <= $slew_cap
                                && [worst_slack -max -corner slow] >= $setup_floor
                                && [worst_slack -min -corner fast] >= $hold_floor}]
                foreach corner $corners {
                    lassign [spread $iterms $corner] low_new high_new middle_new
                    if {$low_new < $floor($corner) || $high_new > $last($corner)} {
                        set fits 0
                    }
                    if {$corner eq "slow"} {
                        set distance [expr {abs($middle_new - $mean(slow))}]
                    }
                }
                if {$fits && ($score eq "" || $distance < $score)} {
                    set best  $candidate
                    set score $distance
                }
            }
            if {$best ne $master} break
        }
        replace_cell [get_cells $name] $best

        set line [format "%-5s %-28s %4d leaves  %6.1f to %6.1f ps slow  %-24s -> %s" $clock $name \
            [llength $iterms] $low(slow) $high(slow) $master $best]
        if {$best ne $master} {
            lassign [spread $iterms slow] low_new high_new middle_new
            append line [format "  now %6.1f to %6.1f ps" $low_new $high_new]
            lappend changed $inst
        } else {
            append line "  no cell fits"
        }
        puts $report $line
        puts "clock_balance: $line"
    }

    # Late groups. Where the clock is still over the target less the margin,
    # the group that holds its latest leaf gets a faster driver of no greater
    # width, chosen for the lowest latest arrival of the clock. The change
    # must keep the slew and the repair margins, and may not move any leaf of
    # the group before the clock's earliest, so the skew only falls. Each
    # round takes the next latest group, until one changes nothing.
    for {set round 0} {$round < $rounds} {incr round} {
        set all  [dict get $leaves $clock]
        set over ""
        foreach corner $corners {
            lassign [spread $all $corner] first($corner) last($corner) mean($corner)
            if {$last($corner) - $first($corner) > $target - $margin && $over eq ""} {
                set over $corner
            }
        }
        if {$over eq ""} break

        set name [[driver_of [[latest_leaf $all $over] getNet]] getName]
        set iterms [dict get $groups $name]
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
            set candidates $::env(BALANCE_LATE_BUFFERS)
        } elseif {[string match ICG* $master]} {
            set candidates $::env(BALANCE_GATES)
        } else {
            puts $report "$clock $name holds the latest leaf and is no buffer or clock gate"
            break
        }

        # The leaves of the groups whose drivers share this driver's input
        # net move with a change of its load, the others stay as they are
        set input [clock_input $inst]
        set siblings {}
        dict for {other other_iterms} $groups {
            if {$other ne $name && [clock_input [$block findInst $other]] eq $input} {
                lappend siblings {*}$other_iterms
            }
        }
        set others {}
        foreach iterm $all {
            if {[lsearch -exact $iterms $iterm] < 0 && [lsearch -exact $siblings $iterm] < 0} {
                lappend others $iterm
            }
        }
        foreach corner $corners {
            set rest($corner) [lindex [spread $others $corner] 1]
            lassign [spread $iterms $corner] low($corner) high($corner) middle($corner)
        }

        set best    $master
        set score   [list $last($over) 0.0]
        foreach candidate $candidates {
            if {$candidate eq $master || [width_of $candidate] > [width_of $master]} continue
            replace_cell [get_cells $name] $candidate
            set fits [expr {[worst_slew $iterms] <= $slew_cap
                            && [worst_slack -max -corner slow] >= $setup_floor
                            && [worst_slack -min -corner fast] >= $hold_floor}]
            foreach corner $corners {
                lassign [spread $iterms $corner] low_new high_new middle_new
                set latest($corner) [expr {max($rest($corner), $high_new)}]
                if {[llength $siblings]} {
                    set latest($corner) [expr {max($latest($corner), [lindex [spread $siblings $corner] 1])}]
                }
                if {$low_new < $first($corner) || $latest($corner) > $last($corner)} {
                    set fits 0
                }
                if {$corner eq $over} {
                    set distance [expr {abs($middle_new - $mean($over))}]
                }
            }
            set value [list [format %.1f $latest($over)] $distance]
            if {$fits && $latest($over) < $last($over) - 0.05
                && ([lindex $value 0] < [lindex $score 0]
                    || ([lindex $value 0] == [lindex $score 0] && $distance < [lindex $score 1]))} {
                set best  $candidate
                set score $value
            }
        }
        replace_cell [get_cells $name] $best

        # The whole clock must show the gain, or the change is taken back
        if {$best ne $master} {
            lassign [spread $all $over] first_new last_new
            if {$last_new - $first_new >= $last($over) - $first($over)} {
                replace_cell [get_cells $name] $master
                set best $master
            }
        }

        set line [format "%-5s %-28s %4d leaves  %6.1f to %6.1f ps slow  %-24s -> %s" $clock $name \
            [llength $iterms] $low(slow) $high(slow) $master $best]
        if {$best eq $master} {
            append line "  latest, no faster cell fits"
            puts $report $line
            puts "clock_balance: $line"
            break
        }
        lassign [spread $iterms slow] low_new high_new middle_new
        append line [format "  now %6.1f to %6.1f ps (latest)" $low_new $high_new]
        lappend changed $inst
        puts $report $line
        puts "clock_balance: $line"
    }

    foreach corner $corners {
        lassign [spread [dict get $leaves $clock] $corner] low_new high_new middle_new
        puts $report [format "%-5s %-5s after   earliest %6.1f  latest %6.1f  mean %6.1f  skew %5.1f ps (estimate)" \
            $clock $corner $low_new $high_new $middle_new [expr {$high_new - $low_new}]]
    }
}

# ------------------------------------------------------------------------------
# Routing of the changed drivers
# ------------------------------------------------------------------------------

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique $nets]
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report [format "end setup %.1f ps slow, hold %.1f ps fast (estimate)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
puts $report "[llength $changed] drivers changed, [llength $nets] nets routed again"
close $report
puts "clock_balance: [llength $changed] drivers changed, [llength $nets] nets routed again"

if {[llength $nets]} {
    detailed_route -output_drc $reports/9_balance_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
}

detailed_route -check_only -output_drc $reports/9_balance_drc.rpt
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/9_balance_drc.rpt]]]

write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

if {$violations} {
    error "clock_balance: $violations router markers, see $reports/9_balance_drc.rpt"
}
