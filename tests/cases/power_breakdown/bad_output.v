module tiny (clk,
    en,
    dout,
    din);
 input clk;
 input en;
 output dout;
 input [1:0] din;

 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire clknet_0_clk;
 wire gclk;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_core.u_icg  (.CLK(clknet_0_clk),
    .ENA(en),
    .SE(_04_),
    .GCLK(gclk));
 DFFHQNx1_ASAP7_75t_R \u_core.state$_DFF_P_  (.CLK(gclk),
    .D(_02_),
    .QN(_03_));
 fakeram_256x64 \u_core.u_mem  (.rd_out({_05_,
    _06_}),
    .clk(clknet_0_clk),
    .ce_in(en),
    .we_in(_01_),
    .addr_in({din[1],
    din[0]}),
    .wd_in({din[0],
    din[1]}));
 AND2x2_ASAP7_75t_R _00001_ (.A(din[0]),
    .B(din[1]),
    .Y(_01_));
 SPAREx1_ASAP7_75t_R _00002_ (.A(_05_),
    .Y(_07_));
 NAND2xp5_ASAP7_75t_R _00003_ (.A(_07_),
    .B(_06_),
    .Y(_02_));
 DFFHQNx1_ASAP7_75t_R \u_port.flag$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_03_),
    .QN(_08_));
 BUFx2_ASAP7_75t_R output1 (.A(_08_),
    .Y(dout));
 TIELOx1_ASAP7_75t_R _00004_ (.L(_04_));
endmodule
