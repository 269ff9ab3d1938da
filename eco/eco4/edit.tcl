# ==============================================================================
# edit.tcl
# Change 4, stream flags of ERROR
# ==============================================================================

# Six spare scan flops hold the change: three beside the read port register
# the stream of each error beat in the cycle of axi_error, and three beside
# the registers hold the flags. Each takes the name that synthesis gives its
# register and stays on its clock leaf and scan chain. The spare gates left
# after eco3 could not hold the flags' next state and read data in any
# mapping tried (runs/r32), so thirteen gates are added beside the registers
# and the bridge.

# ------------------------------------------------------------------------------
# Terms of the start netlist
# ------------------------------------------------------------------------------

# Each a net of synthesis, checked against its driver and the registers in
# its fan-in. With the read port's registers r_valid, r_id and r_resp and the
# bridge's held_index, they are:
#   error_beat    r_valid and r_resp not OKAY and no core reset, axi_error's D
#   list0, list1  r_valid and r_id 2, r_valid and r_id 3
#   vector1       r_valid and r_id 5
#   id_low_zero   r_id[1:0] == 0
#   index_low     held_index[3:2] == 0
#   write_strobe  access & access_write, low in the core reset
#   core_running  not core_rst
set error_beat   [expect_net _41553_ OA211 {
    u_axi.r_valid$_DFF_P_ u_axi.r_resp[0]$_DFFE_PP_ u_axi.r_resp[1]$_DFFE_PP_}]
set list0        [expect_net _12124_ INV {
    u_axi.r_valid$_DFF_P_ u_axi.r_id[0]$_DFFE_PP_ u_axi.r_id[1]$_DFFE_PP_ u_axi.r_id[2]$_DFFE_PP_}]
set list1        [expect_net _11799_ AND4 {
    u_axi.r_valid$_DFF_P_ u_axi.r_id[0]$_DFFE_PP_ u_axi.r_id[1]$_DFFE_PP_ u_axi.r_id[2]$_DFFE_PP_}]
set vector1      [expect_net _13894_ AND3 {
    u_axi.r_valid$_DFF_P_ u_axi.r_id[0]$_DFFE_PP_ u_axi.r_id[1]$_DFFE_PP_ u_axi.r_id[2]$_DFFE_PP_}]
set id_low_zero  [expect_net _13085_ AND2 {u_axi.r_id[0]$_DFFE_PP_ u_axi.r_id[1]$_DFFE_PP_}]
set index_low    [expect_net _28872_ AND2 {
    u_ahb.u_bridge.held_index[2]$_DFF_P_ u_ahb.u_bridge.held_index[3]$_DFF_P_}]
set write_strobe [expect_net _13014_ INV {
    u_ahb.u_bridge.held_write$_DFF_P_ u_ahb.u_bridge.acknowledge$_DFFE_PP_
    u_ahb.u_bridge.u_sync_request.second_stage$_DFF_P_}]
set core_running [expect_net _11229_ AO21 {
    u_reset.u_sync_core.second_stage[0]$_DFF_P_ u_reset.u_sync_core.second_stage[1]$_DFF_P_}]

# The two AND2 terms must read the registers' inverted outputs as they are,
# so that they stand for the zero values
proc expect_inputs {net registers} {
    set inst [driver_of $net]
    foreach register $registers {
        set copies [copies_of [net_of [find_cell $register] QN]]
        set found 0
        foreach pin {A B} {
            set input [[net_of $inst $pin] getName]
            if {[dict exists $copies $input] && ![dict get $copies $input]} {
                set found 1
            }
        }
        if {!$found} {
            error "eco: [$net getName] does not read $register through a true copy of its QN"
        }
    }
}
expect_inputs $id_low_zero {{u_axi.r_id[0]$_DFFE_PP_} {u_axi.r_id[1]$_DFFE_PP_}}

# The error beat's core reset term lies behind repeaters, deeper than the
# fan-in search, and is the only term that clears the streams' flops
set running_copies [copies_of $core_running]
set running_input  [[net_of [driver_of $error_beat] C] getName]
if {![dict exists $running_copies $running_input] || [dict get $running_copies $running_input]} {
    error "eco: [$error_beat getName] does not take a true copy of [$core_running getName]"
}
expect_inputs $index_low {{u_ahb.u_bridge.held_index[2]$_DFF_P_} {u_ahb.u_bridge.held_index[3]$_DFF_P_}}

# Registers read through their outputs, in the polarity given
proc register_copy {name inverted near} {
    return [nearest_copy [net_of [find_cell $name] QN] [expr {!$inverted}] $near]
}

