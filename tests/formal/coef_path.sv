// The coefficient path of ddc_channel, wired as the channel wires it: the
// filter bank, the channel bus and both coefficient SRAMs. The state SRAMs
// are left out, so their read data are free inputs.
module coef_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       in_valid,
  input  logic [1:0][31:0] in_i,
  input  logic [1:0][31:0] in_q,
  input  logic [1:0][9:0]  in_tag,
  input  logic [1:0]       in_ovr,
  input  logic [1:0][1:0]  active_set,
  input  logic [1:0][3:0]  active_shift,

  input  logic             req,
  input  logic             write,
  input  logic [9:0]       addr,
  input  logic [31:0]      wdata,
  output logic             ack,
  output logic [31:0]      rdata,
  input  logic             measure_start,
  input  logic [15:0]      measure_periods,
  input  logic [7:0]       time_low,

  output logic [1:0]       state_en,
  output logic [1:0]       state_we,
  output logic [1:0][7:0]  state_addr,
  output logic [1:0][63:0] state_wdata,
  input  logic [1:0][63:0] state_rdata,

  output logic [1:0]       out_valid,
  output logic [1:0][23:0] out_i,
  output logic [1:0][23:0] out_q,
  output logic [1:0][9:0]  out_tag,
  output logic [1:0]       out_ovr,
  output logic [1:0]       drop,
  output logic             busy
);

  logic [1:0]       coef_en;
  logic [1:0]       coef_we;
  logic [1:0][7:0]  coef_addr;
  logic [1:0][31:0] coef_wdata;
  logic [1:0][31:0] coef_rdata;

  ddc_sram_256x32 u_coef0 (
    .clk  (clk),
    .en   (coef_en[0]),
    .we   (coef_we[0]),
    .addr (coef_addr[0]),
    .wdata(coef_wdata[0]),
    .rdata(coef_rdata[0])
  );

  ddc_sram_256x32 u_coef1 (
    .clk  (clk),
    .en   (coef_en[1]),
    .we   (coef_we[1]),
    .addr (coef_addr[1]),
    .wdata(coef_wdata[1]),
    .rdata(coef_rdata[1])
  );

  logic [1:0]       access_req;
  logic             access_write;
  logic [7:0]       access_addr;
  logic [31:0]      access_wdata;
  logic [1:0]       access_go;
  logic [1:0][31:0] coef_word;

  ddc_fir_bank u_bank (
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
    .access_go   (access_go),
    .coef_word   (coef_word),
    .state_en    (state_en),
    .state_we    (state_we),
    .state_addr  (state_addr),
    .state_wdata (state_wdata),
    .state_rdata (state_rdata),
    .coef_en     (coef_en),
    .coef_we     (coef_we),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_tag     (out_tag),
    .out_ovr     (out_ovr),
    .drop        (drop),
    .busy        (busy)
  );

  ddc_channel_bus u_bus (
    .clk            (clk),
    .rst_n          (rst_n),
    .req            (req),
    .write          (write),
    .addr           (addr),
    .wdata          (wdata),
    .ack            (ack),
    .rdata          (rdata),
    .active_set     (active_set),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_go      (access_go),
    .coef_word      (coef_word),
    .measure_start  (measure_start),
    .measure_periods(measure_periods),
    .time_low       (time_low),
    .bank_busy      (busy)
  );

endmodule
