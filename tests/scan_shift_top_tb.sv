// Scan shift of the routed top

`timescale 1ns/1ps

module ina_scan_shift_top_tb;

  localparam int CHAINS = 21;
  localparam time PERIOD = 10ns;

  // Device under test
  logic               pipe_clk = 1'b0;
  logic               fabric_clk = 1'b0;
  logic               scan_en;
  logic               scan_mode;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  ina_engine dut (
    .pipe_clk      (pipe_clk),
    .pipe_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .in_slice      ('0),
    .in_hdr        ('0),
    .in_hdr_valid  (1'b0),
    .in_hdr_ready  (),
    .out_slice     (),
    .out_disp_valid(),
    .out_disp      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks in phase at the shift period, so one loop serves chain 20
  // on fabric_clk and the others on pipe_clk
  always #(PERIOD / 2) begin
    pipe_clk = ~pipe_clk;
    fabric_clk = ~fabric_clk;
  end

  // Pattern and record of every chain
  int unsigned cycles;
  int unsigned seed;
  bit [31:0]   state [CHAINS];
  string       sent [CHAINS];
  string       seen [CHAINS];

  // Step a 32-bit Galois LFSR (taps 32, 22, 2, 1)
  function automatic bit [31:0] step(bit [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  function automatic string bit_text(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "x";
  endfunction

  initial begin
    if (!$value$plusargs("shift_cycles=%d", cycles)) cycles = 6000;
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ ((chain + 1) * 32'h0101_0101);
      if (state[chain] == 0) state[chain] = 32'h1;
      sent[chain] = "";
      seen[chain] = "";
    end
    $display("scan: shifting %0d cycles at a %0d ns period with scan_en and scan_mode high", cycles, PERIOD / 1ns);

    // Drive each input at the falling edge and sample each output just before the rising edge
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge pipe_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = step(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain] = {sent[chain], bit_text(scan_in[chain])};
      end
      #(PERIOD / 2 - 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain] = {seen[chain], bit_text(scan_out[chain])};
      end
      if (cycle % 1000 == 999) $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Report both streams of every chain, first cycle first
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d in %s", chain, sent[chain]);
      $display("scan: chain %0d out %s", chain, seen[chain]);
    end
    $display("scan: done");
    $finish;
  end

endmodule