# The ID select with no core reset, as eco3 found it
set id_select [expect_net _28929_ AND3 {
    u_ahb.u_bridge.held_index[0]$_DFF_P_ u_ahb.u_bridge.held_index[1]$_DFF_P_
    u_ahb.u_bridge.held_index[2]$_DFF_P_ u_ahb.u_bridge.held_index[3]$_DFF_P_}]

set rdata0 [find_cell {u_ahb.u_bridge.acknowledge_rdata[0]$_DFF_P_}]
set rdata [list [find_cell {u_ahb.u_bridge.acknowledge_rdata[1]$_DFF_P_}] \
                [find_cell {u_ahb.u_bridge.acknowledge_rdata[2]$_DFF_P_}] \
                [find_cell {u_ahb.u_bridge.acknowledge_rdata[3]$_DFF_P_}]]

# ------------------------------------------------------------------------------
# Added gates
# ------------------------------------------------------------------------------

# A new gate starts on the cell that it is placed beside, and the stage
# legalizes it with every other cell locked
proc add_cell {name master beside} {
    set block [ord::get_db_block]
    set cell  [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name exists already"
    }
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
    puts "eco: $name ($master) added beside [$beside getName]"
    return $inst
}

# ------------------------------------------------------------------------------
# ID version 4
# ------------------------------------------------------------------------------

# Version 3 reads 0b011 in ID[2:0] and version 4 0b100. Eco3's XOR on bit 1
# moves to bit 0, which turns its 1 to 0, bit 1 reads its old term again, and
# the second XOR of the AHB spares turns bit 2 to 1.
set version_xor [find_cell spare_u_ahb_16]
set version1    [[ord::get_db_block] findNet eco_id_version1]
if {$version1 eq "NULL" || [driver_of $version1] ne $version_xor ||
    [net_of [lindex $rdata 0] D] ne $version1 || [net_of $version_xor B] ne $id_select} {
    error "eco: ID bit 1 is not eco3's XOR of its old term and [$id_select getName]"
}
set bit1_old [net_of $version_xor A]

set version0 [new_net eco_id_version0]
connect $version_xor A [net_of $rdata0 D]
connect $version_xor Y $version0
connect $rdata0 D $version0

set version2 [new_net eco_id_version2]
set rdata2_old [net_of [lindex $rdata 1] D]
set cell [take_spare spare_u_ahb_17 XOR2]
connect $cell A $rdata2_old
connect $cell B [nearest_copy $id_select 0 $cell]
connect $cell Y $version2

# ------------------------------------------------------------------------------
# Stream of each error beat, beside the read port
# ------------------------------------------------------------------------------

# axi_error_kind <= error_beat & {list1 | vector1, list0 | vector0, ARID 0},
# with vector0 from the ID bits, since error_beat holds r_valid
set kinds {}
foreach bit {0 1 2} spare {20 21 22} {
    set flop [take_spare spare_u_walker_$spare SDFH]
    rename_cell $flop "u_axi.axi_error_kind\\\[$bit\\\]\$_DFF_P_"
    lappend kinds $flop
}

set load_low [new_net eco_error_load_low]
set cell [take_spare spare_u_walker_0 NAND2]
connect $cell A [nearest_copy $error_beat 0 $cell]
connect $cell B $id_low_zero
connect $cell Y $load_low

set next [new_net eco_error_kind0_next]
set cell [take_spare spare_u_walker_4 NOR2]
connect $cell A $load_low
connect $cell B [register_copy {u_axi.r_id[2]$_DFFE_PP_} 0 $cell]
connect $cell Y $next
connect [lindex $kinds 0] D $next

# AND of two terms, the third input staying on its tie net
set vector0 [new_net eco_vector0_id]
set cell [take_spare spare_u_walker_12 AO21]
connect $cell A1 $id_low_zero
connect $cell A2 [register_copy {u_axi.r_id[2]$_DFFE_PP_} 0 $cell]
connect $cell Y $vector0

set next [new_net eco_error_kind1_next]
set cell [take_spare spare_u_walker_15 OA21]
connect $cell A1 $list0
connect $cell A2 $vector0
connect $cell B  [nearest_copy $error_beat 0 $cell]
connect $cell Y  $next
connect [lindex $kinds 1] D $next

set next [new_net eco_error_kind2_next]
set cell [take_spare spare_u_walker_14 OA21]
connect $cell A1 $list1
connect $cell A2 $vector1
connect $cell B  [nearest_copy $error_beat 0 $cell]
connect $cell Y  $next
connect [lindex $kinds 2] D $next

