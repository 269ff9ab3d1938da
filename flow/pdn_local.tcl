# ==============================================================================
# pdn_local.tcl
# Drop estimate with dense M8 and M9 straps in one area
# ==============================================================================

# ------------------------------------------------------------------------------
# Split M8 and M9 straps
# ------------------------------------------------------------------------------

# pdn.tcl is sourced whole, so that the grid, the feed points and the estimate
# stay its own, and its core M8 and M9 straps are split here: the dense
# straps of LOCAL_MESH take the M9 columns between x0 and x1 of
# LOCAL_MESH_AREA (x0 y0 x1 y1, um) and the M8 rows between y0 and y1. A macro
# grid cuts the core's M8 and M9 over its macro and reaches the rest only
# through M7, and pdngen drops straps of a second pattern that interleave.
rename add_pdn_stripe add_pdn_stripe_whole

proc add_pdn_stripe {args} {
    set layer [lindex $args [lsearch -exact $args -layer]+1]
    if {$layer ni {M8 M9} || [lindex $args [lsearch -exact $args -grid]+1] ne "core"} {
        return [add_pdn_stripe_whole {*}$args]
    }
    set options [dict create {*}$args]
    set width   [dict get $options -width]
    set spacing [dict get $options -spacing]
    set pitch   [dict get $options -pitch]
    set offset  [dict get $options -offset]
    lassign $::env(LOCAL_MESH) dense_width dense_spacing dense_pitch

    # Area along the repeat direction, from the core edge
    set core [[ord::get_db_block] getCoreArea]
    lassign $::env(LOCAL_MESH_AREA) x0 y0 x1 y1
    if {$layer eq "M9"} {
        set origin [um [$core xMin]]
        set end    [expr {[um [$core xMax]] - $origin}]
        set low    [expr {$x0 - $origin}]
        set high   [expr {$x1 - $origin}]
    } else {
        set origin [um [$core yMin]]
        set end    [expr {[um [$core yMax]] - $origin}]
        set low    [expr {$y0 - $origin}]
        set high   [expr {$y1 - $origin}]
    }

    # Offsets are strap centres, and a pair is a VDD strap with a VSS strap
    # half a pitch later. The two patterns meet at the mesh's own spacing,
    # since pdngen dropped a strap that stood at the dense spacing from one of
    # the other pattern.
    set before [expr {max(0, int(floor(($low - $spacing - $width / 2 - $pitch / 2 - $offset) / $pitch)) + 1)}]
    set first  [expr {$before ? $offset + ($before - 1) * $pitch + $pitch / 2 + $width / 2 + $spacing + $dense_width / 2
                              : $dense_width / 2}]
    set pairs  [expr {int(floor(($high - $first - $dense_pitch / 2 - $dense_width / 2) / $dense_pitch)) + 1}]
    set last   [expr {$first + ($pairs - 1) * $dense_pitch + $dense_pitch / 2 + $dense_width / 2}]
    set again  [expr {$last + $spacing + $width / 2}]

    if {$before > 0} {
        add_pdn_stripe_whole {*}[dict merge $options [list -number_of_straps $before]]
    }

    # Dense pairs, then the mesh again where a pair of it still fits
    set dense [list -width $dense_width -spacing $dense_spacing -pitch $dense_pitch -offset $first]
    if {$again + $pitch / 2 + $width / 2 <= $end} {
        add_pdn_stripe_whole {*}[dict merge $options $dense [list -number_of_straps $pairs]]
        add_pdn_stripe_whole {*}[dict merge $options [list -offset $again]]
    } else {
        add_pdn_stripe_whole {*}[dict merge $options $dense]
    }
    puts [format "pdn_local: %s, %d pairs of the mesh, dense pairs from %.3f um, mesh again from %.3f um" \
        $layer $before [expr {$origin + $first}] [expr {$origin + $again}]]
}

# ------------------------------------------------------------------------------
# Power grid and estimate
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]
