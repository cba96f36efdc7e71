--- a/ina_cmd_receive.v
+++ b/ina_cmd_receive.v
@@ -14,10 +14,13 @@
     output reg  [1:0]  op,
     output reg  [6:0]  slot,
     output reg  [7:0]  pass,
+    output reg         clear_toggle,
     input  wire [31:0] read_bitmap,
     input  wire [7:0]  read_counter
 );
 
+    localparam [1:0] OP_CLEAR_COUNTERS = 2'd3;
+
     wire req_sync;
     wire take;
 
@@ -45,6 +48,16 @@
         end
     end
 
+    // Flip the clear toggle at each counter clear
+    // It changes at the edge that raises cmd_ack, so the register side reads it as the
+    // command's result, and each status copy carries it.
+    always @(posedge clk) begin
+        if (!rst_n)
+            clear_toggle <= 1'b0;
+        else if (execute & (op == OP_CLEAR_COUNTERS))
+            clear_toggle <= ~clear_toggle;
+    end
+
     // Copy the command into the pipe domain
     // The table then sees its command and slot from local registers only.
     always @(posedge clk) begin
--- a/ina_cmd_send.v
+++ b/ina_cmd_send.v
@@ -14,16 +14,25 @@
     output reg  [7:0]  cmd_pass,
     input  wire        cmd_ack,
     input  wire [31:0] cmd_bitmap,
-    input  wire [7:0]  cmd_counter
+    input  wire [7:0]  cmd_counter,
+    input  wire        clear_toggle,
+    input  wire        copy_load,
+    input  wire        copy_toggle,
+    input  wire        copy_reset
 );
 
     localparam [1:0] OP_READ = 2'd0;
+    localparam [1:0] OP_CLEAR_COUNTERS = 2'd3;
 
     wire ack_sync;
     wire rest;
     wire send;
     wire done;
     reg  waiting;
+    reg  copy_wait;
+    reg  clear_expected;
+    reg  [1:0] reset_copies;
+    wire copy_follows;
 
     ina_sync #(
         .WIDTH (1)
@@ -36,8 +45,8 @@
     assign rest = ~cmd_req & ~ack_sync;
     assign send = waiting & rest;
     assign done = cmd_req & ack_sync;
