# ==============================================================================
# scan_stitch.tcl
# Scan chains and scan enable tree by location
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(PLACE_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(REPORTS)

# ------------------------------------------------------------------------------
# Netlist procedures
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Single input and single output, such as a buffer, an inverter or a tie
proc is_simple {inst} {
    if {[[$inst getMaster] isBlock] || [is_flop $inst]} {
        return 0
    }
    set inputs  0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs <= 1 && $outputs == 1}]
}

# Input port that a clock net comes from, through buffers and clock gates
proc clock_root {net} {
    set seen {}
    while {$net ne "NULL" && $net ni $seen} {
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            set clock [$inst findITerm A]
        }
        if {$clock eq "NULL" || [is_flop $inst]} {
            return ""
        }
        set net [$clock getNet]
    }
    return ""
}

# Removes an unloaded buffer, inverter or tie, and what fed only it
proc drop_unused {inst} {
    if {![is_simple $inst]} {
        return
    }
    set upstream "NULL"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
        } elseif {[$iterm isInputSignal]} {
            set upstream $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL"} {
        set driver [driver_of $upstream]
        if {$driver ne "NULL"} {
            drop_unused [$driver getInst]
        } elseif {![llength [$upstream getITerms]] && ![llength [$upstream getBTerms]]} {
            odb::dbNet_destroy $upstream
        }
    }
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc port_xy {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cell near a point, moved into the core; legalized later
proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set inst  [odb::dbInst_create $block $master $name]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set chains        $::env(SCAN_CHAINS)
set fabric_chain  [expr {$chains - 1}]
set core_chains   [expr {$chains - 1}]
set domains       [dict create clk {} hclk {}]
set synchronizers 0

foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set name [$inst getName]
    if {[regexp {(^|\.)u_sync[^.]*\.} $name]} {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            error "scan_stitch: synchronizer stage $name is a scan flop"
        }
        incr synchronizers
        continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "scan_stitch: $name ([[$inst getMaster] getName]) has no scan input"
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan_stitch: $name is clocked from '$root', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Flops are cut into strips of equal count from south to north, and each strip
# runs west to east or back, alternately. A chain takes two strips, so it
# starts and ends near the west edge, where its ports are.
proc serpentine {flops strips} {
    set flops [lsort -integer -index 2 $flops]
    set count [llength $flops]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last  [expr {($strip + 1) * $count / $strips - 1}]
        set row   [lsort -integer -index 1 [lrange $flops $first $last]]
        if {$strip % 2} {
            set row [lreverse $row]
        }
        lappend order {*}$row
    }
    return $order
}

# Core clock: chains 0 to 14, lengths within one flop
set core_flops [dict get $domains clk]
set core_order [serpentine $core_flops [expr {2 * $core_chains}]]
set count      [llength $core_order]
set bands      {}
for {set band 0} {$band < $core_chains} {incr band} {
    set first [expr {$band * $count / $core_chains}]
    set last  [expr {($band + 1) * $count / $core_chains - 1}]
    lappend bands [lrange $core_order $first $last]
}

# Bands go to the chains in the order of their ports from south to north
set port_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set y_in  [lindex [port_xy "scan_in\[$chain\]"] 1]
    set y_out [lindex [port_xy "scan_out\[$chain\]"] 1]
    lappend port_order [list $chain [expr {($y_in + $y_out) / 2}]]
}
set members [dict create]
foreach entry [lsort -real -index 1 $port_order] band $bands {
    dict set members [lindex $entry 0] $band
}

# Fabric clock: chain 15, two strips for every 300 flops
set fabric_flops [dict get $domains hclk]
set strips [expr {2 * max(1, [llength $fabric_flops] / 300)}]
dict set members $fabric_chain [serpentine $fabric_flops $strips]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# The RTL drives each scan output with a constant. That driver goes, and a
# buffer beside the port takes the last flop's output.
set out_buffer [$db findMaster $::env(SCAN_OUT_BUFFER)]
set chain_file [open $reports/6_stitch_chains.txt w]
puts $chain_file "# chain position instance clock"

for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [dict get $members $chain]
    if {![llength $flops]} {
        error "scan_stitch: chain $chain has no flops"
    }
    set clock [expr {$chain == $fabric_chain ? "hclk" : "clk"}]

    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach flop $flops {
        set inst [lindex $flop 0]
        attach [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        puts $chain_file "$chain $position [$inst getName] $clock"
        incr position
    }

    set output [port_net "scan_out\[$chain\]"]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            drop_unused $inst
        }
    }
    lassign [port_xy "scan_out\[$chain\]"] x y
    set buffer [new_cell $out_buffer "scan_out_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output

    puts [format "chain %2d: %4d flops on %s" $chain [llength $flops] $clock]
}
close $chain_file

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Earlier repair may have buffered scan_en, with buffers or pairs of
# inverters. Those cells go, and the enable pins are fed again from a tree of
# clusters of at most SCAN_EN_FANOUT pins, each driven from its centre.
set scan_en   [port_net scan_en]
set leaves    {}
set old_cells {}
set pending   [list $scan_en 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[is_simple $inst] && [regexp {^(BUF|INV)} $cell]} {
            lappend old_cells $inst
            set flip [string match INV* $cell]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {$inverted ^ $flip}]
                }
            }
        } else {
            if {$inverted} {
                error "scan_stitch: [$inst getName] gets scan_en inverted"
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            lappend leaves [list $iterm $x $y]
        }
    }
}
foreach leaf $leaves {
    [lindex $leaf 0] disconnect
}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# Recursive cuts across the longer side, into as few clusters as the limit
# allows
proc clusters {items limit} {
    set count [llength $items]
    if {$count <= $limit} {
        return [list $items]
    }
    set parts  [expr {($count + $limit - 1) / $limit}]
    set xs     [lmap item $items {lindex $item 1}]
    set ys     [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items  [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set cut    [expr {$count * ($parts / 2) / $parts}]
    return [concat [clusters [lrange $items 0 $cut-1] $limit] \
                   [clusters [lrange $items $cut end] $limit]]
}

set tree_buffer [$db findMaster $::env(SCAN_EN_BUFFER)]
set fanout      $::env(SCAN_EN_FANOUT)
set level       0
set loads       $leaves
set tree_cells  0
while {[llength $loads] > $fanout} {
    incr level
    set next {}
    set index 0
    foreach group [clusters $loads $fanout] {
        set x [expr {([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / [llength $group]}]
        set y [expr {([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]) / [llength $group]}]
        set name   "scan_en_buffer_${level}_$index"
        set buffer [new_cell $tree_buffer $name $x $y]
        set net    [odb::dbNet_create $block "scan_en_net_${level}_$index"]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend next [list [$buffer findITerm A] [expr {int($x)}] [expr {int($y)}]]
        incr index
        incr tree_cells
    }
    set loads $next
}
foreach item $loads {
    [lindex $item 0] connect $scan_en
}
puts [format "scan_en: %d pins, %d buffers in %d levels, %d old buffers removed" \
    [llength $leaves] $tree_cells $level [llength $old_cells]]

# ------------------------------------------------------------------------------
# Legalization and repair
# ------------------------------------------------------------------------------

global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

puts [format "stitch: %d chains, %d + %d flops, %d synchronizer flops left out" \
    $chains [llength $core_flops] [llength $fabric_flops] $synchronizers]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_mix stitch

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db      $::env(STAGE_ODB)
write_def     $::env(STAGE_DEF)
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_NETLIST)
