// Bank netlist cut off inside an instance
module ofb_bank (clk_core,
    scan_en,
    wa_data);
 input clk_core;
 input scan_en;
 input [127:0] wa_data;

 wire net1;

 BUFx4_ASAP7_75t_R input1 (.A(wa_data[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \wa_data_q[0]$_DFF_P_  (.CLK(clk_core),
    .D(net1),
    .SE(scan_en),
