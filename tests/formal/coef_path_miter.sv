`include "lane_mirror.svh"

`define SAME_ARRAY_ACCESS(written, mutant) \
  assert (mutant.A_MEN == written.A_MEN); \
  assert (mutant.A_WEN == written.A_WEN); \
  assert (mutant.A_ADDR == written.A_ADDR); \
  assert (mutant.A_DIN == written.A_DIN); \
  assert (mutant.A_BM == written.A_BM);

module coef_path_miter (
  input logic             rst_n,
  input logic             scan_en,
  input logic [1:0]       in_valid,
  input logic [1:0][31:0] in_i,
  input logic [1:0][31:0] in_q,
  input logic [1:0][9:0]  in_tag,
  input logic [1:0]       in_ovr,
  input logic [1:0][1:0]  active_set,
  input logic [1:0][3:0]  active_shift,
  input logic             req,
  input logic             write,
  input logic [9:0]       addr,
  input logic [31:0]      wdata,
  input logic             measure_start,
  input logic [15:0]      measure_periods,
  input logic [7:0]       time_low,
  input logic [1:0][63:0] state_rdata
);

  logic clk;
  logic start;

  formal_clock u_clock (
    .clk  (clk),
    .start(start)
  );

  typedef struct packed {
    logic             ack;
    logic [31:0]      rdata;
    logic [1:0]       state_en;
    logic [1:0]       state_we;
    logic [1:0][7:0]  state_addr;
    logic [1:0][63:0] state_wdata;
    logic [1:0]       out_valid;
    logic [1:0][23:0] out_i;
    logic [1:0][23:0] out_q;
    logic [1:0][9:0]  out_tag;
    logic [1:0]       out_ovr;
    logic [1:0]       drop;
    logic             busy;
  } path_outputs;

  path_outputs written;
  path_outputs mutant;

  coef_path u_written (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_tag         (in_tag),
    .in_ovr         (in_ovr),
    .active_set     (active_set),
    .active_shift   (active_shift),
    .req            (req),
    .write          (write),
    .addr           (addr),
    .wdata          (wdata),
    .ack            (written.ack),
    .rdata          (written.rdata),
    .measure_start  (measure_start),
    .measure_periods(measure_periods),
    .time_low       (time_low),
    .state_en       (written.state_en),
    .state_we       (written.state_we),
    .state_addr     (written.state_addr),
    .state_wdata    (written.state_wdata),
    .state_rdata    (state_rdata),
    .out_valid      (written.out_valid),
    .out_i          (written.out_i),
    .out_q          (written.out_q),
    .out_tag        (written.out_tag),
    .out_ovr        (written.out_ovr),
    .drop           (written.drop),
    .busy           (written.busy)
  );

  coef_path_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_tag         (in_tag),
    .in_ovr         (in_ovr),
    .active_set     (active_set),
    .active_shift   (active_shift),
    .req            (req),
    .write          (write),
    .addr           (addr),
    .wdata          (wdata),
    .ack            (mutant.ack),
    .rdata          (mutant.rdata),
    .measure_start  (measure_start),
    .measure_periods(measure_periods),
    .time_low       (time_low),
    .state_en       (mutant.state_en),
    .state_we       (mutant.state_we),
    .state_addr     (mutant.state_addr),
    .state_wdata    (mutant.state_wdata),
    .state_rdata    (state_rdata),
    .out_valid      (mutant.out_valid),
    .out_i          (mutant.out_i),
    .out_q          (mutant.out_q),
    .out_tag        (mutant.out_tag),
    .out_ovr        (mutant.out_ovr),
    .drop           (mutant.drop),
    .busy           (mutant.busy)
  );

  // The top issues at most one access to a channel at a time: a request
  // comes only when the previous one has been answered, or was lost to a
  // reset of the channel.
  logic outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (req) begin
      outstanding <= 1'b1;
    end else if (written.ack) begin
      outstanding <= 1'b0;
    end
  end

