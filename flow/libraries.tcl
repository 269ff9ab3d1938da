# ==============================================================================
# libraries.tcl
# Technology, cell and macro views, common procedures
# ==============================================================================

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The slow corner, unless a stage names other Liberty files
if {[info exists ::env(LIBERTY)]} {
    set liberty $::env(LIBERTY)
} else {
    set liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
}
foreach lib $liberty {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Standard cells by threshold flavor, taps left out
proc report_cell_mix {stage} {
    set counts [dict create R 0 L 0 SL 0]
    set area   0.0
    set total  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
            dict incr counts $flavor
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr total
    }
    puts [format "%s: %d cells, %.1f um2, RVT %d, LVT %d, SLVT %d (%.1f%%)" $stage $total $area \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
        [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0}]]
}
