# ==============================================================================
# eco.tcl
# Late change on the routed database
# ==============================================================================

read_db $::env(START_ODB)

set block   [ord::get_db_block]
set reports $::env(REPORTS)
set stage   $::env(STAGE)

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

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)

proc report_slack {when} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s setup %.1f hold %.1f" $when $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# ------------------------------------------------------------------------------
# Netlist procedures for the edit scripts
# ------------------------------------------------------------------------------

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc net_of {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net {required 1}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    if {$required} {
        error "eco: net [$net getName] has no driving cell"
    }
    return "NULL"
}

# Cells with an input on a net, as {cell pin} pairs
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

proc cell_type {inst} {
    return [[$inst getMaster] getName]
}

proc connect {inst pin net} {
    set iterm [pin_of $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    puts "eco: [$inst getName]/$pin to [$net getName]"
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    return $net
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [cell_type $inst]]
}

# A net of the start netlist, checked against the driving cell that its
# name was chosen for and against registers in its fan-in, so that an
# edit never lands on a net that has taken another function
proc expect_net {name driver registers} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    set inst [driver_of $net]
    if {![string match $driver* [cell_type $inst]]} {
        error "eco: $name is driven by a [cell_type $inst], not a $driver"
    }
    set found [fan_in_registers $net 4]
    foreach register $registers {
        if {$register ni $found} {
            error "eco: $name does not read $register"
        }
    }
    return $net
}

# Registers within depth cells upstream of a net
proc fan_in_registers {net depth} {
    set registers {}
    set inst [driver_of $net 0]
    if {$inst eq "NULL"} {
        return {}
    }
    if {[string match *DFF* [cell_type $inst]] || [string match SDF* [cell_type $inst]]} {
        return [list [string map {\\ {}} [$inst getName]]]
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend registers {*}[fan_in_registers [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $registers]
}

# Every copy of a net made by buffers and inverters, net to inversion
proc copies_of {net} {
    set copies  [dict create [$net getName] 0]
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach load [loads_of $net] {
            set inst [lindex $load 0]
            if {![is_repeater $inst]} continue
            set output [net_of $inst Y]
            set flip [expr {$inverted ^ [string match INV* [cell_type $inst]]}]
            if {![dict exists $copies [$output getName]]} {
                dict set copies [$output getName] $flip
                lappend pending $output $flip
            }
        }
    }
    return $copies
}

# The copy of a net in the given polarity (0 true, 1 inverted) whose driver
# stands nearest to a cell, to keep new wires short
proc nearest_copy {net inverted inst} {
    lassign [$inst getLocation] x y
    set best     "NULL"
    set distance 0
    dict for {name flip} [copies_of $net] {
        if {$flip != $inverted} continue
        set copy [[ord::get_db_block] findNet $name]
        lassign [[driver_of $copy] getLocation] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "NULL" || $d < $distance} {
            set best     $copy
            set distance $d
        }
    }
    if {$best eq "NULL"} {
        error "eco: no [expr {$inverted ? "inverted" : "true"}] copy of [$net getName]"
    }
    return $best
}

# A spare is free while its inputs other than clock and scan sit on its
# tie nets. The comb spares carry dont_touch, which comes off here.
proc take_spare {name master} {
    set inst [find_cell $name]
    if {![string match $master* [cell_type $inst]]} {
        error "eco: spare $name is a [cell_type $inst], not a $master"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        if {![string match spare_*_low* [$net getName]]} {
            error "eco: spare $name is in use, [[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
    $inst setDoNotTouch 0
    return $inst
}

# A spare flop that becomes a register of the RTL takes that register's
# name, so that equivalence pairs the two by name. The stage counts it by its
# old name, as a cell that stayed.
set renamed [dict create]
proc rename_cell {inst name} {
    global renamed
    set old [$inst getName]
    if {![$inst rename $name]} {
        error "eco: $old cannot be renamed $name"
    }
    dict set renamed [$inst getName] $old
    puts "eco: $old renamed [$inst getName]"
}

# A cell by the name that the snapshots use
proc cell_of {name} {
    global renamed
    dict for {new old} $renamed {
        if {$old eq $name} {
            set name $new
        }
    }
    return [[ord::get_db_block] findInst $name]
}

# ------------------------------------------------------------------------------
# Snapshot procedures
# ------------------------------------------------------------------------------

proc is_fill {inst} {
    return [expr {[cell_type $inst] in [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]}]
}

# Cells, fill apart or fill alone, each with its master and place, renamed
# cells under their old names
proc cell_table {{fill 0}} {
    global renamed
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst] != $fill} continue
        set name [$inst getName]
        if {[dict exists $renamed $name]} {
            set name [dict get $renamed $name]
        }
        dict set table $name [list [cell_type $inst] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}

# Signal nets, each with its sorted pins, renamed cells under their old names
proc net_table {} {
    global renamed
    set table [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[dict exists $renamed $name]} {
                set name [dict get $renamed $name]
            }
            lappend pins $name/[[$iterm getMTerm] getName]
        }
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set table [$net getName] [lsort $pins]
    }
    return $table
}

