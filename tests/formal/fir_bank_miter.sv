`include "fir_bank_lemma.svh"
`include "lane_mirror.svh"

module fir_bank_miter (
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

  // outputs of both copies, in port order
  typedef struct packed {
    logic [1:0]       access_go;
    logic [1:0][31:0] coef_word;
    logic [1:0]       state_en;
    logic [1:0]       state_we;
    logic [1:0][7:0]  state_addr;
    logic [1:0][63:0] state_wdata;
    logic [1:0]       coef_en;
    logic [1:0]       coef_we;
    logic [1:0][7:0]  coef_addr;
    logic [1:0][31:0] coef_wdata;
    logic [1:0]       out_valid;
    logic [1:0][23:0] out_i;
    logic [1:0][23:0] out_q;
    logic [1:0][9:0]  out_tag;
    logic [1:0]       out_ovr;
    logic [1:0]       drop;
    logic             busy;
  } bank_outputs;

  bank_outputs written;
  bank_outputs mutant;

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
    .access_go   (written.access_go),
    .coef_word   (written.coef_word),
    .state_en    (written.state_en),
    .state_we    (written.state_we),
    .state_addr  (written.state_addr),
    .state_wdata (written.state_wdata),
    .state_rdata (state_rdata),
    .coef_en     (written.coef_en),
    .coef_we     (written.coef_we),
    .coef_addr   (written.coef_addr),
    .coef_wdata  (written.coef_wdata),
    .coef_rdata  (coef_rdata),
    .out_valid   (written.out_valid),
    .out_i       (written.out_i),
    .out_q       (written.out_q),
    .out_tag     (written.out_tag),
    .out_ovr     (written.out_ovr),
    .drop        (written.drop),
    .busy        (written.busy)
  );

  ddc_fir_bank_mutant u_mutant (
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
    .access_go   (mutant.access_go),
    .coef_word   (mutant.coef_word),
    .state_en    (mutant.state_en),
    .state_we    (mutant.state_we),
    .state_addr  (mutant.state_addr),
    .state_wdata (mutant.state_wdata),
    .state_rdata (state_rdata),
    .coef_en     (mutant.coef_en),
    .coef_we     (mutant.coef_we),
    .coef_addr   (mutant.coef_addr),
    .coef_wdata  (mutant.coef_wdata),
    .coef_rdata  (coef_rdata),
    .out_valid   (mutant.out_valid),
    .out_i       (mutant.out_i),
    .out_q       (mutant.out_q),
    .out_tag     (mutant.out_tag),
    .out_ovr     (mutant.out_ovr),
    .drop        (mutant.drop),
    .busy        (mutant.busy)
  );

  // Both copies start in reset from the same register values, and the
  // lemmas of the written copy are proved by the lemma task.
  always_comb begin
    if (start) begin
      assume (!rst_n);
    end
    assume (`HELD_RESULT_CLEAR(u_written, 0));
    assume (`HELD_RESULT_CLEAR(u_written, 1));
    assume (`QUEUED_JOB_CLEAR(u_written, 0));
    assume (`QUEUED_JOB_CLEAR(u_written, 1));
  end

  `include "registers.svh"

  always_comb begin
    `MIRROR_LANES(u_written.g_pair[0], u_mutant.g_pair[0])
  end

  always_comb begin
    assert (mutant == written);
  end

endmodule
