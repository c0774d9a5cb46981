`timescale 1ns/1ps
module ddc_top_check_tb;

  reg         clk_sample = 1'b0;
  reg         clk_reg = 1'b0;
  reg         rst_sample_n = 1'b0;
  reg         rst_reg_n = 1'b0;
  reg  [13:0] adc_data [0:3];
  reg  [3:0]  adc_ovr = 4'b0;
  reg  [63:0] seq_event = 64'b0;
  reg         seq_valid = 1'b0;
  reg  [7:0]  seq_gate = 8'b0;
  wire [7:0]  seq_status;
  wire        acq_valid;
  reg         acq_ready = 1'b0;
  wire [63:0] acq_data;
  reg         reg_req = 1'b0;
  reg         reg_write = 1'b0;
  reg  [11:0] reg_addr = 12'b0;
  reg  [31:0] reg_wdata = 32'b0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [17:0] scan_out;

  ddc_top dut (
    .clk_sample  (clk_sample),
    .clk_reg     (clk_reg),
    .rst_sample_n(rst_sample_n),
    .rst_reg_n   (rst_reg_n),
    .adc0_data   (adc_data[0]),
    .adc0_ovr    (adc_ovr[0]),
    .adc1_data   (adc_data[1]),
    .adc1_ovr    (adc_ovr[1]),
    .adc2_data   (adc_data[2]),
    .adc2_ovr    (adc_ovr[2]),
    .adc3_data   (adc_data[3]),
    .adc3_ovr    (adc_ovr[3]),
    .seq_event   (seq_event),
    .seq_valid   (seq_valid),
    .seq_gate    (seq_gate),
    .seq_status  (seq_status),
    .acq_valid   (acq_valid),
    .acq_ready   (acq_ready),
    .acq_data    (acq_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (18'b0),
    .scan_out    (scan_out)
  );

  // mixer outputs of every channel and band, as mix_i_K_B and mix_q_K_B
  `include "probes.vh"

  always #4.1665 clk_sample = ~clk_sample;
  always #10 clk_reg = ~clk_reg;

  integer edges = 0;
  always @(posedge clk_sample) edges <= edges + 1;

  // ADC samples of large magnitude, the same sequence in every run
  reg [31:0] lfsr = 32'h1234_5678;
  integer k;
  initial begin
    for (k = 0; k < 4; k = k + 1) adc_data[k] = 14'b0;
  end
  always @(negedge clk_sample) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    for (k = 0; k < 4; k = k + 1) begin
      adc_data[k] <= {lfsr[k], 1'b1 ^ lfsr[k], lfsr[k * 3 +: 12]};
    end
  end

  // sequencer event, taken at the clk_sample edge between the two falling edges
  integer taken;
  task send_event(input [2:0] opcode, input [7:0] mask, input [31:0] value);
    begin
      @(negedge clk_sample);
      seq_event = {21'b0, opcode, mask, value};
      seq_valid = 1'b1;
      @(posedge clk_sample);
      taken = edges + 1;
      @(negedge clk_sample);
      seq_valid = 1'b0;
      seq_event = 64'b0;
    end
  endtask

  // four-phase register access on clk_reg
  integer wait_cycles;
  task register_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge clk_reg);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < 400) begin
        @(posedge clk_reg);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("CHECK FAIL register access to %h got no acknowledge", address);
        $finish;
      end
      @(negedge clk_reg);
      reg_req = 1'b0;
      while (reg_ack !== 1'b0 && wait_cycles < 800) begin
        @(posedge clk_reg);
        wait_cycles = wait_cycles + 1;
      end
    end
  endtask

  task wait_ready;
    begin
      wait_cycles = 0;
      while (seq_status[0] !== 1'b1 && wait_cycles < 200) begin
        @(posedge clk_sample);
        wait_cycles = wait_cycles + 1;
      end
      if (seq_status[0] !== 1'b1) begin
        $display("CHECK FAIL seq_status ready never rose");
        $finish;
      end
    end
  endtask

  // no control output unknown after reset
  integer unknown = 0;
  reg checking = 1'b0;
  task check_controls(input [8*8-1:0] clock_name);
    begin
      if (checking && ^{seq_status, acq_valid, reg_ack} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("unknown control output at %0t on %0s: seq_status %b acq_valid %b reg_ack %b", $time, clock_name,
                   seq_status, acq_valid, reg_ack);
        end
      end
    end
  endtask
  always @(negedge clk_sample) check_controls("sample");

  integer transfers = 0;
  always @(posedge clk_sample) if (acq_valid === 1'b1 && acq_ready === 1'b1) transfers <= transfers + 1;
  always @(negedge clk_reg) check_controls("register");

  integer command;
  integer band;
  integer after;
  integer cycles;
  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("command=%d", command)) command = -1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3000;

    // both resets together, released apart
    #200;
    @(negedge clk_reg) rst_reg_n = 1'b1;
    @(negedge clk_sample) rst_sample_n = 1'b1;
    checking = 1'b1;
    wait_ready;

    if (command < 0) begin
      // traffic: commands, register accesses and an open stream
      acq_ready = 1'b1;
      seq_gate = 8'hff;
      send_event(3'd1, 8'hff, 32'h0123_4567);
      register_access(1'b1, 12'h302, 32'd7);
      register_access(1'b1, 12'h30a, 32'd7);
      send_event(3'd3, 8'h03, 32'h0);
      register_access(1'b0, 12'h341, 32'h0);
      send_event(3'd7, 8'h00, 32'd1);
      register_access(1'b1, 12'h300, 32'h0400_0000);
      send_event(3'd5, 8'h00, 32'h0000_0042);
      repeat (cycles) @(posedge clk_sample);
      register_access(1'b0, 12'h202, 32'h0);
      register_access(1'b0, 12'h341, 32'h0);
      $display("CHECK %0s %0d unknown control outputs, %0d words sent", unknown == 0 ? "PASS" : "FAIL", unknown, transfers);
      $finish;
    end

    // the same preamble in every run: a running frequency, and another one in each shadow
    send_event(3'd1, 8'hff, 32'h0100_0000);
    for (band = 0; band < 8; band = band + 1) begin
      register_access(1'b1, 12'h300 + band * 8, 32'h8000_0000);
    end
    repeat (20) @(posedge clk_sample);
    case (command)
      1: send_event(3'd1, 8'hff, 32'h4000_0000);
      2: send_event(3'd2, 8'hff, 32'h4000_0000);
      3: send_event(3'd3, 8'hff, 32'h0);
      4: send_event(3'd6, 8'hff, 32'h4000_0000);
      default: send_event(3'd0, 8'h00, 32'h0);
    endcase

    // mixer outputs after each edge from the capture edge on
    for (after = 1; after <= 30; after = after + 1) begin
      @(negedge clk_sample);
      if (edges - taken != after) begin
        $display("CHECK FAIL edge count lost at %0d", after);
        $finish;
      end
      `include "probe_print.vh"
    end
    $display("CHECK DONE command %0d captured at edge %0d", command, taken);
    $finish;
  end

  initial begin
    #2000000;
    $display("CHECK FAIL watchdog");
    $finish;
  end

endmodule
