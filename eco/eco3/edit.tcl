# ==============================================================================
# edit.tcl
# Change 3, ID version 3, metal only
# ==============================================================================

# ID[1] reads 0 in every revision before, so under the ID select the bit is
# turned to 1 by a spare XOR ahead of the bridge's read data register. The
# select term already exists for the other set bits of the ID.

# ------------------------------------------------------------------------------
# Terms of the start netlist
# ------------------------------------------------------------------------------

# With access_index and core_rst of the registers, they are:
#   core_running  not core_rst
#   id_select     access_index == ID and core_running, the index read through
#                 the inverted outputs of held_index
set core_running [expect_net _11229_ AO21 {
    u_reset.u_sync_core.second_stage[0]$_DFF_P_ u_reset.u_sync_core.second_stage[1]$_DFF_P_}]
set id_select [expect_net _28929_ AND3 {
    u_ahb.u_bridge.held_index[0]$_DFF_P_ u_ahb.u_bridge.held_index[1]$_DFF_P_
    u_ahb.u_bridge.held_index[2]$_DFF_P_ u_ahb.u_bridge.held_index[3]$_DFF_P_}]
set running_copies [copies_of $core_running]
set running_input  [[net_of [driver_of $id_select] C] getName]
if {![dict exists $running_copies $running_input] || [dict get $running_copies $running_input]} {
    error "eco: [$id_select getName] does not take a true copy of [$core_running getName]"
}

set rdata1    [find_cell {u_ahb.u_bridge.acknowledge_rdata[1]$_DFF_P_}]
set rdata1_in [net_of $rdata1 D]

# ------------------------------------------------------------------------------
# ID version bit 1
# ------------------------------------------------------------------------------

set version [new_net eco_id_version1]
set cell [take_spare spare_u_ahb_16 XOR2]
connect $cell A $rdata1_in
connect $cell B [nearest_copy $id_select 0 $cell]
connect $cell Y $version
connect $rdata1 D $version
