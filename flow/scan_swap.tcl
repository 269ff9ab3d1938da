# ==============================================================================
# scan_swap.tcl
# Every DFFHQN but the synchronizers becomes its SDFH twin
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(PDN_ODB)

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The RTL leaves scan_en open, so its port may have no net yet
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The SDFH twin keeps D, CLK and QN. SE goes to scan_en, which is held at 0
# in functional mode, and SI to the flop's own QN until the chains are
# stitched after placement. A flop whose QN drives nothing gets a net of its
# own for that loop.
set swapped      [dict create]
set skipped      0
set others       [dict create]
set synchronizer {(^|\.)u_sync[^.]*\.}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
        set cell [$master getName]
        if {[regexp {^(DFF|DHL|DLL)} $cell] && ![regexp $synchronizer $name]} {
            dict incr others $cell
        }
        continue
    }
    if {[regexp $synchronizer $name]} {
        incr skipped
        continue
    }

    set twin_name SDFHx${drive}_ASAP7_75t_$flavor
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no $twin_name for $name"
    }

    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        set loop [odb::dbNet_create $block "${name}_scan_loop"]
        dict set nets QN $loop
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect [dict get $nets QN]
    dict incr swapped $twin_name
}

global_connect

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set total 0
dict for {cell count} $swapped {
    puts [format "scan: %6d %s" $count $cell]
    incr total $count
}
puts [format "scan: %6d flops swapped, %d synchronizer flops left as they are" $total $skipped]
dict for {cell count} $others {
    puts [format "scan: warning, %d %s outside the synchronizers have no scan twin" $count $cell]
}
if {$total == 0} {
    error "scan_swap: no flop was swapped"
}

write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
