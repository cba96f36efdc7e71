// Unknown control outputs after reset

`timescale 1ns/1ps

module ina_xcheck_tb;

  localparam int FOLD_LANES = 16;
  localparam int SLICE_BITS = 256 * FOLD_LANES;

  localparam bit [11:0] ADDR_CTRL        = 12'h000;
  localparam bit [11:0] ADDR_STATUS      = 12'h004;
  localparam bit [11:0] ADDR_SLOT_CMD    = 12'h008;
  localparam bit [11:0] ADDR_SLOT_BITMAP = 12'h00C;
  localparam bit [11:0] ADDR_CNT_RESULT  = 12'h02C;
  localparam bit [11:0] ADDR_JOB_MASK    = 12'h040;
  localparam bit [11:0] ADDR_UNMAPPED    = 12'h100;

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;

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

  ina_engine #(.FOLD_LANES(FOLD_LANES)) dut (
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

  // Clocks, asynchronous to each other
  initial begin
    pipe_clk = 1'b0;
    forever #0.32ns pipe_clk = ~pipe_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.37ns;
    forever #1.0ns fabric_clk = ~fabric_clk;
  end

  // Bus interconnect with this slave alone
  // The interconnect drives ahb_hready high while no data phase of this slave
  // is open, which includes the whole fabric reset.
  logic data_phase_open;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      data_phase_open <= 1'b0;
    else if (ahb_hready)
      data_phase_open <= ahb_hsel & ahb_htrans[1];
  end

  assign ahb_hready = data_phase_open ? ahb_hreadyout : 1'b1;

  // Unknown output counts
  bit     checking;
  bit     finished;
  longint pipe_checked;
  longint fabric_checked;
  int     unknown_count [5];
  real    unknown_first [5];
  string  output_name [5] = '{"in_hdr_ready", "out_disp_valid", "out_disp", "ahb_hreadyout", "ahb_hresp"};

  function automatic void count_unknown(int index, bit unknown);
    if (!unknown)
      return;
    if (unknown_count[index] == 0)
      unknown_first[index] = $realtime;
    unknown_count[index]++;
  endfunction

  // Sample mid-cycle, after the outputs have settled and before the next edge
  always @(negedge pipe_clk) begin
    if (checking) begin
      pipe_checked++;
      count_unknown(0, $isunknown(in_hdr_ready));
      count_unknown(1, $isunknown(out_disp_valid));
      count_unknown(2, $isunknown(out_disp));
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_checked++;
      count_unknown(3, $isunknown(ahb_hreadyout));
      count_unknown(4, $isunknown(ahb_hresp));
    end
  end

  // Traffic counts
  longint passes_taken;
  longint dispositions [4];

  always @(posedge pipe_clk) begin
    if (checking && in_hdr_valid === 1'b1 && in_hdr_ready === 1'b1)
      passes_taken++;
    if (checking && out_disp_valid === 1'b1 && !$isunknown(out_disp))
      dispositions[out_disp]++;
  end

  // Pipe side source
  // Slices are always unknown, and so is the header in every cycle without a
  // pass, so only the header of a pass can steer the control.
  bit        traffic_on;
  bit [23:0] offers [$];

  function automatic bit [23:0] header(int job, int slot, int worker, int pass);
    return {job[3:0], slot[6:0], worker[4:0], pass[7:0]};
  endfunction

  initial begin
    in_slice = 'x;
    in_hdr = 'x;
    in_hdr_valid = 1'b0;
    forever begin
      @(posedge pipe_clk);
      if (in_hdr_valid === 1'b1 && in_hdr_ready === 1'b1)
        void'(offers.pop_front());
      #0.1ns;
      if (traffic_on && offers.size() > 0 && $urandom_range(3) != 0) begin
        in_hdr_valid = 1'b1;
        in_hdr = offers[0];
      end else begin
        in_hdr_valid = 1'b0;
        in_hdr = 'x;
      end
    end
  end

  // Queue one round of every rule, then random passes around a few slots
  task automatic queue_offers(int count);
    offers.push_back(header(0, 5, 0, 0));
    offers.push_back(header(0, 5, 1, 0));
    offers.push_back(header(0, 5, 1, 0));
    offers.push_back(header(0, 5, 2, 0));
    offers.push_back(header(0, 5, 3, 0));
    offers.push_back(header(0, 5, 0, 0));
    offers.push_back(header(0, 5, 1, 2));
    offers.push_back(header(0, 5, 9, 1));
    offers.push_back(header(1, 6, 0, 0));
    offers.push_back(header(1, 6, 1, 0));
    offers.push_back(header(2, 7, 0, 0));
    for (int i = 0; i < count; i++)
      offers.push_back(header($urandom_range(2), 4 + $urandom_range(4), $urandom_range(3), $urandom_range(3)));
  endtask

  task automatic wait_offers_taken(int limit);
    for (int i = 0; i < limit && offers.size() > 0; i++)
      @(posedge pipe_clk);
  endtask

  // Bus master
  // Address and control are unknown outside an address phase, and write data
  // outside a write data phase, as the bus protocol allows.
  longint transfers_done;
  longint transfer_errors;

  // The unmapped read always errs. Operation 3 of SLOT_CMD errs too, except with ECO 1's counter
  // clear, which gives it a meaning.
`ifdef INA_COUNTER_CLEAR
  localparam int EXPECTED_ERRORS = 1;
