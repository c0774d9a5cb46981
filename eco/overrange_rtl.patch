diff -ru a/rtl/ddc_packer.sv b/rtl/ddc_packer.sv
--- a/rtl/ddc_packer.sv
+++ b/rtl/ddc_packer.sv
@@ -20,6 +20,7 @@
 
   output logic        lost_entered,
   output logic        overrange_entered,
+  output logic [2:0]  overrange_band,
   output logic        marker_lost
 );
 
@@ -37,6 +38,7 @@
   assign marker_lost = marker_valid & marker_waiting & ~marker_write;
   assign lost_entered = word_write & word_flags[2];
   assign overrange_entered = word_write & word_flags[1];
+  assign overrange_band = word_band;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/ddc_reg_file.sv b/rtl/ddc_reg_file.sv
--- a/rtl/ddc_reg_file.sv
+++ b/rtl/ddc_reg_file.sv
@@ -27,6 +27,7 @@
   input  logic             fifo_full,
   input  logic             lost_entered,
   input  logic             overrange_entered,
+  input  logic [2:0]       overrange_band,
   input  logic             marker_lost,
   input  logic             event_refused,
   output logic [7:0]       status,
@@ -46,6 +47,7 @@
   localparam logic [7:0] APPLY_OFFSET = 8'h40;
   localparam logic [7:0] STATUS_OFFSET = 8'h41;
   localparam logic [7:0] MEASURE_OFFSET = 8'h42;
+  localparam logic [7:0] OVERRANGE_OFFSET = 8'h43;
 
   // address decode
   logic       top_select;
@@ -56,6 +58,7 @@
   logic       apply_write;
   logic       status_write;
   logic       measure_write;
+  logic       overrange_write;
   logic       measure_refused;
   logic       rate_refused;
   logic       channel_access;
@@ -68,6 +71,7 @@
   assign apply_write = top_write & (access_addr[7:0] == APPLY_OFFSET);
   assign status_write = top_write & (access_addr[7:0] == STATUS_OFFSET);
   assign measure_write = top_write & (access_addr[7:0] == MEASURE_OFFSET);
+  assign overrange_write = top_write & (access_addr[7:0] == OVERRANGE_OFFSET);
   assign measure_refused = measure_write & (access_wdata[15:0] == 16'h0000);
   assign rate_refused = top_write & band_select & (field_index == 3'd2) & (access_wdata[5:0] < RATE_MIN);
   assign channel_access = access_start & ~top_select;
@@ -233,6 +237,22 @@
 
   assign status = {event_refused_seen, overrange_seen, marker_lost_seen, lost_seen, refusal_seen, fifo_full, fifo_half, 1'b1};
 
+  // overrange by band, a set on the same edge as its clear wins
+  logic [7:0] overrange_by_band;
+  logic [7:0] overrange_set;
+  logic [7:0] overrange_clear;
+
+  assign overrange_set = overrange_entered ? 8'b1 << overrange_band : 8'b0;
+  assign overrange_clear = overrange_write ? access_wdata[7:0] : 8'b0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrange_by_band <= '0;
+    end else begin
+      overrange_by_band <= (overrange_by_band & ~overrange_clear) | overrange_set;
+    end
+  end
+
   // read data
   logic [31:0] band_read;
   logic [31:0] top_read;
@@ -255,6 +275,8 @@
       top_read = {24'd0, status};
     end else if (access_addr[7:0] == MEASURE_OFFSET) begin
       top_read = {16'd0, measure_count};
+    end else if (access_addr[7:0] == OVERRANGE_OFFSET) begin
+      top_read = {24'd0, overrange_by_band};
     end else begin
       top_read = '0;
     end
diff -ru a/rtl/ddc_top.sv b/rtl/ddc_top.sv
--- a/rtl/ddc_top.sv
+++ b/rtl/ddc_top.sv
@@ -147,6 +147,7 @@
   logic             fifo_full;
   logic             lost_entered;
   logic             overrange_entered;
+  logic [2:0]       overrange_band;
   logic             marker_lost;
   logic [7:0][31:0] cfg_freq;
   logic [7:0][31:0] cfg_phase;
@@ -181,6 +182,7 @@
     .fifo_full         (fifo_full),
     .lost_entered      (lost_entered),
     .overrange_entered (overrange_entered),
+    .overrange_band    (overrange_band),
     .marker_lost       (marker_lost),
     .event_refused     (event_refused),
     .status            (status),
@@ -584,6 +586,7 @@
     .packed_word      (packed_word),
     .lost_entered     (lost_entered),
     .overrange_entered(overrange_entered),
+    .overrange_band   (overrange_band),
     .marker_lost      (marker_lost)
   );
 
