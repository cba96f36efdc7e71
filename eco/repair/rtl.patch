--- a/ina_cfg_receive.v
+++ b/ina_cfg_receive.v
@@ -8,12 +8,20 @@
     input  wire [31:0]  cfg_data,
     output reg          cfg_ack,
     output reg          enable,
-    output reg  [511:0] masks
+    output reg  [511:0] masks,
+    output wire         masks_missing
 );
 
-    wire    req_sync;
-    wire    take;
-    integer job;
+    // After a reset, wait this long before a request is taken, as the command receiver does. A
+    // request that the register side saw acknowledged before the reset is then low again, so the
+    // handshake starts in step and no payload is taken while it changes.
+    localparam [4:0] SETTLE_CYCLES = 5'd16;
+
+    wire        req_sync;
+    wire        take;
+    reg  [15:0] loaded;
+    reg  [4:0]  settle_count;
+    integer     job;
 
     ina_sync #(
         .WIDTH (1)
@@ -23,24 +31,34 @@
         .q   (req_sync)
     );
 
-    assign take = req_sync & ~cfg_ack;
+    assign take = req_sync & ~cfg_ack & (settle_count == 5'd0);
+    assign masks_missing = ~&loaded;
 
     // Load the copy and acknowledge
+    // After a reset, CTRL is taken only once every job mask has been loaded again. An item that
+    // the register side sent before it learned of the reset can still arrive first, and a CTRL
+    // among them would enable the engine with masks of zero.
     always @(posedge clk) begin
         if (!rst_n) begin
             cfg_ack <= 1'b0;
             enable <= 1'b0;
             masks <= 512'd0;
+            loaded <= 16'd0;
+            settle_count <= SETTLE_CYCLES;
         end else begin
+            if (settle_count != 5'd0)
+                settle_count <= settle_count - 5'd1;
             if (take)
                 cfg_ack <= 1'b1;
             else if (!req_sync)
                 cfg_ack <= 1'b0;
-            if (take & (cfg_index == 5'd0))
+            if (take & (cfg_index == 5'd0) & ~masks_missing)
                 enable <= cfg_data[0];
             for (job = 0; job < 16; job = job + 1) begin
-                if (take & (cfg_index == job[4:0] + 5'd1))
+                if (take & (cfg_index == job[4:0] + 5'd1)) begin
                     masks[32 * job +: 32] <= cfg_data;
+                    loaded[job] <= 1'b1;
+                end
             end
         end
     end
--- a/ina_cmd_receive.v
+++ b/ina_cmd_receive.v
@@ -15,14 +15,22 @@
     output reg  [6:0]  slot,
     output reg  [7:0]  pass,
     output reg         clear_toggle,
+    output reg         cmd_toggle,
     input  wire [31:0] read_bitmap,
     input  wire [7:0]  read_counter
 );
 
     localparam [1:0] OP_CLEAR_COUNTERS = 2'd3;
 
-    wire req_sync;
-    wire take;
+    // After a reset, wait this long before a request is taken. The register side can still
+    // capture the result on the acknowledge from before the reset, for two fabric_clk
+    // synchronizer stages and one fabric_clk cycle after the acknowledge fell, and then drop its
+    // request, about 8 ns; the result must not be loaded again in that time.
+    localparam [4:0] SETTLE_CYCLES = 5'd16;
+
+    wire       req_sync;
+    wire       take;
+    reg  [4:0] settle_count;
 
     ina_sync #(
         .WIDTH (1)
@@ -32,14 +40,17 @@
         .q   (req_sync)
     );
 
-    assign take = req_sync & ~cmd_ack & ~execute;
+    assign take = req_sync & ~cmd_ack & ~execute & (settle_count == 5'd0);
 
     // Execute one cycle after the request is taken, then acknowledge
     always @(posedge clk) begin
         if (!rst_n) begin
             execute <= 1'b0;
             cmd_ack <= 1'b0;
+            settle_count <= SETTLE_CYCLES;
         end else begin
+            if (settle_count != 5'd0)
+                settle_count <= settle_count - 5'd1;
             execute <= take;
             if (execute)
                 cmd_ack <= 1'b1;
@@ -49,8 +60,7 @@
     end
 
     // Flip the clear toggle at each counter clear
-    // It changes at the edge that raises cmd_ack, so the register side reads it as the
-    // command's result, and each status copy carries it.
+    // Each status copy carries it, and the command returns its new value in cmd_toggle.
     always @(posedge clk) begin
         if (!rst_n)
             clear_toggle <= 1'b0;
@@ -68,11 +78,14 @@
         end
     end
 
-    // Hold the entry read at execution
+    // Hold the entry read at execution, and the toggle after it
+    // Like the entry, the returned toggle has no reset, so a pipe reset cannot change it while the
+    // register side captures it.
     always @(posedge clk) begin
         if (execute) begin
             cmd_bitmap <= read_bitmap;
             cmd_counter <= read_counter;
+            cmd_toggle <= clear_toggle ^ (op == OP_CLEAR_COUNTERS);
         end
     end
 
--- a/ina_regs.v
+++ b/ina_regs.v
@@ -26,7 +26,7 @@
     input  wire [31:0]  cmd_bitmap,
     input  wire [7:0]   cmd_counter,
     input  wire         stat_req,
-    input  wire [131:0] stat_data,
+    input  wire [132:0] stat_data,
     output wire         stat_ack,
     input  wire         clear_toggle
 );
@@ -59,7 +59,7 @@
     wire [31:0]   cnt_result;
     wire          running;
     wire          stopped;
-    wire          pipe_was_reset;
+    wire          resend_config;
     wire          copy_load;
 
     reg           transfer_valid;
@@ -227,7 +227,7 @@
         .clk      (fabric_clk),
         .rst_n    (rst_n),
         .mark     (written_items),
-        .mark_all (pipe_was_reset),
+        .mark_all (resend_config),
         .enable   (enable),
         .masks    (masks),
         .pending  (cfg_pending),
@@ -272,7 +272,7 @@
         .cnt_result     (cnt_result),
         .running        (running),
         .stopped        (stopped),
-        .pipe_was_reset (pipe_was_reset),
+        .resend_config  (resend_config),
         .copy_load      (copy_load)
     );
 
--- a/ina_run_control.v
+++ b/ina_run_control.v
@@ -47,21 +47,30 @@
         if (!rst_n) begin
             state <= OFF;
             wait_count <= 4'd0;
-            in_hdr_ready <= 1'b0;
         end else begin
             state <= state_next;
             if (state_next != state)
                 wait_count <= 4'd0;
             else if (state == OPENING || state == DRAINING)
                 wait_count <= wait_count + 4'd1;
-            in_hdr_ready <= (state_next == RUN) & enable;
         end
     end
 
+    // Ready, cleared as soon as the reset asserts, so that no edge in reset takes a pass
+    // The reset synchronizer's output falls asynchronously with the reset port.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            in_hdr_ready <= 1'b0;
+        else
+            in_hdr_ready <= (state_next == RUN) & enable;
+    end
+
     // Hold the gates open during reset so the gated stages see it
     assign gate_request = (state != OFF) | ~rst_n;
 
-    assign running = (state == RUN);
+    // A change of enable during OPENING still passes one cycle through RUN with in_hdr_ready low,
+    // so RUNNING follows in_hdr_ready.
+    assign running = in_hdr_ready;
     assign stopped = (state == OFF);
 
 endmodule
--- a/ina_spine.v
+++ b/ina_spine.v
@@ -57,8 +57,9 @@
     wire [7:0]   cmd_counter;
 
     wire         stat_req;
-    wire [131:0] stat_data;
+    wire [132:0] stat_data;
     wire         clear_toggle;
+    wire         cmd_toggle;
     wire         stat_ack;
 
     // Register block and fabric ends
@@ -90,22 +91,24 @@
         .stat_req      (stat_req),
         .stat_data     (stat_data),
         .stat_ack      (stat_ack),
-        .clear_toggle  (clear_toggle)
+        .clear_toggle  (cmd_toggle)
     );
 
     // Configuration copy
     wire         enable;
     wire [511:0] masks;
+    wire         masks_missing;
 
     ina_cfg_receive u_cfg_receive (
-        .clk       (pipe_clk),
-        .rst_n     (pipe_reset_n),
-        .cfg_req   (cfg_req),
-        .cfg_index (cfg_index),
-        .cfg_data  (cfg_data),
-        .cfg_ack   (cfg_ack),
-        .enable    (enable),
-        .masks     (masks)
+        .clk           (pipe_clk),
+        .rst_n         (pipe_reset_n),
+        .cfg_req       (cfg_req),
+        .cfg_index     (cfg_index),
+        .cfg_data      (cfg_data),
+        .cfg_ack       (cfg_ack),
+        .enable        (enable),
+        .masks         (masks),
+        .masks_missing (masks_missing)
     );
 
     // Slot commands
@@ -131,6 +134,7 @@
         .slot         (execute_slot),
         .pass         (execute_pass),
         .clear_toggle (clear_toggle),
+        .cmd_toggle   (cmd_toggle),
         .read_bitmap  (slot_bitmap),
         .read_counter (slot_counter)
     );
@@ -262,18 +266,19 @@
 
     // Status snapshot
     ina_stat_send u_stat_send (
-        .clk          (pipe_clk),
-        .rst_n        (pipe_reset_n),
-        .running      (running),
-        .stopped      (stopped),
-        .clear_toggle (clear_toggle),
-        .cnt_pass     (cnt_pass),
-        .cnt_loopback (cnt_loopback),
-        .cnt_absorb   (cnt_absorb),
-        .cnt_result   (cnt_result),
-        .stat_req     (stat_req),
-        .stat_data    (stat_data),
-        .stat_ack     (stat_ack)
+        .clk           (pipe_clk),
+        .rst_n         (pipe_reset_n),
+        .running       (running),
+        .stopped       (stopped),
+        .clear_toggle  (clear_toggle),
+        .masks_missing (masks_missing),
+        .cnt_pass      (cnt_pass),
+        .cnt_loopback  (cnt_loopback),
+        .cnt_absorb    (cnt_absorb),
+        .cnt_result    (cnt_result),
+        .stat_req      (stat_req),
+        .stat_data     (stat_data),
+        .stat_ack      (stat_ack)
     );
 
 endmodule
--- a/ina_stat_receive.v
+++ b/ina_stat_receive.v
@@ -4,7 +4,7 @@
     input  wire         clk,
     input  wire         rst_n,
     input  wire         stat_req,
-    input  wire [131:0] stat_data,
+    input  wire [132:0] stat_data,
     output reg          stat_ack,
     output reg  [31:0]  cnt_pass,
     output reg  [31:0]  cnt_loopback,
@@ -12,12 +12,14 @@
     output reg  [31:0]  cnt_result,
     output reg          running,
     output reg          stopped,
-    output reg          pipe_was_reset,
+    output reg          resend_config,
     output wire         copy_load
 );
 
     wire req_sync;
     wire take;
+    wire ask_resend;
+    reg  resending;
 
     ina_sync #(
         .WIDTH (1)
@@ -30,6 +32,13 @@
     assign take = req_sync & ~stat_ack;
     assign copy_load = take;
 
+    // Ask for the whole configuration again
+    // A copy with the reset flag asks each time, which starts the resend again after a second
+    // pipe reset. A copy that still misses masks asks only when no resend has been asked for
+    // since this side's reset, so that a resend dropped by a reset of this side is made again,
+    // while one in progress runs to its end.
+    assign ask_resend = take & (stat_data[130] | (stat_data[132] & ~resending));
+
     // Take a snapshot and acknowledge it
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -40,9 +49,14 @@
             cnt_result <= 32'd0;
             running <= 1'b0;
             stopped <= 1'b0;
-            pipe_was_reset <= 1'b0;
+            resend_config <= 1'b0;
+            resending <= 1'b0;
         end else begin
-            pipe_was_reset <= take & stat_data[130];
+            resend_config <= ask_resend;
+            if (ask_resend)
+                resending <= 1'b1;
+            else if (take & ~stat_data[132])
+                resending <= 1'b0;
             if (take) begin
                 stat_ack <= 1'b1;
                 cnt_pass <= stat_data[31:0];
--- a/ina_stat_send.v
+++ b/ina_stat_send.v
@@ -6,12 +6,13 @@
     input  wire         running,
     input  wire         stopped,
     input  wire         clear_toggle,
+    input  wire         masks_missing,
     input  wire [31:0]  cnt_pass,
     input  wire [31:0]  cnt_loopback,
     input  wire [31:0]  cnt_absorb,
     input  wire [31:0]  cnt_result,
     output reg          stat_req,
-    output reg  [131:0] stat_data,
+    output reg  [132:0] stat_data,
     input  wire         stat_ack
 );
 
@@ -61,7 +62,7 @@
     // Load the snapshot
     always @(posedge clk) begin
         if (rst_n & send)
-            stat_data <= {clear_toggle, was_reset, stopped, running, cnt_result, cnt_absorb, cnt_loopback, cnt_pass};
+            stat_data <= {masks_missing, clear_toggle, was_reset, stopped, running, cnt_result, cnt_absorb, cnt_loopback, cnt_pass};
     end
 
 endmodule
