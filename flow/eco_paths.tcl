# ==============================================================================
# eco_paths.tcl
# Slack at the endpoints that a late change touches
# ==============================================================================

read_db $::env(FINAL_ODB)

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
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}

# Endpoints by register name, each reported at both corners. A name that
# matches no register fails, so that a renamed endpoint is never skipped.
set table [open $::env(PATHS_REPORT) w]
puts $table [format "%-44s %10s %10s %10s %10s" endpoint slow_setup slow_hold fast_setup fast_hold]
foreach name $::env(ECO_ENDPOINTS) {
    set pins [get_pins -quiet "$name/D"]
    if {[llength $pins] == 0} {
        error "eco_paths: no register $name"
    }
    set row [format "%-44s" $name]
    foreach corner {slow fast} {
        foreach kind {max min} {
            set path [find_timing_paths -to $pins -path_delay $kind -corner $corner]
            if {[llength $path] == 0} {
                error "eco_paths: no $kind path to $name at $corner"
            }
            append row [format " %10.1f" [get_property [lindex $path 0] slack]]
        }
    }
    puts $table $row
}
close $table
