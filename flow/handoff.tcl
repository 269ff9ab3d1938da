# ==============================================================================
# handoff.tcl
# Timing models, abstract and constraints of the routed tile
# ==============================================================================

read_db $::env(FINAL_ODB)

set view $::env(VIEW)

# One corner in each session, since with several loaded the fast model was
# seen to take the slow clock-to-output
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Abstract and flat constraints
# ------------------------------------------------------------------------------

# The reserved M7 tracks are obstructions of the tile's own floorplan, which
# keep its router off them. The chip routes over them, so the abstract must
# leave them free. The session writes no database back.
if {$view eq "abstract"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef -bloat_factor 1 $::env(VIEW_LEF)
    write_sdc -map_hpins $::env(VIEW_OUT_SDC)
} else {

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# VIEW_SDC is a copy without set_driving_cell, which would otherwise be
# counted into every input arc of the model
read_spef $::env(FINAL_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(TOP)_$view $::env(VIEW_LIB)

}
