# ==============================================================================
# scan_bad_order.def
# Chains 5 and 6 leave by each other's port
# ==============================================================================
# Fails with: chain 5 ends at scan_out[6]
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 20 ;
    - u_intake.u_gate.u_icg ICGx1_ASAP7_75t_R ;
    - u_intake.header\[0\] SDFHx1_ASAP7_75t_R ;
    - scan_buffer BUFx2_ASAP7_75t_R ;
    - u_axi.arvalid SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[1\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[2\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[3\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[4\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[5\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[6\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[7\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[8\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[9\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[10\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[11\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[12\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[13\] SDFHx1_ASAP7_75t_R ;
    - u_dist.acc\[14\] SDFHx1_ASAP7_75t_R ;
    - u_ahb.hreadyout SDFHx1_ASAP7_75t_R ;
    - u_reset.u_sync_fabric.first_stage\[0\] DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
PINS 36 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 41 ;
    - clk ( PIN clk ) ( u_intake.u_gate.u_icg CLK ) ( u_axi.arvalid CLK ) ( u_dist.acc\[1\] CLK ) ( u_dist.acc\[2\] CLK ) ( u_dist.acc\[3\] CLK ) ( u_dist.acc\[4\] CLK ) ( u_dist.acc\[5\] CLK ) ( u_dist.acc\[6\] CLK ) ( u_dist.acc\[7\] CLK ) ( u_dist.acc\[8\] CLK ) ( u_dist.acc\[9\] CLK ) ( u_dist.acc\[10\] CLK ) ( u_dist.acc\[11\] CLK ) ( u_dist.acc\[12\] CLK ) ( u_dist.acc\[13\] CLK ) ( u_dist.acc\[14\] CLK ) ;
    - hclk ( PIN hclk ) ( u_ahb.hreadyout CLK ) ( u_reset.u_sync_fabric.first_stage\[0\] CLK ) ;
    - scan_en ( PIN scan_en ) ( u_intake.header\[0\] SE ) ( u_axi.arvalid SE ) ( u_ahb.hreadyout SE ) ( u_dist.acc\[1\] SE ) ( u_dist.acc\[2\] SE ) ( u_dist.acc\[3\] SE ) ( u_dist.acc\[4\] SE ) ( u_dist.acc\[5\] SE ) ( u_dist.acc\[6\] SE ) ( u_dist.acc\[7\] SE ) ( u_dist.acc\[8\] SE ) ( u_dist.acc\[9\] SE ) ( u_dist.acc\[10\] SE ) ( u_dist.acc\[11\] SE ) ( u_dist.acc\[12\] SE ) ( u_dist.acc\[13\] SE ) ( u_dist.acc\[14\] SE ) ;
    - test_mode ( PIN test_mode ) ( u_intake.u_gate.u_icg SE ) ;
    - gated_clk ( u_intake.u_gate.u_icg GCLK ) ( u_intake.header\[0\] CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_intake.header\[0\] SI ) ;
    - header_qn ( u_intake.header\[0\] QN ) ( scan_buffer A ) ;
    - header_scan ( scan_buffer Y ) ( u_axi.arvalid SI ) ;
    - scan_out[0] ( u_axi.arvalid QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_dist.acc\[1\] SI ) ;
    - acc_qn_1 ( u_dist.acc\[1\] QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_dist.acc\[2\] SI ) ;
    - acc_qn_2 ( u_dist.acc\[2\] QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_dist.acc\[3\] SI ) ;
    - acc_qn_3 ( u_dist.acc\[3\] QN ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_dist.acc\[4\] SI ) ;
    - acc_qn_4 ( u_dist.acc\[4\] QN ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_dist.acc\[5\] SI ) ;
    - acc_qn_5 ( u_dist.acc\[5\] QN ) ( PIN scan_out[6] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_dist.acc\[6\] SI ) ;
    - acc_qn_6 ( u_dist.acc\[6\] QN ) ( PIN scan_out[5] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_dist.acc\[7\] SI ) ;
    - acc_qn_7 ( u_dist.acc\[7\] QN ) ( PIN scan_out[7] ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_dist.acc\[8\] SI ) ;
    - acc_qn_8 ( u_dist.acc\[8\] QN ) ( PIN scan_out[8] ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_dist.acc\[9\] SI ) ;
    - acc_qn_9 ( u_dist.acc\[9\] QN ) ( PIN scan_out[9] ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_dist.acc\[10\] SI ) ;
    - acc_qn_10 ( u_dist.acc\[10\] QN ) ( PIN scan_out[10] ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_dist.acc\[11\] SI ) ;
    - acc_qn_11 ( u_dist.acc\[11\] QN ) ( PIN scan_out[11] ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_dist.acc\[12\] SI ) ;
    - acc_qn_12 ( u_dist.acc\[12\] QN ) ( PIN scan_out[12] ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_dist.acc\[13\] SI ) ;
    - acc_qn_13 ( u_dist.acc\[13\] QN ) ( PIN scan_out[13] ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_dist.acc\[14\] SI ) ;
    - acc_qn_14 ( u_dist.acc\[14\] QN ) ( PIN scan_out[14] ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_ahb.hreadyout SI ) ;
    - scan_out[15] ( u_ahb.hreadyout QN ) ( PIN scan_out[15] ) ;
    - fabric_first_qn ( u_reset.u_sync_fabric.first_stage\[0\] QN ) ;
END NETS
END DESIGN
