--- a/rtl/ed_lane_registers.sv
+++ b/rtl/ed_lane_registers.sv
@@ -93,6 +93,11 @@
   logic clear_delayed;
   logic [15:0] losses;
   logic losses_clk;
+  logic status_write;
+  logic error_set;
+  logic [1:0] history;
+  logic status_read;
+  logic [31:0] read_data;
 
   assign access = lreg_req & ~lreg_ack;
   assign write_access = access & lreg_write;
@@ -347,6 +352,20 @@
     end
   end
 
+  // History flags of L_STATUS[10:9], error and loss of lock, sticky and W1C
+  // with a set winning. They run on the lane's own clock, ungated, since
+  // they were added on spare flops.
+  assign status_write = write_access & ((lreg_addr & 12'hFFC) == L_STATUS);
+  assign error_set = event_valid & ~event_code[0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      history <= '0;
+    end else begin
+      history <= {loss_counted, error_set} | (history & ~({2{status_write}} & lreg_wdata[10:9]));
+    end
+  end
+
   // read data, 0 outside an acknowledged read
   always_comb begin
     case (lreg_addr & 12'hFFC)
@@ -383,10 +402,24 @@
 
   always_ff @(posedge rdata_clk or negedge rst_n) begin
     if (!rst_n) begin
-      lreg_rdata <= '0;
+      read_data <= '0;
     end else begin
-      lreg_rdata <= read_access ? read_value : '0;
+      read_data <= read_access ? read_value : '0;
     end
   end
 
+  // The flags' read is captured beside the read data and ORed after it,
+  // because the read multiplexer's paths have no slack left at 7.5 ns. The
+  // capture flop reads 0 outside the cycle after an acknowledged read, as
+  // the read data does.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_read <= 1'b0;
+    end else begin
+      status_read <= read_access & ((lreg_addr & 12'hFFC) == L_STATUS);
+    end
+  end
+
+  assign lreg_rdata = read_data | {21'd0, history & {2{status_read}}, 9'd0};
+
 endmodule
