module formal_clock (
  output reg  clk,
  output wire start
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  assign start = $initstate;

endmodule