`ifndef OVERLAP
  always_comb begin
    assume (!(req & outstanding & ~written.ack));
  end
`endif

  // both copies start in reset, and their SRAMs hold the same words
  always_comb begin
    if (start) begin
      assume (!rst_n);
      assume (u_mutant.u_coef0.u_macro.read_word == u_written.u_coef0.u_macro.read_word);
      assume (u_mutant.u_coef1.u_macro.read_word == u_written.u_coef1.u_macro.read_word);
      assume (u_mutant.u_bank.coef_word == u_written.u_bank.coef_word);
      assume (u_mutant.u_bank.g_pair[0].coef_tap == u_written.u_bank.g_pair[0].coef_tap);
    end
    assume (u_mutant.u_coef0.u_macro.stored == u_written.u_coef0.u_macro.stored);
    assume (u_mutant.u_coef1.u_macro.stored == u_written.u_coef1.u_macro.stored);
  end

  // which holds while both copies write and address their SRAMs alike
  always_comb begin
    `SAME_ARRAY_ACCESS(u_written.u_coef0.u_macro, u_mutant.u_coef0.u_macro)
    `SAME_ARRAY_ACCESS(u_written.u_coef1.u_macro, u_mutant.u_coef1.u_macro)
  end

  `include "registers.svh"

  always_comb begin
    `MIRROR_LANES(u_written.u_bank.g_pair[0], u_mutant.u_bank.g_pair[0])
  end

  // The read register of a coefficient SRAM may differ after a write, and
  // the difference moves on to its coef_word and to coef_tap, one edge each.
  // Both bands are tracked, because a mutant wrapper may sit in either.
  logic [1:0] last_write;
  logic [1:0] word_dirty;
  logic       tap_dirty;
  logic       pipe1_band;
  logic       pipe2_band;

  assign pipe1_band = u_written.u_bank.g_pair[0].pipe1_band;
  assign pipe2_band = u_written.u_bank.g_pair[0].pipe2_band;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (u_written.u_bank.coef_en[b]) begin
        last_write[b] <= u_written.u_bank.coef_we[b];
      end
    end
    word_dirty <= last_write;
    tap_dirty <= word_dirty[pipe2_band];
  end

  always_comb begin
    if (start) begin
      assume (last_write == 2'b00);
      assume (word_dirty == 2'b00);
      assume (!tap_dirty);
    end
  end

  logic        bus_read;
  logic        bus_band;
  logic [2:0]  bus_wait;

  assign bus_read = ~u_written.u_bus.held_write;
  assign bus_band = u_written.u_bus.held_band;
  assign bus_wait = u_written.u_bus.access_wait;

  always_comb begin
    if (!last_write[0]) begin
      assert (u_mutant.u_coef0.u_macro.read_word == u_written.u_coef0.u_macro.read_word);
    end
    if (!last_write[1]) begin
      assert (u_mutant.u_coef1.u_macro.read_word == u_written.u_coef1.u_macro.read_word);
    end
    for (int b = 0; b < 2; b++) begin
      if (!word_dirty[b]) begin
        assert (u_mutant.u_bank.coef_word[b] == u_written.u_bank.coef_word[b]);
      end
    end
    if (!tap_dirty) begin
      assert (u_mutant.u_bank.g_pair[0].coef_tap == u_written.u_bank.g_pair[0].coef_tap);
    end

    // taps read their coefficient word, never a written one
    if (u_written.u_bank.pipe0_valid[0]) begin
      assert (u_written.u_bank.coef_en[u_written.u_bank.pipe0_band[0]]);
      assert (!u_written.u_bank.coef_we[u_written.u_bank.pipe0_band[0]]);
    end
    if (u_written.u_bank.g_pair[0].pipe1_valid) begin
      assert (!last_write[pipe1_band]);
    end
    if (u_written.u_bank.g_pair[0].pipe2_valid) begin
      assert (!word_dirty[pipe2_band]);
    end
    if (u_written.u_bank.g_pair[0].pipe3_valid) begin
      assert (!tap_dirty);
    end

`ifndef OVERLAP
    // so do bus reads, and the held request stays until answered
    if (u_written.u_bus.access_req != 2'b00) begin
      assert (outstanding);
      assert (!u_written.u_bus.ack);
      assert (u_written.u_bus.access_req == (2'b01 << u_written.u_bus.held_band));
      assert (bus_wait == 3'b000);
    end
    if (bus_wait != 3'b000) begin
      assert (outstanding);
      assert (!u_written.u_bus.ack);
      assert ((bus_wait & (bus_wait - 3'd1)) == 3'd0);
    end
    if (bus_wait[0] & bus_read) begin
      assert (u_written.u_bank.coef_en[bus_band] & ~u_written.u_bank.coef_we[bus_band]);
    end
    if (bus_wait[1] & bus_read) begin
      assert (!last_write[bus_band]);
    end
    if (bus_wait[2] & bus_read) begin
      assert (!word_dirty[bus_band]);
    end
`endif
  end

  always_comb begin
    assert (mutant == written);
  end

endmodule
