module coef_sram_miter (
  input logic        en,
  input logic        we,
  input logic [7:0]  addr,
  input logic [31:0] wdata
);

  logic clk;
  logic start;

  formal_clock u_clock (
    .clk  (clk),
    .start(start)
  );

  logic [31:0] written_rdata;
  logic [31:0] mutant_rdata;

  ddc_sram_256x32 u_written (
    .clk  (clk),
    .en   (en),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(written_rdata)
  );

  ddc_sram_256x32_mutant u_mutant (
    .clk  (clk),
    .en   (en),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(mutant_rdata)
  );

  // last access a write
  logic last_write;

  always_ff @(posedge clk) begin
    if (en) begin
      last_write <= we;
    end
  end

  // equal read registers at the start, same array
  always_comb begin
    if (start) begin
      assume (!last_write);
      assume (u_mutant.u_macro.read_word == u_written.u_macro.read_word);
    end
    assume (u_mutant.u_macro.stored == u_written.u_macro.stored);
  end

  always_comb begin
    assert (u_mutant.u_macro.A_MEN == u_written.u_macro.A_MEN);
    assert (u_mutant.u_macro.A_WEN == u_written.u_macro.A_WEN);
    assert (u_mutant.u_macro.A_ADDR == u_written.u_macro.A_ADDR);
    assert (u_mutant.u_macro.A_DIN == u_written.u_macro.A_DIN);
    assert (u_mutant.u_macro.A_BM == u_written.u_macro.A_BM);
`ifdef OUTPUTS
    assert (mutant_rdata == written_rdata);
`else
    if (!last_write) begin
      assert (mutant_rdata == written_rdata);
    end
`endif
  end

endmodule
