diff -ruN a/tb/ddc_top_tb.sv b/tb/ddc_top_tb.sv
--- a/tb/ddc_top_tb.sv	2026-12-28 19:19:59.494129261 +0000
+++ b/tb/ddc_top_tb.sv	2026-12-28 20:28:40.569556478 +0000
@@ -10,9 +10,11 @@
   localparam logic [11:0] ADDR_FREQ = 12'h300;
   localparam logic [11:0] ADDR_PHASE = 12'h301;
   localparam logic [11:0] ADDR_RATE = 12'h302;
+  localparam logic [11:0] ADDR_SET = 12'h303;
   localparam logic [11:0] ADDR_APPLY = 12'h340;
   localparam logic [11:0] ADDR_STATUS = 12'h341;
   localparam logic [11:0] ADDR_MEASURE = 12'h342;
+  localparam logic [11:0] ADDR_OVERRANGE = 12'h343;
   localparam logic [11:0] ADDR_BUSY = 12'h200;
   localparam logic [11:0] ADDR_TOTAL = 12'h201;
   localparam logic [11:0] ADDR_MSTAT = 12'h202;
@@ -283,6 +285,11 @@
   logic [7:0] status_seen = 8'h00;
   longint status_rise_edge [8];
   bit     sample_reset_active = 0;
+  logic [63:0] idle_adc = '0;
+  logic [7:0] status_last = 8'h00;
+  longint overrange_rise = -1;
+  int     overrange_rises = 0;
+  realtime last_sample_edge = 0;
 
   localparam logic [2:0] early_opcodes [5] = '{3'd1, 3'd2, 3'd4, 3'd5, 3'd6};
 
@@ -430,6 +437,11 @@
       if (seq_status[bit_index] && !status_seen[bit_index]) status_rise_edge[bit_index] = edge_count;
     end
     status_seen = status_seen | seq_status;
+    if (seq_status[STATUS_OVERRANGE] && !status_last[STATUS_OVERRANGE]) begin
+      overrange_rise = edge_count;
+      overrange_rises++;
+    end
+    status_last = seq_status;
     if (!r_known && rst_sample_n && seq_status[STATUS_READY]) begin
       r_known = 1;
       r_edge = edge_count;
@@ -476,7 +488,7 @@
       end
       if (next_edge >= sample_count && command_index >= command_count) case_finished = 1;
     end else begin
-      drive_adc(64'h0);
+      drive_adc(idle_adc);
       seq_gate = gate_now;
     end
     if (direct_pending && rst_sample_n && direct_edge == edge_count + 1) begin
@@ -496,6 +508,7 @@
       edge_data = acq_data;
       edge_reset_n = rst_sample_n;
       edge_count++;
+      last_sample_edge = $realtime;
       #(1.0);
       sample_step();
     end
@@ -1449,6 +1462,364 @@
              boundary - case_edge());
   endtask
 
