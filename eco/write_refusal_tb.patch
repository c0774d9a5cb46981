diff -ruN a/tb/ddc_top_tb.sv b/tb/ddc_top_tb.sv
--- a/tb/ddc_top_tb.sv	2026-12-30 04:34:06.278667980 +0000
+++ b/tb/ddc_top_tb.sv	2026-12-30 04:48:40.587907986 +0000
@@ -1872,6 +1872,171 @@
     end
     $display("BUSY and TOTAL unchanged until edge r+%0d, %0d edges before the boundary", case_edge(),
              boundary - case_edge());
+
+    read_only_writes();
+  endtask
+
+  // writes to the read-only measure registers
+
+  localparam int READ_ONLY_PERIODS = 80;
+  string measure_register_name [3] = '{"BUSY", "TOTAL", "MSTAT"};
+  logic [31:0] read_only_values [5] = '{32'h0000_0000, 32'hffff_ffff, 32'h0000_0001, 32'h00aa_aaaa, 32'h0055_5555};
+  int odd_frozen = 0;
+  int read_only_refusals [3];
+  int read_only_writes_done [3];
+  string read_only_first [3];
+
+  // seq_status follows STATUS one edge later, and status_seen holds every
+  // bit that it showed since the last clear
+  task automatic clear_refusal(input string what);
+    clear_status(8'h08);
+    wait_edges(3);
+    status_seen[STATUS_REFUSAL] = 0;
+    check_refusal(1'b0, what);
+  endtask
+
+  task automatic check_refusal(input bit expected, input string what);
+    logic [31:0] data;
+    wait_edges(2);
+    reg_read_word(ADDR_STATUS, data);
+    if (data[STATUS_REFUSAL] != expected) fail($sformatf("%s: STATUS bit 3 is %0d, expected %0d", what, data[STATUS_REFUSAL], expected));
+    if (status_seen[STATUS_REFUSAL] != expected || seq_status[STATUS_REFUSAL] != expected) begin
+      fail($sformatf("%s: seq_status bit 3 %0s, expected %0s", what,
+                     status_seen[STATUS_REFUSAL] ? "seen high" : "low throughout", expected ? "high" : "low"));
+    end
+  endtask
+
+  task automatic refused_rate(input int band, input logic [31:0] code);
+    logic [31:0] prior;
+    reg_read_word(ADDR_RATE + 12'(8 * band), prior);
+    reg_write_word(ADDR_RATE + 12'(8 * band), code);
+    check_refusal(1'b1, $sformatf("RATE[%0d] code %0d", band, code));
+    expect_read(ADDR_RATE + 12'(8 * band), prior, 32'hffff_ffff, "RATE after a refused code");
+    clear_refusal("refusal bit after a write of 1");
+  endtask
+
+  // the case applies set 0 to every band, so its words refuse writes
+  task automatic refused_coefficient(input int channel, input int band, input int word);
+    logic [11:0] address;
+    logic [31:0] prior;
+    address = 12'(channel * 12'h400 + band * 12'h100 + word);
+    reg_read_word(address, prior);
+    reg_write_word(address, ~prior);
+    check_refusal(1'b1, $sformatf("write to word %0d of the active set of channel %0d band %0d", word, channel, band));
+    expect_read(address, prior, 32'hffff_ffff, "coefficient word after a refused write");
+    clear_refusal("refusal bit after a write of 1");
+  endtask
+
+  // one write launched on the given clk_reg phase of the 12-edge grid, so
+  // that the edge at which it is performed moves by 2 or 3 clk_sample edges
+  // from one phase to the next
+  task automatic read_only_write(input int channel, input int index, input int phase, input logic [31:0] value,
+                                 input bit running);
+    logic [11:0] address;
+    logic [31:0] status;
+    bit seen;
+    logic [31:0] prior;
+    logic [31:0] after;
+    logic [31:0] unused;
+    realtime start;
+    longint elapsed;
+    string what;
+    address = 12'(channel * 12'h400) + ADDR_BUSY + 12'(index);
+    what = $sformatf("write of %08h to channel %0d %s %s the measure, phase %0d", value, channel,
+                     measure_register_name[index], running ? "during" : "after", phase);
+    reg_read_word(address, prior);
+    start = $realtime;
+    reg_idle();
+    do reg_cycle(); while (master_ack || reg_edge_count % 5 != phase);
+    reg_launch(1'b1, address, value);
+    finish_launched(1'b1, address, unused);
+    reg_read_word(address, after);
+    elapsed = longint'(($realtime - start) / sample_period) + 2;
+    if (!running || index == 2) begin
+      if (after != prior) fail($sformatf("%s: reads %08h, %08h before", what, after, prior));
+      if (running && after[1:0] != 2'b01) fail($sformatf("%s: MSTAT %08h, the measure is not running", what, after));
+    end else if (after < prior || longint'(after - prior) > elapsed) begin
+      fail($sformatf("%s: reads %08h, %08h before and at most %0d edges of counting between", what, after, prior,
+                     elapsed));
+    end else if (index == 1 && after == prior) begin
+      fail($sformatf("%s: TOTAL %08h did not count across the write", what, after));
+    end
+
+    // each write is judged alone, so a set bit is counted and cleared
+    wait_edges(2);
+    reg_read_word(ADDR_STATUS, status);
+    seen = status_seen[STATUS_REFUSAL] || seq_status[STATUS_REFUSAL];
+    if (status[STATUS_REFUSAL] != seen) begin
+      fail($sformatf("%s: STATUS bit 3 is %0d, seq_status bit 3 %0d", what, status[STATUS_REFUSAL], seen));
+    end
+    read_only_writes_done[index]++;
+    if (status[STATUS_REFUSAL] || seen) begin
+      if (read_only_refusals[index] == 0) read_only_first[index] = what;
+      read_only_refusals[index]++;
+      clear_refusal("refusal bit after a write of 1");
+    end
+  endtask
+
+  task automatic read_only_writes();
+    logic [31:0] data;
+    int polls;
+    int writes;
+
+    foreach (read_only_refusals[i]) begin
+      read_only_refusals[i] = 0;
+      read_only_writes_done[i] = 0;
+    end
+    clear_refusal("refusal bit before the read-only writes");
+    refused_rate(3, 32'd5);
+
+    // during a measure, MSTAT bit 0 high and the counters running
+    reg_write_word(ADDR_MEASURE, READ_ONLY_PERIODS);
+    polls = 0;
+    do begin
+      reg_read_word(ADDR_MSTAT, data);
+      polls++;
+    end while (data[1:0] != 2'b01 && polls < 20);
+    if (data[1:0] != 2'b01) fail($sformatf("MSTAT %08h after MEASURE was written", data));
+    writes = 0;
+    for (int phase = 0; phase < 5; phase++) begin
+      for (int k = 0; k < 4; k++) begin
+        for (int index = 0; index < 3; index++) begin
+          read_only_write(k, index, phase, read_only_values[(writes + k) % 5], 1'b1);
+          writes++;
+        end
+      end
+    end
+
+    // after it, the frozen values
+    for (int k = 0; k < 4; k++) begin
+      polls = 0;
+      do begin
+        reg_read_word(12'(k * 12'h400) + ADDR_MSTAT, data);
+        polls++;
+      end while (!data[1] && polls < 2000);
+      if (data[1:0] != 2'b10) fail($sformatf("channel %0d MSTAT %08h after the measure", k, data));
+      reg_read_word(12'(k * 12'h400) + ADDR_BUSY, data);
+      if (data[0]) odd_frozen++;
+    end
+    for (int k = 0; k < 4; k++) begin
+      for (int index = 0; index < 3; index++) begin
+        read_only_write(k, index, (k + index) % 5, read_only_values[(writes + k) % 5], 1'b0);
+        writes++;
+      end
+    end
+
+    foreach (read_only_refusals[i]) begin
+      if (read_only_refusals[i]) begin
+        fail($sformatf("%0d of %0d writes to %s set the refusal bit, first: %s", read_only_refusals[i],
+                       read_only_writes_done[i], measure_register_name[i], read_only_first[i]));
+      end
+    end
+
+    // refused writes still set the bit
+    refused_rate(5, 32'd6);
+    refused_coefficient(2, 1, 5);
+    $display("read-only writes: %0d to BUSY, TOTAL and MSTAT during and after a measure of %0d periods, %0d frozen BUSY odd",
+             writes, READ_ONLY_PERIODS, odd_frozen);
   endtask
 
   // overrange by band