`else
  localparam int EXPECTED_ERRORS = 2;
`endif
  longint transfer_timeouts;

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
  endtask

  task automatic transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data, output bit error);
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
    bus_idle();
    ahb_hwdata = write ? data : 'x;
    waits = 0;
    do begin
      @(negedge fabric_clk);
      ready = ahb_hreadyout;
      read_data = ahb_hrdata;
      error = ahb_hresp;
      @(posedge fabric_clk);
      waits++;
    end while (ready !== 1'b1 && waits < 100);
    #0.1ns;
    ahb_hwdata = 'x;
    if (ready === 1'b1)
      transfers_done++;
    else
      transfer_timeouts++;
    if (error === 1'b1)
      transfer_errors++;
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    transfer(1'b1, address, data, read_data, error);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit error;
    transfer(1'b0, address, 32'h0, data, error);
  endtask

  task automatic wait_status(int bit_index, bit value, int limit);
    bit [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_register(ADDR_STATUS, status);
      if (status[bit_index] === value)
        return;
    end
    $display("xcheck: STATUS bit %0d not %0d after %0d reads", bit_index, value, limit);
  endtask

  task automatic configure();
    write_register(ADDR_JOB_MASK + 0, 32'h0000_000f);
    write_register(ADDR_JOB_MASK + 4, 32'h0000_0003);
    write_register(ADDR_JOB_MASK + 8, 32'h0000_0000);
    write_register(ADDR_CTRL, 32'h1);
    wait_status(0, 1'b1, 40);
  endtask

  // Run
  initial begin
    bit [31:0] data;

    $display("xcheck: both resets asserted");
    pipe_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    ahb_hwdata = 'x;
    bus_idle();

    // Release each reset off its clock edges
    #20.13ns;
    pipe_rst_n = 1'b1;
    #4.51ns;
    fabric_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: both resets released at %0.2f ns, checking every cycle", $realtime);

    // Enable, with passes offered from the start
    queue_offers(200);
    traffic_on = 1'b1;
    configure();
    $display("xcheck: engine running at %0.2f ns", $realtime);

    // Register traffic during passes
    write_register(ADDR_SLOT_CMD, 32'h0000_0005);
    read_register(ADDR_SLOT_BITMAP, data);
    read_register(ADDR_CNT_RESULT, data);
    read_register(ADDR_UNMAPPED, data);
    write_register(ADDR_SLOT_CMD, 32'h0003_0006);
    wait_status(3, 1'b0, 20);
    write_register(ADDR_SLOT_CMD, 32'h0001_0106);
    wait_offers_taken(2000);
    $display("xcheck: %0d passes taken at %0.2f ns", passes_taken, $realtime);

    // Pipe reset alone, in mid-traffic
    queue_offers(150);
    repeat (20) @(posedge pipe_clk);
    #0.21ns;
    pipe_rst_n = 1'b0;
    $display("xcheck: pipe reset asserted at %0.2f ns", $realtime);
    repeat (12) @(posedge pipe_clk);
    #0.17ns;
    pipe_rst_n = 1'b1;
    wait_status(0, 1'b1, 80);
    wait_offers_taken(2000);
    $display("xcheck: %0d passes taken at %0.2f ns", passes_taken, $realtime);

    // Fabric reset alone, with the bus idle and passes flowing
    queue_offers(100);
    repeat (3) @(posedge fabric_clk);
    #0.43ns;
    fabric_rst_n = 1'b0;
    $display("xcheck: fabric reset asserted at %0.2f ns", $realtime);
    repeat (6) @(posedge fabric_clk);
    #0.29ns;
    fabric_rst_n = 1'b1;
    read_register(ADDR_STATUS, data);
    configure();
    wait_offers_taken(2000);

    // Disable and drain
    write_register(ADDR_CTRL, 32'h0);
    wait_status(1, 1'b1, 40);
    traffic_on = 1'b0;
    repeat (50) @(posedge pipe_clk);
    $display("xcheck: stopped at %0.2f ns, %0d passes taken", $realtime, passes_taken);
    finished = 1'b1;
  end

  // Report one line for each item
  initial begin
    bit     failed;
    bit     ok;
    longint cycles;

    fork
      wait (finished);
      #20us;
    join_any
    checking = 1'b0;
    $display("xcheck: checked %0d pipe and %0d fabric cycles after the reset", pipe_checked, fabric_checked);

    for (int i = 0; i < 5; i++) begin
      cycles = i < 3 ? pipe_checked : fabric_checked;
      ok = unknown_count[i] == 0 && cycles > 0;
      failed |= !ok;
      if (unknown_count[i] == 0)
        $display("xcheck: %s %s, known in all %0d cycles", output_name[i], ok ? "PASS" : "FAIL", cycles);
      else
        $display("xcheck: %s FAIL, unknown in %0d of %0d cycles, first at %0.2f ns", output_name[i],
                 unknown_count[i], cycles, unknown_first[i]);
    end

    ok = finished && passes_taken > 0 && dispositions[0] > 0 && dispositions[1] > 0 &&
         dispositions[2] > 0 && dispositions[3] > 0;
    failed |= !ok;
    $display("xcheck: %s %s, %0d taken, %0d PASS, %0d LOOPBACK, %0d ABSORB, %0d RESULT%s",
             "passes", ok ? "PASS" : "FAIL", passes_taken, dispositions[0], dispositions[1], dispositions[2],
             dispositions[3], finished ? "" : ", run did not finish");

    ok = finished && transfers_done > 0 && transfer_timeouts == 0 && transfer_errors == EXPECTED_ERRORS;
    failed |= !ok;
    $display("xcheck: %s %s, %0d completed, %0d errors of %0d expected, %0d timed out", "transfers",
             ok ? "PASS" : "FAIL", transfers_done, transfer_errors, EXPECTED_ERRORS, transfer_timeouts);

    if (failed)
      $error("xcheck: unknown control outputs or an incomplete run");
    $finish;
  end

endmodule