proc count_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Timing before the change
# ------------------------------------------------------------------------------

# The start's own parasitics, so that these figures equal its final report
foreach corner {slow fast} {
    read_spef -corner $corner $::env(START_SPEF)
}
report_slack before
set before [dict create]
foreach corner {slow fast} {
    dict set before $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

set cells_before [cell_table]
set fill_before  [cell_table 1]
set nets_before  [net_table]

global_route -start_incremental
source $::env(EDIT_SCRIPT)

set cells_after [cell_table]
set nets_after  [net_table]

set added   {}
set resized {}
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $entry 0]} {
        lappend resized $name
    }
}

# A metal-only change keeps every cell as it stands
set metal_only [expr {$::env(METAL_ONLY) eq "1"}]
if {$metal_only} {
    set gone {}
    foreach name [dict keys $cells_before] {
        if {![dict exists $cells_after $name]} {
            lappend gone $name
        }
    }
    if {[llength $added] || [llength $resized] || [llength $gone]} {
        error "eco: a metal-only edit added [llength $added], resized [llength $resized] and removed\
            [llength $gone] cells: [lrange [concat $added $resized $gone] 0 9]"
    }
}

set changed {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend changed $name
    }
}
set dropped 0
dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} {
        incr dropped
    }
}

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------

# Only the fill within a few rows of each such cell goes, and every other
# cell is LOCKED, so that the legalizer moves nothing else and the fill
# elsewhere stays as routed.
set placing [concat $added $resized]
set refill  0
if {[llength $placing]} {
    set reach [expr {4 * [$block getDbUnitsPerMicron]}]
    foreach name $placing {
        set box [[cell_of $name] getBBox]
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[is_fill $inst] &&
                [$other xMin] < [$box xMax] + $reach && [$other xMax] > [$box xMin] - $reach &&
                [$other yMin] < [$box yMax] + $reach && [$other yMax] > [$box yMin] - $reach} {
                odb::dbInst_destroy $inst
                incr refill
            }
        }
    }
    set locked {}
    set free [lmap name $placing {cell_of $name}]
    foreach inst [$block getInsts] {
        if {$inst ni $free && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Start cells whose place changed, and the nets of every placed cell
set moved {}
dict for {name entry} [cell_table] {
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 end] ne [lrange $entry 1 end]} {
        lappend moved $name
    }
}
set reroute $changed
foreach name [concat $placing $moved] {
    lappend reroute {*}[signal_nets [cell_of $name]]
}
set reroute [lsort -unique $reroute]

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

# A metal-only change has its nets' routes guided no higher than their old
# wires went, so that the masks above those stay as they are. The layers above
# lose their global-route capacity, since a layer range would reach the
# detailed router too, which then routes every net again.
if {$metal_only} {
    set top_level 0
    foreach name $reroute {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                set top_level [$layer getRoutingLevel]
                set top_layer [$layer getName]
            }
        }
    }
    if {$top_level < 2} {
        error "eco: the nets of the metal-only change have no wires to follow"
    }
    set route_top [[ord::get_db_tech] findLayer [lindex [split $::env(ROUTE_LAYERS) -] 1]]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] > $top_level && [$layer getRoutingLevel] <= [$route_top getRoutingLevel]} {
            set_global_routing_layer_adjustment [$layer getName] 1.0
        }
    }
    puts "eco: metal-only nets guided up to $top_layer"
}

