// Switching activity of the engine for power

`timescale 1ns/1ps

module ina_power_tb;

  import ina_ref_pkg::*;
  import ina_stimulus_pkg::*;

  localparam int FOLD_LANES = 16;
  localparam int SLICE_BITS = 256 * FOLD_LANES;
  localparam int ELEMENTS = SLICE_BITS / 32;
  localparam int PAIRS = 64;

  localparam bit [11:0] ADDR_CTRL     = 12'h000;
  localparam bit [11:0] ADDR_STATUS   = 12'h004;
  localparam bit [11:0] ADDR_SLOT_CMD = 12'h008;
  localparam bit [11:0] ADDR_JOB_MASK = 12'h040;

  localparam int STATUS_RUNNING     = 0;
  localparam int STATUS_STOPPED     = 1;
  localparam int STATUS_CFG_PENDING = 2;
  localparam int STATUS_CMD_BUSY    = 3;

  // Device under test
  logic                  pipe_clk;
  logic                  pipe_rst_n;
  logic                  fabric_clk;
  logic                  fabric_rst_n;
  logic [SLICE_BITS-1:0] in_slice;
  logic [23:0]           in_hdr;
  logic                  in_hdr_valid;
  wire                   in_hdr_ready;
  wire  [SLICE_BITS-1:0] out_slice;
  wire                   out_disp_valid;
  wire  [1:0]            out_disp;
  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  wire                   ahb_hready;
  wire                   ahb_hreadyout;
  wire                   ahb_hresp;
  wire  [31:0]           ahb_hrdata;
  logic                  scan_en;
  logic                  scan_mode;
  logic [20:0]           scan_in;
  wire  [20:0]           scan_out;

  ina_engine dut (
    .pipe_clk       (pipe_clk),
    .pipe_rst_n     (pipe_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .in_slice       (in_slice),
    .in_hdr         (in_hdr),
    .in_hdr_valid   (in_hdr_valid),
    .in_hdr_ready   (in_hdr_ready),
    .out_slice      (out_slice),
    .out_disp_valid (out_disp_valid),
    .out_disp       (out_disp),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string       scenario;
  int          seed;
  real         pipe_period_ns;
  real         window_start_ns;
  int          window_cycles;
  int          warm_cycles;
  ina_stimulus stimulus;

  function automatic void fail(string reason);
    $display("power: FAIL %s (%0.1f ns)", reason, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  // Drive the clock in whole picoseconds, so that a window of cycles has an exact length
  int          high_ps;
  int          low_ps;

  initial begin
    pipe_period_ns = 0.64;
    void'($value$plusargs("period_ns=%f", pipe_period_ns));
    high_ps = int'(pipe_period_ns * 500.0);
    low_ps = int'(pipe_period_ns * 1000.0) - high_ps;
    pipe_clk = 1'b0;
    forever begin
      #(low_ps * 1ps) pipe_clk = 1'b1;
      #(high_ps * 1ps) pipe_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #0.37ns;
    forever #1.0ns fabric_clk = ~fabric_clk;
  end

  // Bus interconnect with this slave alone
  logic data_phase_open;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      data_phase_open <= 1'b0;
    else if (ahb_hready)
      data_phase_open <= ahb_hsel & ahb_htrans[1];
  end

  assign ahb_hready = data_phase_open ? ahb_hreadyout : 1'b1;

  // Workload: 1 KB packets over 64 slot pairs, one half packet a pass
  int pair_job [PAIRS];
  int pair_pass [PAIRS];
  int pair_order [PAIRS][32];
  int pair_size [PAIRS];
  int pair_position [PAIRS];
  int pair_half [PAIRS];
  int job_members [16][32];
  int job_size [16];

  function automatic void shuffle_round(int pair);
    int job;
    job = pair_job[pair];
    pair_size[pair] = job_size[job];
    for (int i = 0; i < job_size[job]; i++)
      pair_order[pair][i] = job_members[job][i];
    for (int i = job_size[job] - 1; i > 0; i--) begin
      int j = stimulus.range(0, i);
      int t = pair_order[pair][i];
      pair_order[pair][i] = pair_order[pair][j];
      pair_order[pair][j] = t;
    end
    pair_position[pair] = 0;
    pair_half[pair] = 0;
  endfunction

  function automatic bit [23:0] next_half_packet();
    int pair;
    int worker;
    bit [23:0] header;
    pair = stimulus.range(0, PAIRS - 1);
    worker = pair_order[pair][pair_position[pair]];
    header = ina_stimulus::header(pair_job[pair], 2 * pair + pair_half[pair], worker, pair_pass[pair] % 256);
    if (pair_half[pair] == 0) begin
      pair_half[pair] = 1;
    end else begin
      pair_half[pair] = 0;
      pair_position[pair]++;
      if (pair_position[pair] == pair_size[pair]) begin
        pair_pass[pair]++;
        shuffle_round(pair);
      end
    end
    return header;
  endfunction

  // Pipe side source and the counts over the window
  // The slice and header toggle with random data in every cycle. A pass is
  // offered only when in_hdr_ready, sampled at the falling edge, says it will
  // be taken, so that the workload's rounds never fall out of step.
  bit     offering;
  longint passes_offered;
  bit     measuring;
  longint window_edges;
  longint window_ready;
  longint window_taken;
  longint window_disp [4];
  longint window_unknown;

  always @(negedge pipe_clk) begin
    if (offering && in_hdr_ready === 1'b1) begin
      in_hdr_valid = 1'b1;
      in_hdr = next_half_packet();
      passes_offered++;
    end else begin
      in_hdr_valid = 1'b0;
      in_hdr = stimulus.next();
    end
    in_slice = stimulus.slice();

    if (measuring) begin
      window_edges++;
      if ($isunknown({in_hdr_ready, out_disp_valid, out_disp}) || $isunknown(out_slice))
        window_unknown++;
      if (in_hdr_ready === 1'b1)
        window_ready++;
      if (in_hdr_ready === 1'b1 && in_hdr_valid === 1'b1)
        window_taken++;
      if (out_disp_valid === 1'b1 && !$isunknown(out_disp))
        window_disp[out_disp]++;
    end
  end

  // Bus master
  task automatic transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                          output bit error);
    bit ready;
    int waits;

    // Address phase
    @(posedge fabric_clk);
    #0.1ns;
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    do begin
      @(negedge fabric_clk);
      ready = ahb_hready;
      @(posedge fabric_clk);
    end while (ready !== 1'b1);

    // Data phase
    #0.1ns;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = write ? data : 32'd0;
    waits = 0;
    do begin
      @(negedge fabric_clk);
      ready = ahb_hreadyout;
      read_data = ahb_hrdata;
      error = ahb_hresp;
      @(posedge fabric_clk);
      waits++;
    end while (ready !== 1'b1 && waits < 100);
    if (ready !== 1'b1 || error !== 1'b0)
      fail($sformatf("%s of %03h: hreadyout %b hresp %b after %0d cycles", write ? "write" : "read", address,
                     ready, error, waits));
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    transfer(1'b1, address, data, read_data, error);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit error;
    transfer(1'b0, address, 32'd0, data, error);
  endtask

  // Poll STATUS until a bit has the wanted value
  task automatic wait_status(int position, bit value, string what);
    bit [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_register(ADDR_STATUS, status);
      if (status[position] === value)
        return;
    end
    fail($sformatf("STATUS bit %0d (%s) never read %b", position, what, value));
  endtask

  task automatic wait_ready(bit value);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge pipe_clk);
      if (in_hdr_ready === value)
        return;
    end
    fail($sformatf("in_hdr_ready never went %b", value));
  endtask

  // Reset, configure and enable, as the interface specification orders it
  task automatic start_up();
    bit [31:0] mask;
    int sizes [16] = '{32, 31, 30, 24, 17, 16, 12, 9, 8, 7, 5, 4, 3, 2, 2, 1};

    pipe_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    in_hdr_valid = 1'b0;
    in_hdr = '0;
    in_slice = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    repeat (40) @(posedge pipe_clk);
    @(posedge fabric_clk);
    #0.3ns;
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
    @(negedge pipe_clk);
    #0.1ns;
    pipe_rst_n = 1'b1;
    repeat (10) @(posedge fabric_clk);
    $display("power: resets released at %0.1f ns", $realtime);

    // Give each job a mask of its own size
    for (int job = 0; job < 16; job++) begin
      mask = '0;
      while ($countones(mask) < sizes[job])
        mask[stimulus.range(0, 31)] = 1'b1;
      job_size[job] = 0;
      for (int worker = 0; worker < 32; worker++)
        if (mask[worker])
          job_members[job][job_size[job]++] = worker;
      write_register(ADDR_JOB_MASK + 12'(4 * job), mask);
    end
    wait_status(STATUS_CFG_PENDING, 1'b0, "CFG_PENDING");
    write_register(ADDR_SLOT_CMD, {14'd0, OP_CLEAR_ALL, 16'd0});
    wait_status(STATUS_CMD_BUSY, 1'b0, "CMD_BUSY");
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_job[pair] = pair % 16;
      pair_pass[pair] = 0;
      shuffle_round(pair);
    end

    write_register(ADDR_CTRL, 32'd1);
    wait_ready(1'b1);
    $display("power: engine running at %0.1f ns", $realtime);
  endtask

  // Main sequence
  initial begin
    passes_offered = 0;
    offering = 1'b0;
    measuring = 1'b0;
    window_edges = 0;
    window_ready = 0;
    window_taken = 0;
    window_unknown = 0;
    foreach (window_disp[d])
      window_disp[d] = 0;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "full";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("window_start_ns=%f", window_start_ns))
      window_start_ns = 4000.0;
    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 2000;
    if (!$value$plusargs("warm_cycles=%d", warm_cycles))
      warm_cycles = 1000;
    if (scenario != "full" && scenario != "idle" && scenario != "enabled")
      fail($sformatf("unknown scenario %s", scenario));
    stimulus = new(seed, ELEMENTS);
    fork
      begin
        #((window_start_ns + window_cycles * pipe_period_ns) * 1ns + 10us);
        fail("watchdog: the run did not finish");
      end
    join_none
    $display("power: scenario %s, seed %0d, pipe_clk %0.3f ns, window of %0d cycles from %0.1f ns",
             scenario, seed, pipe_period_ns, window_cycles, window_start_ns);

    // Run the workload in every scenario first, so the partitions hold real data
    start_up();
    offering = 1'b1;
    repeat (warm_cycles) @(negedge pipe_clk);
    $display("power: %0d passes offered in %0d warm-up cycles", passes_offered, warm_cycles);

    // Bring the engine to the scenario's state
    if (scenario == "idle") begin
      offering = 1'b0;
      write_register(ADDR_CTRL, 32'd0);
      wait_ready(1'b0);
      wait_status(STATUS_STOPPED, 1'b1, "STOPPED");
    end else if (scenario == "enabled") begin
      offering = 1'b0;
      repeat (20) @(negedge pipe_clk);
    end
    if ($realtime > window_start_ns)
      fail($sformatf("the %s state was reached only at %0.1f ns, after the window start", scenario, $realtime));
    $display("power: %s state reached at %0.1f ns", scenario, $realtime);

    // Measure exactly window_cycles periods
    #(window_start_ns * 1ns - $realtime);
    measuring = 1'b1;
    #(window_cycles * (high_ps + low_ps) * 1ps);
    measuring = 1'b0;

    $display("power: window %0d cycles, in_hdr_ready high in %0d, %0d passes taken", window_edges, window_ready,
             window_taken);
    $display("power: window dispositions PASS %0d LOOPBACK %0d ABSORB %0d RESULT %0d", window_disp[DISP_PASS],
             window_disp[DISP_LOOPBACK], window_disp[DISP_ABSORB], window_disp[DISP_RESULT]);
    $display("power: window cycles with an unknown output %0d", window_unknown);

    // Check that the scenario ran as intended
    if (window_edges != window_cycles)
      fail($sformatf("%0d cycles sampled in the window", window_edges));
    if (window_unknown != 0)
      fail("unknown outputs in the window");
    case (scenario)
      "full": begin
        if (window_taken != window_cycles || window_ready != window_cycles)
          fail("the workload did not offer a pass in every cycle");
        if (window_disp[DISP_PASS] + window_disp[DISP_LOOPBACK] != 0)
          fail("PASS or LOOPBACK dispositions with every worker keeping pace");
        if (window_disp[DISP_ABSORB] + window_disp[DISP_RESULT] < window_cycles - 5)
          fail("fewer dispositions than passes");
      end
      "idle": begin
        if (window_ready != 0 || window_disp[DISP_ABSORB] + window_disp[DISP_RESULT] != 0)
          fail("the disabled engine took passes");
      end
      default: begin
        if (window_ready != window_cycles || window_taken != 0)
          fail("the enabled engine was not ready, or took a pass");
      end
    endcase
    $display("power: PASS");
    $finish;
  end

endmodule
