--- a/rtl/ed_lane.sv
+++ b/rtl/ed_lane.sv
@@ -235,7 +235,9 @@
     .errors_captured(errors_captured),
     .words_captured(words_captured),
     .read_count(read_count),
-    .cycle_count(cycle_count)
+    .cycle_count(cycle_count),
+    .event_valid(event_valid),
+    .event_code(event_code)
   );
 
   ed_lane_control u_control (
--- a/rtl/ed_lane_registers.sv
+++ b/rtl/ed_lane_registers.sv
@@ -53,7 +53,11 @@
   input  logic [47:0] errors_captured,
   input  logic [47:0] words_captured,
   input  logic [31:0] read_count,
-  input  logic [31:0] cycle_count
+  input  logic [31:0] cycle_count,
+
+  // events as the lane presents them
+  input  logic event_valid,
+  input  logic [1:0] event_code
 );
 
   logic access;
@@ -85,6 +89,10 @@
   logic slip_clk;
   logic paddr_clk;
   logic rdata_clk;
+  logic loss_counted;
+  logic clear_delayed;
+  logic [15:0] losses;
+  logic losses_clk;
 
   assign access = lreg_req & ~lreg_ack;
   assign write_access = access & lreg_write;
@@ -307,6 +315,38 @@
   assign pattern_write_address = half_address[10:2];
   assign pattern_write_high = half_address[0];
 
+  // Losses of lock are counted from the presented event, so a loss counts
+  // whether or not the log has room for it. The event comes an edge after
+  // the lane leaves lock, so a clear also acts an edge late, and a loss that
+  // leaves lock at the edge of a clear is not counted, as for the other
+  // counters.
+  assign loss_counted = event_valid & (event_code == EVENT_LOSS_OF_LOCK);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_delayed <= 1'b0;
+    end else begin
+      clear_delayed <= clear_counters;
+    end
+  end
+
+  ed_clock_gate u_losses_gate (
+    .clk(clk),
+    .enable(loss_counted | clear_counters | clear_delayed | ~rst_n),
+    .test_enable(test_mode),
+    .gated_clk(losses_clk)
+  );
+
+  always_ff @(posedge losses_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      losses <= '0;
+    end else if (clear_counters | clear_delayed) begin
+      losses <= '0;
+    end else if (losses != 16'hFFFF) begin
+      losses <= losses + 16'd1;
+    end
+  end
+
   // read data, 0 outside an acknowledged read
   always_comb begin
     case (lreg_addr & 12'hFFC)
@@ -329,6 +369,7 @@
       L_WORDS_HI: read_value = {16'd0, words_captured[47:32]};
       L_READS: read_value = read_count;
       L_CYCLES: read_value = cycle_count;
+      L_LOSSES: read_value = {16'd0, losses};
       default: read_value = '0;
     endcase
   end
--- a/rtl/ed_pkg.sv
+++ b/rtl/ed_pkg.sv
@@ -46,6 +46,7 @@
   localparam logic [11:0] L_WORDS_HI = 12'h054;
   localparam logic [11:0] L_READS = 12'h058;
   localparam logic [11:0] L_CYCLES = 12'h05C;
+  localparam logic [11:0] L_LOSSES = 12'h060;
 
   // lane register reset values
   localparam logic [6:0] SEARCH_TOLERANCE_RESET = 7'd4;
