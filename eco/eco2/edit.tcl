# ==============================================================================
# edit.tcl
# Change 2, sticky fallback flags and result bit 53
# ==============================================================================

# Three spare scan flops become the two fallback flags beside the AHB logic
# and bit 53 of the result output register beside the result logic. Each
# stores the true value, as every register of the tile does, takes the name
# that synthesis gives the register, and stays on its clock leaf and scan
# chain. The gates are spares of the same units.

# ------------------------------------------------------------------------------
# Terms of the start netlist
# ------------------------------------------------------------------------------

# Terms that the change reads, each a net of synthesis checked against its
# driver and the registers in its fan-in. With access_index and core_rst of
# the registers, they are:
#   write_strobe   access & access_write, low in the core reset
#   status_select  access_index == STATUS and no core reset
#   core_running   not core_rst
#   beat_enable    load_beat or core_rst, the enable of the result register
#   slot1_idle     not (active_slot and no core reset)
set write_strobe  [expect_net _13014_ INV {
    u_ahb.u_bridge.held_write$_DFF_P_ u_ahb.u_bridge.acknowledge$_DFFE_PP_
    u_ahb.u_bridge.u_sync_request.second_stage$_DFF_P_}]
set status_select [expect_net _28873_ AND4 {
    u_ahb.u_bridge.held_index[0]$_DFF_P_ u_ahb.u_bridge.held_index[1]$_DFF_P_
    u_ahb.u_bridge.held_index[2]$_DFF_P_ u_ahb.u_bridge.held_index[3]$_DFF_P_}]
set core_running  [expect_net _11229_ AO21 {
    u_reset.u_sync_core.second_stage[0]$_DFF_P_ u_reset.u_sync_core.second_stage[1]$_DFF_P_}]
set beat_enable   [expect_net _29156_ OR2 {
    u_result.final_loaded$_DFFE_PP_ u_result.result_valid$_DFFE_PP_ u_result.waiting$_DFFE_PP_}]
set slot1_idle    [expect_net _29142_ OR2 {u_result.active_slot$_DFFE_PP_}]

# Registers read through their inverted outputs
set wdata3_low [net_of [find_cell {u_ahb.u_bridge.held_wdata[3]$_DFF_P_}] QN]
set wdata4_low [net_of [find_cell {u_ahb.u_bridge.held_wdata[4]$_DFF_P_}] QN]
set brute0_low [net_of [find_cell {u_scan.count_brute[0]$_DFF_P_}] QN]
set brute1_low [net_of [find_cell {u_scan.count_brute[1]$_DFF_P_}] QN]
set slot_low   [net_of [find_cell {u_result.active_slot$_DFFE_PP_}] QN]

set rdata3 [find_cell {u_ahb.u_bridge.acknowledge_rdata[3]$_DFF_P_}]
set rdata4 [find_cell {u_ahb.u_bridge.acknowledge_rdata[4]$_DFF_P_}]

# The port buffer of result_data[53] is fed by a tie cell today
set bit53_buffer [driver_of [[[ord::get_db_block] findBTerm {result_data[53]}] getNet]]
if {![string match TIELO* [cell_type [driver_of [net_of $bit53_buffer A]]]]} {
    error "eco: result_data\[53\] is not tied low through its port buffer"
}

# ------------------------------------------------------------------------------
# Fallback flags
# ------------------------------------------------------------------------------

# fallback[n] <= count_brute[n] | (fallback[n] & ~(write & STATUS & wdata[3 + n])),
# cleared by core_rst. The flops' QN are the flags inverted.
set flag0 [take_spare spare_u_ahb_20 SDFH]
set flag1 [take_spare spare_u_ahb_21 SDFH]
rename_cell $flag0 {u_ahb.u_regs.fallback\[0\]$_DFF_P_}
rename_cell $flag1 {u_ahb.u_regs.fallback\[1\]$_DFF_P_}
set flag0_low [net_of $flag0 QN]
set flag1_low [net_of $flag1 QN]

set status_write_low [new_net eco_status_write_low]
set cell [take_spare spare_u_ahb_0 NAND2]
connect $cell A [nearest_copy $write_strobe 0 $cell]
connect $cell B [nearest_copy $status_select 0 $cell]
connect $cell Y $status_write_low

