`timescale 1ns/1ps

module ddc_top_tb;

  localparam int ADC_DEPTH = 32768;
  localparam int CMD_DEPTH = 4096;
  localparam int REG_DEPTH = 2048;
  localparam int OUT_DEPTH = 16384;

  localparam logic [11:0] ADDR_FREQ = 12'h300;
  localparam logic [11:0] ADDR_PHASE = 12'h301;
  localparam logic [11:0] ADDR_RATE = 12'h302;
  localparam logic [11:0] ADDR_APPLY = 12'h340;
  localparam logic [11:0] ADDR_STATUS = 12'h341;
  localparam logic [11:0] ADDR_MEASURE = 12'h342;
  localparam logic [11:0] ADDR_BUSY = 12'h200;
  localparam logic [11:0] ADDR_TOTAL = 12'h201;
  localparam logic [11:0] ADDR_MSTAT = 12'h202;

  localparam int STATUS_READY = 0;
  localparam int STATUS_HALF = 1;
  localparam int STATUS_FULL = 2;
  localparam int STATUS_REFUSAL = 3;
  localparam int STATUS_LOST = 4;
  localparam int STATUS_MARKER_LOST = 5;
  localparam int STATUS_OVERRANGE = 6;
  localparam int STATUS_EVENT_REFUSED = 7;

  localparam int MODE_STRICT = 0;
  localparam int MODE_DROPS = 1;
  localparam int MODE_SPACING = 2;

  logic        clk_sample;
  logic        clk_reg;
  logic        rst_sample_n;
  logic        rst_reg_n;
  logic [13:0] adc0_data;
  logic [13:0] adc1_data;
  logic [13:0] adc2_data;
  logic [13:0] adc3_data;
  logic        adc0_ovr;
  logic        adc1_ovr;
  logic        adc2_ovr;
  logic        adc3_ovr;
  logic [63:0] seq_event;
  logic        seq_valid;
  logic [7:0]  seq_gate;
  logic [7:0]  seq_status;
  logic        acq_valid;
  logic        acq_ready;
  logic [63:0] acq_data;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  ddc_top dut (
    .clk_sample   (clk_sample),
    .clk_reg      (clk_reg),
    .rst_sample_n (rst_sample_n),
    .rst_reg_n    (rst_reg_n),
    .adc0_data    (adc0_data),
    .adc0_ovr     (adc0_ovr),
    .adc1_data    (adc1_data),
    .adc1_ovr     (adc1_ovr),
    .adc2_data    (adc2_data),
    .adc2_ovr     (adc2_ovr),
    .adc3_data    (adc3_data),
    .adc3_ovr     (adc3_ovr),
    .seq_event    (seq_event),
    .seq_valid    (seq_valid),
    .seq_gate     (seq_gate),
    .seq_status   (seq_status),
    .acq_valid    (acq_valid),
    .acq_ready    (acq_ready),
    .acq_data     (acq_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  string test_name = "workload";
  int    seed = 1;
  int    error_count = 0;
  int    late_acks = 0;
  int unsigned prng_state = 32'h1234_5678;

  // failures and the end of a run

  function automatic void finish_run();
    $display("test %s: %0d errors, %0d late acknowledges in rst_sample_n", test_name, error_count, late_acks);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (error_count >= 25) begin
      finish_run();
    end
  endfunction

  function automatic int unsigned random_word();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_word() % limit;
  endfunction

  // clocks

  real sample_period = 8.333;
  real sample_high = 4.166;
  bit  sample_clock_stopped = 0;
  real reg_period = 20.0;
  real reg_offset = 0.0;
  longint reg_edge_count = 0;

  initial begin
    clk_sample = 1'b0;
    #(0.5);
    forever begin
      #(sample_high);
      if (!sample_clock_stopped) clk_sample = 1'b1;
      #(sample_period - sample_high);
      clk_sample = 1'b0;
    end
  end

  // the register clock starts at an offset drawn from the seed, and the
  // period ratio is not a ratio of small integers, so the edges of the two
  // clocks slide past each other through the run
  initial begin
    clk_reg = 1'b0;
    #(0.1);
    #(reg_offset);
    forever begin
      #(reg_period / 2.0);
      clk_reg = 1'b1;
      reg_edge_count++;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
    end
  end

  // case data

  logic [63:0]  adc_mem [ADC_DEPTH];
  logic [127:0] cmd_mem [CMD_DEPTH];
  logic [47:0]  reg_mem [REG_DEPTH];
  logic [127:0] write_mem [REG_DEPTH];
  logic [63:0]  out_mem [OUT_DEPTH];

  string  case_name = "";
  string  case_dir = "tests/cases";
  int     sample_count = 0;
  int     command_count = 0;
  int     first_apply_edge = 0;
  int     reg_count = 0;
  int     write_count = 0;
  int     out_count = 0;

  logic [63:0] expected_band [8][$];
  logic [63:0] expected_marker [$];
  int     band_mode [8];
  int     band_spacing [8];
  int     marker_mode = MODE_STRICT;
  int     received_band [8];
  int     received_marker = 0;
  int     skipped_band [8];
  int     skipped_marker = 0;
  int     flag_combination [8];
  int     lost_band [8];
  logic [8:0] last_band_time [8];
  bit     band_started [8];

  task automatic load_case(input string name);
    string prefix;
    prefix = {case_dir, "/", name};
    case_name = name;
    // a missing or cut file leaves zeros, and its end line is then not found
    for (int i = 0; i < ADC_DEPTH; i++) adc_mem[i] = '1;
    for (int i = 0; i < CMD_DEPTH; i++) cmd_mem[i] = '0;
    for (int i = 0; i < REG_DEPTH; i++) reg_mem[i] = '0;
    for (int i = 0; i < REG_DEPTH; i++) write_mem[i] = '0;
    for (int i = 0; i < OUT_DEPTH; i++) out_mem[i] = '0;
    $readmemh({prefix, "_adc.hex"}, adc_mem);
    $readmemh({prefix, "_cmd.hex"}, cmd_mem);
    $readmemh({prefix, "_reg.hex"}, reg_mem);
    $readmemh({prefix, "_writes.hex"}, write_mem);
    $readmemh({prefix, "_out.hex"}, out_mem);

    sample_count = 0;
    while (sample_count < ADC_DEPTH && adc_mem[sample_count] != '1) sample_count++;
    command_count = 0;
    while (command_count < CMD_DEPTH && cmd_mem[command_count][127:96] != 32'hffff_ffff) command_count++;
    reg_count = 0;
    while (reg_count < REG_DEPTH && reg_mem[reg_count] != '1) reg_count++;
    write_count = 0;
    while (write_count < REG_DEPTH && write_mem[write_count] != '1) write_count++;
    out_count = 0;
    while (out_count < OUT_DEPTH && out_mem[out_count] != '1) out_count++;
    if (command_count == CMD_DEPTH || reg_count == REG_DEPTH || write_count == REG_DEPTH || out_count == OUT_DEPTH) begin
      fail($sformatf("case %s: a case file has no end line", name));
    end
    first_apply_edge = 1 << 30;
    for (int i = 0; i < command_count; i++) begin
      if (cmd_mem[i][64] && cmd_mem[i][42:40] == 3'd3) begin
        first_apply_edge = int'(cmd_mem[i][127:96]);
        break;
      end
    end
    if (sample_count == 0 || sample_count == ADC_DEPTH) fail($sformatf("case %s: no ADC samples read", name));

    for (int b = 0; b < 8; b++) begin
      expected_band[b].delete();
      received_band[b] = 0;
      skipped_band[b] = 0;
      band_started[b] = 0;
    end
    expected_marker.delete();
    received_marker = 0;
    skipped_marker = 0;
    for (int i = 0; i < out_count; i++) begin
      if (out_mem[i][15]) expected_marker.push_back(out_mem[i]);
      else expected_band[out_mem[i][14:12]].push_back(out_mem[i]);
    end
    $display("case %s: %0d samples, %0d sequencer lines, %0d set-up writes, %0d run accesses, %0d words expected",
             name, sample_count, command_count, reg_count, write_count, expected_words());
  endtask

  function automatic int expected_words();
    int total;
    total = expected_marker.size();
    for (int b = 0; b < 8; b++) begin
      if (band_mode[b] != MODE_SPACING) total += expected_band[b].size();
    end
    return total;
  endfunction

  task automatic set_modes(input int mode);
    for (int b = 0; b < 8; b++) begin
      band_mode[b] = mode;
      band_spacing[b] = 256;
    end
    marker_mode = mode;
  endtask

  // sample domain: stimulus and output monitor

  longint edge_count = 0;
  longint r_edge = 0;
  bit     r_known = 0;
  bit     case_armed = 0;
  bit     case_running = 0;
  bit     case_finished = 0;
  int     command_index = 0;
  logic [7:0] gate_now = 8'h00;
  int     ready_percent = 100;
  bit     hold_ready_low = 0;
  bit     direct_pending = 0;
  longint direct_edge = 0;
  logic [63:0] direct_event = '0;
  logic [7:0] status_seen = 8'h00;
  longint status_rise_edge [8];
  bit     sample_reset_active = 0;

  localparam logic [2:0] early_opcodes [5] = '{3'd1, 3'd2, 3'd4, 3'd5, 3'd6};

  logic        edge_valid;
  logic        edge_ready;
  logic [63:0] edge_data;
  logic        edge_reset_n;
  logic        hold_pending = 0;
  logic [63:0] hold_data = '0;

  function automatic longint case_edge();
    return edge_count - r_edge;
  endfunction

  function automatic string word_text(input logic [63:0] word);
    if (word[15]) return $sformatf("marker time %0d value %04h", word[63:16], word[14:0]);
    return $sformatf("band %0d I %06h Q %06h lost %0d ovr %0d first %0d time %0d",
                     word[14:12], word[63:40], word[39:16], word[11], word[10], word[9], word[8:0]);
  endfunction

  task automatic drive_adc(input logic [63:0] word);
    adc0_data = word[13:0];
    adc0_ovr = word[14];
    adc1_data = word[29:16];
    adc1_ovr = word[30];
    adc2_data = word[45:32];
    adc2_ovr = word[46];
    adc3_data = word[61:48];
    adc3_ovr = word[62];
  endtask

  task automatic take_marker(input logic [63:0] word);
    int position;
    received_marker++;
    if (marker_mode == MODE_STRICT) begin
      if (expected_marker.size() == 0) begin
        fail($sformatf("unexpected %s", word_text(word)));
        return;
      end
      if (expected_marker[0] != word) fail($sformatf("expected %s, seen %s", word_text(expected_marker[0]), word_text(word)));
      void'(expected_marker.pop_front());
      return;
    end
    position = -1;
    for (int i = 0; i < expected_marker.size(); i++) begin
      if (expected_marker[i] == word) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("%s matches no expected marker", word_text(word)));
      return;
    end
    skipped_marker += position;
    for (int i = 0; i <= position; i++) void'(expected_marker.pop_front());
  endtask

  task automatic take_sample(input logic [63:0] word);
    int band;
    int position;
    int gap;
    logic [63:0] expected;
    band = int'(word[14:12]);
    received_band[band]++;
    flag_combination[word[11:9]]++;
    if (word[11]) lost_band[band]++;

    if (band_mode[band] == MODE_SPACING) begin
      if (!band_started[band]) begin
        if (!word[9]) fail($sformatf("first output of band %0d without the first flag: %s", band, word_text(word)));
      end else begin
        gap = int'(word[8:0] - last_band_time[band]) & 511;
        if (gap < band_spacing[band] || gap % (band_spacing[band] / 4) != 0) begin
          fail($sformatf("band %0d time step %0d, not a whole number of CIC outputs beyond %0d: %s",
                         band, gap, band_spacing[band], word_text(word)));
        end else if ((gap > band_spacing[band]) != word[11]) begin
          fail($sformatf("band %0d time step %0d with lost flag %0d: %s", band, gap, word[11], word_text(word)));
        end
      end
      band_started[band] = 1;
      last_band_time[band] = word[8:0];
      return;
    end

    if (expected_band[band].size() == 0) begin
      fail($sformatf("unexpected %s", word_text(word)));
      return;
    end
    if (band_mode[band] == MODE_STRICT) begin
      expected = expected_band[band].pop_front();
      if (expected != word) fail($sformatf("expected %s, seen %s", word_text(expected), word_text(word)));
      return;
    end

    position = -1;
    for (int i = 0; i < expected_band[band].size(); i++) begin
      if (expected_band[band][i][63:16] == word[63:16] && expected_band[band][i][8:0] == word[8:0]) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("%s matches no expected output of band %0d", word_text(word), band));
      return;
    end
    expected = expected_band[band][position];
    if (position == 0) begin
      if (expected != word) fail($sformatf("expected %s, seen %s", word_text(expected), word_text(word)));
    end else begin
      skipped_band[band] += position;
      if (!word[11]) fail($sformatf("%0d outputs of band %0d missing before %s, which has no lost flag",
                                    position, band, word_text(word)));
    end
    for (int i = 0; i <= position; i++) void'(expected_band[band].pop_front());
  endtask

  task automatic sample_step();
    logic [63:0] adc_word;
    longint next_edge;

    // transfer at this edge
    if (edge_reset_n && edge_valid && edge_ready) begin
      if (edge_data[15]) take_marker(edge_data);
      else take_sample(edge_data);
    end
    if (hold_pending && edge_reset_n) begin
      if (!edge_valid) fail("acq_valid fell without a transfer");
      else if (edge_data != hold_data) fail($sformatf("acq_data changed without a transfer: %s to %s",
                                                      word_text(hold_data), word_text(edge_data)));
    end
    hold_pending = edge_reset_n && edge_valid && !edge_ready;
    hold_data = edge_data;

    // closed ports in reset
    if (!rst_sample_n && !sample_reset_active) sample_reset_active = 1;
    if (sample_reset_active) begin
      if (acq_valid) fail("acq_valid high during rst_sample_n");
      if (seq_status[STATUS_READY]) fail("seq_status ready high during rst_sample_n");
      if (rst_sample_n) sample_reset_active = 0;
    end

    // status and edge r
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (seq_status[bit_index] && !status_seen[bit_index]) status_rise_edge[bit_index] = edge_count;
    end
    status_seen = status_seen | seq_status;
    if (!r_known && rst_sample_n && seq_status[STATUS_READY]) begin
      r_known = 1;
      r_edge = edge_count;
      if (case_armed) begin
        case_armed = 0;
        case_running = 1;
        case_finished = 0;
        command_index = 0;
        gate_now = 8'h00;
      end
    end else if (r_known && rst_sample_n && !seq_status[STATUS_READY]) begin
      fail("seq_status ready fell outside a reset");
    end

    // inputs for the next edge
    next_edge = case_edge() + 1;
    seq_valid = 1'b0;
    seq_event = {random_word(), random_word()};
    if (!rst_sample_n) begin
      drive_adc({random_word(), random_word()});
      seq_valid = random_word() % 2;
      seq_gate = random_word();
    end else if (!r_known) begin
      // every event before ready would show in the outputs if it were taken
      adc_word = case_armed ? adc_mem[0] : 64'h0;
      drive_adc(adc_word);
      seq_valid = 1'b1;
      seq_event[63:32] = {21'h0, early_opcodes[edge_count % 5], 8'hff};
      seq_gate = random_word();
    end else if (case_running) begin
      adc_word = (next_edge < sample_count) ? adc_mem[next_edge] : 64'h0;
      drive_adc(adc_word);
      seq_gate = gate_now;
      while (command_index < command_count && longint'(cmd_mem[command_index][127:96]) < next_edge) begin
        fail($sformatf("sequencer line %0d at edge %0d was passed", command_index, cmd_mem[command_index][127:96]));
        command_index++;
      end
      if (command_index < command_count && longint'(cmd_mem[command_index][127:96]) == next_edge) begin
        gate_now = cmd_mem[command_index][87:80];
        seq_gate = gate_now;
        seq_valid = cmd_mem[command_index][64];
        if (cmd_mem[command_index][64]) seq_event = cmd_mem[command_index][63:0];
        command_index++;
      end
      if (next_edge >= sample_count && command_index >= command_count) case_finished = 1;
    end else begin
      drive_adc(64'h0);
      seq_gate = gate_now;
    end
    if (direct_pending && rst_sample_n && direct_edge == edge_count + 1) begin
      seq_valid = 1'b1;
      seq_event = direct_event;
      direct_pending = 0;
    end
    if (hold_ready_low) acq_ready = 1'b0;
    else acq_ready = (random_below(100) < ready_percent);
  endtask

  initial begin
    forever begin
      @(posedge clk_sample);
      edge_valid = acq_valid;
      edge_ready = acq_ready;
      edge_data = acq_data;
      edge_reset_n = rst_sample_n;
      edge_count++;
      #(1.0);
      sample_step();
    end
  end

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk_sample);
    #(1.5);
  endtask

  task automatic wait_case_edge(input longint target);
    while (!(r_known && case_edge() >= target)) @(posedge clk_sample);
    #(1.5);
  endtask

  task automatic wait_ready(input int limit);
    int count;
    count = 0;
    while (!r_known && count < limit) begin
      @(posedge clk_sample);
      count++;
    end
    #(1.5);
    if (!r_known) fail($sformatf("seq_status ready did not rise within %0d cycles", limit));
  endtask

  task automatic flush_expected();
    for (int b = 0; b < 8; b++) expected_band[b].delete();
    expected_marker.delete();
  endtask

  task automatic wait_drained(input int limit);
    int count;
    count = 0;
    while (count < limit && expected_words() != 0) begin
      @(posedge clk_sample);
      count++;
    end
    #(1.5);
    for (int b = 0; b < 8; b++) begin
      if (band_mode[b] != MODE_SPACING && expected_band[b].size() != 0) begin
        fail($sformatf("case %s: %0d outputs of band %0d not received, next %s", case_name,
                       expected_band[b].size(), b, word_text(expected_band[b][0])));
      end
    end
    if (expected_marker.size() != 0) begin
      fail($sformatf("case %s: %0d markers not received, next %s", case_name, expected_marker.size(),
                     word_text(expected_marker[0])));
    end
  endtask

  task automatic wait_case_end();
    while (!case_finished) @(posedge clk_sample);
    wait_drained(4000);
    $display("case %s ends at edge r+%0d: markers %0d, bands %0d %0d %0d %0d %0d %0d %0d %0d", case_name, case_edge(),
             received_marker, received_band[0], received_band[1], received_band[2], received_band[3],
             received_band[4], received_band[5], received_band[6], received_band[7]);
  endtask

  // resets

  task automatic assert_resets(input bit sample, input bit register);
    if (sample) begin
      rst_sample_n = 1'b0;
      r_known = 0;
      case_running = 0;
      case_finished = 0;
      hold_pending = 0;
      direct_pending = 0;
      gate_now = 8'h00;
      flush_expected();
    end
    if (register) rst_reg_n = 1'b0;
  endtask

  task automatic release_resets();
    rst_sample_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  task automatic reset_pulse(input bit sample, input bit register, input real length);
    assert_resets(sample, register);
    #(length);
    release_resets();
  endtask

  // a case armed during a sample reset starts at the edge r that follows it
  task automatic arm_case(input string name);
    load_case(name);
    case_armed = 1;
  endtask

  // register port master

  logic        master_ack;
  logic [31:0] master_rdata;
  longint      launch_edge = 0;
  longint      launch_reg_edge = 0;
  realtime     launch_time = 0;
  int          access_reg_cycles = 0;
  bit          port_idle = 0;
  realtime     last_cycle_time = 0;

  task automatic reg_cycle();
    @(posedge clk_reg);
    master_ack = reg_ack;
    master_rdata = reg_rdata;
    #(1.0);
    last_cycle_time = $realtime;
  endtask

  task automatic reg_idle();
    reg_req = 1'b0;
    reg_write = random_word() % 2;
    reg_addr = random_word();
    reg_wdata = random_word();
  endtask

  task automatic reg_launch(input bit write, input logic [11:0] address, input logic [31:0] data);
    port_idle = 0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
    launch_edge = edge_count;
    launch_reg_edge = reg_edge_count;
    launch_time = $realtime;
  endtask

  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input int limit, output logic [31:0] read_data, output bit done);
    int cycles;
    logic [31:0] first_data;
    done = 0;
    read_data = '0;
    cycles = 0;
    if (!port_idle || $realtime != last_cycle_time) reg_cycle();
    while (master_ack && cycles < limit) begin
      reg_cycle();
      cycles++;
    end
    reg_launch(write, address, data);
    reg_transfer_launched(write, address, limit, read_data, done);
  endtask

  task automatic reg_transfer_launched(input bit write, input logic [11:0] address, input int limit,
                                       output logic [31:0] read_data, output bit done);
    int cycles;
    logic [31:0] first_data;
    done = 0;
    read_data = '0;
    cycles = 0;
    do begin
      reg_cycle();
      cycles++;
    end while (!master_ack && cycles < limit);
    access_reg_cycles = cycles;
    if (!master_ack) begin
      fail($sformatf("no reg_ack within %0d clk_reg cycles for %s of %03h", limit, access_name[write], address));
      reg_idle();
      return;
    end
    read_data = master_rdata;
    first_data = master_rdata;
    reg_idle();
    cycles = 0;
    do begin
      reg_cycle();
      cycles++;
      if (master_ack && !write && master_rdata != first_data) fail($sformatf("reg_rdata of %03h changed while reg_ack high", address));
    end while (master_ack && cycles < limit);
    if (master_ack) fail($sformatf("reg_ack stuck high after access to %03h", address));
    done = 1;
    port_idle = 1;
  endtask

  // the master held reg_req low through the reset and raises it on the first
  // clk_reg edge after release, which the port must serve once it opens
  task automatic first_access_after_reset(input string what);
    logic [31:0] data;
    bit done;
    reg_idle();
    @(posedge clk_reg);
    #(1.0);
    reg_launch(1'b0, ADDR_STATUS, '0);
    reg_transfer_launched(1'b0, ADDR_STATUS, 100, data, done);
    if (!done) begin
      fail($sformatf("read raised in the first clk_reg cycle after %s was never acknowledged", what));
    end else if (!data[STATUS_READY] && rst_sample_n) begin
      fail($sformatf("first read after %s: STATUS %02h without ready", what, data[7:0]));
    end
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_transfer(1'b1, address, data, 400, unused, done);
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_transfer(1'b0, address, '0, 400, data, done);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data & mask, expected & mask));
  endtask

  task automatic clear_status(input logic [7:0] bits);
    reg_write_word(ADDR_STATUS, {24'h0, bits});
  endtask

  // protocol rules seen on clk_reg
  logic monitor_ack_previous = 0;
  logic monitor_req_previous = 0;
  int   sample_reset_reg_edges = 0;
  int   reg_edges_since_reset = 1000;

  // The first clk_reg edge of a run is the first at which the resets act on
  // the register half: a simulator that starts the flops at random values sees
  // no reset edge at time zero, so what this edge samples is from before the
  // reset and is not judged.
  bit monitor_armed = 0;

  initial begin
    forever begin
      @(posedge clk_reg);
      if (!monitor_armed) begin
        monitor_armed = 1;
        monitor_req_previous = reg_req;
        continue;
      end
      if (!rst_sample_n) sample_reset_reg_edges++;
      else sample_reset_reg_edges = 0;
      if (!rst_sample_n || !rst_reg_n) reg_edges_since_reset = 0;
      else if (reg_edges_since_reset < 1000) reg_edges_since_reset++;
      // rst_sample_n reaches the clk_reg half through a synchronizer, so an
      // acknowledge already on its way may still appear in that window
      if (reg_ack && !monitor_ack_previous && !monitor_req_previous) begin
        if (sample_reset_reg_edges >= 1 && sample_reset_reg_edges <= 3) begin
          late_acks++;
          $display("note %0.3f ns: reg_ack rose %0d clk_reg edges into rst_sample_n with reg_req low", $realtime,
                   sample_reset_reg_edges);
        end else begin
          fail("reg_ack rose without reg_req");
        end
      end
      if (reg_ack && !rst_reg_n) fail("reg_ack high during rst_reg_n");
      if (reg_ack && sample_reset_reg_edges > 3) fail("reg_ack high during rst_sample_n");
      if (!reg_ack && monitor_ack_previous && monitor_req_previous && reg_req && reg_edges_since_reset > 4) begin
        fail("reg_ack fell while reg_req was high");
      end
      monitor_ack_previous = reg_ack;
      monitor_req_previous = reg_req;
    end
  end

  // case register traffic

  // shadow fields and the first and last word of every coefficient set are
  // read back as they are written
  function automatic logic [31:0] field_mask(input logic [11:0] address);
    if (address[9:8] != 2'b11) return 32'hffff_ffff;
    case (address[2:0])
      3'd2: return 32'h0000_003f;
      3'd3: return 32'h0000_0003;
      3'd4: return 32'h0000_000f;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  function automatic bit read_back_setup(input logic [11:0] address);
    int word;
    if (address[9:8] == 2'b11) return 1;
    word = int'(address[7:0]);
    return word < 144 && (word % 36 == 0 || word % 36 == 35);
  endfunction

  task automatic play_setup_writes();
    for (int i = 0; i < reg_count; i++) begin
      reg_write_word(reg_mem[i][47:36], reg_mem[i][31:0]);
      if (read_back_setup(reg_mem[i][47:36])) begin
        expect_read(reg_mem[i][47:36], reg_mem[i][31:0], field_mask(reg_mem[i][47:36]), "set-up read-back");
      end
    end
    $display("case %s: set-up done at edge r+%0d, first command at r+%0d", case_name, case_edge(), first_apply_edge);
    if (r_known && case_edge() > longint'(first_apply_edge) - 3) begin
      fail($sformatf("case %s: set-up writes ended at edge r+%0d, after the first command at r+%0d",
                     case_name, case_edge(), first_apply_edge));
    end
  endtask

  // run accesses: [127:96] command value of a race, [95:64] start edge,
  // [63:48] edges allowed until the acknowledge, [47:36] address, [32] check
  // the refusal bit, [33] refusal expected, [34] read and compare, [35] race,
  // [31:0] data
  task automatic play_run_accesses();
    logic [127:0] entry;
    logic [31:0] data;
    logic [31:0] mask;
    longint deadline;
    for (int i = 0; i < write_count; i++) begin
      entry = write_mem[i];
      wait_case_edge(longint'(entry[95:64]));
      deadline = longint'(entry[95:64]) + longint'(entry[63:48]);
      if (entry[35]) begin
        race_write(entry[47:36], entry[31:0], entry[127:96], deadline);
      end else if (entry[34]) begin
        mask = (entry[47:36] == ADDR_STATUS) ? 32'hffff_fff8 : 32'hffff_ffff;
        expect_read(entry[47:36], entry[31:0], mask, $sformatf("case %s access %0d", case_name, i));
      end else begin
        reg_write_word(entry[47:36], entry[31:0]);
      end
      if (entry[63:48] != 16'hffff && !entry[35] && case_edge() > deadline) begin
        fail($sformatf("case %s access %0d to %03h acknowledged at edge r+%0d, after r+%0d", case_name, i,
                       entry[47:36], case_edge(), deadline));
      end
      if (entry[32]) begin
        reg_read_word(ADDR_STATUS, data);
        if (data[STATUS_REFUSAL] != entry[33]) begin
          fail($sformatf("case %s access %0d: write %08h to %03h gives refusal bit %0d, expected %0d", case_name, i,
                         entry[31:0], entry[47:36], data[STATUS_REFUSAL], entry[33]));
        end
        if (data[STATUS_REFUSAL]) begin
          clear_status(8'h08);
          expect_read(ADDR_STATUS, 32'h0, 32'h08, "refusal bit after a write of 1");
        end
      end
    end
  endtask

  task automatic start_case_after_reset(input string name, input bit sample, input bit register, input real length);
    assert_resets(sample, register);
    if (name != "") arm_case(name);
    #(length);
    release_resets();
    reg_idle();
    first_access_after_reset("the first reset");
  endtask

  // busy measure

  task automatic measure_bank(input int periods);
    logic [31:0] data;
    logic [31:0] busy;
    logic [31:0] total;
    real worst;
    real figure;
    int polls;
    worst = 0.0;
    reg_write_word(ADDR_MEASURE, periods);
    expect_read(ADDR_MEASURE, periods, 32'h0000_ffff, "MEASURE reads the count written");
    for (int k = 0; k < 4; k++) begin
      polls = 0;
      data = '0;
      while (!data[1] && polls < 2000) begin
        reg_read_word(12'(k * 12'h400) + ADDR_MSTAT, data);
        polls++;
      end
      if (!data[1]) fail($sformatf("channel %0d measure not done", k));
      reg_read_word(12'(k * 12'h400) + ADDR_BUSY, busy);
      reg_read_word(12'(k * 12'h400) + ADDR_TOTAL, total);
      $display("channel %0d: BUSY %0d TOTAL %0d", k, busy, total);
      if (total != 256 * periods) fail($sformatf("channel %0d TOTAL %0d, expected %0d", k, total, 256 * periods));
      // both bands at R = 64 need 192 tap cycles in every 256, and at most two
      // lane pairs share them
      if (busy >= total || busy < 96 * periods) begin
        fail($sformatf("channel %0d BUSY %0d against TOTAL %0d, at least %0d expected", k, busy, total, 96 * periods));
      end else begin
        figure = 64.0 * real'(busy) / real'(total);
        if (figure > worst) worst = figure;
      end
    end
    $display("FIGURE bank_busy_per_64 %0.2f", worst);
  endtask

  // tests

  task automatic test_workload();
    set_modes(MODE_STRICT);
    wait_ready(200);
    play_setup_writes();
    play_run_accesses();
    measure_bank(8);
    wait_case_end();
    expect_read(ADDR_STATUS, 32'h1, 32'hff, "status after the workload");
  endtask


  function automatic longint command_edge(input logic [2:0] opcode);
    for (int i = 0; i < command_count; i++) begin
      if (cmd_mem[i][64] && cmd_mem[i][42:40] == opcode) return longint'(cmd_mem[i][127:96]);
    end
    fail($sformatf("case %s has no command %0d", case_name, opcode));
    return 0;
  endfunction

  function automatic realtime sample_edge_time(input longint count);
    return 0.5 + sample_high + real'(count - 1) * sample_period;
  endfunction

  task automatic require_flags(input logic [7:0] combinations);
    for (int c = 0; c < 8; c++) begin
      if (combinations[c] && flag_combination[c] == 0) begin
        fail($sformatf("no sample word with flags lost %0d ovr %0d first %0d", c / 4, (c / 2) % 2, c % 2));
      end
    end
  endtask

  task automatic report_flags();
    $display("flag combinations (lost ovr first): %0d %0d %0d %0d %0d %0d %0d %0d", flag_combination[0],
             flag_combination[1], flag_combination[2], flag_combination[3], flag_combination[4],
             flag_combination[5], flag_combination[6], flag_combination[7]);
  endtask

  task automatic test_timing();
    logic [31:0] data;
    int skipped;
    set_modes(MODE_DROPS);
    wait_ready(200);
    fork
      begin
        wait_case_edge(longint'(first_apply_edge) + 4200);
        hold_ready_low = 1;
        wait_case_edge(longint'(first_apply_edge) + 5800);
        if (!seq_status[STATUS_FULL] || !seq_status[STATUS_HALF]) begin
          fail($sformatf("seq_status %02h after 1600 cycles without acq_ready", seq_status));
        end
        hold_ready_low = 0;
        wait_case_edge(longint'(first_apply_edge) + 6500);
        ready_percent = 60;
        wait_case_edge(longint'(first_apply_edge) + 8000);
        ready_percent = 100;
      end
    join_none
    play_setup_writes();
    play_run_accesses();
    wait_case_end();
    skipped = 0;
    for (int b = 0; b < 8; b++) skipped += skipped_band[b];
    $display("dropped while the FIFO was full: %0d band outputs, %0d markers", skipped, skipped_marker);
    report_flags();
    require_flags(8'b1010_1111);
    if (skipped == 0) fail("no band output was dropped while the FIFO was held full");
    if (skipped_marker == 0) fail("no marker was lost while the FIFO was held full");
    if (seq_status[STATUS_FULL] || seq_status[STATUS_HALF]) fail($sformatf("seq_status %02h after the FIFO drained", seq_status));
    expect_read(ADDR_STATUS, 32'h71, 32'hff, "STATUS after the FIFO was held full");
    clear_status(8'h70);
    expect_read(ADDR_STATUS, 32'h01, 32'hff, "STATUS after a write of 1 to its sticky bits");
  endtask

  task automatic test_starve();
    int top_cycles;
    int coef_cycles;
    int bound;
    logic [31:0] data;
    set_modes(MODE_STRICT);
    for (int k = 0; k < 4; k++) begin
      band_mode[2 * k] = MODE_SPACING;
      band_spacing[2 * k] = 32;
    end
    wait_ready(200);
    play_setup_writes();
    wait_case_edge(longint'(first_apply_edge) + 1500);

    // a coefficient access waits at most for the end of its band's job
    reg_read_word(ADDR_STATUS, data);
    top_cycles = access_reg_cycles;
    bound = top_cycles + int'($ceil(60.0 * sample_period / reg_period)) + 1;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 2; b++) begin
        reg_write_word(12'(k * 12'h400 + b * 12'h100 + 110 + k), 32'hc0de_0000 + k * 2 + b);
        coef_cycles = access_reg_cycles;
        if (coef_cycles > bound) begin
          fail($sformatf("coefficient write to channel %0d band %0d acknowledged after %0d clk_reg cycles, top register %0d, bound %0d",
                         k, b, coef_cycles, top_cycles, bound));
        end
        $display("channel %0d band %0d coefficient write: %0d clk_reg cycles (top register %0d)", k, b, coef_cycles, top_cycles);
        expect_read(12'(k * 12'h400 + b * 12'h100 + 110 + k), 32'hc0de_0000 + k * 2 + b, 32'hffff_ffff,
                    "coefficient word under full bank load");
      end
    end
    wait_case_end();
    report_flags();
    require_flags(8'b0101_0000);
    for (int k = 0; k < 4; k++) begin
      if (received_band[2 * k] < 4 || lost_band[2 * k] == 0) begin
        fail($sformatf("band %0d at R = 8: %0d outputs, %0d with the lost flag", 2 * k, received_band[2 * k], lost_band[2 * k]));
      end
    end
    expect_read(ADDR_STATUS, 32'h51, 32'hf9, "STATUS after the starved band");
  endtask

  task automatic test_config();
    set_modes(MODE_STRICT);
    wait_ready(200);
    play_setup_writes();
    play_run_accesses();
    wait_case_end();
    expect_read(ADDR_STATUS, 32'h01, 32'hff, "STATUS at the end");
  endtask

  // the register write and a set-frequency command meet on the shadow of
  // band 7; the write edge is found from a refused write launched at the
  // same phase of the two clocks, which seq_status shows one edge later
  longint write_offset = -1;

  task automatic launch_on_grid(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_idle();
    do reg_cycle(); while (master_ack || reg_edge_count % 5 != 0);
    reg_launch(write, address, data);
  endtask

  task automatic finish_launched(input bit write, input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_transfer_launched(write, address, 400, data, done);
  endtask

  task automatic calibrate_write_edge();
    logic [31:0] data;
    clear_status(8'h08);
    wait_edges(3);
    status_seen[STATUS_REFUSAL] = 0;
    launch_on_grid(1'b1, ADDR_RATE + 12'd56, 32'h0);
    finish_launched(1'b1, ADDR_RATE + 12'd56, data);
    wait_edges(3);
    if (!status_seen[STATUS_REFUSAL]) begin
      fail("refused RATE write did not show on seq_status");
      write_offset = -1;
    end else begin
      write_offset = status_rise_edge[STATUS_REFUSAL] - 1 - launch_edge;
    end
    clear_status(8'h08);
    wait_edges(3);
    status_seen[STATUS_REFUSAL] = 0;
  endtask

  task automatic same_edge_test();
    logic [31:0] data;
    logic [31:0] register_value;
    logic [31:0] command_value;
    logic [31:0] expected;
    longint write_edge;
    for (int shift = -1; shift <= 1; shift++) begin
      calibrate_write_edge();
      register_value = 32'h5a5a_0000 + 32'(shift + 1);
      command_value = 32'hc3c3_0000 + 32'(shift + 1);
      launch_on_grid(1'b1, ADDR_FREQ + 12'd56, register_value);
      write_edge = launch_edge + write_offset;
      if (write_offset < 0 || write_edge - 1 + shift < edge_count + 2) begin
        fail($sformatf("register write edge %0d cycles after launch leaves no room for the command", write_offset));
      end
      direct_event = {21'h0, 3'd1, 8'h80, command_value};
      direct_edge = write_edge - 1 + shift;
      direct_pending = 1;
      finish_launched(1'b1, ADDR_FREQ + 12'd56, data);
      expected = (shift < 0) ? register_value : command_value;
      expect_read(ADDR_FREQ + 12'd56, expected, 32'hffff_ffff,
                  $sformatf("register write at edge %0d, set-frequency shadow write at edge %0d", write_edge,
                            write_edge + shift));
      $display("register write at launch+%0d, command shadow write %0d edges later: FREQ[7] %08h", write_offset, shift, expected);
    end
  endtask

  // A FREQ write performed at edge 2 of a set-frequency command for the same
  // band: the shadow keeps the register's value and the band runs at the
  // command's. The case's model puts the command at the start of the window.
  task automatic race_write(input logic [11:0] address, input logic [31:0] register_value,
                            input logic [31:0] command_value, input longint window_end);
    logic [31:0] data;
    longint write_edge;
    calibrate_write_edge();
    launch_on_grid(1'b1, address, register_value);
    write_edge = launch_edge + write_offset;
    if (write_offset < 0 || write_edge - 2 < edge_count + 2) begin
      fail($sformatf("register write edge %0d cycles after launch leaves no room for the command", write_offset));
    end
    direct_event = {21'h0, 3'd1, 8'(1 << address[5:3]), command_value};
    direct_edge = write_edge - 2;
    direct_pending = 1;
    finish_launched(1'b1, address, data);
    if (direct_pending) fail($sformatf("set frequency for %03h was not sent", address));
    if (direct_edge - r_edge >= window_end) begin
      fail($sformatf("set frequency for %03h at edge r+%0d, after its window ends at r+%0d", address,
                     direct_edge - r_edge, window_end));
    end
    expect_read(address, register_value, 32'hffff_ffff, "FREQ written two edges after a set frequency");
  endtask

  task automatic test_command();
    set_modes(MODE_STRICT);
    wait_ready(200);
    play_setup_writes();
    play_run_accesses();
    wait_case_end();
    same_edge_test();
    expect_read(ADDR_STATUS, 32'h01, 32'hff, "STATUS at the end");
  endtask

  task automatic test_saturate();
    set_modes(MODE_STRICT);
    wait_ready(200);
    play_setup_writes();
    play_run_accesses();
    wait_case_end();
    report_flags();
    if (received_marker != 8) fail($sformatf("%0d markers received, 8 sent", received_marker));
    expect_read(ADDR_STATUS, 32'h41, 32'hff, "STATUS after overrange samples");
  endtask

  // one register access cut by a reset

  int cut_points = 0;
  string access_name [2] = '{"read", "write"};
  string reset_name [2] = '{"rst_reg_n", "rst_sample_n"};
  string request_name [2] = '{"dropped", "held"};
  bit reset_sample_only = 0;
  real reset_delay = 0.0;

  task automatic delayed_reset();
    #(reset_delay);
    assert_resets(reset_sample_only, !reset_sample_only);
    #(80.0);
    release_resets();
  endtask


  task automatic cut_access(input bit sample, input bit write, input logic [11:0] address,
                            input logic [31:0] old_value, input logic [31:0] new_value,
                            input logic [11:0] next_address, input logic [31:0] next_value,
                            input real delay, input bit hold_request);
    realtime reset_time;
    realtime capture_time;
    realtime release_time;
    bit acked;
    bit asserted;
    int after;
    logic [31:0] data;
    logic [31:0] seen;
    string where;
    bit done;

    launch_on_grid(write, address, write ? new_value : 32'h0);
    capture_time = launch_time - 1.0 + reg_period;
    reset_time = launch_time + delay;
    release_time = reset_time + 80.0;
    where = $sformatf("%s of %03h, %s %0.3f ns after launch, request %s", access_name[write], address,
                      reset_name[sample], delay, request_name[hold_request]);
    reset_delay = delay;
    reset_sample_only = sample;
    fork
      delayed_reset();
    join_none

    acked = 0;
    after = 0;
    seen = '0;
    do begin
      reg_cycle();
      asserted = $realtime - 1.0 > reset_time;
      if (master_ack && !acked && reg_req) begin
        if (asserted && $realtime - 1.0 > reset_time + 3.0 * reg_period) begin
          fail($sformatf("%s: acknowledged after the reset", where));
        end
        if (!asserted || $realtime - 1.0 - reg_period < reset_time) begin
          acked = 1;
          seen = master_rdata;
          reg_idle();
        end
      end
      if (asserted && !(hold_request && !acked)) reg_idle();
      if ($realtime > release_time) after++;
    end while (after < (hold_request ? 12 : 1));
    if (hold_request && !acked) begin
      reg_idle();
    end
    if (!write && acked && seen != old_value) fail($sformatf("%s: read %08h, expected %08h", where, seen, old_value));

    // the next access is raised at once and must be served with its own data
    if (sample) wait_ready(400);
    if (write) reg_write_word(next_address, next_value);
    else expect_read(next_address, next_value, 32'hffff_ffff, {where, ", next read"});
    reg_read_word(address, data);
    if (write) begin
      if (data != old_value && data != new_value) begin
        fail($sformatf("%s: %08h after the reset, neither old %08h nor new %08h", where, data, old_value, new_value));
      end else if (reset_time < capture_time && data != old_value) begin
        fail($sformatf("%s: write performed though the reset came before the request was captured", where));
      end else if (acked && data != new_value) begin
        fail($sformatf("%s: write acknowledged but not performed", where));
      end else if (!sample && address[9:8] == 2'b11 && write_offset >= 0
                   && reset_time > sample_edge_time(launch_edge + write_offset) && data != new_value) begin
        fail($sformatf("%s: reset after the write edge, but the write is missing", where));
      end
      expect_read(next_address, next_value, 32'hffff_ffff, {where, ", next write"});
    end else if (data != old_value) begin
      fail($sformatf("%s: read-back %08h, expected %08h", where, data, old_value));
    end
    cut_points++;
  endtask

  task automatic handshake_length(input bit write, input logic [11:0] address, input logic [31:0] value,
                                  output real length);
    logic [31:0] data;
    realtime start;
    launch_on_grid(write, address, value);
    start = launch_time;
    finish_launched(write, address, data);
    length = $realtime - start;
  endtask

  task automatic sweep_shadow_register();
    real length;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int point;
    calibrate_write_edge();
    $display("FREQ write performed %0d clk_sample edges after launch", write_offset);
    old_value = 32'h0f0f_3c3c;
    reg_write_word(ADDR_FREQ + 12'd56, old_value);
    handshake_length(1'b1, ADDR_FREQ + 12'd56, old_value, length);
    point = 0;
    for (real delay = 1.0; delay < length + 20.0; delay += sample_period) begin
      new_value = ~old_value;
      cut_access(1'b0, 1'b1, ADDR_FREQ + 12'd56, old_value, new_value, ADDR_PHASE + 12'd56,
                 32'h7700_0000 + point, delay, point % 2);
      reg_read_word(ADDR_FREQ + 12'd56, data);
      reg_write_word(ADDR_APPLY, 32'h80);
      expect_read(ADDR_FREQ + 12'd56, data, 32'hffff_ffff, "FREQ[7] after an apply");
      old_value = data;
      point++;
    end
    $display("FREQ write swept over %0.1f ns in %0d points", length, point);
  endtask

  task automatic sweep_coefficient(input bit sample, input bit write, input int channel, input int band);
    real length;
    logic [11:0] address;
    logic [11:0] next_address;
    logic [31:0] old_value;
    int point;
    address = 12'(channel * 12'h400 + band * 12'h100 + 80);
    next_address = address + 12'd1;
    reg_write_word(address, 32'h1234_abcd);
    handshake_length(write, address, 32'h1234_abcd, length);
    point = 0;
    for (real delay = 1.0; delay < length + 20.0; delay += sample_period) begin
      old_value = 32'h3c00_0000 + point * 32'h0001_0101;
      reg_write_word(address, old_value);
      reg_write_word(next_address, ~old_value);
      cut_access(sample, write, address, old_value, ~old_value ^ 32'h00ff_0000, next_address,
                 write ? old_value ^ 32'h0f0f_0f0f : ~old_value, delay, point % 2);
      point++;
    end
    $display("coefficient %s of channel %0d band %0d swept with %s over %0.1f ns in %0d points", access_name[write],
             channel, band, reset_name[sample], length, point);
  endtask

  task automatic test_reset_sample();
    longint cut;
    set_modes(MODE_STRICT);
    wait_ready(200);
    play_setup_writes();

    // mid-traffic, with a read held through the reset
    // late enough that the stage-2 delay lines have wrapped with signal
    cut = longint'(first_apply_edge) + 8800 + longint'(random_below(1800));
    wait_case_edge(cut);
    $display("rst_sample_n at edge r+%0d, %0d words of band 0 received", cut, received_band[0]);
    reset_delay = reg_period * real'(random_below(3)) + 3.0;
    launch_on_grid(1'b0, ADDR_STATUS, 32'h0);
    reset_sample_only = 1;
    fork
      delayed_reset();
    join_none

    // the case is armed while the reset is still low
    repeat (3) reg_cycle();
    if (rst_sample_n) fail("rst_sample_n expected low");
    arm_case("top_warm");
    repeat (3) reg_cycle();
    repeat (24) begin
      reg_cycle();
      if (master_ack) fail("read held through rst_sample_n was acknowledged");
    end
    reg_idle();
    reg_cycle();
    reg_cycle();
    wait_ready(400);
    play_setup_writes();
    wait_case_end();

    // set 0 of every band for the cold sweep, while the bands run on set 1
    load_case("top_cold");
    play_setup_writes();

    // alone again, and an access in the first cycle after it
    wait_edges(random_below(40));
    reset_pulse(1, 0, 80.0);
    first_access_after_reset("rst_sample_n alone");
    wait_ready(400);
    expect_read(ADDR_STATUS, 32'h01, 32'hff, "STATUS after rst_sample_n");
    cold_sweep();
  endtask

  // clk_sample is held low from before rst_sample_n until after it, as a
  // closed clock gate would hold it, so a register that lacks its reset keeps
  // its mid-traffic value into the next run
  localparam int COLD_FIRST = 560;
  localparam int COLD_POINTS = 256;

  task automatic cold_restart();
    sample_clock_stopped = 1;
    #(1.0);
    assert_resets(1, 0);
    arm_case("top_cold");
    // no step runs before edge r while the clock is held
    drive_adc(adc_mem[0]);
    seq_valid = 1'b0;
    #(80.0);
    release_resets();
    #(sample_period);
    sample_clock_stopped = 0;
  endtask

  // One reset in each cycle of a 256-cycle period of the filter schedule,
  // each after the first output of every band has been checked. The sweep
  // runs in test mode, because the two synchronizer edges at the end of a
  // reset would otherwise clock the pipeline before it starts.
  task automatic cold_sweep();
    set_modes(MODE_STRICT);
    test_mode = 1'b1;
    for (int k = 0; k < COLD_POINTS; k++) begin
      cold_restart();
      wait_ready(200);
      wait_case_edge(COLD_FIRST + k);
      for (int b = 0; b < 8; b++) begin
        if (received_band[b] == 0) fail($sformatf("cold restart %0d: no output of band %0d by edge r+%0d", k, b, case_edge()));
      end
    end
    cold_restart();
    wait_ready(200);
    wait_case_end();
    test_mode = 1'b0;
    $display("cold sweep: %0d resets with clk_sample held, from edge r+%0d", COLD_POINTS, COLD_FIRST);
  endtask


  task automatic test_reset_register();
    longint event_edge;
    set_modes(MODE_STRICT);
    wait_ready(200);
    play_setup_writes();

    // released in the cycle before a sequencer event, which must be taken
    event_edge = command_edge(3'd2);
    wait_case_edge(event_edge - 11);
    rst_reg_n = 1'b0;
    wait_case_edge(event_edge - 1);
    rst_reg_n = 1'b1;
    first_access_after_reset("rst_reg_n alone");

    sweep_shadow_register();
    sweep_coefficient(1'b0, 1'b1, 0, 0);
    sweep_coefficient(1'b0, 1'b0, 0, 0);
    wait_case_end();
    expect_read(ADDR_STATUS, 32'h01, 32'hf9, "STATUS at the end");
  endtask

  task automatic test_reset_sweep();
    longint cut;
    set_modes(MODE_STRICT);
    wait_ready(200);
    sweep_coefficient(1'b1, 1'b1, 1, 1);
    sweep_coefficient(1'b1, 1'b0, 2, 0);

    // both resets together from a state in mid set-up
    start_case_after_reset("top_restart", 1, 1, 80.0);
    wait_ready(200);
    fork
      play_setup_writes();
    join_none
    wait_edges(200 + random_below(2000));
    disable fork;
    start_case_after_reset("top_restart", 1, 1, 80.0);
    wait_ready(200);
    play_setup_writes();
    wait_case_end();
  endtask

  // BUSY and TOTAL reach bit 19, and a new measure leaves them unchanged up
  // to its boundary
  localparam int LONG_PERIODS = 2049;

  task automatic test_measure();
    logic [31:0] busy [4];
    logic [31:0] total [4];
    logic [31:0] data;
    longint command;
    longint boundary;
    int polls;
    set_modes(MODE_STRICT);
    wait_ready(200);
    play_setup_writes();
    wait_case_end();
    reg_write_word(ADDR_MEASURE, LONG_PERIODS);
    wait_edges(256 * LONG_PERIODS);
    for (int k = 0; k < 4; k++) begin
      polls = 0;
      data = '0;
      while (!data[1] && polls < 100) begin
        reg_read_word(12'(k * 12'h400) + ADDR_MSTAT, data);
        polls++;
      end
      if (data[1:0] != 2'b10) fail($sformatf("channel %0d MSTAT %0h after the measure", k, data));
      reg_read_word(12'(k * 12'h400) + ADDR_BUSY, busy[k]);
      reg_read_word(12'(k * 12'h400) + ADDR_TOTAL, total[k]);
      $display("channel %0d: BUSY %0d TOTAL %0d", k, busy[k], total[k]);
      if (total[k] != 256 * LONG_PERIODS) fail($sformatf("channel %0d TOTAL %0d, expected %0d", k, total[k], 256 * LONG_PERIODS));
      if (busy[k] > total[k] || busy[k] < 32'h8_0000) begin
        fail($sformatf("channel %0d BUSY %0d, expected from 2^19 to TOTAL with every band at R = 8", k, busy[k]));
      end
    end

    // the command reaches the channels two edges after a boundary, so that
    // eight reads fit before the next one
    command = 256 * ((case_edge() + 300) / 256) - 1;
    boundary = command + 3 + 254;
    direct_event = {21'h0, 3'd7, 8'h00, 32'd1};
    direct_edge = r_edge + command;
    direct_pending = 1;
    wait_case_edge(command + 4);
    for (int j = 0; j < 8; j++) begin
      string name;
      logic [31:0] frozen;
      name = (j < 4) ? "BUSY" : "TOTAL";
      frozen = (j < 4) ? busy[j % 4] : total[j % 4];
      reg_read_word(12'((j % 4) * 12'h400) + (j < 4 ? ADDR_BUSY : ADDR_TOTAL), data);
      if (case_edge() >= boundary) begin
        fail($sformatf("read %0d ended at edge r+%0d, after the boundary at r+%0d", j, case_edge(), boundary));
      end else if (data != frozen) begin
        fail($sformatf("channel %0d %s %0d before the next measure starts, %0d when it froze", j % 4, name,
                       data, frozen));
      end
    end
    $display("BUSY and TOTAL unchanged until edge r+%0d, %0d edges before the boundary", case_edge(),
             boundary - case_edge());
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", sample_period));
    void'($value$plusargs("cases=%s", case_dir));
    sample_high = real'(int'(sample_period * 500.0)) / 1000.0;
    seed = 0;
    foreach (test_name[i]) seed = (seed * 31 + int'(test_name[i])) % 1000003;
    void'($value$plusargs("seed=%d", seed));
    prng_state = 32'h9e37_79b9 ^ seed;
    if (prng_state == 0) prng_state = 1;
    reg_offset = real'(random_below(20000)) / 1000.0;
    $display("test %s seed %0d, clk_sample %0.3f ns, clk_reg %0.3f ns from %0.3f ns", test_name, seed,
             sample_period, reg_period, reg_offset);
    for (int b = 0; b < 8; b++) begin
      flag_combination[b] = 0;
      received_band[b] = 0;
      skipped_band[b] = 0;
      band_mode[b] = MODE_STRICT;
      band_spacing[b] = 256;
    end
    for (int b = 0; b < 8; b++) status_rise_edge[b] = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    acq_ready = 1'b0;
    seq_valid = 1'b0;
    seq_event = '0;
    seq_gate = '0;
    drive_adc('0);
    reg_idle();
    rst_sample_n = 1'b0;
    rst_reg_n = 1'b0;

    // the first reset starts from whatever state the flops power up in
    if (test_name == "workload") begin
      start_case_after_reset("top_workload", 1, 1, 80.0);
      test_workload();
    end else if (test_name == "timing") begin
      start_case_after_reset("top_timing", 1, 1, 80.0);
      test_timing();
    end else if (test_name == "starve") begin
      start_case_after_reset("top_starve", 1, 1, 80.0);
      test_starve();
    end else if (test_name == "config") begin
      start_case_after_reset("top_config", 1, 1, 80.0);
      test_config();
    end else if (test_name == "command") begin
      start_case_after_reset("top_command", 1, 1, 80.0);
      test_command();
    end else if (test_name == "saturate") begin
      start_case_after_reset("top_saturate", 1, 1, 80.0);
      test_saturate();
    end else if (test_name == "reset_sample") begin
      start_case_after_reset("top_workload", 1, 1, 80.0);
      test_reset_sample();
    end else if (test_name == "reset_register") begin
      start_case_after_reset("top_regtraffic", 1, 1, 80.0);
      test_reset_register();
    end else if (test_name == "reset_sweep") begin
      start_case_after_reset("", 1, 1, 80.0);
      test_reset_sweep();
    end else if (test_name == "measure") begin
      start_case_after_reset("top_measure", 1, 1, 80.0);
      test_measure();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

  initial begin
    real limit;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit = (name == "measure") ? 6_000_000.0 : (name == "reset_sample") ? 3_000_000.0 : 1_000_000.0;
    #(limit);
    fail($sformatf("watchdog: run did not finish within %0.0f us", limit / 1000.0));
    finish_run();
  end

endmodule
