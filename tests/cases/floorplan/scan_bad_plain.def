# ==============================================================================
# scan_bad_plain.def
# A plain flop outside the synchronizers
# ==============================================================================
# Fails with: u_axi.arvalid (DFFHQNx1_ASAP7_75t_R) is no scan flop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_axi.arvalid DFFHQNx1_ASAP7_75t_R ;
    - u_ahb.hreadyout SDFHx1_ASAP7_75t_R ;
    - u_intake.u_gate.u_icg ICGx1_ASAP7_75t_R ;
    - u_intake.header\[0\] SDFHx1_ASAP7_75t_R ;
    - u_reset.u_sync_core.first_stage\[0\] DFFHQNx1_ASAP7_75t_R ;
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
NETS 9 ;
    - clk ( PIN clk ) ( u_axi.arvalid CLK ) ( u_intake.u_gate.u_icg CLK ) ( u_reset.u_sync_core.first_stage\[0\] CLK ) ;
    - hclk ( PIN hclk ) ( u_ahb.hreadyout CLK ) ;
    - scan_en ( PIN scan_en ) ( u_ahb.hreadyout SE ) ( u_intake.header\[0\] SE ) ;
    - test_mode ( PIN test_mode ) ( u_intake.u_gate.u_icg SE ) ;
    - gated_clk ( u_intake.u_gate.u_icg GCLK ) ( u_intake.header\[0\] CLK ) ;
    - arvalid_qn ( u_axi.arvalid QN ) ;
    - hreadyout_qn ( u_ahb.hreadyout QN ) ( u_ahb.hreadyout SI ) ;
    - header_qn ( u_intake.header\[0\] QN ) ( u_intake.header\[0\] SI ) ;
    - first_stage_qn ( u_reset.u_sync_core.first_stage\[0\] QN ) ;
END NETS
END DESIGN
