# ==============================================================================
# image.tcl
# Layout picture of a stage from its DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply wires and pins and the M7 blockages hide the cells at this scale.
# The picture session drops them, since it writes nothing back.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
