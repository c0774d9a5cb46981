module \ddc_hold$case.u_hold (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire one;
  wire flag;
  wire mixed;

  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 \flag$_DFF_PN0_ (.CLK(clk), .D(d), .Q(flag), .RESET_B(rst_n));
  sg13g2_nand2_1 mix (.A(rst_n), .B(flag), .Y(mixed));
  sg13g2_dfrbpq_1 \held$_DFF_P_ (.CLK(clk), .D(mixed), .Q(q), .RESET_B(one));
endmodule

module rdc_case (clk, rst_n, scan_en, d, q, alive, shifted, block_out);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  output q;
  output alive;
  output shifted;
  output [1:0] block_out;
  wire one;
  wire zero;
  wire first;
  wire reset_inverted;
  wire [1:0] block_q;

  sg13g2_tiehi tie_one (.L_HI(one));
  sg13g2_tielo tie_zero (.L_LO(zero));
  sg13g2_dfrbpq_1 \u_alive.stage1$_DFF_P_ (.CLK(clk), .D(d), .Q(first), .RESET_B(one));
  sg13g2_dfrbpq_1 \u_alive.stage2$_DFF_P_ (.CLK(clk), .D(rst_n), .Q(alive), .RESET_B(one));
  \ddc_hold$case.u_hold u_hold (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sg13g2_inv_1 invert (.A(rst_n), .Y(reset_inverted));
  sg13g2_sdfrbpq_1 \shift$_DFF_P_ (.CLK(clk), .D(d), .SCD(reset_inverted), .SCE(scan_en), .Q(shifted), .RESET_B(one));
  ddc_block u_block (.clk(clk), .rst_n(rst_n), .q(block_q));
  sg13g2_dfrbpq_1 \block_out[1]$_DFF_P_ (.CLK(clk), .D(block_q[1]), .Q(block_out[1]), .RESET_B(one));
  sg13g2_dfrbpq_1 \block_out[0]$_DFF_P_ (.CLK(clk), .D(block_q[0]), .Q(block_out[0]), .RESET_B(one));
endmodule