# ------------------------------------------------------------------------------
# Flags beside the registers
# ------------------------------------------------------------------------------

# error_kind[n] <= axi_error_kind[n] | (error_kind[n] & ~(write & ERROR & wdata[n + 1])),
# cleared by core_rst. The flops' QN are the flags inverted.
set flags {}
foreach bit {0 1 2} spare {21 22 23} {
    set flop [take_spare spare_u_result_$spare SDFH]
    rename_cell $flop "u_ahb.u_regs.error_kind\\\[$bit\\\]\$_DFF_P_"
    lappend flags $flop
}
set first_flag [lindex $flags 0]

# The ERROR select with no core reset, for the read data and the clear
set select [new_net eco_error_select]
set cell [add_cell eco_error_select_and AND4x1_ASAP7_75t_R $first_flag]
connect $cell A [nearest_copy $core_running 0 $cell]
connect $cell B $index_low
connect $cell C [register_copy {u_ahb.u_bridge.held_index[1]$_DFF_P_} 0 $cell]
connect $cell D [register_copy {u_ahb.u_bridge.held_index[0]$_DFF_P_} 0 $cell]
connect $cell Y $select

set write_low [new_net eco_error_write_low]
set cell [take_spare spare_u_result_1 NAND2]
connect $cell A [nearest_copy $write_strobe 0 $cell]
connect $cell B $select
connect $cell Y $write_low

foreach bit {0 1 2} clear_spare {spare_u_result_7 {} {}} kind_spare {9 10 11} \
        next_spare {spare_u_result_14 spare_u_result_15 {}} {
    set flag      [lindex $flags $bit]
    set flag_low  [net_of $flag QN]
    set kind_low  [net_of [lindex $kinds $bit] QN]
    set wdata_low [net_of [find_cell "u_ahb.u_bridge.held_wdata\[[expr {$bit + 1}]\]\$_DFF_P_"] QN]

    set clear [new_net eco_error_clear$bit]
    if {$clear_spare ne ""} {
        set cell [take_spare $clear_spare NOR2]
    } else {
        set cell [add_cell eco_error_clear${bit}_nor NOR2x1_ASAP7_75t_R $flag]
    }
    connect $cell A $write_low
    connect $cell B $wdata_low
    connect $cell Y $clear

    set keep [new_net eco_error_keep$bit]
    set cell [add_cell eco_error_keep${bit}_nor NOR2x1_ASAP7_75t_R $flag]
    connect $cell A $flag_low
    connect $cell B $clear
    connect $cell Y $keep

    set kind [new_net eco_error_kind$bit]
    set cell [take_spare spare_u_result_$kind_spare INV]
    connect $cell A $kind_low
    connect $cell Y $kind

    set next [new_net eco_error_flag${bit}_next]
    if {$next_spare ne ""} {
        set cell [take_spare $next_spare OA21]
    } else {
        set cell [add_cell eco_error_flag${bit}_oa OA21x2_ASAP7_75t_R $flag]
    }
    connect $cell A1 $kind
    connect $cell A2 $keep
    connect $cell B  [nearest_copy $core_running 0 $cell]
    connect $cell Y  $next
    connect $flag D $next
}

# ------------------------------------------------------------------------------
# ERROR read data
# ------------------------------------------------------------------------------

# Bits 1 to 3 read 0 for ERROR today, so each flag is ORed in under the
# select, ahead of the bridge's read data register
foreach bit {0 1 2} {
    set flag     [lindex $flags $bit]
    set register [lindex $rdata $bit]
    set old      [lindex [list $bit1_old $version2 [net_of $register D]] $bit]

    set value [new_net eco_error_flag$bit]
    set cell  [add_cell eco_error_flag${bit}_inv INVx1_ASAP7_75t_R [driver_of $old]]
    connect $cell A [net_of $flag QN]
    connect $cell Y $value

    set read [new_net eco_error_read[expr {$bit + 1}]]
    set cell [add_cell eco_error_read[expr {$bit + 1}]_ao AO21x1_ASAP7_75t_R [driver_of $old]]
    connect $cell A1 $select
    connect $cell A2 $value
    connect $cell B  $old
    connect $cell Y  $read
    connect $register D $read
}

# Eco3's version net has lost its driver and its load
if {[llength [$version1 getITerms]]} {
    error "eco: eco_id_version1 still has pins"
}
odb::dbNet_destroy $version1