-    assign busy = waiting | cmd_req | ack_sync;
-
+    assign busy = waiting | cmd_req | ack_sync | copy_wait | (reset_copies != 2'd0);
+    assign copy_follows = copy_load & (copy_reset | (copy_toggle == clear_expected));
     // Run the handshake
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -61,6 +70,28 @@
         end
     end
 
+    // Wait for counter copies
+    // After a counter clear, busy holds until a copy taken after the clear is loaded: one with
+    // the toggle that the clear returned, or one from a reset pipe domain, whose counts are zero.
+    // After a reset of this side, a copy from before a clear can still be held in the pipe
+    // domain's request, so busy holds until the second copy after the reset.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            copy_wait <= 1'b0;
+            clear_expected <= 1'b0;
+            reset_copies <= 2'd2;
+        end else begin
+            if (done & (cmd_op == OP_CLEAR_COUNTERS))
+                copy_wait <= 1'b1;
+            else if (copy_follows)
+                copy_wait <= 1'b0;
+            if (done)
+                clear_expected <= clear_toggle;
+            if (copy_load & (reset_copies != 2'd0))
+                reset_copies <= reset_copies - 2'd1;
+        end
+    end
+
     // Load the payload
     always @(posedge clk) begin
         if (rst_n & send) begin
--- a/ina_occupancy.v
+++ b/ina_occupancy.v
@@ -36,6 +36,7 @@
 
     localparam OP_CLEAR     = 2'd1;
     localparam OP_CLEAR_ALL = 2'd2;
+    localparam OP_CLEAR_COUNTERS = 2'd3;
 
     integer lane;
     integer group;
@@ -308,8 +309,13 @@
     end
 
     // Disposition counters
+    // A clear at the edge that also counts a pass wins, so that pass is not counted.
+    wire clear_counters;
+
+    assign clear_counters = cmd_execute & (cmd_op == OP_CLEAR_COUNTERS);
+
     always @(posedge pipe_clk) begin
-        if (!rst_n) begin
+        if (!rst_n || clear_counters) begin
             cnt_pass <= 32'd0;
             cnt_loopback <= 32'd0;
             cnt_absorb <= 32'd0;
--- a/ina_regs.v
+++ b/ina_regs.v
@@ -26,8 +26,9 @@
     input  wire [31:0]  cmd_bitmap,
     input  wire [7:0]   cmd_counter,
     input  wire         stat_req,
-    input  wire [130:0] stat_data,
-    output wire         stat_ack
+    input  wire [131:0] stat_data,
+    output wire         stat_ack,
+    input  wire         clear_toggle
 );
 
     // Word addresses
@@ -45,7 +46,6 @@
     localparam [2:0] PHASE_FIRST = 3'd0;
     localparam [2:0] PHASE_READ_DONE = 3'd1;
     localparam [2:0] PHASE_COMMAND_DONE = 3'd2;
-    localparam [2:0] PHASE_ERROR_FIRST = 3'd3;
     localparam [2:0] PHASE_ERROR_LAST = 3'd4;
 
     wire          rst_n;
@@ -60,6 +60,7 @@
     wire          running;
     wire          stopped;
     wire          pipe_was_reset;
+    wire          copy_load;
 
     reg           transfer_valid;
     reg           transfer_in_reset;
@@ -112,12 +113,10 @@
     wire       plain_write = first_cycle & transfer_write & ~bad_transfer & ~select_slot_cmd;
     wire       command_write = first_cycle & transfer_write & ~bad_transfer & select_slot_cmd;
     wire       register_read = first_cycle & ~transfer_write & ~bad_transfer;
-    wire       reserved_operation = (ahb_hwdata[17:16] == 2'b11);
     wire       command_start = (phase == PHASE_COMMAND_DONE);
 
     // Step through the data phase
-    // A SLOT_CMD write gets one wait state, in which its operation is checked, so no path runs
-    // from ahb_hwdata to ahb_hreadyout or ahb_hresp.
+    // A SLOT_CMD write gets one wait state, as in release 1.0, where its operation was checked.
     always @(posedge fabric_clk) begin
         if (!rst_n) begin
             phase <= PHASE_FIRST;
@@ -128,14 +127,9 @@
                         phase <= PHASE_ERROR_LAST;
                     else if (register_read)
                         phase <= PHASE_READ_DONE;
-                    else if (command_write & reserved_operation)
-                        phase <= PHASE_ERROR_FIRST;
                     else if (command_write)
                         phase <= PHASE_COMMAND_DONE;
                 end
-                PHASE_ERROR_FIRST: begin
-                    phase <= PHASE_ERROR_LAST;
-                end
                 default: begin
                     phase <= PHASE_FIRST;
                 end
@@ -160,10 +154,9 @@
     end
 
     // Respond
-    assign ahb_hreadyout = rst_n ? (~first_cycle | plain_write) & (phase != PHASE_ERROR_FIRST)
+    assign ahb_hreadyout = rst_n ? (~first_cycle | plain_write)
                                  : ~(transfer_valid & transfer_in_reset);
-    assign ahb_hresp = rst_n & ((first_cycle & bad_transfer) | (phase == PHASE_ERROR_FIRST) |
-                                (phase == PHASE_ERROR_LAST));
+    assign ahb_hresp = rst_n & ((first_cycle & bad_transfer) | (phase == PHASE_ERROR_LAST));
     assign ahb_hrdata = read_data;
 
     // Write registers
@@ -259,7 +252,11 @@
         .cmd_pass    (cmd_pass),
         .cmd_ack     (cmd_ack),
         .cmd_bitmap  (cmd_bitmap),
-        .cmd_counter (cmd_counter)
+        .cmd_counter (cmd_counter),
+        .clear_toggle(clear_toggle),
+        .copy_load   (copy_load),
+        .copy_toggle (stat_data[131]),
+        .copy_reset  (stat_data[130])
     );
 
     // Status and counters from the pipe domain
@@ -275,7 +272,8 @@
         .cnt_result     (cnt_result),
         .running        (running),
         .stopped        (stopped),
-        .pipe_was_reset (pipe_was_reset)
+        .pipe_was_reset (pipe_was_reset),
+        .copy_load      (copy_load)
     );
 
 endmodule
--- a/ina_spine.v
+++ b/ina_spine.v
@@ -57,7 +57,8 @@
     wire [7:0]   cmd_counter;
 
     wire         stat_req;
-    wire [130:0] stat_data;
+    wire [131:0] stat_data;
+    wire         clear_toggle;
     wire         stat_ack;
 
     // Register block and fabric ends
@@ -88,7 +89,8 @@
         .cmd_counter   (cmd_counter),
         .stat_req      (stat_req),
         .stat_data     (stat_data),
-        .stat_ack      (stat_ack)
+        .stat_ack      (stat_ack),
+        .clear_toggle  (clear_toggle)
     );
 
     // Configuration copy
