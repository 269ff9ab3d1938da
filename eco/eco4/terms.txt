# ==============================================================================
# terms.txt
# Terms of change 4 over eco3's registers
# ==============================================================================

# s("REG") is a register's state, n("NET") a net's value and M all ones.
# Run: python3 scripts/net_signatures.py --netlist build/vse_tile_eco3/final.v
#      --lib FILE ... --terms eco/eco4/terms.txt

error_beat   = n("_11229_") & s("u_axi.r_valid") & (s("u_axi.r_resp[0]") | s("u_axi.r_resp[1]"))
list0        = s("u_axi.r_valid") & (M ^ s("u_axi.r_id[0]")) & s("u_axi.r_id[1]") & (M ^ s("u_axi.r_id[2]"))
list1        = s("u_axi.r_valid") & s("u_axi.r_id[0]") & s("u_axi.r_id[1]") & (M ^ s("u_axi.r_id[2]"))
vector0      = s("u_axi.r_valid") & (M ^ s("u_axi.r_id[0]")) & (M ^ s("u_axi.r_id[1]")) & s("u_axi.r_id[2]")
vector1      = s("u_axi.r_valid") & s("u_axi.r_id[0]") & (M ^ s("u_axi.r_id[1]")) & s("u_axi.r_id[2]")
load         = s("u_axi.r_valid") & (M ^ s("u_axi.r_id[0]")) & (M ^ s("u_axi.r_id[1]")) & (M ^ s("u_axi.r_id[2]"))
id_low_zero  = (M ^ s("u_axi.r_id[0]")) & (M ^ s("u_axi.r_id[1]"))
r_id2        = s("u_axi.r_id[2]")
index_low    = (M ^ s("u_ahb.u_bridge.held_index[3]")) & (M ^ s("u_ahb.u_bridge.held_index[2]"))
error_select = n("_11229_") & (M ^ s("u_ahb.u_bridge.held_index[3]")) & (M ^ s("u_ahb.u_bridge.held_index[2]")) & s("u_ahb.u_bridge.held_index[1]") & s("u_ahb.u_bridge.held_index[0]")
write_strobe = n("_11229_") & s("u_ahb.u_bridge.held_write") & s("u_ahb.u_bridge.u_sync_request.second_stage") & (M ^ s("u_ahb.u_bridge.acknowledge"))
error_write  = n("_13014_") & (M ^ s("u_ahb.u_bridge.held_index[3]")) & (M ^ s("u_ahb.u_bridge.held_index[2]")) & s("u_ahb.u_bridge.held_index[1]") & s("u_ahb.u_bridge.held_index[0]")
id_select    = n("_11229_") & (M ^ s("u_ahb.u_bridge.held_index[3]")) & (M ^ s("u_ahb.u_bridge.held_index[2]")) & (M ^ s("u_ahb.u_bridge.held_index[1]")) & (M ^ s("u_ahb.u_bridge.held_index[0]"))
