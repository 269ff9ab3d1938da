# ==============================================================================
# paths.tcl
# Setup endpoints of a placed database by unit
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(PATHS_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(RC_SCRIPT)

# Clocks stay ideal before the tree, and wires are estimated from the
# placement, as the placement stage reports them
estimate_parasitics -placement

# One line an endpoint: slack, start and end pins, and the clock of each end
set limit $::env(PATHS_SLACK_LIMIT)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack]
set out [open $::env(PATHS_OUT) w]
puts $out "# slack_ps start end start_clock end_clock"
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out "# macro [$inst getName]"
    }
}
foreach path $paths {
    set start       [get_full_name [$path startpoint]]
    set end         [get_full_name [$path endpoint]]
    set start_clock [$path startpoint_clock]
    set end_clock   [$path endpoint_clock]
    puts $out [format "%.1f %s %s %s %s" [sta::time_sta_ui [$path slack]] $start $end \
        [expr {$start_clock eq "NULL" ? "none" : [get_name $start_clock]}] \
        [expr {$end_clock eq "NULL" ? "none" : [get_name $end_clock]}]]
}
close $out
puts "paths: [llength $paths] endpoints within $limit ps, in $::env(PATHS_OUT)"
