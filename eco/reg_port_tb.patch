diff -ruN a/tb/ddc_top_tb.sv b/tb/ddc_top_tb.sv
--- a/tb/ddc_top_tb.sv	2026-12-30 04:22:34.817575290 +0000
+++ b/tb/ddc_top_tb.sv	2026-12-30 04:34:06.264315525 +0000
@@ -769,6 +769,22 @@
     end
   end
 
+  // every request is acknowledged at most once, resets included
+  logic once_ack_previous = 1'b1;
+  int   request_acks = 0;
+
+  initial begin
+    forever begin
+      @(posedge clk_reg);
+      if (reg_ack === 1'b1 && once_ack_previous === 1'b0) begin
+        request_acks++;
+        if (request_acks > 1) fail("one request acknowledged twice");
+      end
+      if (reg_req !== 1'b1) request_acks = 0;
+      once_ack_previous = reg_ack;
+    end
+  end
+
   // case register traffic
 
   // shadow fields and the first and last word of every coefficient set are
@@ -1148,6 +1164,7 @@
     realtime release_time;
     bit acked;
     bit asserted;
+    bit taken_again;
     int after;
     logic [31:0] data;
     logic [31:0] seen;
@@ -1169,14 +1186,17 @@
     acked = 0;
     after = 0;
     seen = '0;
+    // a request held through a sample reset that came before its capture never reached the sample half, so the
+    // port takes it again once it opens
+    taken_again = sample && hold_request && reset_time < capture_time;
     do begin
       reg_cycle();
       asserted = $realtime - 1.0 > reset_time;
       if (master_ack && !acked && reg_req) begin
-        if (asserted && $realtime - 1.0 > reset_time + 3.0 * reg_period) begin
+        if (asserted && $realtime - 1.0 > reset_time + 3.0 * reg_period && !(taken_again && $realtime > release_time)) begin
           fail($sformatf("%s: acknowledged after the reset", where));
         end
-        if (!asserted || $realtime - 1.0 - reg_period < reset_time) begin
+        if (!asserted || $realtime - 1.0 - reg_period < reset_time || taken_again) begin
           acked = 1;
           seen = master_rdata;
           reg_idle();
@@ -1184,7 +1204,8 @@
       end
       if (asserted && !(hold_request && !acked)) reg_idle();
       if ($realtime > release_time) after++;
-    end while (after < (hold_request ? 12 : 1));
+    end while (after < (hold_request ? 12 : 1) || (taken_again && !acked && after < 40));
+    if (taken_again && !acked) fail($sformatf("%s: not served once the port opened", where));
     if (hold_request && !acked) begin
       reg_idle();
     end
@@ -1198,7 +1219,9 @@
     if (write) begin
       if (data != old_value && data != new_value) begin
         fail($sformatf("%s: %08h after the reset, neither old %08h nor new %08h", where, data, old_value, new_value));
-      end else if (reset_time < capture_time && data != old_value) begin
+      end else if (taken_again && data != new_value) begin
+        fail($sformatf("%s: held request taken again after the reset, but the write is missing", where));
+      end else if (reset_time < capture_time && !taken_again && data != old_value) begin
         fail($sformatf("%s: write performed though the reset came before the request was captured", where));
       end else if (acked && data != new_value) begin
         fail($sformatf("%s: write acknowledged but not performed", where));
@@ -1309,6 +1332,11 @@
     load_case("top_cold");
     play_setup_writes();
 
+    // the register port across rst_sample_n
+    sample_reset_gaps();
+    abandoned_reads();
+    held_reads(1'b1);
+
     // alone again, and an access in the first cycle after it
     wait_edges(random_below(40));
     reset_pulse(1, 0, 80.0);
@@ -1378,6 +1406,8 @@
     sweep_shadow_register();
     sweep_coefficient(1'b0, 1'b1, 0, 0);
     sweep_coefficient(1'b0, 1'b0, 0, 0);
+    register_reset_releases();
+    held_reads(1'b0);
     wait_case_end();
     expect_read(ADDR_STATUS, 32'h01, 32'hf9, "STATUS at the end");
   endtask
@@ -1403,6 +1433,388 @@
     wait_case_end();
   endtask
 
+  // register port around resets
+
+  // The port opens by the fifth clk_reg edge after a reset pin rises: the
+  // half in the released domain leaves its synchronizer within three of its
+  // own edges, and the other half learns of it through two more. A top
+  // register read then takes about six clk_reg cycles, and one is added for
+  // the synchronizer phases.
+  localparam int OPEN_ACK_EDGES = 12;
+
+  int     open_acks = 0;
+  longint open_ack_worst = 0;
+  longint release_reg_edge = 0;
+  longint ack_reg_edge = 0;
+
+  task automatic await_ack(input longint last_edge, input string where, output bit acked, output logic [31:0] data);
+    acked = 0;
+    data = '0;
+    while (!acked && reg_edge_count < last_edge) begin
+      reg_cycle();
+      acked = master_ack;
+    end
+    data = master_rdata;
+    ack_reg_edge = reg_edge_count;
+    reg_idle();
+    if (!acked) begin
+      repeat (OPEN_ACK_EDGES) reg_cycle();
+      port_idle = 1;
+      return;
+    end
+    if (ack_reg_edge - release_reg_edge > open_ack_worst) open_ack_worst = ack_reg_edge - release_reg_edge;
+    open_acks++;
+    repeat (20) begin
+      reg_cycle();
+      if (!master_ack) break;
+    end
+    if (master_ack) fail($sformatf("%s: reg_ack stuck high", where));
+    port_idle = 1;
+  endtask
+
+  task automatic release_after(input real length);
+    #(length);
+    release_resets();
+    release_reg_edge = reg_edge_count;
+  endtask
+
+  // reg_req low at edge n, rst_sample_n between edges n and n+1,
+  // then low at the given number of edges into the reset and raised
+  task automatic sample_reset_in_gap(input int low_edges, input real offset, input int phase, output bit acked,
+                                     output string where);
+    logic [31:0] data;
+    reg_idle();
+    do reg_cycle(); while (master_ack || reg_edge_count % 5 != phase);
+    #(offset - 1.0);
+    where = $sformatf("rst_sample_n %0.2f ns after clk_reg and %0.2f ns after clk_sample, %0d low edges", offset,
+                      $realtime - last_sample_edge, low_edges);
+    assert_resets(1, 0);
+    release_reg_edge = -1;
+    fork
+      release_after(250.0);
+    join_none
+    repeat (low_edges) reg_cycle();
+    reg_launch(1'b0, ADDR_STATUS, '0);
+    while (release_reg_edge < 0) begin
+      reg_cycle();
+      if (master_ack) fail($sformatf("%s: read acknowledged in the reset", where));
+    end
+    await_ack(release_reg_edge + OPEN_ACK_EDGES, where, acked, data);
+    if (!acked) $display("note %0.3f ns: %s, read not served", $realtime, where);
+    if (acked && (data & 32'hffff_fffe) != 0) fail($sformatf("%s: STATUS reads %08h after the reset", where, data));
+    wait_ready(400);
+  endtask
+
+  task automatic sample_reset_gaps();
+    int trials;
+    trials = 0;
+    open_acks = 0;
+    open_ack_worst = 0;
+    for (int low_edges = 1; low_edges <= 3; low_edges++) begin
+      int misses;
+      string first_miss;
+      misses = 0;
+      for (int step = 0; step < 8; step++) begin
+        for (int phase = 0; phase < 5; phase++) begin
+          bit acked;
+          string where;
+          sample_reset_in_gap(low_edges, 1.5 + 2.25 * real'(step), phase, acked, where);
+          if (!acked) begin
+            if (misses == 0) first_miss = where;
+            misses++;
+          end
+          trials++;
+        end
+      end
+      if (misses) begin
+        fail($sformatf("%0d of 40 reads raised after %0d low edges into rst_sample_n not acknowledged by clk_reg edge %0d after the release, first: %s",
+                       misses, low_edges, OPEN_ACK_EDGES, first_miss));
+      end
+    end
+    $display("rst_sample_n in a gap: %0d trials, %0d served, latest reg_ack at clk_reg edge %0d after the release",
+             trials, open_acks, open_ack_worst);
+  endtask
+
+  // A request raised while the port is closed is captured when it opens, and
+  // a top register read is acknowledged at most five clk_reg cycles after its
+  // capture. After rst_sample_n rises the sample half leaves its reset
+  // synchronizer within three clk_sample edges, that is by the third clk_reg
+  // edge, and the register half sees it through two stages of its own, so
+  // the port opens by the sixth clk_reg edge after the release.
+  localparam int ABANDON_OPEN_EDGES = 6;
+  localparam int ABANDON_ACK_EDGES = ABANDON_OPEN_EDGES + 5;
+  localparam logic [11:0] ABANDON_ADDRESS = 12'h602;
+
+  real abandon_offsets [4] = '{1.5, 6.5, 11.5, 17.0};
+  int  abandon_trials = 0;
+  int  abandon_completed = 0;
+  int  abandon_late_acks = 0;
+  int  abandon_late_answers = 0;
+  longint abandon_ack_worst = 0;
+
+  // A channel read is captured at edge c and rst_sample_n falls between
+  // edges f = c + lead and f + 1. The master still holds reg_req at edge
+  // f + 1, lowers it for low_edges edges, and then raises a read of STATUS
+  // at once and holds it through the reset. Unless early is set the master
+  // holds reg_req long enough that the read of STATUS is first sampled at
+  // f + 4.
+  //
+  // reg_ack can still rise at edges f + 1 to f + 3 for an access that the
+  // sample half completed. Where it rises at f + 3 on a read of STATUS raised
+  // at once, the master cannot tell it from an answer to that read, so it is
+  // taken as the channel read's, and the read of STATUS is raised again
+  // once reg_ack falls.
+  task automatic abandoned_read(input int lead, input real offset, input int phase, input int low_edges,
+                                input bit early, output bit served);
+    longint capture_edge;
+    int acks;
+    int hold_edges;
+    longint fall_edge;
+    bit completed;
+    bit previous;
+    logic [31:0] data;
+    string where;
+
+    served = 0;
+    completed = 0;
+    reg_idle();
+    do reg_cycle(); while (master_ack || reg_edge_count % 5 != phase);
+    reg_launch(1'b0, ABANDON_ADDRESS, '0);
+    capture_edge = reg_edge_count + 1;
+    repeat (lead + 1) begin
+      reg_cycle();
+      if (master_ack && !completed) begin
+        completed = 1;
+        reg_idle();
+      end
+    end
+
+    #(offset - 1.0);
+    where = $sformatf("%03h captured %0d clk_reg cycles before rst_sample_n, %0.2f ns after clk_reg and %0.2f ns after clk_sample, %0d low edges%s",
+                      ABANDON_ADDRESS, lead, offset, $realtime - last_sample_edge, low_edges,
+                      early ? ", raised at f + 2 + low edges" : "");
+    assert_resets(1, 0);
+    fall_edge = reg_edge_count;
+    release_reg_edge = -1;
+    fork
+      release_after(160.0);
+    join_none
+
+    // still requested at the first edges into the reset
+    hold_edges = early ? 1 : 3 - low_edges;
+    repeat (hold_edges) begin
+      reg_cycle();
+      if (master_ack && !completed) begin
+        completed = 1;
+        reg_idle();
+      end
+    end
+    reg_idle();
+    repeat (low_edges) reg_cycle();
+    if (master_ack) abandon_late_acks++;
+    while (master_ack) reg_cycle();
+
+    reg_launch(1'b0, ADDR_STATUS, '0);
+    acks = 0;
+    previous = 0;
+    data = '0;
+    while (release_reg_edge < 0 || (acks == 0 && reg_edge_count < release_reg_edge + ABANDON_ACK_EDGES)) begin
+      reg_cycle();
+      if (master_ack && !previous && reg_edge_count <= fall_edge + 3) begin
+        abandon_late_answers++;
+        reg_idle();
+        while (master_ack) reg_cycle();
+        reg_launch(1'b0, ADDR_STATUS, '0);
+        previous = 0;
+        continue;
+      end
+      if (master_ack && !previous) begin
+        acks++;
+        if (release_reg_edge < 0) fail($sformatf("%s: STATUS read acknowledged in the reset", where));
+        data = master_rdata;
+        if (acks == 1 && release_reg_edge >= 0 && reg_edge_count - release_reg_edge > abandon_ack_worst) begin
+          abandon_ack_worst = reg_edge_count - release_reg_edge;
+        end
+      end
+      previous = master_ack;
+    end
+    served = acks > 0;
+    reg_idle();
+    repeat (20) begin
+      reg_cycle();
+      if (!master_ack) break;
+    end
+    if (master_ack) fail($sformatf("%s: reg_ack stuck high after the STATUS read", where));
+    port_idle = 1;
+
+    if (served && data != 32'h1) begin
+      fail($sformatf("%s: STATUS read returns %08h once the port opens, expected 00000001", where, data));
+    end
+    abandon_trials++;
+    if (completed) abandon_completed++;
+    wait_ready(400);
+  endtask
+
+  task automatic abandoned_reads();
+    abandon_trials = 0;
+    abandon_completed = 0;
+    abandon_late_acks = 0;
+    abandon_late_answers = 0;
+    abandon_ack_worst = 0;
+    // the early raise only with one low edge, where it differs
+    for (int early = 0; early <= 1; early++) begin
+      for (int low_edges = 1; low_edges <= (early ? 1 : 2); low_edges++) begin
+        int misses;
+        int tries;
+        string first_miss;
+        misses = 0;
+        tries = 0;
+        for (int lead = 0; lead <= 4; lead++) begin
+          foreach (abandon_offsets[i]) begin
+            for (int phase = 0; phase < 5; phase++) begin
+              bit served;
+              abandoned_read(lead, abandon_offsets[i], phase, low_edges, early, served);
+              if (!served) begin
+                if (misses == 0) begin
+                  first_miss = $sformatf("captured %0d cycles before, %0.2f ns after clk_reg, phase %0d", lead,
+                                         abandon_offsets[i], phase);
+                end
+                misses++;
+              end
+              tries++;
+            end
+          end
+        end
+        if (misses) begin
+          fail($sformatf("%0d of %0d STATUS reads raised %s after an abandoned read and %0d low edges not acknowledged by clk_reg edge %0d after the release, first %s",
+                         misses, tries, early ? "at f + 2 + low edges" : "at f + 4", low_edges, ABANDON_ACK_EDGES,
+                         first_miss));
+        end
+      end
+    end
+    $display("abandoned reads across rst_sample_n: %0d trials, %0d answered before the abandon, %0d late acknowledges with reg_req low, %0d on a read of STATUS raised at once, latest STATUS reg_ack at clk_reg edge %0d after the release",
+             abandon_trials, abandon_completed, abandon_late_acks, abandon_late_answers, abandon_ack_worst);
+  endtask
+
+  real raise_points [3] = '{0.5, 9.0, 18.5};
+
+  // reg_req low through rst_reg_n and raised in the first cycle after
+  task automatic register_reset_first_cycle(input real offset, input real raise);
+    logic [31:0] data;
+    bit acked;
+    string where;
+    reg_idle();
+    do reg_cycle(); while (master_ack);
+    #(offset - 1.0);
+    where = $sformatf("rst_reg_n released %0.2f ns after clk_reg, read raised %0.2f ns into the next cycle", offset,
+                      raise);
+    assert_resets(0, 1);
+    release_after(80.0);
+    @(posedge clk_reg);
+    #(raise);
+    reg_launch(1'b0, ADDR_STATUS, '0);
+    await_ack(release_reg_edge + OPEN_ACK_EDGES, where, acked, data);
+    if (!acked) fail($sformatf("%s: no reg_ack by clk_reg edge %0d after the release", where, OPEN_ACK_EDGES));
+    if (acked && !data[STATUS_READY]) fail($sformatf("%s: STATUS %08h without ready", where, data));
+  endtask
+
+  task automatic register_reset_releases();
+    int trials;
+    trials = 0;
+    open_acks = 0;
+    open_ack_worst = 0;
+    for (int step = 0; step < 8; step++) begin
+      foreach (raise_points[i]) begin
+        register_reset_first_cycle(1.5 + 2.25 * real'(step), raise_points[i]);
+        trials++;
+      end
+    end
+    $display("rst_reg_n with a read in the first cycle after: %0d trials, %0d served, latest reg_ack at clk_reg edge %0d after the release",
+             trials, open_acks, open_ack_worst);
+  endtask
+
+  // a read captured before the reset and held through it is served
+  // only after reg_req falls, and then once
+  task automatic held_through_reset(input bit sample, input real delay, input real length);
+    realtime reset_time;
+    int acks;
+    int after;
+    logic previous;
+    string where;
+    launch_on_grid(1'b0, ADDR_STATUS, '0);
+    reset_time = launch_time + delay;
+    where = $sformatf("read held through %s %0.3f ns after launch", reset_name[sample], delay);
+    fork
+      begin
+        #(delay);
+        assert_resets(sample, !sample);
+        release_after(length);
+      end
+    join_none
+    acks = 0;
+    after = 0;
+    previous = 1'b0;
+    do begin
+      reg_cycle();
+      if (master_ack && !previous) begin
+        acks++;
+        if ($realtime - 1.0 > reset_time + 3.0 * reg_period) fail($sformatf("%s: acknowledged after the reset", where));
+      end
+      previous = master_ack;
+      if (rst_sample_n && rst_reg_n && $realtime > reset_time) after++;
+    end while (after < 60);
+    if (acks > 1) fail($sformatf("%s: %0d acknowledges", where, acks));
+    reg_idle();
+    repeat (20) begin
+      reg_cycle();
+      if (!master_ack) break;
+    end
+    if (master_ack) fail($sformatf("%s: reg_ack stuck high after reg_req fell", where));
+    port_idle = 1;
+    if (sample) wait_ready(400);
+    expect_read(ADDR_STATUS, 32'h01, 32'h01, {where, ", next read"});
+  endtask
+
+  task automatic held_reads(input bit sample);
+    int trials;
+    trials = 0;
+    for (real delay = reg_period + 2.0; delay < 6.0 * reg_period; delay += sample_period) begin
+      held_through_reset(sample, delay, (trials % 2) ? 250.0 : 80.0);
+      trials++;
+    end
+    $display("read held through %s: %0d trials", reset_name[sample], trials);
+  endtask
+
+  // both resets low from time zero with a read raised, released
+  // within 80 to 140 ns and up to 30 ns apart
+  task automatic power_up();
+    real length;
+    real stagger;
+    length = 80.0 + real'(random_below(61));
+    stagger = real'(random_below(31));
+    reg_launch(1'b0, ADDR_STATUS, '0);
+    #(length);
+    rst_sample_n = 1'b1;
+    #(stagger);
+    rst_reg_n = 1'b1;
+    $display("power-up: rst_sample_n released at %0.1f ns, rst_reg_n %0.1f ns later, read held from time zero", length,
+             stagger);
+    repeat (60) begin
+      reg_cycle();
+      if (master_ack) begin
+        fail("power-up: read held high from time zero was acknowledged");
+        break;
+      end
+    end
+    reg_idle();
+    repeat (20) begin
+      reg_cycle();
+      if (!master_ack) break;
+    end
+    port_idle = 1;
+    expect_read(ADDR_STATUS, 32'h01, 32'hff, "power-up: read raised again");
+  endtask
+
   // BUSY and TOTAL reach bit 19, and a new measure leaves them unchanged up
   // to its boundary
   localparam int LONG_PERIODS = 2049;
@@ -1852,9 +2264,11 @@
     reg_idle();
     rst_sample_n = 1'b0;
     rst_reg_n = 1'b0;
+    power_up();
 
-    // the first reset starts from whatever state the flops power up in
-    if (test_name == "workload") begin
+    // the first reset of a test starts from the state that power-up leaves
+    if (test_name == "power_up") begin
+    end else if (test_name == "workload") begin
       start_case_after_reset("top_workload", 1, 1, 80.0);
       test_workload();
     end else if (test_name == "timing") begin
