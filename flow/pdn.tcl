# ==============================================================================
# pdn.tcl
# Power grid, bump feed points and static IR drop estimate
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOORPLAN_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 2.58 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# M7 straps sit in the middle of the free tracks between the reserved bands
# (8 tracks reserved in every 24, the first band at the die's left edge), VDD
# and VSS in neighbouring bands and a pair every sixth band.
set m7_grid    [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_pitch   [um [expr {[lindex $m7_grid 1] - [lindex $m7_grid 0]}]]
set m7_offset  [um [lindex $m7_grid 0]]
set band       [expr {24 * $m7_pitch}]
set m7_width   0.544
set core_x0    [um [$core xMin]]
set first_band [expr {int(ceil(($core_x0 + $m7_width / 2 - $m7_offset) / $band - 15.5 / 24))}]
set m7_center  [expr {$m7_offset + ($first_band * 24 + 15.5) * $m7_pitch}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$band - $m7_width}] \
    -pitch [expr {6 * $band}] -offset [expr {$m7_center - $core_x0}]

lassign $::env(SUPPLY_MESH) mesh_width mesh_spacing mesh_pitch
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins run across them on M4. M5 straps at half the core
# pitch join them to the M6 straps above, to keep the drop under the bitmaps
# and the visited banks low. The grid's halo is half that of the rows, so the
# rails next to a macro keep their vias up to the straps.
define_pdn_grid -name macros -macro -default -orient {R0 R180 MX MY} \
    -halo [expr {$::env(MACRO_HALO) / 2}] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# The chip's bumps are taken on a grid of BUMP_PITCH for each rail, VSS offset
# from VDD by half a pitch both ways, centred on the die. Each bump feeds the
# M9 straps of its rail that run under its pad: every such strap piece is a
# feed point, at its centre and at both ends.
set pitch    $::env(BUMP_PITCH)
set pad      $::env(BUMP_PAD)
set die_x0   [um [$die xMin]]
set die_y0   [um [$die yMin]]
set die_x1   [um [$die xMax]]
set die_y1   [um [$die yMax]]
set middle_x [expr {($die_x0 + $die_x1) / 2}]
set middle_y [expr {($die_y0 + $die_y1) / 2}]
set m9       [$tech findLayer M9]

set sources [dict create VDD {} VSS {}]
set bumps   [dict create VDD 0 VSS 0]
foreach {net shift} [list VDD [expr {-$pitch / 4.0}] VSS [expr {$pitch / 4.0}]] {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $m9 || [$box isVia]} continue
            lappend straps [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
        }
    }
    set i0 [expr {int(ceil(($die_x0 + $pad / 2 - $middle_x - $shift) / $pitch))}]
    set i1 [expr {int(floor(($die_x1 - $pad / 2 - $middle_x - $shift) / $pitch))}]
    set j0 [expr {int(ceil(($die_y0 + $pad / 2 - $middle_y - $shift) / $pitch))}]
    set j1 [expr {int(floor(($die_y1 - $pad / 2 - $middle_y - $shift) / $pitch))}]
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            set bump_x [expr {$middle_x + $shift + $i * $pitch}]
            set bump_y [expr {$middle_y + $shift + $j * $pitch}]
            set pad_y0 [expr {$bump_y - $pad / 2.0}]
            set pad_y1 [expr {$bump_y + $pad / 2.0}]
            set fed 0
            foreach strap $straps {
                lassign $strap x0 x1 y0 y1
                set x [expr {($x0 + $x1) / 2}]
                if {abs($x - $bump_x) > $pad / 2.0} continue
                set low  [expr {max($y0, $pad_y0)}]
                set high [expr {min($y1, $pad_y1)}]
                if {$high <= $low} continue
                foreach y [list $low [expr {($low + $high) / 2}] $high] {
                    dict lappend sources $net [list $x $y [expr {$x1 - $x0}]]
                }
                set fed 1
            }
            if {$fed} { dict incr bumps $net }
        }
    }
    puts [format "bumps: %s fed by %d bumps at %d feed points" \
        $net [dict get $bumps $net] [llength [dict get $sources $net]]]
    if {![dict get $bumps $net]} {
        error "pdn: no $net bump lands on an M9 strap"
    }
}

# Feed points for sign-off, as a TOML fragment
set file [open $::env(POWER_SOURCES) w]
puts $file "# Generated by flow/pdn.tcl for [file tail $::env(STAGE_DEF)]: M9 feed points under the bump pads"
puts $file "\[power\]"
foreach net {VDD VSS} {
    set points [lmap point [dict get $sources $net] {
        lassign $point x y
        format {["M9", %.3f, %.3f]} $x $y
    }]
    puts $file "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $file

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------

# The cells are spread by a plain global placement of this session, which is
# not saved. Each macro draws the fixed power that MACRO_POWER_MW gives its
# master and that of its view at the workload (MACRO_VIEW_POWER_MW), the cells
# their own at the default activity.
read_sdc $::env(FUNC_SDC)
source $::env(RC_SCRIPT)
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set macro_power [dict create]
foreach {cell milliwatts} [concat $::env(MACRO_POWER_MW) $::env(MACRO_VIEW_POWER_MW)] {
    if {[dict exists $macro_power $cell]} {
        set milliwatts [expr {[dict get $macro_power $cell] + $milliwatts}]
    }
    dict set macro_power $cell $milliwatts
}
dict for {cell milliwatts} $macro_power {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
        }
    }
}

global_placement -density $::env(PLACE_DENSITY) -skip_io
detailed_placement

set supply $::env(SUPPLY_VOLTAGE)
set volts  [dict create VDD $supply VSS 0.0]
set worst  [dict create]
foreach net {VDD VSS} {
    set base $::env(REPORTS)/3_pdn.$net
    set file [open $base.vsrc w]
    foreach point [dict get $sources $net] {
        lassign $point x y width
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $width [dict get $volts $net]]
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage [dict get $volts $net]
    analyze_power_grid -net $net -vsrc $base.vsrc -voltage_file $base.voltage.csv

    # Largest distance from the rail's own voltage over all pins
    set file [open $base.voltage.csv]
    gets $file
    set drop 0.0
    set where {}
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set gap [expr {abs([lindex $fields end] - [dict get $volts $net])}]
        if {$gap > $drop} {
            set drop  $gap
            set where [lrange $fields 0 4]
        }
    }
    close $file
    dict set worst $net [list $drop $where]
}
report_power

set file [open $::env(REPORTS)/3_pdn_ir.txt w]
foreach net {VDD VSS} {
    lassign [dict get $worst $net] drop where
    set percent [expr {100.0 * $drop / $supply}]
    set line [format "ir: %s worst drop %.1f mV, %.2f%% of %.2f V, limit %s%% (%s) at %s" \
        $net [expr {1000 * $drop}] $percent $supply $::env(IR_LIMIT_PCT) \
        [expr {$percent <= $::env(IR_LIMIT_PCT) ? "met" : "missed"}] [join $where " "]]
    puts $line
    puts $file $line
}
close $file
