// Slot READ result against a short pipe reset

`timescale 1ns/1ps

module ina_read_capture_tb;

  localparam int  DELAYS = 20;
  localparam int  STRETCHES = 8;
  localparam real FABRIC_PERIOD_NS = 2.0;

  // A crossing into fabric_clk may take up to 2.0 ns by its constraint, so a
  // result that changed less than 2.0 ns before the capturing edge can still
  // be on its way, and the capture flops may take a mix of old and new bits.
  // Hold is cut on the crossing and clock latency is left out of its bound,
  // so a change must also keep clear of the edge by the clock tree's insertion
  // target, 650 ps, by which a capture flop's clock can trail its source.
  localparam real SETTLED_NS = 2.0;
  localparam real HELD_NS = 0.65;

  logic        pipe_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        pipe_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'h0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         in_hdr_ready;
  wire         out_disp_valid;
  wire  [1:0]  out_disp;
`ifdef INA_NETLIST
  localparam int SLICE_BITS = 4096;
`else
  localparam int SLICE_BITS = 256;
`endif

  wire  [SLICE_BITS-1:0] out_slice;
  wire  [20:0] scan_out;
  wire         ahb_hready;

  // The slave's own HREADYOUT is the bus's HREADY; before the first transfer
  // it is unknown in four states, so the bus reads it as ready then
  assign ahb_hready = (ahb_hreadyout !== 1'b0);

  // The RTL with one fold lane, or the routed netlist, which has sixteen
  ina_engine
`ifndef INA_NETLIST
  #(
    .FOLD_LANES (1)
  )
`endif
  dut (
    .pipe_clk       (pipe_clk),
    .pipe_rst_n     (pipe_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .in_slice       ({SLICE_BITS{1'b0}}),
    .in_hdr         (24'd0),
    .in_hdr_valid   (1'b0),
    .in_hdr_ready   (in_hdr_ready),
    .out_slice      (out_slice),
    .out_disp_valid (out_disp_valid),
    .out_disp       (out_disp),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  // Signals inside the design: the RTL's, or in the routed netlist the registers behind them,
  // whose scan flops give only the inverted output
`ifdef INA_NETLIST
  wire        probe_cmd_ack = ~dut.\u_spine.u_cmd_receive.cmd_ack$_DFFE_PP_ .QN;
  wire [7:0]  probe_counter = {
      ~dut.\u_spine.u_cmd_receive.cmd_counter[7]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_counter[6]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_counter[5]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_counter[4]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_counter[3]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_counter[2]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_counter[1]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_counter[0]$_DFFE_PP_ .QN
  };
  wire [31:0] probe_bitmap = {
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[31]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[30]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[29]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[28]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[27]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[26]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[25]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[24]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[23]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[22]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[21]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[20]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[19]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[18]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[17]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[16]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[15]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[14]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[13]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[12]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[11]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[10]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[9]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[8]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[7]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[6]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[5]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[4]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[3]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[2]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[1]$_DFFE_PP_ .QN,
      ~dut.\u_spine.u_cmd_receive.cmd_bitmap[0]$_DFFE_PP_ .QN
  };
`ifdef INA_RETURNS_CLEAR_TOGGLE
  wire        probe_toggle = ~dut.\u_spine.u_cmd_receive.clear_toggle$_DFFE_PP_ .QN;
`else
  wire        probe_toggle = ~dut.\u_spine.u_cmd_receive.cmd_toggle$_DFFE_PP_ .QN;
`endif
  wire        probe_done = ~dut.\u_spine.u_regs.u_cmd_send.cmd_req$_DFFE_PP_ .QN & ~dut.\u_spine.u_regs.u_cmd_send.u_ack_sync.stage2$_DFF_P_ .QN;
  wire [1:0]  probe_op = {~dut.\u_spine.u_regs.u_cmd_send.cmd_op[1]$_DFFE_PP_ .QN, ~dut.\u_spine.u_regs.u_cmd_send.cmd_op[0]$_DFFE_PP_ .QN};
`else
  wire        probe_cmd_ack = dut.u_spine.u_cmd_receive.cmd_ack;
  wire [7:0]  probe_counter = dut.u_spine.u_regs.u_cmd_send.cmd_counter;
  wire [31:0] probe_bitmap = dut.u_spine.u_regs.u_cmd_send.cmd_bitmap;
  wire        probe_toggle = dut.u_spine.u_regs.u_cmd_send.clear_toggle;
  wire        probe_done = dut.u_spine.u_regs.u_cmd_send.done;
  wire [1:0]  probe_op = dut.u_spine.u_regs.u_cmd_send.cmd_op;
`endif

  // Clocks, the pipe's phase stretched a little before each trial
  real pipe_stretch = 0.0;
  real fabric_rise_ns = 0.0;

  always #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;

  always @(posedge fabric_clk)
    fabric_rise_ns = $realtime;

  initial begin
    forever begin
      #0.32 pipe_clk = 1'b1;
      #(0.32 + pipe_stretch) pipe_clk = 1'b0;
      pipe_stretch = 0.0;
    end
  end

  // Time the result against every capture by the register side
  // bitmap and counter are taken at the completion of a READ, the toggle at
  // that of a CLEAR_COUNTERS.
  real   result_change_ns = -1.0e9;
  real   toggle_change_ns = -1.0e9;
  real   read_capture_ns = -1.0e9;
  real   clear_capture_ns = -1.0e9;
  int    captures = 0;
  int    violations = 0;
  real   closest_before_ns = 1.0e9;
  real   closest_after_ns = 1.0e9;
  string trial_text = "";

  function automatic void violation(string text);
    violations++;
    $display("read capture: %s: %s, FAIL", trial_text, text);
  endfunction

  always @(probe_bitmap or probe_counter) begin
    result_change_ns = $realtime;
    if (result_change_ns - read_capture_ns < closest_after_ns)
      closest_after_ns = result_change_ns - read_capture_ns;
    if (result_change_ns - read_capture_ns < HELD_NS)
      violation($sformatf("cmd_bitmap or cmd_counter changed %0.3f ns after the capture edge, window %0.2f ns",
                          result_change_ns - read_capture_ns, HELD_NS));
  end

  always @(probe_toggle) begin
    toggle_change_ns = $realtime;
    if (toggle_change_ns - clear_capture_ns < HELD_NS)
      violation($sformatf("clear_toggle changed %0.3f ns after the capture edge, window %0.2f ns",
                          toggle_change_ns - clear_capture_ns, HELD_NS));
  end

  always @(posedge fabric_clk) begin
    if (probe_done) begin
      captures++;
      if (probe_op == 2'd0) begin
        read_capture_ns = $realtime;
        if (read_capture_ns - result_change_ns < closest_before_ns)
          closest_before_ns = read_capture_ns - result_change_ns;
        if (read_capture_ns - result_change_ns < SETTLED_NS)
          violation($sformatf("READ captured %0.3f ns after cmd_bitmap or cmd_counter changed, window %0.2f ns",
                              read_capture_ns - result_change_ns, SETTLED_NS));
      end else if (probe_op == 2'd3) begin
        clear_capture_ns = $realtime;
        if (clear_capture_ns - toggle_change_ns < SETTLED_NS)
          violation($sformatf("CLEAR_COUNTERS captured %0.3f ns after clear_toggle changed, window %0.2f ns",
                              clear_capture_ns - toggle_change_ns, SETTLED_NS));
      end
    end
  end

  // AHB-Lite transfers of this slave alone
  task automatic bus_write(input bit [11:0] addr, input bit [31:0] data, output bit error);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= addr;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge fabric_clk);
    while (!ahb_hready)
      @(posedge fabric_clk);
    error = ahb_hresp;
  endtask

  task automatic bus_read(input bit [11:0] addr, output bit [31:0] data);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= addr;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge fabric_clk);
    while (!ahb_hready)
      @(posedge fabric_clk);
    if (ahb_hresp)
      $fatal(1, "read capture: read of %03h answered ERROR", addr);
    data = ahb_hrdata;
  endtask

  // Write a slot command and wait until CMD_BUSY falls
  task automatic command(input bit [31:0] value);
    bit        error;
    bit        busy;
    bit [31:0] status;
    int        edges;
    bus_write(12'h008, value, error);
    if (error)
      $fatal(1, "read capture: SLOT_CMD write %08h answered ERROR", value);
    // CMD_BUSY is read from STATUS where the netlist has no name for it
    edges = 0;
    do begin
`ifdef INA_NETLIST
      bus_read(12'h004, status);
      busy = status[3];
`else
      @(posedge fabric_clk);
      busy = dut.u_spine.u_regs.cmd_busy;
`endif
      if (++edges > 200)
        $fatal(1, "read capture: CMD_BUSY stayed set after SLOT_CMD %08h", value);
    end while (busy);
  endtask

  // A command, and a pipe reset of 200 ps at a delay after the pipe raises cmd_ack
  task automatic command_with_reset(input bit [31:0] value, input real delay_ns, output real phase_ns);
    fork
      command(value);
      begin
        @(posedge probe_cmd_ack);
        #(delay_ns);
        phase_ns = $realtime - fabric_rise_ns;
        pipe_rst_n = 1'b0;
        #0.2;
        pipe_rst_n = 1'b1;
      end
    join
  endtask

  int phase_bins [8];
  int pass_values [int];

  // Sweep the reset after a READ, or after a CLEAR_COUNTERS with +clear_counters
  task automatic sweep(input bit clear_counters);
    bit [31:0] value;
    real       delay_ns;
    real       phase_ns;
    string     name;
    name = clear_counters ? "CLEAR_COUNTERS" : "READ";
    for (int stretch = 0; stretch < STRETCHES; stretch++) begin
      for (int step = 0; step < DELAYS; step++) begin
        delay_ns = 1.4 + 0.1 * step;
        trial_text = $sformatf("%s, reset %0.1f ns after cmd_ack, pipe_clk stretched %0.2f ns", name, delay_ns,
                               0.08 * stretch);

        // CLEAR slot 5 to pass 0xA5, then the command under test with the reset
        command(32'h0001_A505);
        repeat (step % 5) @(posedge fabric_clk);
        pipe_stretch = 0.08 * stretch;
        command_with_reset(clear_counters ? 32'h0003_0000 : 32'h0000_0005, delay_ns, phase_ns);
        phase_bins[int'(phase_ns / (FABRIC_PERIOD_NS / 8.0)) % 8]++;
        bus_read(12'h010, value);
        pass_values[value]++;
        $display("read capture: %s: pulse %0.3f ns into fabric_clk, SLOT_PASS %02h", trial_text, phase_ns, value);

        // let the configuration resend after the reset finish
        repeat (150) @(posedge fabric_clk);
      end
    end
  endtask

  initial begin
    string values;
    int    covered;

    // Bring both domains out of reset, and wait for the second copy
    repeat (5) @(posedge fabric_clk);
    pipe_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (60) @(posedge fabric_clk);
    $display("read capture: %0d resets of 200 ps, %0.1f to %0.1f ns after cmd_ack, at %0d pipe_clk phases",
             DELAYS * STRETCHES, 1.4, 1.4 + 0.1 * (DELAYS - 1), STRETCHES);
    $display("read capture: the result must be steady from %0.2f ns before each capture edge to %0.2f ns after it",
             SETTLED_NS, HELD_NS);

    // Check the probes on a READ without a reset: the returned entry must be the one written
    begin
      bit [31:0] value;
      command(32'h0001_A505);
      command(32'h0000_0005);
      bus_read(12'h010, value);
      if (probe_counter !== 8'hA5 || value !== 32'h0000_00A5)
        $fatal(1, "read capture: FAIL, READ of slot 5 returned %02h with the probed counter %02h, not a5",
               value, probe_counter);
      $display("read capture: probes read the returned entry, counter %02h", probe_counter);
    end

    sweep($test$plusargs("clear_counters"));

    covered = 0;
    foreach (phase_bins[b])
      if (phase_bins[b] != 0)
        covered++;
    values = "";
    foreach (pass_values[v])
      values = {values, $sformatf("%s%02h in %0d trials", values == "" ? "" : ", ", v, pass_values[v])};
    $display("read capture: pulses at %0d of 8 phase bins of fabric_clk; SLOT_PASS read %s", covered, values);
    $display("read capture: %0d captures timed, %0d changes inside a window", captures, violations);
    $display("read capture: closest READ result change %0.3f ns before a capture edge and %0.3f ns after one",
             closest_before_ns, closest_after_ns);
    if (covered < 8)
      $fatal(1, "read capture: FAIL, the pulses missed %0d of 8 phase bins of fabric_clk", 8 - covered);
    if (violations != 0)
      $fatal(1, "read capture: FAIL");
    $display("read capture: PASS");
    $finish;
  end

endmodule