foreach name $reroute {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1

if {$refill} {
    filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    check_placement -verbose
}
global_connect
set violations [count_markers $reports/${stage}_drc.rpt]

# ------------------------------------------------------------------------------
# Timing after the change
# ------------------------------------------------------------------------------

# The database is written ahead of extraction, as in the route stage, and
# each corner reads the parasitics on its own, as in the final stage
proc extract {} {
    set spef [file rootname $::env(STAGE_ODB)].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
extract
report_slack after
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 \
        -fields {slew capacitance fanout} -format full_clock_expanded > $reports/${stage}_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 \
        -fields {slew capacitance fanout} -format full_clock_expanded > $reports/${stage}_hold_$corner.txt
}
# Routed repair runs only where the change leaves setup or hold below its
# repair margin, or below the start's slack where that is already lower, so
# that a clean change adds no cell. It writes the database again.
set misses 0
foreach corner {slow fast} {
    lassign [dict get $before $corner] setup hold
    if {[worst_slack -max -corner $corner] < min($setup, $::env(SETUP_MARGIN)) ||
        [worst_slack -min -corner $corner] < min($hold, $::env(HOLD_MARGIN))} {
        incr misses
    }
}
# Repair would add or resize cells, so a metal-only change that misses stops
# here with the paths that need it
if {$misses && $metal_only} {
    foreach corner {slow fast} {
        report_checks -path_delay min_max -corner $corner -format full_clock_expanded
    }
    error "eco: the metal-only change misses the repair margins ($misses corners), see\
        $reports/${stage}_setup_*.txt and ${stage}_hold_*.txt"
}
if {$misses && $::env(ROUTED_REPAIR) ne ""} {
    eval $::env(ROUTED_REPAIR)
    detailed_route -check_only -output_drc $reports/${stage}_drc.rpt
    global_connect
    set violations [count_markers $reports/${stage}_drc.rpt]
    write_db  $::env(STAGE_ODB)
    write_def $::env(STAGE_DEF)
    extract
    report_slack "after repair"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set cells_final [cell_table]
set added   {}
set removed {}
foreach name [dict keys $cells_final] {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    }
}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_final $name]} {
        lappend removed $name
    }
}
set resized {}
set moved   {}
dict for {name entry} $cells_final {
    if {![dict exists $cells_before $name]} continue
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $entry 0]} {
        lappend resized $name
    }
    if {[lrange $old 1 end] ne [lrange $entry 1 end]} {
        lappend moved $name
    }
}

set fill_final [cell_table 1]
set fill_changed 0
dict for {name entry} $fill_final {
    if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $entry} {
        incr fill_changed
    }
}
dict for {name entry} $fill_before {
    if {![dict exists $fill_final $name]} {
        incr fill_changed
    }
}

set table [open $reports/${stage}_figures.txt w]
puts $table [format "%-16s %6d" cells_added [llength $added]]
puts $table [format "%-16s %6d" cells_moved [llength $moved]]
puts $table [format "%-16s %6d" cells_resized [llength $resized]]
puts $table [format "%-16s %6d" cells_removed [llength $removed]]
puts $table [format "%-16s %6d" nets_changed [llength $changed]]
puts $table [format "%-16s %6d" nets_removed $dropped]
puts $table [format "%-16s %6d" nets_rerouted [llength $reroute]]
puts $table [format "%-16s %6d" fill_changed $fill_changed]
puts $table [format "%-16s %6d" violations $violations]
foreach corner {slow fast} {
    lassign [dict get $before $corner] setup hold
    puts $table [format "%-16s %8.1f %8.1f" "${corner}_setup" $setup [worst_slack -max -corner $corner]]
    puts $table [format "%-16s %8.1f %8.1f" "${corner}_hold" $hold [worst_slack -min -corner $corner]]
}
close $table

if {$metal_only && [llength [concat $added $removed $resized $moved]] + $fill_changed} {
    error "eco: the metal-only change moved or changed cells or fill, see $reports/${stage}_figures.txt"
}

puts "eco: added [llength $added] [lrange $added 0 19]"
puts "eco: moved [llength $moved] [lrange $moved 0 19]"
puts "eco: resized [llength $resized] [lrange $resized 0 19]"
puts "eco: removed [llength $removed] [lrange $removed 0 19]"
puts "eco: nets rerouted [llength $reroute] [lrange $reroute 0 19]"
puts "eco: $violations violations left for the mend stage, $fill_changed fill cells removed or added"
