// Appleby-INA top-level testbench

`timescale 1ns/1ps

module ina_engine_tb;

  import ina_ref_pkg::*;
  import ina_scoreboard_pkg::*;
  import ina_stimulus_pkg::*;

  localparam int FOLD_LANES = 16;
  localparam int SLICE_BITS = 256 * FOLD_LANES;
  localparam int ELEMENTS = SLICE_BITS / 32;
  localparam int LATENCY = 5;
  localparam int HISTORY = 64;
  localparam int COUNT_HISTORY = 2048;

  localparam bit [11:0] ADDR_CTRL        = 12'h000;
  localparam bit [11:0] ADDR_STATUS      = 12'h004;
  localparam bit [11:0] ADDR_SLOT_CMD    = 12'h008;
  localparam bit [11:0] ADDR_SLOT_BITMAP = 12'h00C;
  localparam bit [11:0] ADDR_SLOT_PASS   = 12'h010;
  localparam bit [11:0] ADDR_CNT_PASS    = 12'h020;
  localparam bit [11:0] ADDR_JOB_MASK    = 12'h040;

  localparam int STATUS_RUNNING     = 0;
  localparam int STATUS_STOPPED     = 1;
  localparam int STATUS_CFG_PENDING = 2;
  localparam int STATUS_CMD_BUSY    = 3;

  // Fabric cycles after the release of fabric_rst_n in which a transfer may
  // get extra wait states, and how many it may get
  localparam int FABRIC_GRACE_EDGES = 8;
  localparam int FABRIC_GRACE_WAITS = 12;

  // Time within which a copied counter must reflect the pipe's count
  localparam real COUNTER_WINDOW_NS = 500.0;

  // ---------------------------------------------------------------------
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

  // ---------------------------------------------------------------------
  // Run state

  string        test_name;
  int           seed;
  real          pipe_period_ns;
  ina_stimulus  stimulus;
  ina_scoreboard scoreboard;

  longint       pipe_edge;
  real          pipe_rise_ns;
  longint       fabric_edge;
  bit           pipe_started;
  bit           fabric_started;
  bit           trace_bus;
  bit           trace_pipe;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (pipe edge %0d, fabric edge %0d, %0.1f ns)", reason, pipe_edge, fabric_edge, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  function automatic void note(string text);
    $display("[%0.0f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    int high_ps;
    int low_ps;
    pipe_period_ns = 0.64;
    void'($value$plusargs("period_ns=%f", pipe_period_ns));
    high_ps = int'(pipe_period_ns * 500.0);
    low_ps = int'(pipe_period_ns * 1000.0) - high_ps;
    pipe_clk = 1'b0;
    forever begin
      #(low_ps * 1ps);
      pipe_clk = 1'b1;
      #(high_ps * 1ps);
      pipe_clk = 1'b0;
    end
  end

  // Run the fabric clock 0.15% slow so its phase drifts against pipe_clk
  initial begin
    fabric_clk = 1'b0;
    #0.37ns;
    forever begin
      fabric_clk = 1'b1;
      #1.001ns;
      fabric_clk = 1'b0;
      #1.002ns;
    end
  end

  bit pipe_reset_at_edge [HISTORY];

  always @(posedge pipe_clk) begin
    pipe_edge = pipe_edge + 1;
    pipe_rise_ns = $realtime;
    pipe_reset_at_edge[pipe_edge % HISTORY] = !pipe_rst_n;
  end

  always @(posedge fabric_clk)
    fabric_edge = fabric_edge + 1;

  // ---------------------------------------------------------------------
  // Pipe side: offers, takes and the output checks

  typedef struct {
    longint take_edge;
    int     want;
    bit     want_out;
    slice_t out;
    bit [23:0] hdr;
  } taken_t;

  taken_t  taken [$];

  // Dispositions kept for a test that inspects them itself
  typedef struct {
    longint    take_edge;
    bit [23:0] hdr;
    disp_t     disp;
    slice_t    out;
  } seen_t;

  seen_t   seen_passes [$];
  bit      recording;

  bit      ready_seen [HISTORY];
  slice_t  slice_seen [HISTORY];
  bit      slice_checkable [HISTORY];
  slice_t  last_out_slice;
  bit      hold_check;

  bit [31:0] seen_count [4];
  longint    takes_total;
  longint    dispositions_total;
  int        latency_min;
  int        latency_max;
  longint    slice_checks;

  real       count_time [COUNT_HISTORY];
  bit [31:0] count_log [COUNT_HISTORY][4];
  int        count_head;

  bit        measuring;
  longint    measured_takes;
  real       measure_first_ns;
  real       measure_last_ns;

  // Expectation for in_hdr_ready
  typedef enum int {
    READY_LOW,
    READY_HIGH,
    READY_RISING,
    READY_FALLING,
    READY_SETTLING
  } ready_mode_t;

  ready_mode_t ready_mode;
  longint      ready_deadline;
  longint      ready_change_edge;
  bit          ready_target;
  bit          pipe_enable;
  int          rise_delay_last;

  function automatic void set_ready_mode(ready_mode_t mode, int limit);
    ready_mode = mode;
    ready_deadline = pipe_edge + limit;
    ready_change_edge = pipe_edge;
  endfunction

  function automatic void check_ready(longint m, bit ready);
    if (pipe_reset_at_edge[m % HISTORY] && ready)
      fail("in_hdr_ready high while pipe_rst_n is asserted");
    case (ready_mode)
      READY_LOW:
        if (ready)
          fail("in_hdr_ready high while the engine must be stopped");
      READY_HIGH:
        if (!ready)
          fail("in_hdr_ready fell while the engine is enabled");
      READY_RISING:
        if (ready) begin
          ready_mode = READY_HIGH;
          rise_delay_last = int'(m - ready_change_edge);
        end else if (m > ready_deadline) begin
          fail($sformatf("in_hdr_ready did not rise within %0d pipe cycles", m - ready_change_edge));
        end
      READY_FALLING:
        if (!ready)
          ready_mode = READY_LOW;
        else if (m > ready_deadline)
          fail($sformatf("in_hdr_ready did not fall within %0d pipe cycles", m - ready_change_edge));
      READY_SETTLING:
        if (m > ready_deadline) begin
          if (ready != ready_target)
            fail("in_hdr_ready did not settle to the last value of CTRL.ENABLE");
          ready_mode = ready_target ? READY_HIGH : READY_LOW;
        end
      default: ;
    endcase
  endfunction

  // CTRL.ENABLE written on the register side
  function automatic void enable_written(bit value);
    if (!pipe_rst_n)
      return;
    if (ready_mode == READY_LOW || ready_mode == READY_HIGH) begin
      if (value != pipe_enable)
        set_ready_mode(value ? READY_RISING : READY_FALLING, value ? 800 : 400);
    end else begin
      set_ready_mode(READY_SETTLING, 800);
      ready_target = value;
    end
    pipe_enable = value;
  endfunction

  function automatic void log_counts();
    count_head = (count_head + 1) % COUNT_HISTORY;
    count_time[count_head] = $realtime;
    for (int d = 0; d < 4; d++)
      count_log[count_head][d] = seen_count[d];
  endfunction

  function automatic void pipe_monitor();
    longint m;
    bit     ready;
    bit     running;
    m = pipe_edge;
    ready = in_hdr_ready;
    ready_seen[(m + 1) % HISTORY] = ready;
    check_ready(m, ready);

    // dispositions in order, exactly LATENCY edges after the take
    if (taken.size() != 0 && taken[0].take_edge + LATENCY < m)
      fail($sformatf("no disposition for the pass %06h taken at edge %0d", taken[0].hdr, taken[0].take_edge));
    if (out_disp_valid) begin
      int latency;
      if (taken.size() == 0)
        fail("out_disp_valid with no pass in flight");
      latency = int'(m - taken[0].take_edge);
      if (latency != LATENCY)
        fail($sformatf("disposition of the pass taken at edge %0d came after %0d cycles", taken[0].take_edge, latency));
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (!scoreboard.observe(disp_t'(out_disp), out_slice, SLICE_BITS))
        fail($sformatf("pass %06h taken at edge %0d: %s", taken[0].hdr, taken[0].take_edge, scoreboard.reason));
      if (taken[0].want >= 0 && int'(out_disp) != taken[0].want)
        fail($sformatf("pass %06h taken at edge %0d: disposition %0d, the test expects %0d",
                       taken[0].hdr, taken[0].take_edge, out_disp, taken[0].want));
      if (taken[0].want_out && out_slice != taken[0].out)
        fail($sformatf("pass %06h taken at edge %0d: out_slice differs from the test's own sum",
                       taken[0].hdr, taken[0].take_edge));
      seen_count[out_disp] = seen_count[out_disp] + 32'd1;
      if (recording) begin
        seen_t seen;
        seen.take_edge = taken[0].take_edge;
        seen.hdr = taken[0].hdr;
        seen.disp = disp_t'(out_disp);
        seen.out = out_slice;
        seen_passes.push_back(seen);
      end
      if (trace_pipe)
        $display("pipe %0d: disposition %0d for %06h", m, out_disp, taken[0].hdr);
      dispositions_total++;
      void'(taken.pop_front());
    end else begin
      if (out_disp != 2'b00)
        fail($sformatf("out_disp %b outside a valid cycle", out_disp));

      // the slice path carries in_slice while the engine runs
      running = 1'b1;
      for (int k = 0; k <= LATENCY; k++)
        if (m - k < 1 || !ready_seen[(m - k) % HISTORY] || !slice_checkable[(m - k) % HISTORY])
          running = 1'b0;
      if (running) begin
        slice_checks++;
        if (out_slice != slice_seen[(m - LATENCY) % HISTORY])
          fail($sformatf("out_slice is not in_slice of edge %0d", m - LATENCY));
      end
    end

    if (hold_check && out_slice != last_out_slice)
      fail("out_slice changed while the engine is stopped");
    last_out_slice = out_slice;
    log_counts();
  endfunction

  function automatic void pipe_drive();
    longint next;
    bit     ready;
    next = pipe_edge + 1;
    ready = ready_seen[next % HISTORY];
    if (stimulus.offers.size() != 0 && stimulus.idle_left == 0 && (ready || next % 2 == 0)) begin
      in_hdr_valid = 1'b1;
      in_hdr = stimulus.offers[0].hdr;
      in_slice = stimulus.offers[0].slice;
      if (ready) begin
        taken_t pass;
        pass.take_edge = next;
        pass.want = stimulus.offers[0].want;
        pass.want_out = stimulus.offers[0].want_out;
        pass.out = stimulus.offers[0].out;
        pass.hdr = stimulus.offers[0].hdr;
        taken.push_back(pass);
        if (!scoreboard.take(stimulus.offers[0].hdr, stimulus.offers[0].slice))
          fail(scoreboard.reason);
        if (trace_pipe)
          $display("pipe %0d: take %06h, %0d outcomes, first expects %0d", next, stimulus.offers[0].hdr,
                   scoreboard.open_outcomes(), scoreboard.first().inflight[scoreboard.first().inflight.size() - 1].disp);
        takes_total++;
        if (measuring) begin
          if (measured_takes == 0)
            measure_first_ns = $realtime;
          measure_last_ns = $realtime;
          measured_takes++;
        end
        void'(stimulus.offers.pop_front());
        if (stimulus.offers.size() != 0)
          stimulus.idle_left = stimulus.offers[0].gap;
      end
    end else begin
      // idle cycle with a toggling header and slice
      in_hdr_valid = 1'b0;
      in_hdr = stimulus.next();
      in_slice = stimulus.slice();
      if (stimulus.idle_left > 0 && stimulus.offers.size() != 0)
        stimulus.idle_left--;
    end
    slice_seen[next % HISTORY] = in_slice;
    slice_checkable[next % HISTORY] = 1'b1;
  endfunction

  always @(negedge pipe_clk)
    if (pipe_started) begin
      pipe_monitor();
      pipe_drive();
    end

  task automatic pipe_cycles(int count);
    repeat (count) @(negedge pipe_clk);
  endtask

  task automatic wait_offers_below(int count);
    longint start;
    start = pipe_edge;
    while (stimulus.offers.size() >= count) begin
      @(negedge pipe_clk);
      if (pipe_edge - start > 200000)
        fail("offers not taken");
    end
  endtask

  // Wait until every offer is taken and every disposition checked
  task automatic wait_traffic_done();
    longint start;
    start = pipe_edge;
    while (stimulus.offers.size() != 0 || taken.size() != 0) begin
      @(negedge pipe_clk);
      if (pipe_edge - start > 400000)
        fail($sformatf("traffic did not drain, %0d offers left", stimulus.offers.size()));
    end
    pipe_cycles(2);
  endtask

  task automatic wait_ready(bit high);
    longint start;
    start = pipe_edge;
    while (ready_mode != (high ? READY_HIGH : READY_LOW)) begin
      @(negedge pipe_clk);
      if (pipe_edge - start > 5000)
        fail("in_hdr_ready did not settle");
    end
  endtask

  function automatic bit [7:0] model_counter(int slot);
    return scoreboard.first().counter[slot];
  endfunction

  function automatic bit [31:0] model_bitmap(int slot);
    return scoreboard.first().bitmap[slot];
  endfunction

  // ---------------------------------------------------------------------
  // Register side: AHB-Lite master, register model and response checks

  typedef enum int {
    EXPECT_IDLE,
    EXPECT_WRITE,
    EXPECT_READ,
    EXPECT_ERROR,
    EXPECT_WRITE_OR_ERROR
  } expect_t;

  typedef struct {
    bit           valid;
    bus_request_t request;
    expect_t      response;
    longint       address_edge;
    bit           grace;
    int           cycles;
    int           waits;
    bit           error_seen;
  } bus_phase_t;

  typedef struct {
    bit        error;
    bit [31:0] rdata;
    int        waits;
  } bus_response_t;

  bus_response_t bus_done [int];
  bus_phase_t    address_phase;
  bus_phase_t    data_phase;
  bit            bus_advance;
  bit            data_own;
  bit            foreign_ready;
  longint        fabric_release_edge;
  longint        fabric_reset_edge;
  real           fabric_release_ns;

  assign ahb_hready = data_own ? ahb_hreadyout : foreign_ready;

  // register-side model
  bit        fabric_enable;
  bit [31:0] slot_cmd_value;
  bit        cmd_outstanding;
  longint    cmd_write_edge;
  bit        cfg_outstanding;
  longint    cfg_write_edge;
  int        errors_seen;
  int        reads_checked;

  function automatic bit mapped(bit [11:0] addr);
    if (addr[1:0] != 2'b00)
      return 1'b0;
    if (addr <= ADDR_SLOT_PASS)
      return 1'b1;
    if (addr >= ADDR_CNT_PASS && addr <= 12'h02C)
      return 1'b1;
    if (addr >= ADDR_JOB_MASK && addr <= 12'h07C)
      return 1'b1;
    return 1'b0;
  endfunction

  // Expected response, decided when the address phase is sampled
  function automatic expect_t classify(bus_request_t request, longint bus_edge);
    if (!request.select || !request.trans[1])
      return EXPECT_IDLE;
    if (request.size != 3'b010 || !mapped(request.addr))
      return EXPECT_ERROR;
    if (!request.write)
      return EXPECT_READ;
    if (request.addr == ADDR_SLOT_CMD) begin
      if (request.wdata[17:16] == OP_RESERVED)
        return EXPECT_ERROR;
      if (cmd_outstanding && (bus_edge <= cmd_write_edge + 1 || !pipe_rst_n))
        return EXPECT_ERROR;
      if (cmd_outstanding)
        return EXPECT_WRITE_OR_ERROR;
    end
    return EXPECT_WRITE;
  endfunction

  function automatic void config_written(longint bus_edge);
    cfg_outstanding = 1'b1;
    cfg_write_edge = bus_edge;
  endfunction

  // Register side effects at the end of a write data phase
  function automatic void write_done(bus_phase_t phase, longint bus_edge);
    bit [11:0] addr;
    bit [31:0] data;
    addr = phase.request.addr;
    data = phase.request.wdata;
    if (addr == ADDR_CTRL) begin
      fabric_enable = data[0];
      config_written(bus_edge);
      enable_written(data[0]);
    end else if (addr == ADDR_SLOT_CMD) begin
      // an accepted command shows that the one before it has finished
      if (cmd_outstanding)
        scoreboard.confirm_commands();
      slot_cmd_value = {14'd0, data[17:16], data[15:8], 1'b0, data[6:0]};
      scoreboard.request_command(slot_op_t'(data[17:16]), int'(data[6:0]), data[15:8]);
      if (trace_pipe)
        $display("pipe %0d: SLOT_CMD op %0d slot %0d pass %0d written", pipe_edge, data[17:16], data[6:0], data[15:8]);
      cmd_outstanding = 1'b1;
      cmd_write_edge = bus_edge;
    end else if (addr >= ADDR_JOB_MASK) begin
      scoreboard.request_mask(int'(addr[5:2]), data);
      if (trace_pipe)
        $display("pipe %0d: JOB_MASK[%0d] = %08h written", pipe_edge, addr[5:2], data);
      config_written(bus_edge);
    end
  endfunction

  function automatic void check_counter(int disp, bit [31:0] value);
    bit [31:0] low;
    bit [31:0] high;
    bit        found;
    real       now;
    now = $realtime;
    low = seen_count[disp];
    high = seen_count[disp];
    found = 1'b0;
    for (int i = 0; i < COUNT_HISTORY; i++) begin
      int index = (count_head - i + COUNT_HISTORY) % COUNT_HISTORY;
      if (count_time[index] < now - COUNTER_WINDOW_NS)
        break;
      if (count_log[index][disp] < low)
        low = count_log[index][disp];
      if (count_log[index][disp] > high)
        high = count_log[index][disp];
    end
    high = high + taken.size();
    if (value >= low && value <= high)
      found = 1'b1;
    if (value == 0 && (!fabric_rst_n || now - fabric_release_ns < COUNTER_WINDOW_NS))
      found = 1'b1;
    if (!found)
      fail($sformatf("counter %0d reads %0d, the pipe counted %0d to %0d in the last %0.0f ns",
                     disp, value, low, high, COUNTER_WINDOW_NS));
  endfunction

  function automatic void check_status(bit [31:0] value, longint address_edge);
    if (value[31:4] != 0)
      fail($sformatf("STATUS reserved bits set: %08h", value));
    if (value[STATUS_RUNNING] && value[STATUS_STOPPED])
      fail("STATUS RUNNING and STOPPED both set");
    if (value[STATUS_CMD_BUSY] && !cmd_outstanding)
      fail("STATUS.CMD_BUSY set with no command started");
    if (cmd_outstanding && !value[STATUS_CMD_BUSY]) begin
      if (address_edge <= cmd_write_edge)
        fail("STATUS.CMD_BUSY low right after a SLOT_CMD write");
      cmd_outstanding = 1'b0;
      scoreboard.confirm_commands();
      if (trace_pipe)
        $display("pipe %0d: command done, %0d outcomes", pipe_edge, scoreboard.open_outcomes());
    end
    if (cfg_outstanding && !value[STATUS_CFG_PENDING] && address_edge > cfg_write_edge) begin
      cfg_outstanding = 1'b0;
      scoreboard.confirm_masks();
    end
  endfunction

  // Check every read against the register model
  function automatic void read_done(bus_phase_t phase, bit [31:0] value);
    bit [11:0] addr;
    addr = phase.request.addr;
    reads_checked++;
    if (addr == ADDR_CTRL) begin
      if (value != {31'd0, fabric_enable})
        fail($sformatf("CTRL reads %08h, expected %08h", value, {31'd0, fabric_enable}));
    end else if (addr == ADDR_STATUS) begin
      check_status(value, phase.address_edge);
    end else if (addr == ADDR_SLOT_CMD) begin
      if (value != slot_cmd_value)
        fail($sformatf("SLOT_CMD reads %08h, expected %08h", value, slot_cmd_value));
    end else if (addr == ADDR_SLOT_BITMAP) begin
      if (!cmd_outstanding && !scoreboard.check_read_bitmap(value))
        fail(scoreboard.reason);
    end else if (addr == ADDR_SLOT_PASS) begin
      if (value[31:8] != 0)
        fail($sformatf("SLOT_PASS reserved bits set: %08h", value));
      if (!cmd_outstanding && !scoreboard.check_read_counter(value[7:0]))
        fail(scoreboard.reason);
    end else if (addr >= ADDR_CNT_PASS && addr <= 12'h02C) begin
      check_counter(int'(addr[3:2]), value);
    end else if (addr >= ADDR_JOB_MASK) begin
      if (value != scoreboard.register_mask[addr[5:2]])
        fail($sformatf("JOB_MASK[%0d] reads %08h, expected %08h", addr[5:2], value,
                       scoreboard.register_mask[addr[5:2]]));
    end
  endfunction

  function automatic void complete(bit error, bit [31:0] rdata);
    bus_response_t response;
    longint bus_edge;
    bus_edge = fabric_edge + 1;
    response.error = error;
    response.rdata = rdata;
    response.waits = data_phase.waits;
    if (error)
      errors_seen++;
    else if (data_phase.request.write)
      write_done(data_phase, bus_edge);
    else
      read_done(data_phase, rdata);
    bus_done[data_phase.request.id] = response;
    data_phase.valid = 1'b0;
  endfunction

  function automatic string bus_text();
    return $sformatf("%s %03h size %0d", data_phase.request.write ? "write" : "read",
                     data_phase.request.addr, data_phase.request.size);
  endfunction

  // One data phase cycle of this slave
  function automatic void check_data_cycle(bit readyout, bit resp, bit [31:0] rdata);
    int grace_waits;
    int command_waits;
    int error_waits;
    bit command;
    grace_waits = data_phase.grace ? FABRIC_GRACE_WAITS : 0;
    // A SLOT_CMD write takes one wait state before OKAY, and a reserved operation
    // one before its ERROR. A write while CMD_BUSY is set gets ERROR at once.
    command = data_phase.request.write && data_phase.request.addr == ADDR_SLOT_CMD;
    command_waits = command ? 1 : 0;
    error_waits = (command && data_phase.request.wdata[17:16] == OP_RESERVED) ? 1 : 0;
    data_phase.cycles++;
    if (data_phase.response == EXPECT_WRITE_OR_ERROR) begin
      if (readyout && !resp)
        data_phase.response = EXPECT_WRITE;
      else if (!readyout && resp)
        data_phase.response = EXPECT_ERROR;
    end
    case (data_phase.response)
      EXPECT_IDLE: begin
        if (!readyout || resp || rdata != 0)
          fail($sformatf("IDLE or BUSY transfer answered with hreadyout %b hresp %b hrdata %08h", readyout, resp, rdata));
        data_phase.valid = 1'b0;
      end
      EXPECT_WRITE, EXPECT_WRITE_OR_ERROR: begin
        if (rdata != 0)
          fail($sformatf("hrdata %08h during a write", rdata));
        if (readyout && !resp) begin
          if (data_phase.waits < command_waits)
            fail($sformatf("%s: completed with no wait state", bus_text()));
          complete(1'b0, 32'd0);
        end else if (!readyout && !resp && data_phase.waits < grace_waits + command_waits)
          data_phase.waits++;
        else
          fail($sformatf("%s: hreadyout %b hresp %b in data cycle %0d, expected OKAY after %0d wait states",
                         bus_text(), readyout, resp, data_phase.cycles, command_waits));
      end
      EXPECT_READ: begin
        if (!readyout && !resp) begin
          if (rdata != 0)
            fail($sformatf("hrdata %08h in a wait state", rdata));
          data_phase.waits++;
          if (data_phase.waits > 1 + grace_waits)
            fail($sformatf("%s: more than one wait state", bus_text()));
        end else if (readyout && !resp) begin
          if (data_phase.waits < 1)
            fail($sformatf("%s: completed with no wait state", bus_text()));
          complete(1'b0, rdata);
        end else begin
          fail($sformatf("%s: hreadyout %b hresp %b in data cycle %0d, expected OKAY after one wait state",
                         bus_text(), readyout, resp, data_phase.cycles));
        end
      end
      EXPECT_ERROR: begin
        if (!data_phase.error_seen) begin
          if (rdata != 0)
            fail($sformatf("hrdata %08h before an ERROR response completes", rdata));
          if (!readyout && resp) begin
            if (data_phase.waits < error_waits)
              fail($sformatf("%s: ERROR response with no wait state", bus_text()));
            data_phase.error_seen = 1'b1;
          end else if (!readyout && !resp && data_phase.waits < grace_waits + error_waits)
            data_phase.waits++;
          else
            fail($sformatf("%s: hreadyout %b hresp %b in data cycle %0d, expected the first ERROR cycle",
                           bus_text(), readyout, resp, data_phase.cycles));
        end else begin
          if (!(readyout && resp))
            fail($sformatf("%s: ERROR response not completed in its second cycle", bus_text()));
          if (data_phase.request.write && rdata != 0)
            fail($sformatf("hrdata %08h during a write", rdata));
          complete(1'b1, 32'd0);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void bus_drive();
    if (bus_advance) begin
      data_phase = address_phase;
      data_phase.cycles = 0;
      data_phase.waits = 0;
      data_phase.error_seen = 1'b0;
      address_phase.valid = 1'b0;
      if (fabric_rst_n && stimulus.bus_requests.size() != 0) begin
        address_phase.valid = 1'b1;
        address_phase.request = stimulus.bus_requests.pop_front();
      end
    end
    if (address_phase.valid) begin
      ahb_hsel = address_phase.request.select;
      ahb_htrans = address_phase.request.trans;
      ahb_hwrite = address_phase.request.write;
      ahb_haddr = address_phase.request.addr;
      ahb_hsize = address_phase.request.size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = stimulus.next() % 2 == 0;
      ahb_haddr = stimulus.next();
      ahb_hsize = 3'b010;
    end
    if (data_phase.valid && data_phase.request.write)
      ahb_hwdata = data_phase.request.wdata;
    else
      ahb_hwdata = stimulus.next();
    data_own = data_phase.valid && data_phase.request.select;
    foreign_ready = !(data_phase.valid && !data_phase.request.select && data_phase.request.trans[1] &&
                      data_phase.cycles < data_phase.request.foreign_waits);
  endfunction

  function automatic void bus_check();
    bit        readyout;
    bit        resp;
    bit [31:0] rdata;
    longint    bus_edge;
    readyout = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    bus_edge = fabric_edge + 1;
    if (trace_bus)
      $display("bus %0d: address %b %03h %s, data %b %03h, hreadyout %b hresp %b hrdata %08h",
               bus_edge, address_phase.valid, address_phase.request.addr, address_phase.request.write ? "w" : "r",
               data_phase.valid, data_phase.request.addr, readyout, resp, rdata);

    if (!fabric_rst_n) begin
      if (fabric_edge > fabric_reset_edge && (!readyout || resp || rdata != 0))
        fail($sformatf("in fabric reset: hreadyout %b hresp %b hrdata %08h", readyout, resp, rdata));
      bus_advance = 1'b1;
      return;
    end

    if (data_phase.valid && data_phase.request.select) begin
      check_data_cycle(readyout, resp, rdata);
      bus_advance = readyout;
    end else begin
      if (!readyout || resp || rdata != 0)
        fail($sformatf("no transfer in data phase, but hreadyout %b hresp %b hrdata %08h", readyout, resp, rdata));
      if (data_phase.valid && !data_phase.request.select) begin
        data_phase.cycles++;
        bus_advance = foreign_ready;
        if (foreign_ready) begin
          bus_response_t response;
          response.error = 1'b0;
          response.rdata = 32'd0;
          response.waits = data_phase.cycles - 1;
          bus_done[data_phase.request.id] = response;
          data_phase.valid = 1'b0;
        end
      end else begin
        bus_advance = 1'b1;
      end
    end

    // the address phase is sampled at the end of this cycle
    if (bus_advance && address_phase.valid) begin
      address_phase.address_edge = bus_edge;
      address_phase.grace = (bus_edge - fabric_release_edge) <= FABRIC_GRACE_EDGES;
      address_phase.response = classify(address_phase.request, bus_edge);
    end
  endfunction

  always @(negedge fabric_clk)
    if (fabric_started) begin
      bus_drive();
      #0.25ns;
      bus_check();
    end

  task automatic bus_wait(int id, output bus_response_t response);
    longint start;
    start = fabric_edge;
    while (!bus_done.exists(id)) begin
      @(posedge fabric_clk);
      if (fabric_edge - start > 2000)
        fail("AHB transfer never completed");
    end
    response = bus_done[id];
    bus_done.delete(id);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, output bit error);
    bus_response_t response;
    bus_wait(stimulus.bus_post(1'b1, addr, data), response);
    error = response.error;
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, output bit error);
    bus_response_t response;
    bus_wait(stimulus.bus_post(1'b0, addr), response);
    data = response.rdata;
    error = response.error;
  endtask

  task automatic write_ok(bit [11:0] addr, bit [31:0] data);
    bit error;
    reg_write(addr, data, error);
    if (error)
      fail($sformatf("write of %08h to %03h answered ERROR", data, addr));
  endtask

  task automatic read_ok(bit [11:0] addr, output bit [31:0] data);
    bit error;
    reg_read(addr, data, error);
    if (error)
      fail($sformatf("read of %03h answered ERROR", addr));
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Poll STATUS until the last slot command has executed. A read takes two
  // cycles, so the default allows about 60 fabric cycles.
  task automatic wait_command_done(int limit = 30);
    bit [31:0] status;
    int polls;
    polls = 0;
    while (cmd_outstanding) begin
      read_ok(ADDR_STATUS, status);
      if (++polls > limit)
        fail("STATUS.CMD_BUSY stayed set");
    end
  endtask

  // Poll STATUS until every configuration write has reached the pipe
  task automatic wait_config_done(int limit = 400);
    bit [31:0] status;
    int polls;
    polls = 0;
    while (cfg_outstanding) begin
      read_ok(ADDR_STATUS, status);
      if (++polls > limit)
        fail("STATUS.CFG_PENDING stayed set");
    end
  endtask

  task automatic slot_command(slot_op_t op, int slot, int pass = 0);
    write_ok(ADDR_SLOT_CMD, {14'd0, op, pass[7:0], 1'b0, slot[6:0]});
    wait_command_done();
  endtask

  task automatic slot_read(int slot, output bit [31:0] bitmap, output bit [7:0] counter);
    bit [31:0] value;
    slot_command(OP_READ, slot);
    read_ok(ADDR_SLOT_BITMAP, bitmap);
    read_ok(ADDR_SLOT_PASS, value);
    counter = value[7:0];
  endtask

  // Read a slot and compare it with the test's own expectation as well
  task automatic expect_slot(int slot, bit [31:0] bitmap, bit [7:0] counter);
    bit [31:0] seen_bitmap;
    bit [7:0]  seen_counter;
    slot_read(slot, seen_bitmap, seen_counter);
    if (seen_bitmap != bitmap || seen_counter != counter)
      fail($sformatf("slot %0d reads bitmap %08h pass %0d, expected %08h pass %0d",
                     slot, seen_bitmap, seen_counter, bitmap, counter));
  endtask

  task automatic set_mask(int job, bit [31:0] value);
    write_ok(ADDR_JOB_MASK + 12'(4 * job), value);
  endtask

  task automatic set_enable(bit value);
    write_ok(ADDR_CTRL, {31'd0, value});
  endtask

  task automatic enable_engine();
    set_enable(1'b1);
    wait_config_done();
    wait_ready(1'b1);
  endtask

  task automatic disable_engine();
    longint start;
    set_enable(1'b0);
    wait_ready(1'b0);
    start = pipe_edge;
    while (taken.size() != 0) begin
      @(negedge pipe_clk);
      if (pipe_edge - start > 100)
        fail("passes taken before the disable did not drain");
    end
  endtask

  // Counters read back exactly once the copies have been refreshed
  task automatic check_counters_settled();
    bit [31:0] value;
    wait_traffic_done();
    fabric_cycles(80);
    for (int d = 0; d < 4; d++) begin
      read_ok(ADDR_CNT_PASS + 12'(4 * d), value);
      if (value != seen_count[d])
        fail($sformatf("counter %0d reads %0d, %0d dispositions seen", d, value, seen_count[d]));
    end
  endtask

  // RUNNING and STOPPED in a steady state
  task automatic check_run_state(bit running, bit stopped);
    bit [31:0] status;
    fabric_cycles(80);
    read_ok(ADDR_STATUS, status);
    if (status[STATUS_RUNNING] != running || status[STATUS_STOPPED] != stopped)
      fail($sformatf("STATUS reads RUNNING %b STOPPED %b, expected %b %b",
                     status[STATUS_RUNNING], status[STATUS_STOPPED], running, stopped));
  endtask

  // Read a register and require an exact value
  task automatic expect_register(bit [11:0] addr, bit [31:0] value);
    bit [31:0] seen;
    read_ok(addr, seen);
    if (seen != value)
      fail($sformatf("register %03h reads %08h, expected %08h", addr, seen, value));
  endtask

  // Check how a queued transfer was answered
  task automatic expect_response(int id, bit error, bit check_data = 1'b0, bit [31:0] rdata = 0);
    bus_response_t response;
    bus_wait(id, response);
    if (response.error != error)
      fail($sformatf("transfer %0d answered %s, expected %s", id, response.error ? "ERROR" : "OKAY",
                     error ? "ERROR" : "OKAY"));
    if (check_data && response.rdata != rdata)
      fail($sformatf("transfer %0d read %08h, expected %08h", id, response.rdata, rdata));
  endtask

  task automatic wait_bus_idle();
    while (stimulus.bus_requests.size() != 0 || address_phase.valid || data_phase.valid)
      @(posedge fabric_clk);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic assert_pipe_reset();
    @(negedge pipe_clk);
    #0.05ns;
    pipe_rst_n = 1'b0;
    if (trace_pipe)
      $display("pipe %0d: pipe reset asserted", pipe_edge);
    taken.delete();
    scoreboard.pipe_reset();
    foreach (seen_count[d])
      seen_count[d] = '0;
    ready_mode = READY_LOW;
  endtask

  task automatic release_pipe_reset();
    @(negedge pipe_clk);
    #0.1ns;
    pipe_rst_n = 1'b1;
    pipe_enable = fabric_enable;
    if (fabric_enable)
      set_ready_mode(READY_RISING, 2000);
    else
      ready_mode = READY_LOW;
  endtask

  task automatic pipe_reset_pulse(int cycles);
    assert_pipe_reset();
    pipe_cycles(cycles);
    release_pipe_reset();
  endtask

  // The bus must be idle; only what crossed already survives. Called right
  // at a fabric edge, it asserts the reset in that cycle.
  task automatic assert_fabric_reset(bit next_edge = 1'b1);
    if (next_edge)
      @(posedge fabric_clk);
    #0.3ns;
    fabric_rst_n = 1'b0;
    fabric_reset_edge = fabric_edge;
    fabric_enable = 1'b0;
    slot_cmd_value = '0;
    cmd_outstanding = 1'b0;
    cfg_outstanding = 1'b0;
    scoreboard.fabric_reset();
  endtask

  task automatic release_fabric_reset();
    @(posedge fabric_clk);
    #0.3ns;
    fabric_rst_n = 1'b1;
    fabric_release_edge = fabric_edge;
    fabric_release_ns = $realtime;
  endtask

  // Reset the register side for three cycles with the bus idle. A transfer
  // posted on return is sampled while the register logic is still in reset.
  task automatic fabric_reset_pulse();
    wait_bus_idle();
    fabric_cycles(2);
    assert_fabric_reset();
    fabric_cycles(3);
    release_fabric_reset();
  endtask

  // ---------------------------------------------------------------------
  // Start-up

  task automatic start_up();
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
    data_own = 1'b0;
    foreign_ready = 1'b1;
    fabric_reset_edge = 0;
    fabric_release_edge = -100;
    fabric_release_ns = 0.0;

    // hold both resets long enough to clear the table
    repeat (4) @(posedge pipe_clk);
    pipe_started = 1'b1;
    repeat (2) @(posedge fabric_clk);
    fabric_started = 1'b1;
    pipe_cycles(40);
    release_fabric_reset();
    fabric_cycles(3);
    release_pipe_reset();
    fabric_cycles(10);
  endtask

  // ---------------------------------------------------------------------
  // Test: sustained workload

  int pair_job [64];
  int pair_pass [64];
  int pair_order [64][32];
  int pair_size [64];
  int pair_position [64];
  int pair_half [64];
  int job_members [16][32];
  int job_size [16];
  longint plan_absorbs;
  longint plan_results;

  function automatic void set_job_members(int job, bit [31:0] mask);
    job_size[job] = 0;
    for (int w = 0; w < 32; w++)
      if (mask[w])
        job_members[job][job_size[job]++] = w;
  endfunction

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

  // Offer the next half packet of a pair; the last worker of a round gets RESULT
  function automatic void packet_half(int pair);
    int  worker;
    bit  last;
    worker = pair_order[pair][pair_position[pair]];
    last = (pair_position[pair] == pair_size[pair] - 1);
    stimulus.offer(pair_job[pair], 2 * pair + pair_half[pair], worker, pair_pass[pair] % 256, 0,
          last ? int'(DISP_RESULT) : int'(DISP_ABSORB));
    if (last)
      plan_results++;
    else
      plan_absorbs++;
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
  endfunction

  task automatic test_workload();
    bit [31:0] masks [16];
    int sizes [16] = '{32, 31, 30, 24, 17, 16, 12, 9, 8, 7, 5, 4, 3, 2, 2, 1};
    int phases [3] = '{64, 2, 1};
    int lengths [3] = '{6000, 2000, 1000};
    real throughput;
    bit [31:0] value;

    // job masks of several sizes over 32 workers
    for (int j = 0; j < 16; j++) begin
      bit [31:0] mask = '0;
      int placed = 0;
      while (placed < sizes[j]) begin
        int w = stimulus.range(0, 31);
        if (!mask[w]) begin
          mask[w] = 1'b1;
          placed++;
        end
      end
      masks[j] = mask;
      set_mask(j, mask);
      set_job_members(j, mask);
    end
    wait_config_done();
    slot_command(OP_CLEAR_ALL, 0);
    enable_engine();

    // four slot pairs for each job, rounds starting at pass 0
    for (int p = 0; p < 64; p++) begin
      pair_job[p] = p % 16;
      pair_pass[p] = 0;
      shuffle_round(p);
    end

    // queue every pass, so that one is offered in every cycle
    note("queueing 9000 passes over 64, 2 and 1 slot pairs");
    for (int phase = 0; phase < 3; phase++)
      for (int i = 0; i < lengths[phase]; i++) begin
        int pair = (phases[phase] == 64) ? stimulus.range(0, 63) : 8 * stimulus.range(0, phases[phase] - 1);
        packet_half(pair);
      end
    measuring = 1'b1;
    wait_traffic_done();
    measuring = 1'b0;

    throughput = real'(measured_takes) * real'(SLICE_BITS) / (measure_last_ns - measure_first_ns + pipe_period_ns);
    note($sformatf("%0d passes taken in %0.1f ns", measured_takes, measure_last_ns - measure_first_ns + pipe_period_ns));
    if (measured_takes != 9000)
      fail($sformatf("%0d passes measured", measured_takes));

    // every packet took exactly its two passes
    check_counters_settled();
    read_ok(ADDR_CNT_PASS + 12'h4, value);
    if (value != 0)
      fail($sformatf("%0d LOOPBACK dispositions with every worker keeping pace", value));
    if (seen_count[DISP_ABSORB] != plan_absorbs || seen_count[DISP_RESULT] != plan_results || seen_count[DISP_PASS] != 0)
      fail("disposition counts differ from the plan");
    check_run_state(1'b1, 1'b0);

    $display("FIGURE throughput_gbps %0.1f", throughput);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ---------------------------------------------------------------------
  // Test: passes to one slot at distances 1 to 4

  int slot_worker [128];
  int slot_pass [128];

  // Next pass of a slot whose rounds go through workers 0 to size-1
  function automatic void round_pass(int job, int slot, int size, int gap);
    bit last;
    last = (slot_worker[slot] == size - 1);
    stimulus.offer(job, slot, slot_worker[slot], slot_pass[slot] % 256, gap, last ? int'(DISP_RESULT) : int'(DISP_ABSORB));
    slot_worker[slot]++;
    if (last) begin
      slot_worker[slot] = 0;
      slot_pass[slot]++;
    end
  endfunction

  task automatic test_forward();
    int filler;
    for (int j = 1; j <= 4; j++) begin
      set_mask(j, (32'd1 << j) - 1);
      set_job_members(j, (32'd1 << j) - 1);
    end
    set_mask(5, 32'd1);
    wait_config_done();
    enable_engine();
    foreach (slot_worker[s]) begin
      slot_worker[s] = 0;
      slot_pass[s] = 0;
    end

    // every combination of three distances, for rounds of 1 to 4 passes
    filler = 0;
    for (int size = 1; size <= 4; size++) begin
      note($sformatf("distances 1 to 4, rounds of %0d", size));
      for (int combo = 0; combo < 64; combo++) begin
        int distance [5];
        int slot;
        distance[0] = combo % 4 + 1;
        distance[1] = (combo / 4) % 4 + 1;
        distance[2] = (combo / 16) % 4 + 1;
        distance[3] = stimulus.range(1, 4);
        distance[4] = stimulus.range(1, 4);
        slot = 16 * size + combo % 8;
        round_pass(size, slot, size, 2);
        for (int k = 0; k < 5; k++) begin
          if (combo % 2 == 0) begin
            round_pass(size, slot, size, distance[k] - 1);
          end else begin
            for (int f = 0; f < distance[k] - 1; f++) begin
              round_pass(5, 120 + filler % 4, 1, 0);
              filler++;
            end
            round_pass(size, slot, size, 0);
          end
        end
      end
      wait_traffic_done();
    end

    // random workers around the current round at short distances
    note("random passes to two slots at distances 1 to 4");
    for (int i = 0; i < 1500; i++) begin
      int slot = 100 + stimulus.range(0, 1);
      int ahead = stimulus.range(-1, 2) > 0 ? stimulus.range(0, 1) : stimulus.range(-1, 0);
      wait_offers_below(2);
      stimulus.offer(4, slot, stimulus.range(0, 4), int'(model_counter(slot)) + ahead, stimulus.range(0, 3));
    end
    wait_traffic_done();
    check_counters_settled();
  endtask

  // ---------------------------------------------------------------------
  // Test: the six rules and their order

  task automatic test_rules();
    slice_t a;
    slice_t b;
    slice_t c;
    slice_t total;
    set_mask(0, 32'd0);
    set_mask(1, 32'h0000_0007);
    set_mask(2, 32'h0000_0018);
    set_mask(3, 32'h0000_0020);
    set_mask(4, 32'h0000_0009);
    set_mask(15, 32'h8000_0001);
    wait_config_done();
    enable_engine();

    note("rule 1: empty mask and worker outside the mask");
    stimulus.offer(0, 10, 0, 0, 0, DISP_PASS);
    stimulus.offer(0, 10, 0, 5, 0, DISP_PASS);
    stimulus.offer(0, 10, 0, 127, 0, DISP_PASS);
    stimulus.offer(0, 10, 31, 200, 0, DISP_PASS);
    stimulus.offer(1, 11, 7, 0, 0, DISP_PASS);
    stimulus.offer(1, 11, 7, 3, 0, DISP_PASS);
    stimulus.offer(1, 11, 31, 0, 1, DISP_PASS);
    wait_traffic_done();
    expect_slot(10, 0, 0);

    note("rules 2 to 6 on one slot");
    stimulus.offer(1, 20, 0, 0, 0, DISP_ABSORB);
    stimulus.offer(1, 20, 0, 0, 0, DISP_PASS);
    stimulus.offer(1, 20, 1, 1, 0, DISP_LOOPBACK);
    stimulus.offer(1, 20, 1, 127, 0, DISP_LOOPBACK);
    stimulus.offer(1, 20, 1, 128, 0, DISP_PASS);
    stimulus.offer(1, 20, 1, 255, 0, DISP_PASS);
    stimulus.offer(1, 20, 1, 0, 0, DISP_ABSORB);
    stimulus.offer(1, 20, 1, 0, 3, DISP_PASS);
    wait_traffic_done();
    expect_slot(20, 32'h3, 0);
    stimulus.offer(1, 20, 2, 0, 0, DISP_RESULT);
    stimulus.offer(1, 20, 0, 0, 0, DISP_PASS);
    stimulus.offer(1, 20, 2, 0, 1, DISP_PASS);
    stimulus.offer(1, 20, 0, 1, 0, DISP_ABSORB);
    wait_traffic_done();
    expect_slot(20, 32'h1, 1);

    note("sums of a round, checked by the test");
    a = stimulus.slice();
    b = stimulus.slice();
    c = stimulus.slice();
    total = '0;
    for (int e = 0; e < ELEMENTS; e++)
      total[32*e +: 32] = ina_ref::add_saturate(ina_ref::add_saturate(int'(a[32*e +: 32]), int'(b[32*e +: 32])),
                                                int'(c[32*e +: 32]));
    stimulus.offer_slice(1, 21, 2, 0, a, DISP_ABSORB);
    stimulus.offer_slice(1, 21, 0, 0, b, DISP_ABSORB);
    stimulus.offer_slice(1, 21, 1, 0, c, DISP_RESULT, 0, 1'b1, total);
    stimulus.offer_slice(1, 21, 1, 1, a, DISP_ABSORB);
    stimulus.offer_slice(1, 21, 0, 1, b, DISP_ABSORB);
    stimulus.offer_slice(1, 21, 2, 1, c, DISP_RESULT, 0, 1'b1, total);
    wait_traffic_done();

    note("1 KB packet back to back to one slot by one worker");
    stimulus.offer(1, 30, 0, 0, 0, DISP_ABSORB);
    stimulus.offer(1, 30, 0, 1, 0, DISP_LOOPBACK);
    stimulus.offer(1, 30, 1, 0, 0, DISP_ABSORB);
    stimulus.offer(1, 30, 1, 1, 0, DISP_LOOPBACK);
    stimulus.offer(1, 30, 2, 0, 0, DISP_RESULT);
    stimulus.offer(1, 30, 2, 1, 0, DISP_ABSORB);
    stimulus.offer(1, 30, 0, 1, 0, DISP_ABSORB);
    stimulus.offer(1, 30, 1, 1, 0, DISP_RESULT);
    wait_traffic_done();
    expect_slot(30, 0, 2);

    note("empty mask with a pass ahead, then the same pass with a mask");
    stimulus.offer(0, 31, 0, 1, 0, DISP_PASS);
    stimulus.offer(0, 31, 0, 100, 0, DISP_PASS);
    stimulus.offer(1, 31, 0, 1, 0, DISP_LOOPBACK);
    wait_traffic_done();

    note("behind by 1 and 128, ahead by 1 and 127 around a wrapped counter");
    slot_command(OP_CLEAR, 40, 200);
    stimulus.offer(1, 40, 0, 200, 0, DISP_ABSORB);
    stimulus.offer(1, 40, 1, 72, 0, DISP_PASS);
    stimulus.offer(1, 40, 1, 71, 0, DISP_LOOPBACK);
    stimulus.offer(1, 40, 1, 199, 0, DISP_PASS);
    stimulus.offer(1, 40, 1, 201, 0, DISP_LOOPBACK);
    stimulus.offer(1, 40, 1, 73, 0, DISP_PASS);
    stimulus.offer(1, 40, 1, 71, 2, DISP_LOOPBACK);
    wait_traffic_done();
    expect_slot(40, 32'h1, 200);
    slot_command(OP_CLEAR, 41, 0);
    stimulus.offer(1, 41, 0, 128, 0, DISP_PASS);
    stimulus.offer(1, 41, 0, 127, 0, DISP_LOOPBACK);
    stimulus.offer(1, 41, 0, 255, 0, DISP_PASS);
    stimulus.offer(1, 41, 0, 1, 0, DISP_LOOPBACK);
    wait_traffic_done();
    expect_slot(41, 0, 0);

    note("single-worker job and the edge slots and workers");
    stimulus.offer(3, 0, 5, 0, 0, DISP_RESULT);
    stimulus.offer(3, 0, 5, 1, 0, DISP_RESULT);
    stimulus.offer(3, 0, 5, 1, 0, DISP_PASS);
    stimulus.offer(15, 127, 31, 0, 0, DISP_ABSORB);
    stimulus.offer(15, 127, 31, 0, 0, DISP_PASS);
    stimulus.offer(15, 127, 0, 0, 0, DISP_RESULT);
    stimulus.offer(15, 127, 30, 1, 0, DISP_PASS);
    wait_traffic_done();
    expect_slot(0, 0, 2);
    expect_slot(127, 0, 1);

    note("two jobs sharing one slot, then the clear that recovers it");
    stimulus.offer(1, 50, 0, 0, 0, DISP_ABSORB);
    stimulus.offer(2, 50, 3, 0, 0, DISP_ABSORB);
    stimulus.offer(2, 50, 4, 0, 0, DISP_ABSORB);
    stimulus.offer(1, 50, 1, 0, 0, DISP_ABSORB);
    stimulus.offer(1, 50, 2, 0, 0, DISP_ABSORB);
    stimulus.offer(1, 50, 0, 1, 0, DISP_LOOPBACK);
    stimulus.offer(2, 50, 3, 0, 0, DISP_PASS);
    stimulus.offer(2, 50, 4, 1, 0, DISP_LOOPBACK);
    wait_traffic_done();
    expect_slot(50, 32'h1F, 0);
    slot_command(OP_CLEAR, 50, 0);
    a = stimulus.slice();
    b = stimulus.slice();
    total = '0;
    for (int e = 0; e < ELEMENTS; e++)
      total[32*e +: 32] = ina_ref::add_saturate(int'(a[32*e +: 32]), int'(b[32*e +: 32]));
    stimulus.offer_slice(2, 50, 3, 0, a, DISP_ABSORB);
    stimulus.offer_slice(2, 50, 4, 0, b, DISP_RESULT, 0, 1'b1, total);
    wait_traffic_done();
    expect_slot(50, 0, 1);

    note("two jobs on one slot finishing a round by chance");
    stimulus.offer(1, 51, 0, 0, 0, DISP_ABSORB);
    stimulus.offer(4, 51, 3, 0, 0, DISP_RESULT);
    stimulus.offer(1, 51, 1, 0, 0, DISP_PASS);
    stimulus.offer(1, 51, 1, 1, 0, DISP_ABSORB);
    wait_traffic_done();
    expect_slot(51, 32'h2, 1);

    check_counters_settled();
  endtask

  // ---------------------------------------------------------------------
  // Test: saturation and the pass counter wrap

  task automatic test_saturate();
    int first [12] = '{32'h7fffffff, 32'h80000000, 32'h7fffffff, 32'h80000000, 32'h7fffffff, 32'h40000000,
                       32'h3fffffff, 32'hc0000000, 32'hbfffffff, 32'h7fffffff, 32'hffffffff, 32'h80000001};
    int second [12] = '{32'h00000001, 32'hffffffff, 32'h00000000, 32'h00000000, 32'h80000000, 32'h40000000,
                        32'h40000000, 32'hc0000000, 32'hc0000000, 32'h7fffffff, 32'h7fffffff, 32'hfffffffe};
    int third [12] = '{32'hffffffff, 32'h00000001, 32'hffffffff, 32'h00000001, 32'h00000000, 32'h00000000,
                       32'h00000001, 32'h00000000, 32'h00000001, 32'h80000000, 32'h00000001, 32'h00000001};
    int sum2 [12] = '{32'h7fffffff, 32'h80000000, 32'h7fffffff, 32'h80000000, 32'hffffffff, 32'h7fffffff,
                      32'h7fffffff, 32'h80000000, 32'h80000000, 32'h7fffffff, 32'h7ffffffe, 32'h80000000};
    int sum3 [12] = '{32'h7ffffffe, 32'h80000001, 32'h7ffffffe, 32'h80000001, 32'hffffffff, 32'h7fffffff,
                      32'h7fffffff, 32'h80000000, 32'h80000001, 32'hffffffff, 32'h7fffffff, 32'h80000001};
    slice_t a;
    slice_t b;
    slice_t c;
    slice_t two;
    slice_t three;
    set_mask(6, 32'h3);
    set_mask(7, 32'h7);
    set_mask(8, 32'h1);
    set_mask(9, 32'hFFFF_FFFF);
    wait_config_done();
    enable_engine();

    // sums at and beyond both limits, worked out by hand
    note("sums at and beyond the INT32 limits");
    a = '0;
    b = '0;
    c = '0;
    two = '0;
    three = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      int k = e % 12;
      a[32*e +: 32] = first[k];
      b[32*e +: 32] = second[k];
      c[32*e +: 32] = third[k];
      two[32*e +: 32] = sum2[k];
      three[32*e +: 32] = sum3[k];
    end
    for (int distance = 0; distance < 4; distance++) begin
      stimulus.offer_slice(6, 60 + distance, 0, 0, a, DISP_ABSORB, 3);
      stimulus.offer_slice(6, 60 + distance, 1, 0, b, DISP_RESULT, distance, 1'b1, two);
      stimulus.offer_slice(7, 70 + distance, 2, 0, a, DISP_ABSORB, 3);
      stimulus.offer_slice(7, 70 + distance, 0, 0, b, DISP_ABSORB, distance);
      stimulus.offer_slice(7, 70 + distance, 1, 0, c, DISP_RESULT, distance, 1'b1, three);
    end
    wait_traffic_done();

    // random values near both limits, all 32 workers
    note("rounds of 32 workers near the limits");
    for (int round = 0; round < 6; round++)
      for (int w = 0; w < 32; w++) begin
        slice_t slice;
        for (int e = 0; e < ELEMENTS; e++) begin
          int pick = stimulus.range(0, 3);
          slice[32*e +: 32] = pick == 0 ? 32'h7fffffff - stimulus.range(0, 3) :
                              pick == 1 ? 32'h80000000 + stimulus.range(0, 3) :
                              pick == 2 ? stimulus.next() : 32'h40000000 + stimulus.range(-4, 4);
        end
        stimulus.offer_slice(9, 80 + round % 2, w, round / 2, slice, w == 31 ? int'(DISP_RESULT) : int'(DISP_ABSORB));
      end
    wait_traffic_done();

    // the pass counter wraps from 255 to 0
    note("pass counter wrap");
    slot_command(OP_CLEAR, 90, 254);
    stimulus.offer(6, 90, 0, 254, 0, DISP_ABSORB);
    stimulus.offer(6, 90, 1, 254, 0, DISP_RESULT);
    stimulus.offer(6, 90, 1, 255, 0, DISP_ABSORB);
    stimulus.offer(6, 90, 0, 255, 0, DISP_RESULT);
    stimulus.offer(6, 90, 0, 0, 0, DISP_ABSORB);
    stimulus.offer(6, 90, 1, 255, 0, DISP_PASS);
    stimulus.offer(6, 90, 1, 0, 0, DISP_RESULT);
    stimulus.offer(6, 90, 0, 0, 0, DISP_PASS);
    stimulus.offer(6, 90, 0, 1, 0, DISP_ABSORB);
    wait_traffic_done();
    expect_slot(90, 32'h1, 1);

    // 300 rounds back to back on one slot
    for (int i = 0; i < 300; i++)
      stimulus.offer(8, 91, 0, i % 256, 0, DISP_RESULT);
    wait_traffic_done();
    expect_slot(91, 0, 300 % 256);

    check_counters_settled();
  endtask

  // ---------------------------------------------------------------------
  // Test: registers and the AHB-Lite slave

  task automatic expect_error(bit write, bit [11:0] addr, bit [2:0] size = 3'b010, bit [31:0] data = 0);
    bus_response_t response;
    bus_wait(stimulus.bus_post(write, addr, data, size), response);
    if (!response.error)
      fail($sformatf("%s of %03h size %0d was not answered ERROR", write ? "write" : "read", addr, size));
  endtask

  task automatic test_regs();
    bit [31:0] value;
    bit [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h8000_0001, 32'h0001_0000};
    bit [11:0] unmapped [14] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h038, 12'h03C,
                                 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'h840, 12'hFFC};
    bit [11:0] read_only [7] = '{ADDR_STATUS, ADDR_SLOT_BITMAP, ADDR_SLOT_PASS, 12'h020, 12'h024, 12'h028, 12'h02C};
    bus_response_t response;
    int id [$];
    bit error;

    // reset values
    note("reset values");
    read_ok(ADDR_CTRL, value);
    read_ok(ADDR_SLOT_CMD, value);
    read_ok(ADDR_SLOT_BITMAP, value);
    read_ok(ADDR_SLOT_PASS, value);
    for (int d = 0; d < 4; d++)
      read_ok(ADDR_CNT_PASS + 12'(4 * d), value);
    for (int j = 0; j < 16; j++)
      read_ok(ADDR_JOB_MASK + 12'(4 * j), value);
    read_ok(ADDR_STATUS, value);
    if (value[STATUS_RUNNING] || value[STATUS_CMD_BUSY])
      fail($sformatf("STATUS reads %08h after reset", value));
    check_run_state(1'b0, 1'b1);

    // every read-write register, with reserved bits
    note("read-write registers");
    foreach (patterns[p]) begin
      for (int j = 0; j < 16; j++)
        set_mask(j, patterns[p] ^ (32'h1 << j));
      for (int j = 0; j < 16; j++)
        read_ok(ADDR_JOB_MASK + 12'(4 * j), value);
    end
    wait_config_done();
    write_ok(ADDR_CTRL, 32'hFFFF_FFFE);
    read_ok(ADDR_CTRL, value);
    write_ok(ADDR_SLOT_CMD, 32'hFFFC_7F80);
    read_ok(ADDR_SLOT_CMD, value);
    wait_command_done();

    // a burst of configuration writes leaves CFG_PENDING visible
    note("CFG_PENDING and CMD_BUSY");
    for (int j = 0; j < 16; j++)
      void'(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'(4 * j), 32'h1111_1111 * (j % 4 + 1)));
    void'(stimulus.bus_post(1'b1, ADDR_CTRL, 32'h0));
    bus_wait(stimulus.bus_post(1'b0, ADDR_STATUS), response);
    if (!response.rdata[STATUS_CFG_PENDING])
      fail("CFG_PENDING low right after 17 configuration writes");
    wait_config_done();
    for (int j = 0; j < 16; j++)
      read_ok(ADDR_JOB_MASK + 12'(4 * j), value);

    // a command is busy right after its write; a second write gets ERROR
    void'(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, OP_CLEAR, 8'd9, 1'b0, 7'd3}));
    bus_wait(stimulus.bus_post(1'b0, ADDR_STATUS), response);
    if (!response.rdata[STATUS_CMD_BUSY])
      fail("CMD_BUSY low right after a SLOT_CMD write");
    wait_command_done();
    void'(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, OP_CLEAR, 8'd10, 1'b0, 7'd4}));
    bus_wait(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, OP_CLEAR, 8'd99, 1'b0, 7'd5}), response);
    if (!response.error)
      fail("SLOT_CMD written back to back while busy was not answered ERROR");
    read_ok(ADDR_SLOT_CMD, value);
    wait_command_done();
    write_ok(ADDR_SLOT_CMD, {14'd0, OP_READ, 8'd0, 1'b0, 7'd6});
    reg_write(ADDR_SLOT_CMD, {14'd0, OP_CLEAR_ALL, 8'd0, 1'b0, 7'd0}, error);
    if (!error)
      fail("SLOT_CMD written one cycle after a command was not answered ERROR");
    wait_command_done();
    expect_slot(3, 0, 9);
    expect_slot(4, 0, 10);
    expect_slot(5, 0, 0);

    // ERROR responses
    note("ERROR responses");
    foreach (unmapped[u]) begin
      expect_error(1'b0, unmapped[u]);
      expect_error(1'b1, unmapped[u], 3'b010, 32'hFFFF_FFFF);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b1, ADDR_CTRL, size, 32'h1);
        expect_error(1'b0, ADDR_JOB_MASK, size);
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, ADDR_CTRL + 12'(offset), 3'b010, 32'h1);
      expect_error(1'b0, ADDR_JOB_MASK + 12'(offset));
      expect_error(1'b1, ADDR_SLOT_CMD + 12'(offset), 3'b010, {14'd0, OP_CLEAR_ALL, 16'd0});
    end
    expect_error(1'b1, ADDR_SLOT_CMD, 3'b010, {14'd0, OP_RESERVED, 8'd1, 1'b0, 7'd3});
    read_ok(ADDR_STATUS, value);
    if (value[STATUS_CMD_BUSY])
      fail("a reserved SLOT_CMD operation started a command");
    read_ok(ADDR_CTRL, value);
    read_ok(ADDR_SLOT_CMD, value);
    for (int j = 0; j < 16; j++)
      read_ok(ADDR_JOB_MASK + 12'(4 * j), value);
    expect_slot(3, 0, 9);

    // writes to read-only registers change nothing
    note("read-only registers");
    foreach (read_only[r])
      write_ok(read_only[r], 32'hFFFF_FFFF);
    read_ok(ADDR_SLOT_BITMAP, value);
    read_ok(ADDR_SLOT_PASS, value);
    for (int d = 0; d < 4; d++)
      read_ok(ADDR_CNT_PASS + 12'(4 * d), value);

    // IDLE and BUSY transfers, other slaves and pipelined transfers
    note("IDLE, BUSY, other slaves, bursts and pipelining");
    void'(stimulus.bus_post(1'b1, ADDR_CTRL, 32'h1, 3'b010, HTRANS_IDLE));
    void'(stimulus.bus_post(1'b1, ADDR_CTRL, 32'h1, 3'b010, HTRANS_BUSY));
    void'(stimulus.bus_post(1'b1, ADDR_JOB_MASK, 32'h1, 3'b010, HTRANS_NONSEQ, 1'b0, 3));
    void'(stimulus.bus_post(1'b1, ADDR_CTRL, 32'h1, 3'b010, HTRANS_NONSEQ, 1'b0, 0));
    void'(stimulus.bus_post(1'b0, ADDR_CTRL, 32'h0, 3'b010, HTRANS_NONSEQ, 1'b0, 2));
    bus_wait(stimulus.bus_post(1'b0, ADDR_CTRL), response);
    if (response.rdata != 0)
      fail("a transfer that was not a NONSEQ or SEQ to this slave changed CTRL");
    id.delete();
    id.push_back(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'h8, 32'h0BAD_F00D));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h8));
    id.push_back(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'hC, 32'h1234_5678, 3'b010, HTRANS_NONSEQ));
    id.push_back(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'h10, 32'h8765_4321, 3'b010, HTRANS_SEQ));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'hC, 0, 3'b010, HTRANS_NONSEQ));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h10, 0, 3'b010, HTRANS_SEQ));
    id.push_back(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'h14, 32'h0000_00FF, 3'b010, HTRANS_NONSEQ, 1'b0, 4));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h14));
    id.push_back(stimulus.bus_post(1'b0, 12'h030));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h8));
    id.push_back(stimulus.bus_post(1'b1, 12'h031, 32'h1));
    id.push_back(stimulus.bus_post(1'b1, ADDR_CTRL, 32'h1));
    id.push_back(stimulus.bus_post(1'b0, ADDR_CTRL));
    foreach (id[i])
      bus_wait(id[i], response);
    if (response.rdata != 32'h1)
      fail("pipelined read after write did not return the new CTRL");
    wait_config_done();
    wait_ready(1'b1);

    pipelined_wait_states();

    // every bit of every pipe mask: a pass ahead loops back only for a member
    note("pipe copy of every mask bit");
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int j = 0; j < 16; j++)
        set_mask(j, (pattern == 0 ? 32'hA5C3_0F69 : 32'h5A3C_F096) ^ {8{j[3:0]}});
      wait_config_done();
      for (int j = 0; j < 16; j++)
        for (int w = 0; w < 32; w++)
          stimulus.offer(j, 96 + j, w, 1, 0,
                         scoreboard.register_mask[j][w] ? int'(DISP_LOOPBACK) : int'(DISP_PASS));
      wait_traffic_done();
    end

    // slot commands on a table with traffic in it
    note("slot READ, CLEAR and CLEAR_ALL");
    for (int j = 0; j < 16; j++)
      set_mask(j, 32'h0000_000F);
    wait_config_done();
    for (int s = 0; s < 8; s++)
      for (int w = 0; w <= s % 4; w++)
        stimulus.offer(s, 16 * s + 1, w, 0, 0, (w == 3) ? int'(DISP_RESULT) : int'(DISP_ABSORB));
    wait_traffic_done();
    for (int s = 0; s < 8; s++)
      expect_slot(16 * s + 1, (s % 4 == 3) ? 0 : (32'h1 << (s % 4 + 1)) - 1, (s % 4 == 3) ? 1 : 0);
    slot_command(OP_CLEAR, 17, 123);
    expect_slot(17, 0, 123);
    stimulus.offer(1, 17, 2, 123, 0, DISP_ABSORB);
    stimulus.offer(1, 17, 2, 124, 0, DISP_LOOPBACK);
    wait_traffic_done();
    expect_slot(17, 32'h4, 123);
    slot_command(OP_CLEAR_ALL, 77, 55);
    for (int s = 0; s < 8; s++)
      expect_slot(16 * s + 1, 0, 0);
    read_ok(ADDR_SLOT_CMD, value);
    if (value != {14'd0, OP_READ, 8'd0, 1'b0, 7'd113})
      fail($sformatf("SLOT_CMD reads %08h after the last READ", value));

    // every bit of every table entry and every memory word
    table_sweep();

    // counters and the run state while running
    check_counters_settled();
    check_run_state(1'b1, 1'b0);
  endtask

  // Transfers whose next address phase stays on the bus through a wait state
  // or an ERROR response, with the other direction in that address phase
  task automatic pipelined_wait_states();
    int id [$];
    bit [31:0] command;
    note("next transfer held through wait states and ERROR responses");

    // read, then a write at once
    id.delete();
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h8));
    id.push_back(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'h18, 32'h2468_ACE1));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h18));
    id.push_back(stimulus.bus_post(1'b1, ADDR_CTRL, 32'h1));
    expect_response(id[0], 1'b0, 1'b1, 32'h0BAD_F00D);
    expect_response(id[1], 1'b0);
    expect_response(id[2], 1'b0, 1'b1, 32'h2468_ACE1);
    expect_response(id[3], 1'b0);

    // SLOT_CMD write, then a read and a write at once
    command = {14'd0, OP_READ, 8'd0, 1'b0, 7'd6};
    id.delete();
    id.push_back(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, command));
    id.push_back(stimulus.bus_post(1'b0, ADDR_SLOT_CMD));
    id.push_back(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'h1C, 32'h1357_9BDF));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h1C));
    expect_response(id[0], 1'b0);
    expect_response(id[1], 1'b0, 1'b1, command);
    expect_response(id[2], 1'b0);
    expect_response(id[3], 1'b0, 1'b1, 32'h1357_9BDF);
    wait_command_done();

    // SLOT_CMD write, then a second one at once, which finds it busy
    id.delete();
    id.push_back(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, command));
    id.push_back(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, OP_CLEAR, 8'd1, 1'b0, 7'd6}));
    id.push_back(stimulus.bus_post(1'b0, ADDR_SLOT_CMD));
    expect_response(id[0], 1'b0);
    expect_response(id[1], 1'b1);
    expect_response(id[2], 1'b0, 1'b1, command);
    wait_command_done();

    // ERROR, then a read, and ERROR, then a write
    id.delete();
    id.push_back(stimulus.bus_post(1'b0, 12'h030));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h18));
    id.push_back(stimulus.bus_post(1'b1, 12'h034, 32'hFFFF_FFFF));
    id.push_back(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'h18, 32'h0F0F_3C3C));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h1A));
    id.push_back(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'h1C, 32'h0000_0001));
    id.push_back(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'h1C, 32'h8000_0000, 3'b001));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h1C));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h18));
    expect_response(id[0], 1'b1);
    expect_response(id[1], 1'b0, 1'b1, 32'h2468_ACE1);
    expect_response(id[2], 1'b1);
    expect_response(id[3], 1'b0);
    expect_response(id[4], 1'b1);
    expect_response(id[5], 1'b0);
    expect_response(id[6], 1'b1);
    expect_response(id[7], 1'b0, 1'b1, 32'h0000_0001);
    expect_response(id[8], 1'b0, 1'b1, 32'h0F0F_3C3C);

    // reserved operation (a wait state, then ERROR), then a read and a write
    id.delete();
    id.push_back(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, OP_RESERVED, 8'd7, 1'b0, 7'd7}));
    id.push_back(stimulus.bus_post(1'b0, ADDR_SLOT_CMD));
    id.push_back(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, OP_RESERVED, 8'd7, 1'b0, 7'd7}));
    id.push_back(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'h18, 32'hC3C3_0F0F));
    id.push_back(stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h18));
    id.push_back(stimulus.bus_post(1'b0, ADDR_STATUS));
    expect_response(id[0], 1'b1);
    expect_response(id[1], 1'b0, 1'b1, command);
    expect_response(id[2], 1'b1);
    expect_response(id[3], 1'b0);
    expect_response(id[4], 1'b0, 1'b1, 32'hC3C3_0F0F);
    expect_response(id[5], 1'b0);
    wait_config_done();
  endtask

  // Run a round of 32 workers on every slot, from a cleared pass number.
  // Four slots take turns, so that each pass reads its entry from the table
  // and not from the forwarding path. Every slot is read when one half of
  // the workers is in, and the second sweep uses the other half and the
  // complement of the pass number, so that every bitmap and counter bit of
  // every entry is seen at both values.
  task automatic table_sweep();
    bit [31:0] bitmap;
    bit [7:0]  counter;
    set_mask(14, 32'hFFFF_FFFF);
    set_mask(15, 32'hFFFF_FFFF);
    wait_config_done();
    for (int sweep = 0; sweep < 2; sweep++) begin
      note($sformatf("table sweep %0d over 128 slots", sweep));
      for (int group = 0; group < 32; group++) begin
        int order [4][32];
        int pass [4];

        // clear the group while the group before finishes its rounds
        for (int k = 0; k < 4; k++) begin
          int slot = 4 * group + k;
          pass[k] = (slot * 8'h4B) ^ 8'h5A;
          if (sweep == 1)
            pass[k] = ~pass[k] & 8'hFF;
          slot_command(OP_CLEAR, slot, pass[k]);

          // even workers first in the first sweep, odd ones in the second
          for (int w = 0; w < 16; w++) begin
            order[k][w] = 2 * w + sweep;
            order[k][w + 16] = 2 * w + 1 - sweep;
          end
          for (int half = 0; half < 2; half++)
            for (int w = 15; w > 0; w--) begin
              int pick = stimulus.range(0, w);
              int t = order[k][16 * half + w];
              order[k][16 * half + w] = order[k][16 * half + pick];
              order[k][16 * half + pick] = t;
            end
        end

        // first half, then a READ of each slot, then the second half
        for (int w = 0; w < 16; w++)
          for (int k = 0; k < 4; k++)
            stimulus.offer(14 + sweep, 4 * group + k, order[k][w], pass[k], 0, int'(DISP_ABSORB));
        wait_traffic_done();
        for (int k = 0; k < 4; k++)
          expect_slot(4 * group + k, sweep == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA, pass[k]);
        for (int w = 16; w < 32; w++)
          for (int k = 0; k < 4; k++)
            stimulus.offer(14 + sweep, 4 * group + k, order[k][w], pass[k], 0,
                           w == 31 ? int'(DISP_RESULT) : int'(DISP_ABSORB));
      end
      wait_traffic_done();
    end
  endtask

  // ---------------------------------------------------------------------
  // Test: register requests meeting pipeline updates

  // Passes of a job to one slot, around the pass number of the first model
  function automatic void meet_pass(int job, int slot, int members, int extra);
    int ahead;
    ahead = stimulus.range(0, 5) == 0 ? stimulus.range(-1, 1) : 0;
    stimulus.offer(job, slot, stimulus.range(0, members - 1 + extra), int'(model_counter(slot)) + ahead,
                   stimulus.range(0, 1) == 0 ? 0 : stimulus.range(0, 3));
  endfunction

  task automatic run_meeting(int kind, int trial);
    int slot;
    int start;
    slot = 40 + trial % 8;
    start = stimulus.range(10, 40);
    for (int i = 0; i < 70; i++) begin
      wait_offers_below(2);
      if (i == start) begin
        case (kind)
          0: void'(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, OP_CLEAR, 8'(stimulus.range(0, 3)), 1'b0, 7'(slot)}));
          1: void'(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, OP_READ, 8'd0, 1'b0, 7'(slot)}));
          2: void'(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, OP_CLEAR_ALL, 16'd0}));
          default: void'(stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'(4 * 2),
                                           trial % 2 == 0 ? 32'h0000_001F : 32'h0000_0007));
        endcase
      end
      if (kind == 2 && stimulus.range(0, 1) == 0)
        meet_pass(1, 48 + stimulus.range(0, 3), 4, 0);
      else
        meet_pass(kind == 3 ? 2 : 1, slot, 4, kind == 3 ? 1 : 0);
    end
    wait_traffic_done();
    if (kind == 3)
      wait_config_done();
    else
      wait_command_done();
    if (kind == 1) begin
      bit [31:0] value;
      read_ok(ADDR_SLOT_BITMAP, value);
      read_ok(ADDR_SLOT_PASS, value);
    end
  endtask

  task automatic test_meet();
    string names [4] = '{"CLEAR", "READ", "CLEAR_ALL", "mask write"};
    bit [31:0] bitmap;
    bit [7:0] counter;
    set_mask(1, 32'h0000_000F);
    set_mask(2, 32'h0000_000F);
    wait_config_done();
    enable_engine();
    for (int kind = 0; kind < 4; kind++) begin
      note($sformatf("%s against passes in flight", names[kind]));
      for (int trial = 0; trial < 16; trial++) begin
        run_meeting(kind, trial);
        if (scoreboard.open_outcomes() != 1)
          note($sformatf("%0d outcomes still open after trial %0d", scoreboard.open_outcomes(), trial));
      end
    end

    // every model now agrees on the table; read it back
    for (int s = 40; s < 52; s++)
      slot_read(s, bitmap, counter);
    note($sformatf("at most %0d outcomes were open at once", scoreboard.most_models));
    check_counters_settled();
  endtask

  // ---------------------------------------------------------------------
  // Test: pipe reset alone

  task automatic background_traffic(int count, int job, int base_slot, int slots);
    for (int i = 0; i < count; i++) begin
      int slot = base_slot + stimulus.range(0, slots - 1);
      stimulus.offer(job, slot, stimulus.range(0, 3), int'(model_counter(slot)) + (stimulus.range(0, 7) == 0 ? 1 : 0), 0);
    end
  endtask

  // One round on a cleared slot that gives every disposition, for a job
  // whose mask is 32'h0000_000F
  task automatic mixed_round(int job, int slot);
    slot_command(OP_CLEAR, slot, 0);
    stimulus.offer(job, slot, 5, 0, 0, DISP_PASS);
    stimulus.offer(job, slot, 0, 1, 0, DISP_LOOPBACK);
    stimulus.offer(job, slot, 0, 0, 0, DISP_ABSORB);
    stimulus.offer(job, slot, 1, 0, 0, DISP_ABSORB);
    stimulus.offer(job, slot, 2, 0, 0, DISP_ABSORB);
    stimulus.offer(job, slot, 3, 0, 0, DISP_RESULT);
    wait_traffic_done();
  endtask

  // Pipe resets one or two pipe edges long, started at offsets that sweep a
  // whole status refresh, so that some land while a snapshot crosses. Each
  // must clear the counters and bring the configuration back.
  task automatic short_pipe_resets();
    bit [31:0] value;
    for (int trial = 0; trial < 28; trial++) begin
      int edges = 1 + trial / 14;
      int offset = 2 * (trial % 14) + trial / 14;
      int slot = 24 + trial % 4;
      @(posedge fabric_clk);
      pipe_cycles(offset);
      note($sformatf("pipe reset over %0d pipe edges, %0d pipe cycles after a fabric edge", edges, offset));
      pipe_reset_pulse(edges - 1);
      wait_ready(1'b1);

      // the reset snapshot has arrived before the masks and CTRL came back
      for (int d = 0; d < 4; d++) begin
        read_ok(ADDR_CNT_PASS + 12'(4 * d), value);
        if (value != 0)
          fail($sformatf("counter %0d reads %0d after a short pipe reset", d, value));
      end

      // the masks are back and the table starts from zero
      stimulus.offer(1, slot, 4, 0, 0, DISP_PASS);
      stimulus.offer(1, slot, 2, 0, 0, DISP_ABSORB);
      stimulus.offer(1, slot, 0, 0, 0, DISP_ABSORB);
      stimulus.offer(1, slot, 3, 0, 0, DISP_ABSORB);
      stimulus.offer(1, slot, 1, 0, 0, DISP_RESULT);
      stimulus.offer(2, slot + 4, 1, 0, 0, DISP_ABSORB);
      stimulus.offer(2, slot + 4, 1, 1, 0, DISP_LOOPBACK);
      check_counters_settled();
      if (trial % 7 == 6)
        check_run_state(1'b1, 1'b0);
    end
  endtask

  task automatic test_reset_pipe();
    bit [31:0] value;
    bit [31:0] bitmap;
    bit [7:0]  counter;
    set_mask(1, 32'h0000_000F);
    set_mask(2, 32'h0000_0003);
    wait_config_done();
    enable_engine();

    // reset in mid-traffic, with passes offered through it
    for (int trial = 0; trial < 3; trial++) begin
      note($sformatf("pipe reset in mid-traffic, trial %0d", trial));
      for (int i = 0; i < 200; i++) begin
        wait_offers_below(3);
        background_traffic(1, 1, 8, 4);
      end
      background_traffic(40, 1, 8, 4);
      pipe_cycles(stimulus.range(3, 20));
      assert_pipe_reset();
      pipe_cycles(20 + trial * 7);
      release_pipe_reset();
      wait_ready(1'b1);
      note($sformatf("in_hdr_ready rose %0d pipe cycles after the reset ended", rise_delay_last));
      wait_traffic_done();

      // the table is clear, the masks came back and the counters restarted
      stimulus.offer(1, 12, 0, 0, 0, DISP_ABSORB);
      stimulus.offer(2, 13, 0, 0, 0, DISP_ABSORB);
      stimulus.offer(2, 13, 1, 0, 0, DISP_RESULT);
      wait_traffic_done();
      for (int s = 8; s < 12; s++)
        slot_read(s, bitmap, counter);
      expect_slot(12, 32'h1, 0);
      check_counters_settled();
    end

    // a reset while disabled clears the table although the gates are closed
    note("pipe reset while disabled, then a new job from pass 0");
    slot_command(OP_CLEAR, 5, 42);
    for (int w = 0; w < 3; w++)
      stimulus.offer(1, 5, w, 42, 0, DISP_ABSORB);
    wait_traffic_done();
    disable_engine();
    check_run_state(1'b0, 1'b1);
    expect_slot(5, 32'h7, 42);
    pipe_reset_pulse(30);
    pipe_cycles(200);
    expect_slot(5, 0, 0);
    enable_engine();
    for (int w = 0; w < 4; w++)
      stimulus.offer(1, 5, w, 0, 0, w == 3 ? int'(DISP_RESULT) : int'(DISP_ABSORB));
    wait_traffic_done();

    // a command written during a pipe reset runs after it
    note("slot command pending across a pipe reset");
    assert_pipe_reset();
    pipe_cycles(10);
    write_ok(ADDR_SLOT_CMD, {14'd0, OP_CLEAR, 8'd77, 1'b0, 7'd9});
    fabric_cycles(30);
    read_ok(ADDR_STATUS, value);
    if (!value[STATUS_CMD_BUSY])
      fail("CMD_BUSY low while the pipe is in reset");
    release_pipe_reset();
    wait_command_done(400);
    expect_slot(9, 0, 77);
    wait_ready(1'b1);

    // a command that completed before a pipe reset does not run again
    note("no replay of the last command after a pipe reset");
    slot_command(OP_CLEAR, 11, 33);
    pipe_reset_pulse(16);
    wait_ready(1'b1);
    expect_slot(11, 0, 0);
    check_counters_settled();
    check_run_state(1'b1, 1'b0);

    short_pipe_resets();
  endtask

  // ---------------------------------------------------------------------
  // Test: fabric reset alone

  task automatic test_reset_fabric();
    bit [31:0] value;
    bus_response_t response;
    int write_id;
    int read_id;
    set_mask(1, 32'h0000_000F);
    set_mask(3, 32'h0000_0007);
    wait_config_done();
    enable_engine();

    // traffic runs through a fabric reset
    note("fabric reset in mid-traffic");
    slot_command(OP_CLEAR, 12, 55);
    stimulus.offer(1, 12, 1, 55, 0, DISP_ABSORB);
    for (int i = 0; i < 300; i++) begin
      wait_offers_below(3);
      background_traffic(1, 1, 20, 4);
      if (i == 100)
        assert_fabric_reset();
      if (i == 104)
        release_fabric_reset();
    end
    wait_traffic_done();
    for (int j = 0; j < 16; j++)
      read_ok(ADDR_JOB_MASK + 12'(4 * j), value);
    read_ok(ADDR_CTRL, value);
    read_ok(ADDR_SLOT_CMD, value);
    read_ok(ADDR_SLOT_BITMAP, value);
    read_ok(ADDR_SLOT_PASS, value);
    check_run_state(1'b1, 1'b0);
    check_counters_settled();

    // the pipe kept its masks and sums, and did not replay the last command
    for (int w = 0; w < 4; w++)
      if (w != 1)
        stimulus.offer(1, 12, w, 55, 0, w == 3 ? int'(DISP_RESULT) : int'(DISP_ABSORB));
    wait_traffic_done();
    expect_slot(12, 0, 56);

    // a write and a read back right after the release
    for (int offset = 1; offset <= 4; offset++) begin
      note($sformatf("write and read back with the address phase %0d cycles after the release", offset));
      while (stimulus.bus_requests.size() != 0 || address_phase.valid || data_phase.valid)
        @(posedge fabric_clk);
      fabric_cycles(2);
      assert_fabric_reset();
      fabric_cycles(3);
      release_fabric_reset();
      repeat (offset - 1) @(posedge fabric_clk);
      write_id = stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'(4 * (3 + offset)), 32'h0000_0F00 | offset);
      read_id = stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'(4 * (3 + offset)));
      bus_wait(write_id, response);
      if (response.error)
        fail("write right after the fabric reset answered ERROR");
      note($sformatf("the write got %0d wait states", response.waits));
      bus_wait(read_id, response);
      if (response.error || response.rdata != (32'h0000_0F00 | offset))
        fail($sformatf("read back right after the fabric reset gave %08h", response.rdata));
      write_id = stimulus.bus_post(1'b1, ADDR_CTRL, 32'h1);
      read_id = stimulus.bus_post(1'b0, ADDR_CTRL);
      bus_wait(write_id, response);
      bus_wait(read_id, response);
      wait_config_done();
    end

    // a mask write in flight when the register side resets
    for (int delay = 0; delay < 5; delay++) begin
      bit [31:0] old_mask;
      bit [31:0] new_mask;
      note($sformatf("mask write in flight at a fabric reset %0d cycles later", delay));
      old_mask = 32'h0000_000F;
      new_mask = 32'h0000_0033;
      set_mask(10, old_mask);
      wait_config_done();
      write_id = stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'(4 * 10), new_mask);
      bus_wait(write_id, response);
      repeat (delay) @(posedge fabric_clk);
      assert_fabric_reset(1'b0);
      fabric_cycles(3);
      release_fabric_reset();
      fabric_cycles(40);
      scoreboard.settle_optional();
      for (int round = 0; round < 3; round++)
        for (int w = 0; w < 6; w++)
          stimulus.offer(10, 100 + delay, w, round, 0);
      wait_traffic_done();
      note($sformatf("the pipe kept the %s mask", scoreboard.first().mask[10] == new_mask ? "new" : "old"));
      if (scoreboard.open_outcomes() != 1)
        fail("traffic did not tell the old and the new mask apart");
      write_ok(ADDR_CTRL, 32'h1);
      set_mask(1, 32'h0000_000F);
      wait_config_done();
    end
    check_counters_settled();

    first_reads_after_release();
    fabric_reset_pipe_held();
    held_transfer_direction();
  endtask

  // The first read out of a fabric reset is sampled while the register logic
  // is held, and no snapshot can be taken before that logic is released, so
  // it must see the reset value although the pipe has counted.
  task automatic first_reads_after_release();
    bit [11:0]     addr;
    bus_response_t response;
    bit [31:0]     value;
    for (int k = 0; k < 5; k++) begin
      addr = k < 4 ? ADDR_CNT_PASS + 12'(4 * k) : ADDR_STATUS;
      note($sformatf("read of %03h as the first transfer after a fabric reset", addr));
      mixed_round(1, 16 + k);
      fabric_reset_pulse();
      bus_wait(stimulus.bus_post(1'b0, addr), response);
      if (response.error || response.waits < 2)
        fail($sformatf("first read after a fabric reset: ERROR %b after %0d wait states", response.error, response.waits));
      if (response.rdata != 0)
        fail($sformatf("register %03h reads %08h in the first read after a fabric reset", addr, response.rdata));

      // later reads take the snapshot once one has arrived
      for (int d = 0; d < 4; d++)
        read_ok(ADDR_CNT_PASS + 12'(4 * d), value);
      write_ok(ADDR_CTRL, 32'h1);
      set_mask(1, 32'h0000_000F);
      wait_config_done();
      check_counters_settled();
    end
  endtask

  // With the pipe held in reset no snapshot crosses, so every register must
  // read zero after a fabric reset for as long as the pipe reset lasts
  task automatic fabric_reset_pipe_held();
    note("fabric reset while the pipe is held in reset");
    mixed_round(1, 21);
    check_counters_settled();
    foreach (seen_count[d])
      if (seen_count[d] == 0)
        fail($sformatf("no disposition %0d counted before the resets", d));
    // let a snapshot that was crossing at the pipe reset land first
    assert_pipe_reset();
    fabric_cycles(20);
    fabric_reset_pulse();

    // the pipe is still in reset, so it will take the all-zero configuration
    scoreboard.pipe_reset();

    for (int round = 0; round < 3; round++) begin
      for (int d = 0; d < 4; d++)
        expect_register(ADDR_CNT_PASS + 12'(4 * d), 32'd0);
      expect_register(ADDR_STATUS, 32'd0);
      fabric_cycles(10);
    end
    expect_register(ADDR_CTRL, 32'd0);
    expect_register(ADDR_SLOT_CMD, 32'd0);
    expect_register(ADDR_SLOT_BITMAP, 32'd0);
    expect_register(ADDR_SLOT_PASS, 32'd0);
    for (int j = 0; j < 16; j++)
      expect_register(ADDR_JOB_MASK + 12'(4 * j), 32'd0);
    for (int d = 0; d < 4; d++)
      expect_register(ADDR_CNT_PASS + 12'(4 * d), 32'd0);
    expect_register(ADDR_STATUS, 32'd0);

    // the pipe comes back disabled, and runs again once configured
    release_pipe_reset();
    check_counters_settled();
    check_run_state(1'b0, 1'b1);
    set_mask(1, 32'h0000_000F);
    enable_engine();
    mixed_round(1, 22);
    check_counters_settled();
  endtask

  // A transfer sampled while the register logic is in reset waits, with the
  // next transfer of the other direction already on the bus. Each must
  // still complete in its own direction.
  task automatic held_transfer_direction();
    int first_id;
    int second_id;
    string names [2] = '{"read", "write"};
    for (int order = 0; order < 2; order++) begin
      note($sformatf("%s held in reset, %s at once", names[order], names[1 - order]));
      fabric_reset_pulse();
      if (order == 0) begin
        first_id = stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h14);
        second_id = stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'h18, 32'h6666_0006);
      end else begin
        first_id = stimulus.bus_post(1'b1, ADDR_JOB_MASK + 12'h14, 32'h5555_0005);
        second_id = stimulus.bus_post(1'b0, ADDR_JOB_MASK + 12'h18);
      end
      expect_response(first_id, 1'b0, order == 0, 32'd0);
      expect_response(second_id, 1'b0, order == 1, 32'd0);
      expect_register(ADDR_JOB_MASK + 12'h14, order == 0 ? 32'd0 : 32'h5555_0005);
      expect_register(ADDR_JOB_MASK + 12'h18, order == 0 ? 32'h6666_0006 : 32'd0);
      expect_register(ADDR_CTRL, 32'd0);
    end
    write_ok(ADDR_CTRL, 32'h1);
    set_mask(1, 32'h0000_000F);
    wait_config_done();
    mixed_round(1, 23);
    check_counters_settled();
  endtask

  // ---------------------------------------------------------------------
  // Test: disable and enable

  task automatic test_enable();
    bit [31:0] bitmap;
    bit [7:0]  counter;
    set_mask(1, 32'h0000_000F);
    set_mask(2, 32'h0000_00FF);
    wait_config_done();
    enable_engine();
    check_run_state(1'b1, 1'b0);

    for (int trial = 0; trial < 4; trial++) begin
      note($sformatf("disable in mid-traffic, trial %0d", trial));
      for (int i = 0; i < 120; i++) begin
        wait_offers_below(3);
        background_traffic(1, 1, 30, 3);
      end
      background_traffic(60, 1, 30, 3);
      fabric_cycles(stimulus.range(1, 6));
      set_enable(1'b0);
      wait_ready(1'b0);
      pipe_cycles(12);
      if (taken.size() != 0)
        fail("passes still in flight after the drain");
      check_run_state(1'b0, 1'b1);

      // stopped: passes are offered, none is taken, out_slice holds
      hold_check = 1'b1;
      pipe_cycles(150);
      hold_check = 1'b0;
      if (stimulus.offers.size() == 0)
        fail("no pass left to offer while stopped");

      // the table, configuration and commands stay live
      slot_read(30, bitmap, counter);
      set_mask(3, 32'h0000_0003);
      wait_config_done();
      slot_command(OP_CLEAR, 33, 8'(trial));
      enable_engine();
      note($sformatf("in_hdr_ready rose %0d pipe cycles after the CTRL write", rise_delay_last));
      wait_traffic_done();
      stimulus.offer(3, 33, 0, trial, 0, DISP_ABSORB);
      stimulus.offer(3, 33, 1, trial, 0, DISP_RESULT);
      wait_traffic_done();
      check_run_state(1'b1, 1'b0);
    end

    // ENABLE cleared and set again before the first value crosses
    note("CTRL written twice before the first value crosses");
    for (int i = 0; i < 40; i++)
      stimulus.offer(2, 34, i % 8, i / 8, 0);
    pipe_cycles(10);
    void'(stimulus.bus_post(1'b1, ADDR_CTRL, 32'h0));
    void'(stimulus.bus_post(1'b1, ADDR_CTRL, 32'h1));
    wait_config_done();
    wait_traffic_done();
    wait_ready(1'b1);
    check_counters_settled();
  endtask

  // ---------------------------------------------------------------------
  // Test: random traffic with commands, mask writes and enables

  // A random worker of a mask, or any worker for an empty one
  function automatic int member(bit [31:0] mask);
    int start;
    if (mask == 0)
      return stimulus.range(0, 31);
    start = stimulus.range(0, 31);
    for (int k = 0; k < 32; k++)
      if (mask[(start + k) % 32])
        return (start + k) % 32;
    return 0;
  endfunction

  task automatic test_random();
    bit [31:0] masks [16];
    bit [31:0] value;
    int steps;
    for (int j = 0; j < 16; j++) begin
      case (stimulus.range(0, 5))
        0: masks[j] = 32'd0;
        1: masks[j] = stimulus.next();
        2: masks[j] = stimulus.next() & 32'h0000_000F;
        default: masks[j] = 32'd1 << stimulus.range(0, 31) | 32'd1 << stimulus.range(0, 31) | 32'd1 << stimulus.range(0, 31);
      endcase
      set_mask(j, masks[j]);
    end
    wait_config_done();
    enable_engine();
    steps = 4000;
    for (int i = 0; i < steps; i++) begin
      int job = stimulus.range(0, 15);
      int slot = stimulus.range(0, 15) + 16 * (job % 8);
      int worker = stimulus.range(0, 3) == 0 ? stimulus.range(0, 31) : member(masks[job]);
      int ahead = stimulus.range(0, 9);
      ahead = ahead < 7 ? 0 : ahead == 7 ? 1 : ahead == 8 ? -1 : stimulus.range(-128, 127);
      wait_offers_below(3);
      stimulus.offer(job, slot, worker, int'(model_counter(slot)) + ahead,
                     stimulus.range(0, 4) == 0 ? stimulus.range(1, 4) : 0);

      // now and then a register request while passes run
      if (i % 97 == 50 && !cmd_outstanding && stimulus.bus_requests.size() == 0) begin
        int op = stimulus.range(0, 5);
        void'(stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, op == 5 ? OP_CLEAR_ALL : op > 2 ? OP_READ : OP_CLEAR,
                                              8'(stimulus.range(0, 3)), 1'b0, 7'(stimulus.range(0, 127))}));
      end
      if (i % 97 == 66 && stimulus.bus_requests.size() == 0) begin
        wait_command_done();
        read_ok(ADDR_SLOT_BITMAP, value);
        read_ok(ADDR_SLOT_PASS, value);
      end
      if (i % 500 == 250) begin
        int job_changed = stimulus.range(0, 15);
        masks[job_changed] = stimulus.next() & stimulus.next();
        set_mask(job_changed, masks[job_changed]);
      end
      if (i % 500 == 290)
        wait_config_done();
      if (i % 1000 == 700) begin
        disable_engine();
        pipe_cycles(stimulus.range(10, 60));
        enable_engine();
      end
      if (i == 2600) begin
        pipe_reset_pulse(stimulus.range(4, 40));
        wait_command_done(400);
      end
    end
    wait_traffic_done();
    wait_command_done();
    note($sformatf("at most %0d outcomes were open at once", scoreboard.most_models));
    check_counters_settled();
  endtask

  // ---------------------------------------------------------------------
  // Test: counterexamples of the protocol and pipeline models

  localparam int JOB_PAIR   = 1;
  localparam int JOB_SINGLE = 2;
  localparam int JOB_OLD    = 3;
  localparam int JOB_NEW    = 4;

  // Open ends of a range of CLEAR edges
  localparam int EDGE_EARLY = -1000;
  localparam int EDGE_LATE  = 1000;

  // Phase windows of the fabric edge that launches a swept CLEAR, in pipe
  // cycles after a pipe_clk rise. Both stay clear of the pipe edges, so the
  // bench's own ordering of events at one time step never decides a trial.
  localparam real PHASE_WIDTH = 0.15;
  real phase_low [2] = '{0.05, 0.30};

  typedef struct {
    int edge_number;
    int job;
    int slot;
    int worker;
    int pass;
  } step_t;

  // One outcome that the specification allows, and the CLEAR edges giving
  // it. Each out_slice is named by the set of the trial's slices that it
  // sums, bit k standing for the slice of pass k.
  typedef struct {
    string     name;
    int        first_edge;
    int        last_edge;
    disp_t     disp [4];
    bit [3:0]  parts [4];
    bit [31:0] bitmap;
    bit [7:0]  counter;
  } allowed_t;

  string    sweep_name;
  int       sweep_exact;
  int       sweep_clear_pass;
  step_t    sweep_steps [$];
  slice_t   sweep_slices [4];
  allowed_t allowed [$];

  function automatic slice_t saturating_sum(slice_t a, slice_t b);
    slice_t total;
    total = '0;
    for (int e = 0; e < ELEMENTS; e++)
      total[32*e +: 32] = ina_ref::add_saturate(int'(a[32*e +: 32]), int'(b[32*e +: 32]));
    return total;
  endfunction

  task automatic start_case(string text);
    note(text);
    seen_passes.delete();
  endtask

  // The passes of a case were taken at the edges that it names
  function automatic void check_edges(int edges [$]);
    if (seen_passes.size() != edges.size())
      fail($sformatf("%0d dispositions recorded, the case has %0d passes", seen_passes.size(), edges.size()));
    foreach (edges[i])
      if (seen_passes[i].take_edge - seen_passes[0].take_edge != edges[i] - edges[0])
        fail($sformatf("pass %0d of the case taken at edge %0d, expected edge %0d", i,
                       seen_passes[i].take_edge - seen_passes[0].take_edge + edges[0], edges[i]));
  endfunction

  // Cases that fix every edge themselves
  task automatic model_fixed_cases();
    slice_t s [4];
    foreach (s[k])
      s[k] = stimulus.slice();

    // leave an older sum in the SRAM word, so a missed forward shows
    start_case("worker 1 three edges behind worker 0, its SRAM read at the edge of the write");
    slot_command(OP_CLEAR, 0, 0);
    stimulus.offer(JOB_PAIR, 0, 0, 0, 0, DISP_ABSORB);
    stimulus.offer(JOB_PAIR, 0, 1, 0, 6, DISP_RESULT);
    wait_traffic_done();
    slot_command(OP_CLEAR, 0, 0);
    seen_passes.delete();
    stimulus.offer_slice(JOB_PAIR, 0, 0, 0, s[0], DISP_ABSORB);
    stimulus.offer_slice(JOB_PAIR, 0, 1, 0, s[1], DISP_RESULT, 2, 1'b1, saturating_sum(s[0], s[1]));
    wait_traffic_done();
    check_edges('{1, 4});
    expect_slot(0, 0, 1);

    start_case("passes 0, 1 and 2 of one worker on three edges, each its own round");
    slot_command(OP_CLEAR, 0, 0);
    for (int k = 0; k < 3; k++)
      stimulus.offer_slice(JOB_SINGLE, 0, 0, k, s[k], DISP_RESULT, 0, 1'b1, s[k]);
    wait_traffic_done();
    check_edges('{1, 2, 3});
    expect_slot(0, 0, 3);

    // the stale pass takes worker 0's place in the new job's round
    start_case("stale pass of the old job after the CLEAR for the new job");
    slot_command(OP_CLEAR, 0, 0);
    stimulus.offer(JOB_OLD, 0, 0, 0, 0, DISP_ABSORB);
    stimulus.offer(JOB_OLD, 0, 1, 0, 0, DISP_RESULT);
    stimulus.offer(JOB_OLD, 0, 1, 1, 0, DISP_ABSORB);
    wait_traffic_done();
    slot_command(OP_CLEAR, 0, 0);
    seen_passes.delete();
    stimulus.offer_slice(JOB_OLD, 0, 0, 0, s[0], DISP_ABSORB);
    stimulus.offer_slice(JOB_NEW, 0, 0, 0, s[1], DISP_PASS, 3);
    stimulus.offer_slice(JOB_NEW, 0, 1, 0, s[2], DISP_ABSORB);
    stimulus.offer_slice(JOB_NEW, 0, 2, 0, s[3], DISP_RESULT, 0, 1'b1,
                         saturating_sum(saturating_sum(s[0], s[2]), s[3]));
    wait_traffic_done();
    check_edges('{1, 5, 6, 7});
    expect_slot(0, 0, 1);

    start_case("at counter 0 pass 127 loops back and pass 128 is behind");
    slot_command(OP_CLEAR, 0, 0);
    stimulus.offer(JOB_SINGLE, 0, 0, 127, 0, DISP_LOOPBACK);
    stimulus.offer(JOB_SINGLE, 0, 0, 128, 0, DISP_PASS);
    stimulus.offer_slice(JOB_SINGLE, 0, 0, 0, s[0], DISP_RESULT, 0, 1'b1, s[0]);
    wait_traffic_done();
    check_edges('{1, 2, 3});
    expect_slot(0, 0, 1);

    start_case("a late pass 0 loops back at counter 129 and is behind at 128");
    slot_command(OP_CLEAR, 0, 129);
    stimulus.offer(JOB_SINGLE, 0, 0, 0, 0, DISP_LOOPBACK);
    wait_traffic_done();
    expect_slot(0, 0, 129);
    slot_command(OP_CLEAR, 0, 128);
    stimulus.offer(JOB_SINGLE, 0, 0, 0, 0, DISP_PASS);
    stimulus.offer_slice(JOB_SINGLE, 0, 0, 128, s[1], DISP_RESULT, 0, 1'b1, s[1]);
    wait_traffic_done();
    expect_slot(0, 0, 129);

    start_case("worker 0 a round ahead is looped back and then absorbed, a pass ahead outside the mask passes");
    slot_command(OP_CLEAR, 0, 0);
    stimulus.offer_slice(JOB_PAIR, 0, 0, 0, s[0], DISP_ABSORB);
    stimulus.offer_slice(JOB_PAIR, 0, 0, 1, s[1], DISP_LOOPBACK);
    stimulus.offer_slice(JOB_PAIR, 0, 1, 0, s[2], DISP_RESULT, 0, 1'b1, saturating_sum(s[0], s[2]));
    stimulus.offer_slice(JOB_PAIR, 0, 0, 1, s[1], DISP_ABSORB);
    stimulus.offer(JOB_SINGLE, 0, 1, 2, 0, DISP_PASS);
    stimulus.offer_slice(JOB_PAIR, 0, 1, 1, s[3], DISP_RESULT, 0, 1'b1, saturating_sum(s[1], s[3]));
    wait_traffic_done();
    check_edges('{1, 2, 3, 4, 5, 6});
    expect_slot(0, 0, 2);
  endtask

  // Wait for a fabric edge in a phase window
  task automatic wait_phase(int window, output real phase);
    int polls;
    polls = 0;
    do begin
      @(posedge fabric_clk);
      phase = ($realtime - pipe_rise_ns) / pipe_period_ns;
      if (++polls > 1000)
        fail("no fabric edge in the phase window");
    end while (phase < phase_low[window] || phase >= phase_low[window] + PHASE_WIDTH);
  endtask

  // Count the pipe edges from a CLEAR's fabric edge to its execution. Worker
  // 0 of a single-worker job takes a RESULT at every edge until the CLEAR to
  // pass 200 lands, and LOOPBACK from then on.
  task automatic clear_latency(int window, output int latency);
    real    phase;
    longint next_edge;
    int     id;
    int     first_loopback;
    slot_command(OP_CLEAR_ALL, 0);
    seen_passes.delete();
    wait_bus_idle();
    wait_phase(window, phase);
    next_edge = pipe_edge + 1;
    id = stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, OP_CLEAR, 8'd200, 1'b0, 7'd0});
    for (int i = 0; i < 64; i++)
      stimulus.offer(JOB_SINGLE, 0, 0, i, 0);
    expect_response(id, 1'b0);
    wait_traffic_done();
    wait_command_done();
    if (seen_passes.size() != 64)
      fail($sformatf("%0d probe dispositions recorded", seen_passes.size()));
    first_loopback = -1;
    foreach (seen_passes[i]) begin
      if (seen_passes[i].take_edge != next_edge + i)
        fail("probe passes not taken back to back");
      if (first_loopback < 0 && seen_passes[i].disp == DISP_LOOPBACK)
        first_loopback = i;
      if (seen_passes[i].disp != (first_loopback < 0 ? DISP_RESULT : DISP_LOOPBACK))
        fail($sformatf("probe pass %0d got disposition %0d", i, seen_passes[i].disp));
    end
    if (first_loopback < 1)
      fail($sformatf("the probe CLEAR landed %s its passes", first_loopback < 0 ? "after" : "before"));
    expect_slot(0, 0, 200);
    latency = first_loopback + 1;
    note($sformatf("a CLEAR written from a fabric edge at phase %0.2f executes %0d pipe edges later",
                   phase, latency + 1));
  endtask

  function automatic void add_step(int edge_number, int job, int slot, int worker, int pass);
    step_t step;
    step.edge_number = edge_number;
    step.job = job;
    step.slot = slot;
    step.worker = worker;
    step.pass = pass;
    sweep_steps.push_back(step);
  endfunction

  function automatic void allow(int first_edge, int last_edge, disp_t disp [4], bit [3:0] parts [4],
                                bit [31:0] bitmap, bit [7:0] counter);
    allowed_t entry;
    if (first_edge == EDGE_EARLY)
      entry.name = $sformatf("CLEAR at edge %0d or before", last_edge);
    else if (last_edge == EDGE_LATE)
      entry.name = $sformatf("CLEAR at edge %0d or later", first_edge);
    else if (first_edge == last_edge)
      entry.name = $sformatf("CLEAR at edge %0d", first_edge);
    else
      entry.name = $sformatf("CLEAR at edge %0d or %0d", first_edge, last_edge);
    entry.first_edge = first_edge;
    entry.last_edge = last_edge;
    entry.disp = disp;
    entry.parts = parts;
    entry.bitmap = bitmap;
    entry.counter = counter;
    allowed.push_back(entry);
  endfunction

  // Saturating sum of the trial's slices in a set, in the order taken
  function automatic slice_t sweep_sum(bit [3:0] parts);
    slice_t total;
    total = '0;
    for (int k = 0; k < 4; k++)
      if (parts[k])
        total = saturating_sum(total, sweep_slices[k]);
    return total;
  endfunction

  // Passes, CLEAR and allowed outcomes of a swept case. A CLEAR executing
  // at edge e is ordered after the passes taken up to edge e-2 and before
  // those taken from e-1 on.
  function automatic void define_sweep(int kind);
    sweep_steps.delete();
    allowed.delete();
    case (kind)
      0: begin
        sweep_name = "repeated pass around a CLEAR";
        sweep_exact = 3;
        sweep_clear_pass = 0;
        add_step(1, JOB_PAIR, 0, 0, 0);
        add_step(2, JOB_PAIR, 0, 0, 0);
        add_step(3, JOB_PAIR, 0, 0, 0);
        add_step(4, JOB_PAIR, 0, 1, 0);
        allow(EDGE_EARLY, 2, '{DISP_ABSORB, DISP_PASS, DISP_PASS, DISP_RESULT},
              '{4'b0001, 4'b0010, 4'b0100, 4'b1001}, 0, 1);
        allow(3, 3, '{DISP_ABSORB, DISP_ABSORB, DISP_PASS, DISP_RESULT},
              '{4'b0001, 4'b0010, 4'b0100, 4'b1010}, 0, 1);
        allow(4, 4, '{DISP_ABSORB, DISP_PASS, DISP_ABSORB, DISP_RESULT},
              '{4'b0001, 4'b0010, 4'b0100, 4'b1100}, 0, 1);
        allow(5, 5, '{DISP_ABSORB, DISP_PASS, DISP_PASS, DISP_ABSORB}, '{4'b0001, 4'b0010, 4'b0100, 4'b1000}, 32'h2, 0);
        allow(6, EDGE_LATE, '{DISP_ABSORB, DISP_PASS, DISP_PASS, DISP_RESULT},
              '{4'b0001, 4'b0010, 4'b0100, 4'b1001}, 0, 0);
      end
      1: begin
        // A LOOPBACK at edge 0 tells a CLEAR at edge 2 from an earlier one
        sweep_name = "CLEAR to the next pass number";
        sweep_exact = 2;
        sweep_clear_pass = 1;
        add_step(0, JOB_SINGLE, 0, 0, 1);
        add_step(1, JOB_SINGLE, 0, 0, 0);
        add_step(2, JOB_SINGLE, 0, 0, 1);
        allow(EDGE_EARLY, 1, '{DISP_RESULT, DISP_PASS, DISP_PASS, DISP_PASS}, '{4'b0001, 4'b0010, 4'b0100, 4'b0000}, 0, 2);
        allow(2, 2, '{DISP_LOOPBACK, DISP_PASS, DISP_RESULT, DISP_PASS}, '{4'b0001, 4'b0010, 4'b0100, 4'b0000}, 0, 2);
        allow(3, 3, '{DISP_LOOPBACK, DISP_RESULT, DISP_RESULT, DISP_PASS}, '{4'b0001, 4'b0010, 4'b0100, 4'b0000}, 0, 2);
        allow(4, EDGE_LATE, '{DISP_LOOPBACK, DISP_RESULT, DISP_RESULT, DISP_PASS}, '{4'b0001, 4'b0010, 4'b0100, 4'b0000}, 0, 1);
      end
      2: begin
        // The pass to slot 1 commutes with the CLEAR of slot 0, so edges 3
        // and 4 give one outcome
        sweep_name = "CLEAR beside a pass to another slot";
        sweep_exact = 3;
        sweep_clear_pass = 2;
        add_step(1, JOB_SINGLE, 0, 0, 0);
        add_step(2, JOB_SINGLE, 1, 0, 0);
        add_step(3, JOB_SINGLE, 0, 0, 2);
        allow(EDGE_EARLY, 2, '{DISP_PASS, DISP_RESULT, DISP_RESULT, DISP_PASS}, '{4'b0001, 4'b0010, 4'b0100, 4'b0000}, 0, 3);
        allow(3, 4, '{DISP_RESULT, DISP_RESULT, DISP_RESULT, DISP_PASS}, '{4'b0001, 4'b0010, 4'b0100, 4'b0000}, 0, 3);
        allow(5, EDGE_LATE, '{DISP_RESULT, DISP_RESULT, DISP_LOOPBACK, DISP_PASS}, '{4'b0001, 4'b0010, 4'b0100, 4'b0000}, 0, 2);
      end
      default: begin
        sweep_name = "zero operand after a CLEAR";
        sweep_exact = 3;
        sweep_clear_pass = 0;
        add_step(1, JOB_PAIR, 0, 0, 0);
        add_step(2, JOB_PAIR, 0, 0, 0);
        add_step(3, JOB_PAIR, 0, 1, 0);
        allow(EDGE_EARLY, 2, '{DISP_ABSORB, DISP_PASS, DISP_RESULT, DISP_PASS},
              '{4'b0001, 4'b0010, 4'b0101, 4'b0000}, 0, 1);
        allow(3, 3, '{DISP_ABSORB, DISP_ABSORB, DISP_RESULT, DISP_PASS},
              '{4'b0001, 4'b0010, 4'b0110, 4'b0000}, 0, 1);
        allow(4, 4, '{DISP_ABSORB, DISP_PASS, DISP_ABSORB, DISP_PASS}, '{4'b0001, 4'b0010, 4'b0100, 4'b0000}, 32'h2, 0);
        allow(5, EDGE_LATE, '{DISP_ABSORB, DISP_PASS, DISP_RESULT, DISP_PASS},
              '{4'b0001, 4'b0010, 4'b0101, 4'b0000}, 0, 0);
      end
    endcase
  endfunction

  // One trial of a swept case. The CLEAR's write leaves at a fabric edge in
  // the phase window, and the passes follow at the offset that puts the
  // CLEAR at the target edge by the latency measured for that window.
  task automatic sweep_trial(int kind, int window, int target, int latency, output int outcome);
    real       phase;
    longint    next_edge;
    int        offset;
    int        id;
    bit [31:0] bitmap;
    bit [7:0]  counter;
    foreach (sweep_slices[k])
      sweep_slices[k] = stimulus.slice();
    define_sweep(kind);
    offset = latency - target + sweep_steps[0].edge_number;
    if (offset < 0)
      fail($sformatf("%s: the CLEAR executes too soon for edge %0d to be reached", sweep_name, target));

    // every slot at counter 0 with an empty bitmap
    slot_command(OP_CLEAR_ALL, 0);
    seen_passes.delete();
    wait_bus_idle();
    wait_phase(window, phase);
    next_edge = pipe_edge + 1;
    id = stimulus.bus_post(1'b1, ADDR_SLOT_CMD, {14'd0, OP_CLEAR, 8'(sweep_clear_pass), 1'b0, 7'd0});
    foreach (sweep_steps[i]) begin
      int gap;
      if (i == 0)
        gap = offset;
      else
        gap = sweep_steps[i].edge_number - sweep_steps[i - 1].edge_number - 1;
      stimulus.offer_slice(sweep_steps[i].job, sweep_steps[i].slot, sweep_steps[i].worker, sweep_steps[i].pass,
                           sweep_slices[i], -1, gap);
    end
    expect_response(id, 1'b0);
    wait_traffic_done();
    wait_command_done();
    slot_read(0, bitmap, counter);

    // the passes were taken where the offset puts them
    if (seen_passes.size() != sweep_steps.size())
      fail($sformatf("%s: %0d dispositions recorded for %0d passes", sweep_name, seen_passes.size(), sweep_steps.size()));
    foreach (sweep_steps[i])
      if (seen_passes[i].take_edge != next_edge + offset + sweep_steps[i].edge_number - sweep_steps[0].edge_number)
        fail($sformatf("%s: pass at edge %0d taken %0d pipe edges off", sweep_name, sweep_steps[i].edge_number,
                       seen_passes[i].take_edge - (next_edge + offset + sweep_steps[i].edge_number - sweep_steps[0].edge_number)));

    // the outcome is one of the allowed ones, and the only one left open
    outcome = -1;
    foreach (allowed[a]) begin
      bit same;
      same = (allowed[a].bitmap == bitmap && allowed[a].counter == counter);
      foreach (seen_passes[i])
        if (seen_passes[i].disp != allowed[a].disp[i] || seen_passes[i].out != sweep_sum(allowed[a].parts[i]))
          same = 1'b0;
      if (same && outcome < 0)
        outcome = a;
    end
    if (outcome < 0)
      fail($sformatf("%s: offset %0d gave an outcome that no CLEAR edge allows", sweep_name, offset));
    if (scoreboard.open_outcomes() != 1)
      fail($sformatf("%s: %0d outcomes still open after the READ", sweep_name, scoreboard.open_outcomes()));
    note($sformatf("%s: phase %0.2f, offset %0d, aimed at edge %0d: %s", sweep_name, phase, offset, target,
                   allowed[outcome].name));
  endtask

  // Sweep the CLEAR over every edge around a case, in both phase windows
  task automatic sweep_clear(int kind, int latency [2]);
    int     hits [$];
    int     low;
    int     high;
    int     outcome;
    int     exact;
    string  text;
    define_sweep(kind);
    low = allowed[0].last_edge - 2;
    high = allowed[allowed.size() - 1].first_edge + 2;
    foreach (allowed[a])
      hits.push_back(0);
    note($sformatf("%s: CLEAR swept from edge %0d to %0d", sweep_name, low, high));
    for (int window = 0; window < 2; window++)
      for (int target = low; target <= high; target++) begin
        sweep_trial(kind, window, target, latency[window], outcome);
        hits[outcome]++;
      end

    // report the counts; the exact meeting and both sides must have occurred
    define_sweep(kind);
    exact = -1;
    text = "";
    foreach (allowed[a]) begin
      if (allowed[a].first_edge <= sweep_exact && sweep_exact <= allowed[a].last_edge)
        exact = a;
      if (a > 0)
        text = {text, ", "};
      text = {text, $sformatf("%s %0d", allowed[a].name, hits[a])};
    end
    note($sformatf("%s outcomes over %0d offsets: %s", sweep_name, 2 * (high - low + 1), text));
    if (hits[exact] == 0)
      fail($sformatf("%s: no offset put the CLEAR at edge %0d", sweep_name, sweep_exact));
    if (hits[0] == 0 || hits[allowed.size() - 1] == 0)
      fail($sformatf("%s: the sweep did not reach both sides of the meeting", sweep_name));
  endtask

  task automatic test_model();
    int latency [2];
    set_mask(JOB_PAIR, 32'h0000_0003);
    set_mask(JOB_SINGLE, 32'h0000_0001);
    set_mask(JOB_OLD, 32'h0000_0003);
    set_mask(JOB_NEW, 32'h0000_0007);
    wait_config_done();
    enable_engine();
    recording = 1'b1;

    model_fixed_cases();

    // measure the CLEAR's crossing, then sweep it against each case
    for (int window = 0; window < 2; window++)
      clear_latency(window, latency[window]);
    for (int kind = 0; kind < 4; kind++)
      sweep_clear(kind, latency);

    recording = 1'b0;
    check_counters_settled();
  endtask

  // ---------------------------------------------------------------------
  // Watchdog and main sequence

  initial begin
    #100us;
    fail("watchdog: the run did not finish");
  end

  initial begin
    pipe_edge = 0;
    fabric_edge = 0;
    pipe_started = 1'b0;
    fabric_started = 1'b0;
    hold_check = 1'b0;
    measuring = 1'b0;
    measured_takes = 0;
    takes_total = 0;
    dispositions_total = 0;
    slice_checks = 0;
    latency_min = 1000;
    latency_max = 0;
    count_head = 0;
    for (int i = 0; i < COUNT_HISTORY; i++)
      count_time[i] = -1.0e9;
    foreach (seen_count[d])
      seen_count[d] = '0;
    foreach (ready_seen[i]) begin
      ready_seen[i] = 1'b0;
      slice_checkable[i] = 1'b0;
      pipe_reset_at_edge[i] = 1'b1;
    end
    ready_mode = READY_LOW;
    pipe_enable = 1'b0;
    rise_delay_last = 0;
    address_phase.valid = 1'b0;
    data_phase.valid = 1'b0;
    bus_advance = 1'b1;
    fabric_enable = 1'b0;
    slot_cmd_value = '0;
    cmd_outstanding = 1'b0;
    cfg_outstanding = 1'b0;
    errors_seen = 0;
    reads_checked = 0;
    recording = 1'b0;
    pipe_rise_ns = 0.0;
    plan_absorbs = 0;
    plan_results = 0;

    trace_bus = $test$plusargs("trace_bus");
    trace_pipe = $test$plusargs("trace_pipe");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus = new(seed, ELEMENTS);
    scoreboard = new(ELEMENTS);
    $display("bench: test %s, seed %0d, pipe_clk %0.3f ns", test_name, seed, pipe_period_ns);

    start_up();
    case (test_name)
      "workload":     test_workload();
      "forward":      test_forward();
      "rules":        test_rules();
      "saturate":     test_saturate();
      "regs":         test_regs();
      "meet":         test_meet();
      "reset_pipe":   test_reset_pipe();
      "reset_fabric": test_reset_fabric();
      "enable":       test_enable();
      "random":       test_random();
      "model":        test_model();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_traffic_done();

    if (dispositions_total == 0 && test_name != "regs")
      fail("no disposition was checked");
    $display("bench: %0d passes taken, %0d dispositions, PASS %0d LOOPBACK %0d ABSORB %0d RESULT %0d",
             takes_total, dispositions_total, seen_count[0], seen_count[1], seen_count[2], seen_count[3]);
    $display("bench: %0d out_slice checks in idle cycles, %0d register reads, %0d ERROR responses",
             slice_checks, reads_checked, errors_seen);
    if (dispositions_total != 0)
      $display("bench: latency %0d to %0d cycles, at most %0d open outcomes", latency_min, latency_max,
               scoreboard.most_models);
    $display("BENCH PASS");
    $finish;
  end

endmodule
