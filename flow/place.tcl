# ==============================================================================
# place.tcl
# Checks, global placement, repair and placement reports
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(SCAN_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set faults  {}

proc stop_on_faults {stage} {
    global faults
    if {![llength $faults]} return
    foreach fault $faults {
        puts "place: $fault"
    }
    error "place: [llength $faults] checks failed $stage"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every warning that a query found nothing fails the stage
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].* not found} $sdc_log]
if {$unmatched} {
    lappend faults "$unmatched constraint queries in [file tail $::env(FUNC_SDC)] match nothing"
}

source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Endpoints without a clock or a port delay
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set unconstrained [string trim [utl::teeStringEnd]]
if {$unconstrained ne ""} {
    lappend faults "check_setup finds unconstrained endpoints"
}
check_setup

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Inside the die, apart, on the manufacturing grid, in R0, MX, MY or R180,
# fixed, and with their M4 pins on M4 tracks
set die   [$block getDieArea]
set grid  [expr {round([$tech getManufacturingGrid])}]
set boxes {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name lies outside the die"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro $name is in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} continue
        if {($pin_y - round(0.012 * $dbu)) % round(0.048 * $dbu)} {
            lappend faults "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
            break
        }
    }
}
puts "checks: $macro_count macros"
stop_on_faults "before placement"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment M1-M7 0.25
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
repair_design
repair_tie_fanout

detailed_placement
check_placement -verbose
report_cell_mix placement

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net fails check_power_grid: $message"
    }
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement
puts "timing: slow corner, wires estimated from the placement"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/5_place_setup.txt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
    -format end > $reports/5_place_ends.txt
report_design_area

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

global_route -allow_congestion -verbose -congestion_report_file $reports/5_place_congestion.rpt
estimate_parasitics -global_routing
puts "timing: slow corner, wires estimated from the global routes"
report_worst_slack -max -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db      $::env(STAGE_ODB)
write_def     $::env(STAGE_DEF)
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_NETLIST)

stop_on_faults "after placement"
