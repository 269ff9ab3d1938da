# ==============================================================================
# spares.tcl
# Spare cells beside the walker, result and AHB logic
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(PLACE_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Spare set
# ------------------------------------------------------------------------------

# Each group gets the same set. The flops are scan flops on the core clock, so
# the tree and the chains take them in like any other register. Repair must
# not remove the unloaded gates and ties, so they are marked dont_touch. The
# flops stay free, since the tree builder stops on a dont_touch sink, and
# each gets an output net, which the scan chain then carries on.
set spare_set {
    NAND2x1_ASAP7_75t_R  4
    NOR2x1_ASAP7_75t_R   4
    INVx1_ASAP7_75t_R    4
    AO21x1_ASAP7_75t_R   2
    OA21x2_ASAP7_75t_R   2
    XOR2x1_ASAP7_75t_R   2
    BUFx2_ASAP7_75t_R    2
    SDFHx1_ASAP7_75t_R   4
}
set tie_master  TIELOx1_ASAP7_75t_R
set tie_fanout  8
set groups      $::env(SPARE_GROUPS)

set clock_net   [$block findNet clk]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "spares: no net clk or scan_en"
}

# ------------------------------------------------------------------------------
# Placement beside each group
# ------------------------------------------------------------------------------

set created   0
set untouched {}
foreach group $groups {

    # Centre of the group's placed cells
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {[string first "$group." [$inst getName]] != 0} continue
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} {
        error "spares: no placed cell of $group"
    }
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]
    puts [format "spares: %s, %d cells around (%.2f, %.2f) um" $group $count \
        [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]

    # Spare cells in a short column at the centre, legalized below
    set inputs {}
    set index  0
    foreach {master_name number} $spare_set {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set i 0} {$i < $number} {incr i} {
            set inst [odb::dbInst_create $block $master "spare_${group}_$index"]
            $inst setLocation $center_x [expr {$center_y + ($index % 8) * 270}]
            $inst setPlacementStatus PLACED
            if {![$master isSequential]} {
                lappend untouched $inst
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$mterm getName] eq "SE"} {
                    $iterm connect $scan_enable
                } elseif {[$iterm isOutputSignal] && [$master isSequential]} {
                    $iterm connect [odb::dbNet_create $block "spare_${group}_q$index"]
                } elseif {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            incr index
            incr created
        }
    }

    # Inputs held low, a tie cell for each few of them
    set tie [$db findMaster $tie_master]
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set number [expr {$first / $tie_fanout}]
        set tie_inst [odb::dbInst_create $block $tie "spare_${group}_tie$number"]
        $tie_inst setLocation $center_x $center_y
        $tie_inst setPlacementStatus PLACED
        lappend untouched $tie_inst
        set net [odb::dbNet_create $block "spare_${group}_low$number"]
        [$tie_inst findITerm L] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        incr created
    }
}

# ------------------------------------------------------------------------------
# Legalization and checks
# ------------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose
foreach inst $untouched {
    $inst setDoNotTouch 1
}
puts "spares: $created cells added"

report_cell_mix spares

write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
