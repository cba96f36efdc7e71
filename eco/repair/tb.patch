--- tba/ina_engine_tb.sv
+++ tbb/ina_engine_tb.sv
@@ -8,7 +8,11 @@
   import ina_scoreboard_pkg::*;
   import ina_stimulus_pkg::*;
 
+`ifdef INA_FOLD_LANES
+  localparam int FOLD_LANES = `INA_FOLD_LANES;
+`else
   localparam int FOLD_LANES = 16;
+`endif
   localparam int SLICE_BITS = 256 * FOLD_LANES;
   localparam int ELEMENTS = SLICE_BITS / 32;
   localparam int LATENCY = 5;
@@ -178,14 +182,22 @@
   end
 
   // Run the fabric clock 0.15% slow so its phase drifts against pipe_clk
+  real fabric_period_ns;
+
   initial begin
+    real high_ns;
+    real low_ns;
+    fabric_period_ns = 2.0;
+    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
+    high_ns = fabric_period_ns * 0.5005;
+    low_ns = fabric_period_ns * 0.501;
     fabric_clk = 1'b0;
     #0.37ns;
     forever begin
       fabric_clk = 1'b1;
-      #1.001ns;
+      #(high_ns * 1ns);
       fabric_clk = 1'b0;
-      #1.002ns;
+      #(low_ns * 1ns);
     end
   end
 
@@ -344,6 +356,18 @@
       count_log[count_head][d] = seen_count[d];
   endfunction
 
+  // A test can count wrong dispositions instead of failing at the first
+  bit        tally_open;
+  bit [23:0] tally_headers [$];
+
+  function automatic void mismatch(bit [23:0] hdr, string reason);
+    if (!tally_open)
+      fail(reason);
+    tally_headers.push_back(hdr);
+    if (trace_pipe)
+      $display("pipe %0d: %s", pipe_edge, reason);
+  endfunction
+
   function automatic void pipe_monitor();
     longint m;
     bit     ready;