@@ -128,6 +130,7 @@
         .op           (execute_op),
         .slot         (execute_slot),
         .pass         (execute_pass),
+        .clear_toggle (clear_toggle),
         .read_bitmap  (slot_bitmap),
         .read_counter (slot_counter)
     );
@@ -263,6 +266,7 @@
         .rst_n        (pipe_reset_n),
         .running      (running),
         .stopped      (stopped),
+        .clear_toggle (clear_toggle),
         .cnt_pass     (cnt_pass),
         .cnt_loopback (cnt_loopback),
         .cnt_absorb   (cnt_absorb),
--- a/ina_stat_receive.v
+++ b/ina_stat_receive.v
@@ -4,7 +4,7 @@
     input  wire         clk,
     input  wire         rst_n,
     input  wire         stat_req,
-    input  wire [130:0] stat_data,
+    input  wire [131:0] stat_data,
     output reg          stat_ack,
     output reg  [31:0]  cnt_pass,
     output reg  [31:0]  cnt_loopback,
@@ -12,7 +12,8 @@
     output reg  [31:0]  cnt_result,
     output reg          running,
     output reg          stopped,
-    output reg          pipe_was_reset
+    output reg          pipe_was_reset,
+    output wire         copy_load
 );
 
     wire req_sync;
@@ -27,6 +28,7 @@
     );
 
     assign take = req_sync & ~stat_ack;
+    assign copy_load = take;
 
     // Take a snapshot and acknowledge it
     always @(posedge clk) begin
--- a/ina_stat_send.v
+++ b/ina_stat_send.v
@@ -5,12 +5,13 @@
     input  wire         rst_n,
     input  wire         running,
     input  wire         stopped,
+    input  wire         clear_toggle,
     input  wire [31:0]  cnt_pass,
     input  wire [31:0]  cnt_loopback,
     input  wire [31:0]  cnt_absorb,
     input  wire [31:0]  cnt_result,
     output reg          stat_req,
-    output reg  [130:0] stat_data,
+    output reg  [131:0] stat_data,
     input  wire         stat_ack
 );
 
@@ -60,7 +61,7 @@
     // Load the snapshot
     always @(posedge clk) begin
         if (rst_n & send)
-            stat_data <= {was_reset, stopped, running, cnt_result, cnt_absorb, cnt_loopback, cnt_pass};
+            stat_data <= {clear_toggle, was_reset, stopped, running, cnt_result, cnt_absorb, cnt_loopback, cnt_pass};
     end
 
 endmodule
