module mac_lane_miter (
  input logic        rst_n,
  input logic        tap_valid,
  input logic        tap_first,
  input logic        tap_last,
  input logic        tap_written,
  input logic [31:0] sample,
  input logic [15:0] coef
);

  logic clk;
  logic start;

  formal_clock u_clock (
    .clk  (clk),
    .start(start)
  );

  logic        written_done;
  logic [55:0] written_out;
  logic        mutant_done;
  logic [55:0] mutant_out;

  ddc_mac_lane u_written (
    .clk        (clk),
    .rst_n      (rst_n),
    .tap_valid  (tap_valid),
    .tap_first  (tap_first),
    .tap_last   (tap_last),
    .tap_written(tap_written),
    .sample     (sample),
    .coef       (coef),
    .acc_done   (written_done),
    .acc_out    (written_out)
  );

  ddc_mac_lane_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .tap_valid  (tap_valid),
    .tap_first  (tap_first),
    .tap_last   (tap_last),
    .tap_written(tap_written),
    .sample     (sample),
    .coef       (coef),
    .acc_done   (mutant_done),
    .acc_out    (mutant_out)
  );

  // Both copies start in reset, and the registers that have no reset start
  // equal but otherwise free. The mutated register starts free in the mutant.
  always_comb begin
    if (start) begin
      assume (!rst_n);
      assume (u_mutant.operand == u_written.operand);
      assume (u_mutant.operand_coef == u_written.operand_coef);
      assume (u_mutant.product_high == u_written.product_high);
      assume (u_mutant.product_low == u_written.product_low);
      assume (u_mutant.sum == u_written.sum);
      assume (u_mutant.acc == u_written.acc);
    end
  end

  always_comb begin
    assert (mutant_done == written_done);
    assert (mutant_out == written_out);
  end

endmodule
