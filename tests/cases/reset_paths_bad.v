// Hand-written case for the reset path check: a register reset with no resample flop
module ofb_top (clk_reg, rst_reg_n, test_mode, scan_en, reg_req, reg_ack);
  input clk_reg;
  input rst_reg_n;
  input test_mode;
  input scan_en;
  input reg_req;
  output reg_ack;
  wire high;
  wire clear_n;
  wire stage_1_n;
  wire stage_1;
  wire stage_2_n;
  wire stage_2;
  wire reg_rst_n;
  wire req_port_n;
  wire req_port;
  wire ack_next;
  wire ack_n;

  TIEHIx1_ASAP7_75t_R tie (
    .H(high)
  );
  OR2x2_ASAP7_75t_R clear_or (
    .Y(clear_n),
    .A(rst_reg_n),
    .B(test_mode)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reg_reset.stage_1$_DFF_PP0_  (
    .QN(stage_1_n),
    .CLK(clk_reg),
    .D(high),
    .RESETN(clear_n),
    .SETN(high)
  );
  INVx1_ASAP7_75t_R stage_1_inv (
    .Y(stage_1),
    .A(stage_1_n)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reg_reset.stage_2$_DFF_PP0_  (
    .QN(stage_2_n),
    .CLK(clk_reg),
    .D(stage_1),
    .RESETN(clear_n),
    .SETN(high)
  );
  INVx1_ASAP7_75t_R stage_2_inv (
    .Y(stage_2),
    .A(stage_2_n)
  );
  OR2x2_ASAP7_75t_R released_or (
    .Y(reg_rst_n),
    .A(stage_2),
    .B(test_mode)
  );
  AND2x2_ASAP7_75t_R req_port_and (
    .Y(req_port_n),
    .A(reg_req),
    .B(reg_rst_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_register_front.req_port$_DFF_P_  (
    .QN(req_port),
    .CLK(clk_reg),
    .D(req_port_n)
  );
  AND2x2_ASAP7_75t_R ack_and (
    .Y(ack_next),
    .A(req_port),
    .B(reg_rst_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_register_front.reg_ack$_DFF_P_  (
    .QN(ack_n),
    .CLK(clk_reg),
    .D(ack_next)
  );
  INVx1_ASAP7_75t_R ack_inv (
    .Y(reg_ack),
    .A(ack_n)
  );
endmodule