+  // overrange by band
+
+  function automatic logic [11:0] overrange_alias(input int page);
+    return ADDR_OVERRANGE + 12'(page % 4) * 12'h400;
+  endfunction
+
+  task automatic wait_edge_count(input longint target);
+    while (edge_count < target) @(posedge clk_sample);
+    #(1.5);
+  endtask
+
+  // the master holds reg_req low through the reset and raises a read in the
+  // first clk_reg cycle after it
+  task automatic first_read_after_reset(input string what, input logic [11:0] address, input logic [31:0] expected);
+    logic [31:0] data;
+    bit done;
+    reg_idle();
+    @(posedge clk_reg);
+    #(1.0);
+    reg_launch(1'b0, address, '0);
+    reg_transfer_launched(1'b0, address, 100, data, done);
+    if (!done) fail($sformatf("read of %03h raised in the first clk_reg cycle after %s was never acknowledged", address, what));
+    else if (data != expected) fail($sformatf("first read after %s: %03h reads %08h, expected %08h", what, address, data, expected));
+  endtask
+
+  // The stream band alone has its gate open, and its ADC sits at zero with
+  // the overrange bit high, so every word of the band carries the flag and
+  // its value is zero with any coefficient set.
+  int stream_band = 0;
+
+  task automatic stream_settings();
+    set_modes(MODE_STRICT);
+    for (int b = 0; b < 8; b++) band_started[b] = 0;
+    band_mode[stream_band] = MODE_SPACING;
+    gate_now = 8'h01 << stream_band;
+    idle_adc = 64'h1 << (16 * (stream_band / 2) + 14);
+    overrange_rise = -1;
+  endtask
+
+  task automatic stream_reset(input longint release_edge);
+    wait_edge_count(release_edge - 10);
+    assert_resets(1, 0);
+    stream_settings();
+    wait_edge_count(release_edge);
+    release_resets();
+  endtask
+
+  // seq_status shows status bit 6 one edge after the edge at which the packer
+  // takes the word, so bit 6 must be clear before the word comes
+  task automatic wait_take(output longint take);
+    int start;
+    int count;
+    start = overrange_rises;
+    count = 0;
+    while (overrange_rises == start && count < 600) begin
+      @(posedge clk_sample);
+      #(1.5);
+      count++;
+    end
+    take = overrange_rise - 1;
+    if (overrange_rises == start) begin
+      fail($sformatf("no overrange word of band %0d on seq_status within 600 cycles", stream_band));
+      take = -1;
+    end
+  endtask
+
+  // a word taken on the edge of the clear keeps the bit set, and the clear is
+  // then repeated
+  task automatic next_take(output longint take);
+    int tries;
+    tries = 0;
+    do begin
+      clear_status(8'h40);
+      wait_edges(2);
+      tries++;
+    end while (seq_status[STATUS_OVERRANGE] && tries < 3);
+    wait_take(take);
+  endtask
+
+  task automatic measure_take(output longint delay);
+    longint release_edge;
+    longint take;
+    release_edge = edge_count + 12;
+    stream_reset(release_edge);
+    wait_take(take);
+    delay = take - release_edge;
+    $display("band %0d: first overrange word taken %0d edges after rst_sample_n rises", stream_band, delay);
+  endtask
+
+  // One access to OVERRANGE, performed `shift` edges after the edge at which
+  // the packer takes the first word of the stream band. The launch is on the
+  // grid of calibrate_write_edge, and the sample reset that starts the stream
+  // is released so that the word is taken at the planned edge. The two clocks
+  // slide slowly, so the write edge is calibrated again after the access, and
+  // an access across which it moved is not judged.
+  task automatic aimed_access(input bit write, input int shift, input longint delay, output int relation,
+                              output logic [31:0] data, output bit settled);
+    longint grids;
+    longint launch_reg;
+    longint planned_launch;
+    longint release_edge;
+    longint take;
+    longint launched;
+    longint offset;
+    realtime launch_at;
+    logic [11:0] address;
+    int count;
+    calibrate_write_edge();
+    offset = write_offset;
+    reg_idle();
+    do reg_cycle(); while (master_ack || reg_edge_count % 5 != 0);
+    grids = (delay + longint'(shift) - write_offset + 36) / 12 + 1;
+    launch_reg = reg_edge_count + 5 * grids;
+    launch_at = $realtime + real'(5 * grids) * reg_period;
+    planned_launch = edge_count + longint'($floor((launch_at - last_sample_edge) / sample_period));
+    release_edge = planned_launch + write_offset - shift - delay;
+    address = overrange_alias(random_below(4));
+    fork
+      stream_reset(release_edge);
+    join_none
+    while (reg_edge_count < launch_reg) reg_cycle();
+    reg_launch(write, address, write ? 32'h1 << stream_band : 32'h0);
+    launched = launch_edge;
+    finish_launched(write, address, data);
+    count = 0;
+    while (overrange_rise < 0 && count < 600) begin
+      @(posedge clk_sample);
+      #(1.5);
+      count++;
+    end
+    take = overrange_rise - 1;
+    relation = int'(launched + offset - take);
+    if (overrange_rise < 0) fail($sformatf("band %0d gave no overrange word after the reset", stream_band));
+    if (write) reg_read_word(overrange_alias(random_below(4)), data);
+    calibrate_write_edge();
+    settled = write_offset == offset;
+    $display("%s of %03h at edge %0d, launched at %0d (planned %0d), word taken at %0d (planned %0d): OVERRANGE %02h%s",
+             access_name[write], address, launched + offset, launched, planned_launch, take,
+             release_edge + delay, data, settled ? "" : ", write edge moved");
+  endtask
+
+  task automatic aimed_trials(input bit write);
+    longint delay;
+    int relation;
+    int tries;
+    bit settled;
+    logic [31:0] data;
+    logic [31:0] expected;
+    measure_take(delay);
+    for (int shift = -1; shift <= 1; shift++) begin
+      tries = 0;
+      do begin
+        aimed_access(write, shift, delay, relation, data, settled);
+        // a read on the edge of the set returns the value before it, and a
+        // set and a clear on one edge leave the bit set
+        if (write) expected = (relation <= 0) ? 32'h1 << stream_band : 32'h0;
+        else expected = (relation >= 1) ? 32'h1 << stream_band : 32'h0;
+        if (settled && data != expected) begin
+          fail($sformatf("%s of OVERRANGE %0d edges after the edge that takes a word of band %0d: %08h, expected %08h",
+                         access_name[write], relation, stream_band, data, expected));
+        end
+        tries++;
+      end while (!(settled && relation == shift) && tries < 4);
+      if (!settled || relation != shift) fail($sformatf("%s of OVERRANGE not placed %0d edges after the word", access_name[write], shift));
+    end
+  endtask
+
+  // one access on the clk_reg grid, and the edge that performs it
+  task automatic grid_access(input bit write, input logic [11:0] address, input logic [31:0] value,
+                             output longint performed, output logic [31:0] data);
+    launch_on_grid(write, address, value);
+    performed = launch_edge + write_offset;
+    finish_launched(write, address, data);
+  endtask
+
+  task automatic check_between(input longint take, input longint earlier, input longint later, input string what);
+    if (!(earlier < take && take < later)) begin
+      fail($sformatf("%s: word taken at edge %0d, not between the steps at %0d and %0d", what, take, earlier, later));
+    end
+  endtask
+
+  task automatic clearing_orders();
+    logic [31:0] mask;
+    logic [31:0] data;
+    logic [31:0] unused;
+    longint take;
+    longint edges [3];
+    mask = 32'h1 << stream_band;
+    calibrate_write_edge();
+
+    // STATUS first, the word taken between steps 1 and 2
+    next_take(take);
+    reg_write_word(overrange_alias(0), mask);
+    grid_access(1'b1, ADDR_STATUS, 32'h40, edges[0], unused);
+    wait_take(take);
+    grid_access(1'b0, overrange_alias(1), 32'h0, edges[1], data);
+    grid_access(1'b1, overrange_alias(2), data, edges[2], unused);
+    check_between(take, edges[0], edges[1], "STATUS first");
+    if (data != mask) fail($sformatf("STATUS first: step 2 reads %08h, expected %08h", data, mask));
+    expect_read(ADDR_STATUS, 32'h40, 32'h40, "STATUS first, status bit 6 after step 3");
+    expect_read(overrange_alias(3), 32'h0, 32'hffff_ffff, "STATUS first, OVERRANGE after step 3");
+
+    // STATUS first, the word taken between steps 2 and 3
+    next_take(take);
+    reg_write_word(overrange_alias(1), mask);
+    grid_access(1'b1, ADDR_STATUS, 32'h40, edges[0], unused);
+    grid_access(1'b0, overrange_alias(2), 32'h0, edges[1], data);
+    wait_take(take);
+    grid_access(1'b1, overrange_alias(3), data, edges[2], unused);
+    check_between(take, edges[1], edges[2], "STATUS first");
+    if (data != 32'h0) fail($sformatf("STATUS first: step 2 reads %08h before the word, expected 0", data));
+    expect_read(ADDR_STATUS, 32'h40, 32'h40, "STATUS first, status bit 6 after step 3");
+    expect_read(overrange_alias(0), mask, 32'hffff_ffff, "STATUS first, OVERRANGE after step 3");
+
+    // OVERRANGE first, the word taken between the two writes
+    next_take(take);
+    clear_status(8'h40);
+    grid_access(1'b0, overrange_alias(2), 32'h0, edges[0], data);
+    grid_access(1'b1, overrange_alias(3), data, edges[1], unused);
+    wait_take(take);
+    grid_access(1'b1, ADDR_STATUS, 32'h40, edges[2], unused);
+    check_between(take, edges[1], edges[2], "OVERRANGE first");
+    if (data != mask) fail($sformatf("OVERRANGE first: read %08h, expected %08h", data, mask));
+    expect_read(overrange_alias(0), mask, 32'hffff_ffff, "OVERRANGE first, OVERRANGE after both writes");
+    expect_read(ADDR_STATUS, 32'h00, 32'h40, "OVERRANGE first, status bit 6 after both writes");
+    if (seq_status[STATUS_OVERRANGE]) fail("OVERRANGE first: seq_status bit 6 high after the STATUS write");
+    $display("clearing orders on band %0d done at edge %0d", stream_band, edge_count);
+  endtask
+
+  // each reset at its minimum length at a random point of the stream, and a
+  // read of OVERRANGE in the first clk_reg cycle after it
+  task automatic reset_trials();
+    logic [31:0] mask;
+    longint take;
+    mask = 32'h1 << stream_band;
+
+    next_take(take);
+    wait_edges(random_below(256));
+    reset_pulse(0, 1, 80.0);
+    first_read_after_reset("rst_reg_n alone", overrange_alias(random_below(4)), mask);
+    expect_read(ADDR_STATUS, 32'h40, 32'h40, "status bit 6 after rst_reg_n alone");
+
+    wait_edges(random_below(256));
+    assert_resets(1, 0);
+    stream_settings();
+    #(80.0);
+    release_resets();
+    first_read_after_reset("rst_sample_n alone", overrange_alias(random_below(4)), 32'h0);
+    expect_read(ADDR_STATUS, 32'h01, 32'hff, "STATUS after rst_sample_n alone");
+    wait_take(take);
+    expect_read(overrange_alias(random_below(4)), mask, 32'hffff_ffff, "OVERRANGE after the first word after rst_sample_n");
+
+    wait_edges(random_below(256));
+    assert_resets(1, 1);
+    stream_settings();
+    #(80.0);
+    release_resets();
+    first_read_after_reset("both resets", overrange_alias(random_below(4)), 32'h0);
+    expect_read(ADDR_STATUS, 32'h01, 32'hff, "STATUS after both resets");
+    $display("resets on band %0d done at edge %0d", stream_band, edge_count);
+  endtask
+
+  task automatic send_command(input logic [2:0] opcode, input logic [7:0] mask, input logic [31:0] value);
+    direct_event = {21'h0, opcode, mask, value};
+    direct_edge = edge_count + 3;
+    direct_pending = 1;
+    wait_edges(8);
+    if (direct_pending) fail($sformatf("command %0d was not sent", opcode));
+  endtask
+
+  // The new read leg joins the read multiplexer of the other top registers,
+  // so these are checked again: an apply through APPLY, refused and taken
+  // RATE codes in every band, a refused MEASURE count, and the shadows that
+  // set phase and set frequency write in every band.
+  task automatic register_file_checks();
+    logic [31:0] values [2] = '{32'h5a3c_96e1, 32'ha5c3_691e};
+    logic [11:0] word_zero;
+    int band;
+
+    // an apply through APPLY moves a closed band of another channel to set
+    // 1, so that set 0 takes writes and set 1 refuses them
+    band = (stream_band + 2) % 8;
+    word_zero = 12'((band / 2) * 12'h400 + (band % 2) * 12'h100);
+    clear_status(8'h08);
+    reg_write_word(word_zero, 32'h0bad_0000);
+    expect_read(ADDR_STATUS, 32'h08, 32'h08, "refusal bit after a write to the active set 0");
+    clear_status(8'h08);
+    reg_write_word(ADDR_SET + 12'(8 * band), 32'h1);
+    reg_write_word(ADDR_APPLY, 32'h1 << band);
+    wait_edges(20);
+    reg_write_word(word_zero, 32'h600d_0000 + band);
+    expect_read(ADDR_STATUS, 32'h00, 32'h08, "refusal bit after a write to set 0 once APPLY moved the band to set 1");
+    expect_read(word_zero, 32'h600d_0000 + band, 32'hffff_ffff, "set 0 word once APPLY moved the band to set 1");
+    reg_write_word(word_zero + 12'd36, 32'h0bad_0036);
+    expect_read(ADDR_STATUS, 32'h08, 32'h08, "refusal bit after a write to the active set 1");
+
+    clear_status(8'h08);
+    for (int n = 0; n < 8; n++) begin
+      reg_write_word(ADDR_RATE + 12'(8 * n), 32'd6);
+      reg_write_word(ADDR_RATE + 12'(8 * n), 32'(n % 6));
+    end
+    expect_read(ADDR_STATUS, 32'h08, 32'h08, "refusal bit after RATE codes below 7");
+    for (int n = 0; n < 8; n++) expect_read(ADDR_RATE + 12'(8 * n), 32'd63, 32'hffff_ffff, "RATE after a refused code");
+    clear_status(8'h08);
+    for (int n = 0; n < 8; n++) begin
+      reg_write_word(ADDR_RATE + 12'(8 * n), 32'(7 + 5 * n));
+      expect_read(ADDR_RATE + 12'(8 * n), 32'(7 + 5 * n), 32'hffff_ffff, "RATE after a code of 7 or more");
+    end
+    expect_read(ADDR_STATUS, 32'h00, 32'h08, "refusal bit after RATE codes of 7 or more");
+
+    reg_write_word(ADDR_MEASURE, 32'h0000_0005);
+    reg_write_word(ADDR_MEASURE, 32'hffff_0000);
+    expect_read(ADDR_MEASURE, 32'h0000_0005, 32'hffff_ffff, "MEASURE after a refused count");
+    expect_read(ADDR_STATUS, 32'h08, 32'h08, "refusal bit after a MEASURE count of 0");
+
+    foreach (values[v]) begin
+      send_command(3'd2, 8'hff, values[v]);
+      for (int n = 0; n < 8; n++) expect_read(ADDR_PHASE + 12'(8 * n), values[v], 32'hffff_ffff, "PHASE after set phase");
+      send_command(3'd1, 8'hff, ~values[v]);
+      for (int n = 0; n < 8; n++) expect_read(ADDR_FREQ + 12'(8 * n), ~values[v], 32'hffff_ffff, "FREQ after set frequency");
+    end
+  endtask
+
+  task automatic test_overrange();
+    logic [31:0] value;
+    int read_band;
+
+    // both resets from the state that the test before left, then the case
+    // of every band's own word with the model's reads
+    set_modes(MODE_STRICT);
+    assert_resets(1, 1);
+    arm_case("top_overrange");
+    #(80.0);
+    release_resets();
+    first_read_after_reset("both resets", overrange_alias(random_below(4)), 32'h0);
+    wait_ready(200);
+    play_setup_writes();
+    play_run_accesses();
+
+    // rst_reg_n alone while all bands run, and the case goes on unbroken
+    reg_read_word(overrange_alias(random_below(4)), value);
+    if (value[7:0] == 8'h00) fail("OVERRANGE is empty before rst_reg_n");
+    wait_edges(random_below(200));
+    reset_pulse(0, 1, 80.0);
+    first_read_after_reset("rst_reg_n alone", overrange_alias(random_below(4)), value);
+    wait_case_end();
+
+    read_band = random_below(8);
+    stream_band = read_band;
+    aimed_trials(1'b0);
+    stream_band = (read_band + 1 + random_below(7)) % 8;
+    aimed_trials(1'b1);
+    clearing_orders();
+    reset_trials();
+    register_file_checks();
+    $display("overrange: reads on band %0d, clears, clearing orders and resets on band %0d", read_band, stream_band);
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", sample_period));
@@ -1513,9 +1884,12 @@
     end else if (test_name == "measure") begin
       start_case_after_reset("top_measure", 1, 1, 80.0);
       test_measure();
-    end else begin
+    end else if (test_name != "overrange") begin
       fail($sformatf("unknown test %s", test_name));
     end
+
+    // +overrange runs the overrange test after another test, from the state that it leaves
+    if (test_name == "overrange" || $test$plusargs("overrange")) test_overrange();
     finish_run();
   end
 
@@ -1525,6 +1899,7 @@
     name = "workload";
     void'($value$plusargs("test=%s", name));
     limit = (name == "measure") ? 6_000_000.0 : (name == "reset_sample") ? 3_000_000.0 : 1_000_000.0;
+    if (name == "overrange" || $test$plusargs("overrange")) limit += 1_000_000.0;
     #(limit);
     fail($sformatf("watchdog: run did not finish within %0.0f us", limit / 1000.0));
     finish_run();
