# ==============================================================================
# edit.tcl
# Change 1, pass count of new primary entries only
# ==============================================================================

# Each slot's pass count is enabled by a gate that reads the primary decode
# and the registered pass bit. The slot already forms push_vector (valid,
# pass and not visited) from the same registers, in the same polarity as that
# pass input. Moving the enable's pass input onto that term adds the visited
# condition with no new cell.

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# A register's value in each polarity: 1 for its inverted QN, 0 for an
# inverter's output on it
proc register_nets {flop} {
    set inverted [net_of $flop QN]
    set nets [dict create [$inverted getName] 1]
    foreach load [loads_of $inverted] {
        lassign $load inst pin
        if {[string match INVx* [cell_type $inst]]} {
            dict set nets [[net_of $inst Y] getName] 0
        }
    }
    return $nets
}

# Inputs of a cell, pin to net name
proc inputs_of {inst} {
    set inputs [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set inputs [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    return $inputs
}

# Whether a net reaches a cell's inputs through at most depth cells
proc reaches {net target depth} {
    foreach load [loads_of $net] {
        set inst [lindex $load 0]
        if {$inst eq $target} {
            return 1
        }
        if {$depth > 1 && ![string match SDF* [cell_type $inst]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
                    [reaches [$iterm getNet] $target [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Pass count enable
# ------------------------------------------------------------------------------

foreach slot {u_walker.u_slot0 u_walker.u_slot1} {
    set pass    [register_nets [find_cell "$slot.decision_pass\$_DFFE_PP_"]]
    set visited [register_nets [find_cell "$slot.decision_visited\$_DFFE_PP_"]]
    set valid   [register_nets [find_cell "$slot.decision_valid\$_DFF_P_"]]

    set counts {}
    for {set bit 0} {$bit < 6} {incr bit} {
        lappend counts [driver_of [net_of [find_cell "$slot.pass_count\[$bit\]\$_DFFE_PP_"] D]]
    }

    # The push_vector term is an AND of valid, pass and not visited, or an OR
    # of their complements, with nothing else on its inputs
    set term "NULL"
    foreach name [dict keys $pass] {
        foreach load [loads_of [[ord::get_db_block] findNet $name]] {
            set inst [lindex $load 0]
            set nets [dict values [inputs_of $inst]]
            set type [cell_type $inst]
            if {[llength $nets] != 3 || ![regexp {^(AND|OR)3x} $type -> kind]} continue
            set and_term [expr {$kind eq "AND"}]
            set literals {}
            dict for {net inverted} $valid {
                if {$inverted != $and_term} {
                    lappend literals $net
                }
            }
            dict for {net inverted} $pass {
                if {$inverted != $and_term} {
                    lappend literals $net
                }
            }
            dict for {net inverted} $visited {
                if {$inverted == $and_term} {
                    lappend literals $net
                }
            }
            set matched 0
            foreach net $nets {
                if {$net in $literals} {
                    incr matched
                }
            }
            if {$matched == 3} {
                set term      $inst
                set term_pass $name
            }
        }
    }
    if {$term eq "NULL"} {
        error "eco: $slot has no push_vector term on its decision registers"
    }

    # The enable gate reads the same pass net and reaches every count bit
    set enable "NULL"
    foreach load [loads_of [[ord::get_db_block] findNet $term_pass]] {
        lassign $load inst pin
        if {$inst eq $term} continue
        set all 1
        foreach count $counts {
            if {[[$inst getMaster] findMTerm Y] eq "NULL" || ![reaches [net_of $inst Y] $count 2]} {
                set all 0
            }
        }
        if {$all} {
            if {$enable ne "NULL"} {
                error "eco: $slot has two pass count enables, [$enable getName] and [$inst getName]"
            }
            set enable     $inst
            set enable_pin $pin
        }
    }
    if {$enable eq "NULL"} {
        error "eco: $slot has no gate that reads the pass bit and enables the pass count"
    }

    puts "eco: $slot pass count enable [$enable getName] ([cell_type $enable]), push_vector [$term getName] ([cell_type $term])"
    connect $enable $enable_pin [net_of $term Y]
}
