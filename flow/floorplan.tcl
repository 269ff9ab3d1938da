# ==============================================================================
# floorplan.tcl
# Outline, macros, pins, reserved M7 tracks and taps
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cell_count 0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# The outline follows the netlist's area at the starting utilization until
# RTL freeze, and is fixed by CORE_SIZE from then on
if {$::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
    set core_width  [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
    set core_height [expr {$core_width / $::env(CORE_ASPECT)}]
}
set core_width  [expr {ceil($core_width  / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

set margin     $::env(CORE_MARGIN)
set die_width  [expr {$core_width  + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

report_cell_mix netlist
puts [format "outline: %d cells %.1f um2, %d macros %.1f um2" $cell_count $cell_area [llength $macros] $macro_area]
puts [format "outline: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um (%.0f um2), utilization %.1f%%" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Routing tracks
# ------------------------------------------------------------------------------

# The vertical M5 and M7 tracks start at the die width modulo half their
# pitch, so that a tile mirrored about its east edge has its tracks and
# north pins on the same grid and one chip grid meets every tile of the
# array. An offset under half a wire would put the first wire across the
# west edge, so it takes the next.
proc mirror_offset {pitch} {
    global die_width dbu
    set pitch  [expr {round($pitch * $dbu)}]
    set offset [expr {round($die_width * $dbu) % ($pitch / 2)}]
    if {$offset < $pitch / 4} {
        incr offset [expr {$pitch / 2}]
    }
    return [expr {double($offset) / $dbu}]
}
set m5_offset [mirror_offset 0.048]
set m7_offset [mirror_offset 0.064]
puts [format "tracks: M5 x offset %.3f um, M7 x offset %.3f um" $m5_offset $m7_offset]

# Layer  x offset  x pitch  y offset  y pitch
set track_table [subst {
    M1   0.009  0.036  0.009  0.036
    M3   0.009  0.036  0.009  0.036
    M4   0.009  0.036  0.012  0.048
    M5   $m5_offset  0.048  0.012  0.048
    M6   0.012  0.048  0.016  0.064
    M7   $m7_offset  0.064  0.016  0.064
    M8   0.116  0.080  0.116  0.080
    M9   0.116  0.080  0.116  0.080
}]
foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 has seven tracks in each row, at irregular offsets within it
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

# Every macro has its pins on M4 along the west edge in R0. Positions are
# worked out in core coordinates, then moved onto rows and M4 tracks.

set halo      $::env(MACRO_HALO)
set room      $::env(PIN_EDGE_ROOM)
set m4_offset 0.012
set m4_pitch  0.048

proc macro {path} {
    set inst [[ord::get_db_block] findInst $path]
    if {$inst eq "NULL"} {
        error "floorplan: no macro $path in the netlist"
    }
    return $inst
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Centre of the first signal pin above the macro's origin, in R0
proc pin_offset {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    error "floorplan: [[$inst getMaster] getName] has no signal pin"
}

# Row-aligned y nearest to the wish that puts the pins on M4 tracks
proc aligned_y {inst orient y_wish} {
    global margin row_height m4_offset m4_pitch dbu core_height
    lassign [macro_size $inst] width height
    set offset [pin_offset $inst]
    if {$orient in {MX R180}} {
        set offset [expr {$height - $offset}]
    }
    set base [expr {round(($y_wish - $margin) / $row_height)}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set y [expr {$margin + ($base + $step) * $row_height}]
        if {$y < $margin || $y + $height > $margin + $core_height + 1e-6} continue
        set pin [expr {round(($y + $offset - $m4_offset) * $dbu)}]
        if {$pin % round($m4_pitch * $dbu) == 0} {
            return $y
        }
    }
    error "floorplan: no track-aligned row for [$inst getName]"
}

proc put_macro {path x y orient} {
    global margin site_width
    set inst [macro $path]
    set x [expr {$margin + round($x / $site_width) * $site_width}]
    set y [aligned_y $inst $orient [expr {$margin + $y}]]
    place_inst -name $path -location [list $x $y] -orientation $orient -status FIRM
}

proc signal_pins {paths} {
    set count 0
    foreach path $paths {
        foreach iterm [[macro $path] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                incr count
            }
        }
    }
    return $count
}

# Term bitmaps
# Four facing pairs along the south edge. The left macro of a pair is R180 and
# the right one MX, so both pin edges face the channel and the read data sits
# at its north end. The channel takes the pair's pins on the vertical tracks
# of M3 and M5, of which about 60% stay free for signals.
set vertical_tracks [expr {0.6 * (1.0 / 0.036 + 1.0 / 0.048)}]
lassign [macro_size [macro u_scan.u_bitmap0.u_mem]] bitmap_width bitmap_height

set pair_pins {}
set channel 0.0
foreach pair {0 1 2 3} {
    set left  u_scan.u_bitmap[expr {2 * $pair}].u_mem
    set right u_scan.u_bitmap[expr {2 * $pair + 1}].u_mem
    set pins  [signal_pins [list $left $right]]
    lappend pair_pins $pins
    set channel [expr {max($channel, $pins / $vertical_tracks)}]
}
set channel [expr {min(max($channel, $::env(CHANNEL_MIN)), $::env(CHANNEL_MAX))}]
set channel [expr {min(ceil($channel / $site_width), floor($::env(CHANNEL_MAX) / $site_width + 1e-6)) * $site_width}]
set pair_width [expr {2 * $bitmap_width + $channel}]
set pair_gap   [expr {($core_width - 4 * $pair_width) / 4}]

foreach pair {0 1 2 3} {
    set x [expr {$pair_gap + $pair * ($pair_width + $pair_gap)}]
    put_macro u_scan.u_bitmap[expr {2 * $pair}].u_mem     $x 0 R180
    put_macro u_scan.u_bitmap[expr {2 * $pair + 1}].u_mem \
        [expr {$x + $bitmap_width + $channel}] 0 MX
}
puts [format "bitmaps: channel %.2f um for %s pins, %.2f um between pairs" $channel $pair_pins $pair_gap]

# North edge
# The query store sits in the north-west corner facing east toward the lane
# row, with its read data at the north end. The list buffers sit in the
# north-east corner facing west, with room for hold buffers in front of each.
# The compact plan mirrors the row, so that the walker's macros stand in the
# west and the visited banks in the east (Spec 10.3).
set plan $::env(MACRO_PLAN)
lassign [macro_size [macro u_intake.u_query_store.u_mem]] store_width store_height
set north_y [expr {$core_height - $store_height}]
if {$plan eq "compact"} {
    set list_x0 [expr {$store_width + 2 * $halo + $room}]
    put_macro u_intake.u_query_store.u_mem [expr {$core_width - $store_width}] $north_y MX
    put_macro u_walker.u_list_buffer1.u_mem 0 $north_y MY
    put_macro u_walker.u_list_buffer0.u_mem $list_x0 $north_y MY
} else {
    put_macro u_intake.u_query_store.u_mem 0 $north_y R180
    set list_x1 [expr {$core_width - $store_width}]
    set list_x0 [expr {$list_x1 - $store_width - 2 * $halo - $room}]
    put_macro u_walker.u_list_buffer1.u_mem $list_x1 $north_y R0
    put_macro u_walker.u_list_buffer0.u_mem $list_x0 $north_y R0
}

# Candidate queues
# Their channel takes the pins of both on its vertical tracks, and at least
# the hold-buffer room of both pin edges.
lassign [macro_size [macro u_walker.u_cand_queue0.u_mem]] queue_width queue_height
set queue_pins    [signal_pins {u_walker.u_cand_queue0.u_mem u_walker.u_cand_queue1.u_mem}]
set queue_channel [expr {ceil(max($queue_pins / $vertical_tracks, 2 * ($halo + $room)) / $site_width) * $site_width}]
set queue_span    [expr {2 * $queue_width + $queue_channel}]

# Middle band
# Between the bitmaps and the north macros. The filter sits between two groups
# of four visited banks, slot 0 to the west facing east and slot 1 to the east
# facing west. The candidate queues face each other across their channel,
# east of the slot 1 group.
set bitmap_top  [um [[[macro u_scan.u_bitmap0.u_mem] getBBox] yMax]]
set store_low   [um [[[macro u_intake.u_query_store.u_mem] getBBox] yMin]]
set band_bottom [expr {$bitmap_top - $margin + 2 * $halo}]
set band_top    [expr {$store_low - $margin - 2 * $halo}]
set band_middle [expr {($band_bottom + $band_top) / 2}]

lassign [macro_size [macro u_filter.u_visited0_0.u_mem]] bank_width bank_height
set bank_step   [expr {$bank_width + 2 * $halo + $room}]
set filter_half [expr {$::env(FILTER_WIDTH) / 2.0}]
set group_span  [expr {$filter_half + $halo + $room + 3 * $bank_step + $bank_width}]

if {$band_top - $band_bottom < $bank_height} {
    error [format "floorplan: the middle band is %.1f um high, too low for the visited banks" \
        [expr {$band_top - $band_bottom}]]
}

if {$plan eq "tile"} {
    set center [expr {$core_width / 2}]
    set queue_x [expr {($center + $group_span + $core_width - $queue_span) / 2}]
    set queue_y [expr {$band_middle - $queue_height / 2}]
    if {$band_top - $band_bottom < $queue_height} {
        error [format "floorplan: the middle band is %.1f um high, too low for the candidate queues" \
            [expr {$band_top - $band_bottom}]]
    }
} elseif {$plan eq "compact"} {
    # The band is lower than a queue, so the queues stand just east of the
    # list buffers, where no north macro caps the band, and the banks and the
    # filter east of them. Queues and banks stand SOUTH_GAP above the
    # bitmaps, or as high as the macro above them allows, to leave room for
    # the wires that pass under them on M2 and M4.
    set queue_x [expr {$list_x0 + $store_width + 2 * $halo + $room}]
    set queue_y [expr {$bitmap_top - $margin + $::env(SOUTH_GAP)}]
    set center  [expr {$queue_x + $queue_span + 2 * $halo + $group_span}]
} else {
    error "floorplan: MACRO_PLAN is tile or compact, not $plan"
}

# Highest bank position under the north macros over x0 to x1, in core
# coordinates. Rows put the pins on M4 tracks every eight rows, and the row
# chosen can lie four and a half rows above the wish, so the cap is lowered
# by five rows.
proc bank_cap {x0 x1} {
    global margin halo core_height bank_height row_height
    set cap [expr {$core_height - $bank_height - 5 * $row_height}]
    foreach path {u_intake.u_query_store.u_mem u_walker.u_list_buffer0.u_mem u_walker.u_list_buffer1.u_mem} {
        set box [[macro $path] getBBox]
        if {[um [$box xMin]] - $margin < $x1 + 2 * $halo && $x0 - 2 * $halo < [um [$box xMax]] - $margin} {
            set cap [expr {min($cap, [um [$box yMin]] - $margin - 2 * $halo - $bank_height - 5 * $row_height)}]
        }
    }
    return $cap
}

foreach bank {0 1 2 3} {
    foreach slot {0 1} {
        if {$slot == 0} {
            set x [expr {$center - $filter_half - $halo - $room - $bank_width - (3 - $bank) * $bank_step}]
            set orient MY
        } else {
            set x [expr {$center + $filter_half + $halo + $room + $bank * $bank_step}]
            set orient R0
        }
        if {$plan eq "tile"} {
            set y [expr {$band_middle - $bank_height / 2}]
        } else {
            set y [expr {min($queue_y, [bank_cap $x [expr {$x + $bank_width}]])}]
        }
        put_macro u_filter.u_visited${slot}_$bank.u_mem $x $y $orient
    }
}
put_macro u_walker.u_cand_queue0.u_mem $queue_x $queue_y MY
put_macro u_walker.u_cand_queue1.u_mem [expr {$queue_x + $queue_width + $queue_channel}] $queue_y R0
puts [format "band: %.2f um high between the bitmaps and the north row, filter at %.2f um" \
    [expr {$band_top - $band_bottom}] [expr {$margin + $center}]]

# Legality
# Inside the core, no two halos overlapping
set placed {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]; set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
    if {$x0 < $margin - 1e-6 || $y0 < $margin - 1e-6 ||
        $x1 > $margin + $core_width + 1e-6 || $y1 > $margin + $core_height + 1e-6} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $placed {
        lassign $other name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 + 2 * $halo && $ox0 < $x1 + 2 * $halo &&
            $y0 < $oy1 + 2 * $halo && $oy0 < $y1 + 2 * $halo} {
            error "floorplan: [$inst getName] and $name are closer than two halos"
        }
    }
    lappend placed [list [$inst getName] $x0 $y0 $x1 $y1]
    puts [format "macro %-34s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] $x0 $y0]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# AXI on the north edge, centred, one port after another on M5. The read data
# runs by lane from west to east (bits 8i to 8i+7 for lane i), with the
# address channel to its west and the response to its east.
set axi_pins {}
foreach port {axi_arvalid axi_arready} { lappend axi_pins $port }
foreach {bus width} {axi_arid 3 axi_arlen 8 axi_araddr 32} {
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend axi_pins "$bus\[$bit\]" }
}
for {set bit 0} {$bit < 256} {incr bit} { lappend axi_pins "axi_rdata\[$bit\]" }
foreach {bus width} {axi_rid 3 axi_rresp 2} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend axi_pins "$bus\[$bit\]" }
}
foreach port {axi_rlast axi_rvalid axi_rready} { lappend axi_pins $port }

set m5_pitch  0.048
if {$plan eq "tile"} {
    set pin_pitch [expr {floor(0.9 * $core_width / [llength $axi_pins] / $m5_pitch) * $m5_pitch}]
    set pin_pitch [expr {max($pin_pitch, 2 * $m5_pitch)}]
    set pin_x     [expr {$die_width / 2 - ([llength $axi_pins] - 1) * $pin_pitch / 2}]
} else {
    # The read data spans the gap between the list buffers and the query
    # store, over the lane row, with the address channel west of it and the response
    # east of it
    set gap_x0    [expr {[um [[[macro u_walker.u_list_buffer0.u_mem] getBBox] xMax]] + $halo}]
    set gap_x1    [expr {[um [[[macro u_intake.u_query_store.u_mem] getBBox] xMin]] - $halo}]
    set first     [lsearch -exact $axi_pins {axi_rdata[0]}]
    set pin_pitch [expr {floor(0.9 * ($gap_x1 - $gap_x0) / 256 / $m5_pitch) * $m5_pitch}]
    set pin_pitch [expr {max($pin_pitch, 2 * $m5_pitch)}]
    set pin_x     [expr {($gap_x0 + $gap_x1) / 2 - ($first + 127.5) * $pin_pitch}]
    puts [format "pins: read data over %.1f to %.1f um" $gap_x0 $gap_x1]
}
set pin_x     [expr {$m5_offset + round(($pin_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
foreach port $axi_pins {
    if {[$block findBTerm $port] eq "NULL"} {
        error "floorplan: no port $port"
    }
    place_pin -pin_name $port -layer M5 -location [list $pin_x $die_height] -force_to_die_boundary
    set pin_x [expr {$pin_x + $pin_pitch}]
}
puts [format "pins: %d AXI ports on the north edge at %.3f um" [llength $axi_pins] $pin_pitch]


# Everything else on the west edge, clear of the query store
set store_bottom [expr {$margin + $north_y - $halo}]
if {$plan eq "compact"} {
    set store_bottom [expr {[um [[[macro u_walker.u_list_buffer1.u_mem] getBBox] yMin]] - $halo}]
}
place_pins -hor_layers M4 -ver_layers M5 \
    -exclude top:* -exclude bottom:* -exclude right:* \
    -exclude left:$store_bottom-$die_height

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

# One M7 track in three is kept for chip routes that cross the tile north to
# south, as blockages of 8 tracks every 24 spread over the whole width. Each
# covers only the wire width of its tracks, so a wire on the next track keeps
# its spacing.
set m7         [$tech findLayer M7]
set m7_grid    [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set m7_width   [$m7 getWidth]
set period     24
set reserved   [expr {round($period * $::env(M7_RESERVED))}]
set tracks     [llength $m7_grid]
set blockages  0
for {set first 0} {$first + $reserved <= $tracks} {incr first $period} {
    set x0 [expr {[lindex $m7_grid $first] - $m7_width / 2}]
    set x1 [expr {[lindex $m7_grid [expr {$first + $reserved - 1}]] + $m7_width / 2}]
    odb::dbObstruction_create $block $m7 $x0 0 $x1 [expr {round($die_height * $dbu)}]
    incr blockages
}
puts [format "M7: %d of %d tracks reserved in %d blockages" [expr {$blockages * $reserved}] $tracks $blockages]

# ------------------------------------------------------------------------------
# Taps and supplies
# ------------------------------------------------------------------------------

tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -distance $::env(TAP_DISTANCE) -halo_width_x $halo -halo_width_y $halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Tap reach
# ------------------------------------------------------------------------------

# Each row piece needs a tap within reach of every site, or it is empty
set reach  30.0
set worst  0.0
set rows   0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL)} continue
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [$box yMin]
    incr rows
    if {![dict exists $taps_by_row $y]} {
        error "floorplan: row [$row getName] has no tap"
    }
    set row_x0 [um [$box xMin]]
    set row_x1 [um [$box xMax]]
    set taps {}
    foreach x [dict get $taps_by_row $y] {
        if {$x >= $row_x0 && $x <= $row_x1} { lappend taps $x }
    }
    set taps [lsort -real $taps]
    if {![llength $taps]} {
        error "floorplan: row [$row getName] has no tap"
    }
    set gap [expr {max([lindex $taps 0] - $row_x0, $row_x1 - [lindex $taps end])}]
    for {set i 1} {$i < [llength $taps]} {incr i} {
        set gap [expr {max($gap, ([lindex $taps $i] - [lindex $taps $i-1]) / 2)}]
    }
    set worst [expr {max($worst, $gap)}]
}
puts [format "taps: %d rows, farthest site %.2f um from a tap" $rows $worst]
if {$worst > $reach} {
    error "floorplan: a site lies [format %.2f $worst] um from its nearest tap"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area
write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
