# ==============================================================================
# route.tcl
# Global route and repair, or detailed route and fill
# ==============================================================================

# ROUTE_STEP is global for the first half, which ends on 8_groute.odb, and
# detailed for the second, which starts from it
set step    $::env(ROUTE_STEP)
set reports $::env(REPORTS)

read_db $::env(ROUTE_INPUT)
set block [ord::get_db_block]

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

# As in the tree stage, the scan inputs stay timed for hold
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "route: %s, %s setup %.1f hold %.1f" $stage $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

proc count_cells {} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] && $master ni $::env(PHYSICAL_CELLS)} {
            incr cells
        }
    }
    return $cells
}

# Strip over the pin edge of each macro, which faces west in R0 and MX
proc pin_columns {} {
    set block   [ord::get_db_block]
    set inset   [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
    set reach   [expr {round(0.045 * [$block getDbUnitsPerMicron])}]
    set columns {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] in {R0 MX}} {
            lappend columns [list [expr {[$box xMin] + $inset}] [$box yMin] [expr {[$box xMin] + $reach}] [$box yMax]]
        } else {
            lappend columns [list [expr {[$box xMax] - $reach}] [$box yMin] [expr {[$box xMax] - $inset}] [$box yMax]]
        }
    }
    return $columns
}

if {$step eq "global"} {

# ------------------------------------------------------------------------------
# Macro pin columns
# ------------------------------------------------------------------------------

# The macros' signal pins on M4 end 24 nm short of their M4 supply pins, so a
# via dropped inside a pin breaks spacing to the supply. The detailed router
# does that where M4 beside a pin edge is busy. M5 is therefore blocked over
# each pin column, which moves every access via outside the macro. These
# blockages leave again after the detailed route.
foreach column [pin_columns] {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] {*}$column
}
puts "route: M5 blocked over [llength [pin_columns]] macro pin columns"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The reserved M7 tracks are obstructions of the floorplan, which both
# routers keep clear
foreach {layer share} $::env(GROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# The router warns of overflow and goes on, so the table of its congestion
# report is read here and any overflowed gcell stops the flow
proc check_overflow {name log} {
    global reports
    set table [open $reports/${name}_overflow.txt w]
    set total -1
    foreach line [split $log "\n"] {
        if {[regexp {^(M\d+|Total)\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer h v overflow]} {
            puts $table [format "%-6s %6d gcells over, worst %d horizontal %d vertical" $layer $overflow $h $v]
            if {$layer eq "Total"} {
                set total $overflow
            }
        }
    }
    close $table
    if {$total < 0} {
        error "route: no congestion report in the output of $name"
    }
    if {$total > 0} {
        error "route: $name leaves $total gcells over capacity, see $reports/${name}_overflow.txt"
    }
}

utl::teeStringBegin
global_route -congestion_report_file $reports/8_groute_congestion.rpt -verbose
check_overflow 8_groute [utl::teeStringEnd]

estimate_parasitics -global_routing
report_slack "global routes"

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# As in the tree stage, delay cells keep a free site on each side
set_placement_padding -masters $::env(HOLD_CELLS) -left 1 -right 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_OPTIONS)
detailed_placement
check_placement -verbose
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/8_groute_repair_congestion.rpt -verbose
set log [utl::teeStringEnd]
if {[regexp {Final congestion report} $log]} {
    check_overflow 8_groute_repair $log
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_slack "after repair"
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 \
        -format full_clock_expanded > $reports/8_groute_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 \
        -format full_clock_expanded > $reports/8_groute_hold_$corner.txt
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area
puts "route: [count_cells] cells after repair"

# Detailed routing starts only on a layout that nearly meets timing, since
# nothing later repairs more than a few paths
set setup [worst_slack -max -corner slow]
set hold  [worst_slack -min -corner fast]
if {$setup < -$::env(GROUTE_SLACK_LIMIT) || $hold < -$::env(GROUTE_SLACK_LIMIT)} {
    error [format "route: setup %.1f ps or hold %.1f ps is below -%s ps on global routes" \
        $setup $hold $::env(GROUTE_SLACK_LIMIT)]
}

write_db $::env(STAGE_ODB)

} else {

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decaps and fillers go in ahead of detailed routing, since the decaps carry
# M1 shapes that routed wires would meet. The decaps take most of the free
# sites, which fillers alone would need over 800,000 instances for.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Nets at the markers of a report, and the nets of every cell within a
# micron of a marker, so that the router gets room around a knot
proc mend_nets {report} {
    set block [ord::get_db_block]
    set reach [$block getDbUnitsPerMicron]
    set file  [open $report]
    set text  [read $file]
    close $file
    set nets  {}
    set boxes {}
    foreach {line sources x0 y0 x1 y1} [regexp -all -inline -line \
            {^\s*srcs:(.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            }
        }
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $reach)}}]
    }
    if {[llength $boxes]} {
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            foreach marker $boxes {
                lassign $marker x0 y0 x1 y1
                if {[$box xMin] < $x1 + $reach && [$box xMax] > $x0 - $reach &&
                    [$box yMin] < $y1 + $reach && [$box yMax] > $y0 - $reach} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                            lappend nets [[$iterm getNet] getName]
                        }
                    }
                    break
                }
            }
        }
    }
    set signals {}
    foreach name [lsort -unique $nets] {
        if {$name ni {VDD VSS}} {
            lappend signals $name
        }
    }
    return $signals
}

detailed_route -output_drc $reports/9_route_drc.rpt -verbose 1
set nets [mend_nets $reports/9_route_drc.rpt]

# A second call on the whole layout was seen to undo most of the first, so
# only the nets around the markers lose their wires and are routed again
for {set round 1} {[llength $nets] && $round <= $::env(ROUTE_MEND_ROUNDS)} {incr round} {
    puts "route: mend round $round, [llength $nets] nets routed again: [lrange $nets 0 19]"
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $reports/9_route_drc.rpt -verbose 1
    set nets [mend_nets $reports/9_route_drc.rpt]
}

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# A few ends still miss by some ps once the wires are extracted. The router's
# own repair, where it has one, mends them and routes its changes, still
# with the pin columns blocked.
if {$::env(ROUTED_REPAIR) ne ""} {
    eval $::env(ROUTED_REPAIR)
    detailed_route -check_only -output_drc $reports/9_route_drc.rpt
}

set columns [pin_columns]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M5" &&
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $columns} {
        odb::dbObstruction_destroy $obstruction
    }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/9_route_antenna.rpt]
global_connect
set file [open $reports/9_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "route: $violations violations, $antennas antenna violations, [count_cells] cells"

# Extraction drops the router's patches, so it comes after the database
write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# The markers left here are mended by the next stage, on this database.
# Extraction refuses a layout with shorts, so it waits for a clean route.
if {!$violations} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    report_slack "extracted"
}

}
