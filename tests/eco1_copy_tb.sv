// Counter clear: copies in flight at the completion

`timescale 1ns/1ps

module ina_eco1_copy_tb;

  localparam int CLEARS = 96;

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
  wire  [255:0] out_slice;
  wire  [20:0] scan_out;
  wire         ahb_hready;

  // The slave's own HREADYOUT is the bus's HREADY; before the first transfer
  // it is unknown in four states, so the bus reads it as ready then
  assign ahb_hready = (ahb_hreadyout !== 1'b0);

  ina_engine #(
    .FOLD_LANES (1)
  ) dut (
    .pipe_clk       (pipe_clk),
    .pipe_rst_n     (pipe_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .in_slice       (256'd0),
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

  // Clocks, the pipe's phase stretched a little at each clear
  real pipe_stretch = 0.0;

  always #1.0 fabric_clk = ~fabric_clk;

  initial begin
    forever begin
      #0.32 pipe_clk = 1'b1;
      #(0.32 + pipe_stretch) pipe_clk = 1'b0;
      pipe_stretch = 0.0;
    end
  end

  // Watch the handshakes inside the spine
  // A copy is open from its request until the register side takes it. A clear
  // that executes while a copy is open, and completes before that copy is
  // taken, has a copy from before the clear in flight at its completion.
  int  clears_seen = 0;
  int  in_flight = 0;
  bit  stale_open = 1'b0;
  bit  execute_last = 1'b0;
  bit  ack_last = 1'b0;

  always @(posedge pipe_clk) begin
    if (dut.u_spine.u_cmd_receive.execute && !execute_last && dut.u_spine.u_cmd_receive.op == 2'd3) begin
      clears_seen++;
      stale_open = dut.u_spine.u_stat_send.stat_req && !dut.u_spine.u_regs.u_stat_receive.stat_ack;
    end else if (dut.u_spine.u_regs.u_stat_receive.stat_ack) begin
      stale_open = 1'b0;
    end
    if (dut.u_spine.u_cmd_receive.cmd_ack && !ack_last && stale_open) begin
      in_flight++;
      stale_open = 1'b0;
    end
    execute_last = dut.u_spine.u_cmd_receive.execute;
    ack_last = dut.u_spine.u_cmd_receive.cmd_ack;
  end

  // Write CLEAR_COUNTERS and count the edges at which CMD_BUSY is sampled high
  task automatic clear(output int busy_edges, output bit error);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= 12'h008;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h0003_0000;
    @(posedge fabric_clk);
    while (!ahb_hready)
      @(posedge fabric_clk);
    error = ahb_hresp;
    busy_edges = 0;
    @(posedge fabric_clk);
    while (dut.u_spine.u_regs.cmd_busy && busy_edges < 100) begin
      busy_edges++;
      @(posedge fabric_clk);
    end
  endtask

  int busy_limit;
  int longest = 0;
  int errors = 0;

  initial begin
    int busy_edges;
    bit error;
    if (!$value$plusargs("busy_limit=%d", busy_limit))
      busy_limit = 11;

    // Bring both domains out of reset, and wait for the second copy
    repeat (5) @(posedge fabric_clk);
    pipe_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (60) @(posedge fabric_clk);
    $display("eco1 copy: sweeping %0d clears over the copy period and the pipe_clk phase", CLEARS);

    // Sweep the write across the copy period and the phase
    for (int trial = 0; trial < CLEARS; trial++) begin
      repeat (trial % 11) @(posedge fabric_clk);
      pipe_stretch = 0.04 * (trial % 16);
      clear(busy_edges, error);
      if (error)
        errors++;
      if (busy_edges > longest)
        longest = busy_edges;
    end

    $display("eco1 copy: %0d of %0d clears met a copy from before the clear in flight at the completion",
             in_flight, clears_seen);
    $display("eco1 copy: CMD_BUSY sampled high at most %0d edges after the write completed, limit %0d",
             longest, busy_limit);
    if (clears_seen != CLEARS || errors != 0)
      $error("eco1 copy: %0d clears executed and %0d writes answered ERROR, of %0d written", clears_seen, errors, CLEARS);
    if (in_flight == 0)
      $error("eco1 copy: no clear met a copy in flight at its completion");
    if (longest > busy_limit)
      $error("eco1 copy: CMD_BUSY lasted %0d edges, over the limit of %0d", longest, busy_limit);
    $finish;
  end

endmodule
