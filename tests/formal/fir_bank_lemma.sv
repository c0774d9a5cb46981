`include "fir_bank_lemma.svh"

module fir_bank_lemma (
  input logic             rst_n,
  input logic             scan_en,
  input logic [1:0]       in_valid,
  input logic [1:0][31:0] in_i,
  input logic [1:0][31:0] in_q,
  input logic [1:0][9:0]  in_tag,
  input logic [1:0]       in_ovr,
  input logic [1:0][1:0]  active_set,
  input logic [1:0][3:0]  active_shift,
  input logic [1:0]       access_req,
  input logic             access_write,
  input logic [7:0]       access_addr,
  input logic [31:0]      access_wdata,
  input logic [1:0][63:0] state_rdata,
  input logic [1:0][31:0] coef_rdata
);

  logic clk;
  logic start;

  formal_clock u_clock (
    .clk  (clk),
    .start(start)
  );

  ddc_fir_bank u_written (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_tag      (in_tag),
    .in_ovr      (in_ovr),
    .active_set  (active_set),
    .active_shift(active_shift),
    .access_req  (access_req),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_go   (),
    .coef_word   (),
    .state_en    (),
    .state_we    (),
    .state_addr  (),
    .state_wdata (),
    .state_rdata (state_rdata),
    .coef_en     (),
    .coef_we     (),
    .coef_addr   (),
    .coef_wdata  (),
    .coef_rdata  (coef_rdata),
    .out_valid   (),
    .out_i       (),
    .out_q       (),
    .out_tag     (),
    .out_ovr     (),
    .drop        (),
    .busy        ()
  );

  always_comb begin
    if (start) begin
      assume (!rst_n);
    end
    assert (`HELD_RESULT_CLEAR(u_written, 0));
    assert (`HELD_RESULT_CLEAR(u_written, 1));
    assert (`QUEUED_JOB_CLEAR(u_written, 0));
    assert (`QUEUED_JOB_CLEAR(u_written, 1));
  end

endmodule