foreach n {0 1} spare_clear {4 5} spare_keep {6 7} spare_brute {8 9} spare_next {14 15} {
    set flag_low  [set flag${n}_low]
    set wdata_low [set wdata[expr {3 + $n}]_low]

    set clear [new_net eco_fallback${n}_clear]
    set cell  [take_spare spare_u_ahb_$spare_clear NOR2]
    connect $cell A $status_write_low
    connect $cell B $wdata_low
    connect $cell Y $clear

    set keep [new_net eco_fallback${n}_keep]
    set cell [take_spare spare_u_ahb_$spare_keep NOR2]
    connect $cell A $flag_low
    connect $cell B $clear
    connect $cell Y $keep

    set brute [new_net eco_count_brute$n]
    set cell  [take_spare spare_u_ahb_$spare_brute INV]
    connect $cell A [set brute${n}_low]
    connect $cell Y $brute

    set next [new_net eco_fallback${n}_next]
    set cell [take_spare spare_u_ahb_$spare_next OA21]
    connect $cell A1 $brute
    connect $cell A2 $keep
    connect $cell B  [nearest_copy $core_running 0 $cell]
    connect $cell Y  $next
    connect [set flag$n] D $next
}

# ------------------------------------------------------------------------------
# STATUS read data
# ------------------------------------------------------------------------------

# Bits 3 and 4 read 0 for STATUS today, so the flag is ORed in under the
# select, ahead of the bridge's read data register
foreach n {0 1} spare_flag {10 11} spare_read {12 13} rdata [list $rdata3 $rdata4] {
    set flag [new_net eco_fallback$n]
    set cell [take_spare spare_u_ahb_$spare_flag INV]
    connect $cell A [set flag${n}_low]
    connect $cell Y $flag

    set read [new_net eco_status_read[expr {3 + $n}]]
    set cell [take_spare spare_u_ahb_$spare_read AO21]
    connect $cell A1 [nearest_copy $status_select 0 $cell]
    connect $cell A2 $flag
    connect $cell B  [net_of $rdata D]
    connect $cell Y  $read
    connect $rdata D $read
}

# ------------------------------------------------------------------------------
# Result bit 53
# ------------------------------------------------------------------------------

# data_fallback <= fallback[active_slot] with load_beat, cleared by core_rst:
#   D = beat_enable & (pick1 | pick0) | (data_fallback & ~beat_enable)
set beat     [take_spare spare_u_result_20 SDFH]
rename_cell $beat {u_result.data_fallback$_DFFE_PP_}
set beat_low [net_of $beat QN]

set slot0_idle [new_net eco_slot0_idle]
set cell [take_spare spare_u_result_0 NAND2]
connect $cell A [nearest_copy $slot_low 0 $cell]
connect $cell B [nearest_copy $core_running 0 $cell]
connect $cell Y $slot0_idle

set pick1 [new_net eco_beat_pick1]
set cell  [take_spare spare_u_result_4 NOR2]
connect $cell A [nearest_copy $slot1_idle 0 $cell]
connect $cell B $flag1_low
connect $cell Y $pick1

set pick0 [new_net eco_beat_pick0]
set cell  [take_spare spare_u_result_5 NOR2]
connect $cell A $slot0_idle
connect $cell B $flag0_low
connect $cell Y $pick0

set hold [new_net eco_beat_hold]
set cell [take_spare spare_u_result_6 NOR2]
connect $cell A $beat_low
connect $cell B [nearest_copy $beat_enable 0 $cell]
connect $cell Y $hold

set merge [new_net eco_beat_merge]
set cell  [take_spare spare_u_result_12 AO21]
connect $cell A1 [nearest_copy $beat_enable 0 $cell]
connect $cell A2 $pick0
connect $cell B  $hold
connect $cell Y  $merge

set next [new_net eco_beat_next]
set cell [take_spare spare_u_result_13 AO21]
connect $cell A1 [nearest_copy $beat_enable 0 $cell]
connect $cell A2 $pick1
connect $cell B  $merge
connect $cell Y  $next
connect $beat D $next

set bit53 [new_net eco_result_bit53]
set cell  [take_spare spare_u_result_8 INV]
connect $cell A $beat_low
connect $cell Y $bit53
connect $bit53_buffer A $bit53