@@ -368,10 +392,11 @@
       if (latency > latency_max)
         latency_max = latency;
       if (!scoreboard.observe(disp_t'(out_disp), out_slice, SLICE_BITS))
-        fail($sformatf("pass %06h taken at edge %0d: %s", taken[0].hdr, taken[0].take_edge, scoreboard.reason));
-      if (taken[0].want >= 0 && int'(out_disp) != taken[0].want)
-        fail($sformatf("pass %06h taken at edge %0d: disposition %0d, the test expects %0d",
-                       taken[0].hdr, taken[0].take_edge, out_disp, taken[0].want));
+        mismatch(taken[0].hdr, $sformatf("pass %06h taken at edge %0d: %s", taken[0].hdr, taken[0].take_edge,
+                                         scoreboard.reason));
+      else if (taken[0].want >= 0 && int'(out_disp) != taken[0].want)
+        mismatch(taken[0].hdr, $sformatf("pass %06h taken at edge %0d: disposition %0d, the test expects %0d",
+                                         taken[0].hdr, taken[0].take_edge, out_disp, taken[0].want));
       if (taken[0].want_out && out_slice != taken[0].out)
         fail($sformatf("pass %06h taken at edge %0d: out_slice differs from the test's own sum",
                        taken[0].hdr, taken[0].take_edge));
@@ -1232,6 +1257,11 @@
   task automatic assert_pipe_reset();
     @(negedge pipe_clk);
     #0.05ns;
+    pipe_reset_now();
+  endtask
+
+  // Assert pipe_rst_n now and drop what the pipe held
+  function automatic void pipe_reset_now();
     pipe_rst_n = 1'b0;
     if (trace_pipe)
       $display("pipe %0d: pipe reset asserted", pipe_edge);
@@ -1253,11 +1283,31 @@
     pipe_reset_edge = fabric_edge;
     if (cmd_outstanding)
       busy_deadline = 0;
+  endfunction
+
+  // Assert pipe_rst_n at once, anywhere in a pipe_clk cycle. A disposition
+  // launched at the last edge is still checked at the next falling edge, so
+  // the bench forgets the passes in flight only after that edge. in_hdr_ready
+  // is not judged at that falling edge.
+  task automatic pipe_reset_at_once();
+    pipe_rst_n = 1'b0;
+    ready_mode = READY_SETTLING;
+    ready_target = 1'b0;
+    ready_deadline = pipe_edge + 1;
+    if (pipe_clk) begin
+      @(negedge pipe_clk);
+      #0.05ns;
+    end
+    pipe_reset_now();
   endtask
 
   task automatic release_pipe_reset();
     @(negedge pipe_clk);
     #0.1ns;
+    pipe_release_now();
+  endtask
+
+  function automatic void pipe_release_now();
     pipe_rst_n = 1'b1;
     pipe_enable = fabric_enable;
     if (fabric_enable)
@@ -1273,7 +1323,7 @@
       busy_deadline = fabric_edge + RESET_BUSY_LIMIT_EDGES;
       busy_rule = $sformatf("the pipe reset released after edge %0d", fabric_edge);
     end
-  endtask
+  endfunction
 
   task automatic pipe_reset_pulse(int cycles);
     assert_pipe_reset();
@@ -3735,6 +3785,287 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Test: the configuration after a pipe reset
+
+  int config_trials;
+  int config_failures;
+
+  // Worker j and one more bit for job j, so that each mask differs from the
+  // others and worker j's first pass to a fresh slot is absorbed
+  function automatic bit [31:0] distinct_mask(int job, int trial);
+    return (32'd1 << job) | (32'd1 << (16 + (job + trial) % 16));
+  endfunction
+
+  task automatic write_all_masks(int trial);
+    for (int j = 0; j < 16; j++)
+      set_mask(j, distinct_mask(j, trial));
+    wait_config_done();
+  endtask
+
+  // Poll STATUS until nothing is pending, once a resend has had time to start
+  task automatic wait_resend_done();
+    bit [31:0] status;
+    int polls;
+    polls = 0;
+    fabric_cycles(20);
+    do begin
+      read_ok(ADDR_STATUS, status);
+      if (++polls > 400)
+        fail("STATUS.CFG_PENDING stayed set after a pipe reset");
+    end while (status[STATUS_CFG_PENDING]);
+  endtask
+
+  // One pass of each job to slot 64 + j from worker j, pass 0, right after
+  // in_hdr_ready has risen. Each must be absorbed, and one that is not shows
+  // the pipe running without that job's mask.
+  task automatic offer_each_job(string label);
+    string jobs;
+    tally_headers.delete();
+    tally_open = 1'b1;
+    for (int j = 0; j < 16; j++)
+      stimulus.offer(j, 64 + j, j, 0, 0, DISP_ABSORB);
+    wait_traffic_done();
+    tally_open = 1'b0;
+    config_trials++;
+    jobs = "";
+    foreach (tally_headers[i])
+      jobs = {jobs, $sformatf(" %0d", tally_headers[i][23:20])};
+    if (tally_headers.size() != 0) begin
+      config_failures++;
+      note($sformatf("%s: in_hdr_ready rose %0d pipe cycles after the reset ended, %0d of 16 passes not absorbed (jobs%s), FAIL",
+                     label, rise_delay_last, tally_headers.size(), jobs));
+    end else begin
+      note($sformatf("%s: in_hdr_ready rose %0d pipe cycles after the reset ended, 16 of 16 passes absorbed",
+                     label, rise_delay_last));
+    end
+  endtask
+
+  // A fabric reset alone, or together with a second pipe reset, during the
+  // resend that follows a pipe reset. Once software writes job 1's mask and
+  // CTRL again the engine must start, whatever part of the resend was lost.
+  task automatic resend_interrupted(bit both, int delay, int slot);
+    note($sformatf("%s %0d fabric cycles into the resend after a pipe reset",
+                   choose(both, "both resets", "fabric reset"), delay));
+    pipe_reset_pulse(3);
+    fabric_cycles(delay);
+    if (both) begin
+      wait_bus_idle();
+      assert_fabric_reset();
+      assert_pipe_reset();
+      fabric_cycles(3);
+      if (delay % 2 == 0) begin
+        release_fabric_reset();
+        release_pipe_reset();
+      end else begin
+        release_pipe_reset();
+        release_fabric_reset();
+      end
+    end else begin
+      fabric_reset_pulse();
+    end
+
+    // software configures job 1 alone, and the engine must start
+    set_mask(1, 32'h0000_000F);
+    set_enable(1'b1);
+    wait_config_done();
+    wait_ready(1'b1);
+    mixed_round(1, slot);
+    wait_resend_done();
+  endtask
+
+  task automatic test_reset_config();
+    int gaps [$];
+    config_trials = 0;
+    config_failures = 0;
+
+    // the rows of the reset table that must still start the engine
+    set_mask(1, 32'h0000_000F);
+    enable_engine();
+    for (int k = 0; k < 12; k++)
+      resend_interrupted(k >= 6, 10 + 20 * (k % 6), 16 + k);
+
+    // CTRL written again just before a pipe reset of three cycles
+    for (int trial = 0; trial < 11; trial++) begin
+      real           delay_ns;
+      real           release_ns;
+      bus_response_t written;
+      delay_ns = 0.5 * trial;
+      write_all_masks(trial);
+      enable_engine();
+      bus_wait(stimulus.bus_post(1'b1, ADDR_CTRL, 32'h1), written);
+      #(delay_ns * 1ns);
+      release_ns = $realtime + 3.0 * pipe_period_ns;
+      pipe_reset_at_once();
+      #((release_ns - $realtime) * 1ns);
+      pipe_release_now();
+      wait_ready(1'b1);
+      offer_each_job($sformatf("pipe reset %0.1f ns after CTRL was written again", delay_ns));
+      wait_resend_done();
+    end
+
+    // a second pipe reset while the configuration is sent again
+    for (int gap = 160; gap <= 220; gap += 2)
+      gaps.push_back(gap);
+    gaps.push_back(167);
+    gaps.push_back(179);
+    foreach (gaps[i]) begin
+      real release_ns;
+      pipe_reset_pulse(2);
+      #(gaps[i] * 1ns);
+      release_ns = $realtime + 2.0 * pipe_period_ns;
+      pipe_reset_at_once();
+      #((release_ns - $realtime) * 1ns);
+      pipe_release_now();
+      wait_ready(1'b1);
+      offer_each_job($sformatf("second pipe reset %0d ns after the first", gaps[i]));
+      wait_resend_done();
+    end
+
+    note($sformatf("%0d of %0d pipe resets let the engine run before its masks were back", config_failures,
+                   config_trials));
+    if (config_failures != 0)
+      fail($sformatf("the engine ran with job masks missing after %0d of %0d pipe resets", config_failures,
+                     config_trials));
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Test: in_hdr_ready in a pipe reset
+
+  task automatic test_reset_ready();
+    int failures;
+    failures = 0;
+    set_mask(1, 32'h0000_000F);
+    wait_config_done();
+    enable_engine();
+    for (int point = 0; point < 16; point++) begin
+      real phase_ns;
+      real edge_ns;
+      bit  ready_before;
+      bit  ready_at_edge;
+      phase_ns = (point + 0.5) * pipe_period_ns / 16.0;
+
+      // offer a pass in every cycle
+      while (stimulus.offers.size() < 300)
+        background_traffic(1, 1, 40, 4);
+      pipe_cycles(stimulus.range(20, 40));
+
+      // pipe_rst_n falls inside a cycle, in_hdr_ready is sampled 1 ps before the next edge
+      @(posedge pipe_clk);
+      edge_ns = $realtime + pipe_period_ns;
+      #(phase_ns * 1ns);
+      ready_before = in_hdr_ready;
+      pipe_reset_at_once();
+      #((edge_ns - $realtime) * 1ns - 1ps);
+      ready_at_edge = in_hdr_ready;
+      @(posedge pipe_clk);
+      if (!ready_before)
+        fail("in_hdr_ready was low before the pipe reset");
+      if (ready_at_edge)
+        failures++;
+      note($sformatf("pipe_rst_n fell %0.0f ps into a pipe_clk cycle, in_hdr_ready %s at the next edge%s",
+                     phase_ns * 1000.0, choose(ready_at_edge, "high", "low"), choose(ready_at_edge, ", FAIL", "")));
+      pipe_cycles(2);
+      release_pipe_reset();
+      wait_ready(1'b1);
+    end
+    stimulus.offers.delete();
+    wait_traffic_done();
+    check_counters_settled();
+    note($sformatf("in_hdr_ready was high at the first edge in reset after %0d of 16 resets", failures));
+    if (failures != 0)
+      fail($sformatf("in_hdr_ready high at the first pipe_clk edge after pipe_rst_n fell, %0d of 16 times", failures));
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Test: STATUS.RUNNING when in_hdr_ready never rose
+
+  int ready_rises;
+
+  always @(posedge in_hdr_ready)
+    ready_rises++;
+
+  // Poll STATUS until the pipe reports it has stopped
+  task automatic wait_stopped();
+    bit [31:0] status;
+    int polls;
+    polls = 0;
+    do begin
+      read_ok(ADDR_STATUS, status);
+      if (++polls > 2000)
+        fail("STATUS.STOPPED did not return after CTRL.ENABLE was cleared");
+    end while (!status[STATUS_STOPPED] || status[STATUS_RUNNING]);
+  endtask
+
+  task automatic test_status_running();
+    int judged;
+    int rose;
+    int failed_trials;
+    int failed_reads;
+    if (fabric_period_ns >= pipe_period_ns)
+      fail("status_running needs fabric_clk faster than pipe_clk (+fabric_period_ns=0.64 +period_ns=2.0)");
+    judged = 0;
+    rose = 0;
+    failed_trials = 0;
+    failed_reads = 0;
+    wait_stopped();
+
+    // CTRL = 1 and CTRL = 0 0 to 7 cycles apart, then 48 STATUS reads back to back
+    for (int trial = 0; trial < 64; trial++) begin
+      int            rises_before;
+      int            delay;
+      int            ids [48];
+      int            running_reads;
+      string         first;
+      bus_response_t response;
+      delay = trial % 8;
+      rises_before = ready_rises;
+      running_reads = 0;
+      first = "";
+      write_ok(ADDR_CTRL, 32'h1);
+      fabric_cycles(delay);
+      write_ok(ADDR_CTRL, 32'h0);
+      for (int i = 0; i < 48; i++)
+        ids[i] = stimulus.bus_post(1'b0, ADDR_STATUS);
+      for (int i = 0; i < 48; i++) begin
+        bus_wait(ids[i], response);
+        if (response.error)
+          fail("STATUS read answered ERROR");
+        if (response.rdata[STATUS_RUNNING]) begin
+          if (running_reads == 0)
+            first = $sformatf("read %0d gives %08h", i, response.rdata);
+          running_reads++;
+        end
+      end
+
+      // only a trial in which in_hdr_ready stayed low is judged
+      if (ready_rises != rises_before) begin
+        rose++;
+      end else begin
+        judged++;
+        if (running_reads != 0) begin
+          failed_trials++;
+          failed_reads += running_reads;
+          note($sformatf("CTRL cleared %0d cycles after it was set: %0d of 48 reads with RUNNING set, in_hdr_ready never rose (%s), FAIL",
+                         delay, running_reads, first));
+        end
+      end
+      wait_stopped();
+    end
+    note($sformatf("%0d of 64 trials judged with in_hdr_ready low throughout, %0d with it rising; %0d reads in %0d trials showed RUNNING",
+                   judged, rose, failed_reads, failed_trials));
+
+    // the engine still runs traffic
+    set_mask(1, 32'h0000_000F);
+    enable_engine();
+    mixed_round(1, 30);
+    if (judged == 0)
+      fail("in_hdr_ready rose in every trial, so no read was judged");
+    if (failed_trials != 0)
+      fail($sformatf("STATUS.RUNNING read 1 while in_hdr_ready never rose, %0d reads in %0d of %0d trials",
+                     failed_reads, failed_trials, judged));
+  endtask
+
+  // ---------------------------------------------------------------------
   // Watchdog and main sequence
 
   initial begin
@@ -3791,6 +4122,8 @@
     errors_seen = 0;
     reads_checked = 0;
     recording = 1'b0;
+    tally_open = 1'b0;
+    ready_rises = 0;
     pipe_rise_ns = 0.0;
     plan_absorbs = 0;
     plan_results = 0;
@@ -3806,9 +4139,13 @@
     nominal_clocks = 1'b1;
     if ($value$plusargs("period_ns=%f", period))
       nominal_clocks = period > 0.6336 && period < 0.6464;
+    if ($value$plusargs("fabric_period_ns=%f", period))
+      nominal_clocks = nominal_clocks && period > 1.98 && period < 2.02;
     stimulus = new(seed, ELEMENTS);
     scoreboard = new(ELEMENTS);
     $display("bench: test %s, seed %0d, pipe_clk %0.3f ns", test_name, seed, pipe_period_ns);
+    if (!nominal_clocks)
+      $display("bench: fabric_clk %0.3f ns", fabric_period_ns);
 
     start_up();
     case (test_name)
@@ -3830,9 +4167,12 @@
         test_clear_traffic();
         test_clear_read();
       end
+      // and each run of a test that release 1.4 touches also runs its fault tests
       "reset_pipe": begin
         test_reset_pipe();
         test_clear_reset_pipe();
+        test_reset_config();
+        test_reset_ready();
       end
       "reset_fabric": begin
         test_reset_fabric();
@@ -3850,6 +4190,10 @@
       "clear_sweep":        test_clear_sweep();
       "clear_reset_fabric": test_clear_reset_fabric();
       "clear_reset_pipe":   test_clear_reset_pipe();
+
+      "reset_config":       test_reset_config();
+      "reset_ready":        test_reset_ready();
+      "status_running":     test_status_running();
       default:              fail($sformatf("unknown test %s", test_name));
     endcase
     wait_traffic_done();
