# ==============================================================================
# blockages.tcl
# Soft placement blockages ahead of global placement
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each entry is a lower-left and an upper-right corner in um. Global
# placement keeps cells out, while legalization and repair may still use the
# area. A partial blockage fails the placement check, since the rows' fixed
# taps and end caps lie under it.
foreach {x0 y0 x1 y1} $::env(PLACE_BLOCKAGES) {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    puts [format "blockages: soft from %.2f %.2f to %.2f %.2f" $x0 $y0 $x1 $y1]
}

write_db $::env(STAGE_ODB)
