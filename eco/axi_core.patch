--- a/rtl/axi_regs.v
+++ b/rtl/axi_regs.v
@@ -83,6 +83,7 @@
     output reg  [4:0]   ki_shift,
     output reg  [3:0]   miss_limit,
     output reg  [31:0]  freq_wdata,
+    output reg  [3:0]   freq_strobe,
     output reg  [7:0]   safe_state,
     output reg  [95:0]  leads,
     output reg  [31:0]  truth,
@@ -164,7 +165,6 @@
     wire [31:0] strobe_mask = {{8{s_axi_wstrb[3]}}, {8{s_axi_wstrb[2]}}, {8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};
     wire [31:0] written = s_axi_wdata & strobe_mask;
     wire [31:0] kept = ~strobe_mask;
-    wire [31:0] freq_merged = (nco_freq & kept) | written;
 
     wire ctrl_write = write_accept & (write_word == ADDR_CTRL);
     wire lock_bit = ctrl_write & s_axi_wstrb[1] & s_axi_wdata[8];
@@ -291,6 +291,7 @@
             ki_shift <= 5'd10;
             miss_limit <= 4'd4;
             freq_wdata <= 32'd0;
+            freq_strobe <= 4'd0;
             safe_state <= 8'd0;
             leads <= 96'd0;
             truth <= 32'd0;
@@ -329,7 +330,10 @@
                     ki_shift <= (ki_shift & kept[12:8]) | written[12:8];
                     miss_limit <= (miss_limit & kept[27:24]) | written[27:24];
                 end
-                ADDR_NCO_FREQ: freq_wdata <= freq_merged;
+                ADDR_NCO_FREQ: begin
+                    freq_wdata <= s_axi_wdata;
+                    freq_strobe <= s_axi_wstrb;
+                end
                 ADDR_SAFE_STATE: safe_state <= (safe_state & kept[7:0]) | written[7:0];
                 ADDR_TRUTH: truth <= (truth & kept) | written;
                 ADDR_ENGINE_CFG: begin
--- a/rtl/cerise_sync.v
+++ b/rtl/cerise_sync.v
@@ -94,6 +94,7 @@
     wire [4:0]   ki_shift;
     wire [3:0]   miss_limit;
     wire [31:0]  freq_wdata;
+    wire [3:0]   freq_strobe;
     wire [7:0]   safe_state;
     wire [95:0]  leads;
     wire [31:0]  truth;
@@ -445,6 +446,7 @@
         .unlock_cmd      (unlock_cmd),
         .freq_wr         (freq_wr),
         .freq_wdata      (freq_wdata),
+        .freq_strobe     (freq_strobe),
         .frame_offset    (frame_offset),
         .expected_pos    (expected_pos),
         .lock_nid2       (lock_nid2),
@@ -618,6 +620,7 @@
         .ki_shift          (ki_shift),
         .miss_limit        (miss_limit),
         .freq_wdata        (freq_wdata),
+        .freq_strobe       (freq_strobe),
         .safe_state        (safe_state),
         .leads             (leads),
         .truth             (truth),
--- a/rtl/core_status.v
+++ b/rtl/core_status.v
@@ -52,8 +52,13 @@
 );
 
     // Domain reset level seen by the cfg side
+    // The level is held for two core cycles, like the events, so that a
+    // one-cycle core reset still reaches a cfg edge.
+    reg reset_tail;
+
     always @(posedge clk) begin
-        core_in_reset <= rst;
+        reset_tail <= rst;
+        core_in_reset <= rst | reset_tail;
     end
 
     // Events toward the interrupt status
--- a/rtl/frame_tracker.v
+++ b/rtl/frame_tracker.v
@@ -17,6 +17,7 @@
     input  wire        unlock_cmd,
     input  wire        freq_wr,
     input  wire [31:0] freq_wdata,
+    input  wire [3:0]  freq_strobe,
 
     // configuration
     input  wire [19:0] frame_offset,
@@ -267,6 +268,10 @@
     wire freq_under = (freq_diff[32:31] == 2'b10);
     wire [31:0] freq_steered = freq_over ? 32'h7FFFFFFF : (freq_under ? 32'h80000000 : freq_diff[31:0]);
 
+    // Firmware's bytes over the word as it stands in the cycle the write acts
+    wire [31:0] freq_mask = {{8{freq_strobe[3]}}, {8{freq_strobe[2]}}, {8{freq_strobe[1]}}, {8{freq_strobe[0]}}};
+    wire [31:0] freq_written = (freq & ~freq_mask) | (freq_wdata & freq_mask);
+
     // Loop state
     always @(posedge clk) begin
         if (rst) begin
@@ -286,7 +291,7 @@
                 end
             end
             if (freq_wr) begin
-                freq <= freq_wdata;
+                freq <= freq_written;
             end else if (loop_update) begin
                 freq <= freq_steered;
             end
