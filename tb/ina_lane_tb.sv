// Partition testbench

`timescale 1ns/1ps

module ina_lane_tb;

  localparam int FOLD_LANES = 16;
  localparam int PAIRS = FOLD_LANES / 2;
  localparam int SLICE_BITS = 32 * FOLD_LANES;
  localparam int SLOTS = 128;
  localparam int LATENCY = 5;

  // Edges before the first check, long enough to replace every control
  // register that holds its power-up value
  localparam int FLUSH_EDGES = 8;
  localparam longint WATCHDOG_EDGES = 200000;

  typedef logic [SLICE_BITS-1:0] slice_t;
  typedef logic [63:0] word_t;

  // ---------------------------------------------------------------------
  // Device under test

  logic                  pipe_clk;
  logic [SLICE_BITS-1:0] in_slice;
  wire  [SLICE_BITS-1:0] out_slice;
  logic                  ctl_read;
  logic [6:0]            ctl_slot;
  logic [2:0]            ctl_fwd;
  logic                  ctl_zero;
  logic                  ctl_fold;
  logic                  ctl_write;
  logic                  ctl_result;
  logic                  scan_en;
  logic [7:0]            scan_in;
  wire  [7:0]            scan_out;

  ina_lane dut (
    .pipe_clk   (pipe_clk),
    .in_slice   (in_slice),
    .out_slice  (out_slice),
    .ctl_read   (ctl_read),
    .ctl_slot   (ctl_slot),
    .ctl_fwd    (ctl_fwd),
    .ctl_zero   (ctl_zero),
    .ctl_fold   (ctl_fold),
    .ctl_write  (ctl_write),
    .ctl_result (ctl_result),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------
  // Run state

  string   test_name;
  int      seed;
  real     pipe_period_ns;
  bit      started;
  longint  pipe_edge;
  bit [63:0] random_state;

  longint  slice_checks;
  longint  sum_checks;
  longint  unknown_outputs;
  longint  wanted_checks;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (pipe edge %0d, %0.1f ns)", reason, pipe_edge, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  function automatic void note(string text);
    $display("[%0.0f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Draw from an xorshift generator, so a seed gives one run in every simulator
  function automatic bit [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Draw an element, at or near a limit one time in four
  function automatic bit [31:0] random_element();
    case (next_random() % 8)
      0:       return 32'h7FFF_FFFF - (next_random() % 4);
      1:       return 32'h8000_0000 + (next_random() % 4);
      default: return next_random();
    endcase
  endfunction

  function automatic slice_t random_slice();
    slice_t slice;
    for (int element = 0; element < FOLD_LANES; element++)
      slice[32*element +: 32] = random_element();
    return slice;
  endfunction

  // Add two INT32 elements with saturation
  function automatic bit [31:0] add_element(bit [31:0] a, bit [31:0] b);
    longint total;
    total = longint'($signed(a)) + longint'($signed(b));
    if (total > 64'sd2147483647)
      return 32'h7FFF_FFFF;
    if (total < -64'sd2147483648)
      return 32'h8000_0000;
    return total[31:0];
  endfunction

  function automatic word_t add_word(word_t a, word_t b);
    return {add_element(a[63:32], b[63:32]), add_element(a[31:0], b[31:0])};
  endfunction

  function automatic word_t pair_word(slice_t slice, int pair);
    return slice[64*pair +: 64];
  endfunction

  // ---------------------------------------------------------------------
  // Clock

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

  always @(posedge pipe_clk)
    pipe_edge = pipe_edge + 1;

  // ---------------------------------------------------------------------
  // Passes
  //
  // A pass whose slice is sampled at edge n drives its read enable and slot
  // at n+1, its forward selects and zero flag at n+2, and its fold, write
  // and result bits at n+3. Its output leaves at edge n+5.

  typedef struct {
    slice_t     slice;
    bit         read;
    bit [6:0]   slot;
    bit [2:0]   fwd;
    bit         zero;
    bit         fold;
    bit         write;
    bit         result;
  } pass_t;

  // The inputs of one edge carry the same fields
  typedef pass_t step_t;

  pass_t   passes [longint];
  slice_t  wanted [longint];
  int      wanted_planned;
  step_t   applied;

  function automatic void add_pass(longint at_edge, pass_t pass);
    if (at_edge <= pipe_edge + 1)
      fail($sformatf("pass planned for edge %0d, which has already been driven", at_edge));
    if (passes.exists(at_edge))
      fail($sformatf("two passes planned for edge %0d", at_edge));
    passes[at_edge] = pass;
  endfunction

  function automatic void want_out(longint at_edge, slice_t expected);
    wanted[at_edge + LATENCY] = expected;
    wanted_planned++;
  endfunction

  function automatic pass_t idle_pass();
    pass_t pass;
    pass.slice = random_slice();
    pass.read = 1'b0;
    pass.slot = 7'(next_random());
    pass.fwd = 3'b000;
    pass.zero = 1'b0;
    pass.fold = 1'b0;
    pass.write = 1'b0;
    pass.result = 1'b0;
    return pass;
  endfunction

  // Compose the inputs of one edge from the passes in their stages
  function automatic step_t compose(longint at_edge);
    step_t step;
    step = idle_pass();
    if (passes.exists(at_edge))
      step.slice = passes[at_edge].slice;
    if (passes.exists(at_edge - 1)) begin
      step.read = passes[at_edge - 1].read;
      step.slot = passes[at_edge - 1].slot;
    end
    if (passes.exists(at_edge - 2)) begin
      step.fwd = passes[at_edge - 2].fwd;
      step.zero = passes[at_edge - 2].zero;
    end
    if (passes.exists(at_edge - 3)) begin
      step.fold = passes[at_edge - 3].fold;
      step.write = passes[at_edge - 3].write;
      step.result = passes[at_edge - 3].result;
      passes.delete(at_edge - 3);
    end
    return step;
  endfunction

  // ---------------------------------------------------------------------
  // Reference of the partition, from the lane column of the pipeline
  //
  // Each register loads only under its own enable: read enable for the
  // memory data, fold for the sum, write for the SRAM and the written sum.
  // A value is known once it was loaded from known values. Power-up
  // contents, unwritten SRAM words and a read that meets a write to its
  // word at the same edge stay unknown and are never compared.

  slice_t   slice_e [1:LATENCY];
  bit       read_e2;
  bit [6:0] slot_e2;
  bit       read_e3;
  bit [6:0] slot_e3;
  bit [2:0] fwd_e3;
  bit       zero_e3;
  bit [6:0] slot_e4;
  bit       fwd1_e4;
  bit       zero_e4;
  bit       fold_e4;
  bit       write_e4;
  bit       result_e4;
  bit [6:0] slot_e5;
  bit       write_e5;
  bit       result_e5;

  word_t    read_data [PAIRS];
  bit       read_known [PAIRS];
  word_t    memory_data [PAIRS];
  bit       memory_known [PAIRS];
  word_t    sum [PAIRS];
  bit       sum_known [PAIRS];
  word_t    written_sum [PAIRS];
  bit       written_known [PAIRS];
  word_t    out [PAIRS];
  bit       out_known [PAIRS];
  bit       out_is_sum;
  word_t    sram [PAIRS][SLOTS];
  bit       sram_known [PAIRS][SLOTS];

  function automatic void reference_clear();
    for (int stage = 1; stage <= LATENCY; stage++)
      slice_e[stage] = '0;
    {read_e2, slot_e2, read_e3, slot_e3, fwd_e3, zero_e3} = '0;
    {slot_e4, fwd1_e4, zero_e4, fold_e4, write_e4, result_e4} = '0;
    {slot_e5, write_e5, result_e5} = '0;
    out_is_sum = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      read_known[pair] = 1'b0;
      memory_known[pair] = 1'b0;
      sum_known[pair] = 1'b0;
      written_known[pair] = 1'b0;
      out_known[pair] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++)
        sram_known[pair][slot] = 1'b0;
    end
  endfunction

  // Advance the reference by one edge with the inputs sampled at it
  function automatic void reference_edge(step_t step);
    for (int pair = 0; pair < PAIRS; pair++) begin
      word_t next_out;
      bit    next_out_known;
      word_t next_sum;
      bit    next_sum_known;
      word_t next_memory;
      bit    next_memory_known;
      word_t operand;
      bit    operand_known;

      // E6: slice or sum out
      next_out = result_e5 ? sum[pair] : pair_word(slice_e[5], pair);
      next_out_known = result_e5 ? sum_known[pair] : 1'b1;

      // E5: fold loop, zero ahead of the sum one ahead, then the memory data
      next_sum = sum[pair];
      next_sum_known = sum_known[pair];
      if (fold_e4) begin
        operand = zero_e4 ? 64'd0 : fwd1_e4 ? sum[pair] : memory_data[pair];
        operand_known = zero_e4 ? 1'b1 : fwd1_e4 ? sum_known[pair] : memory_known[pair];
        next_sum = add_word(operand, pair_word(slice_e[4], pair));
        next_sum_known = operand_known;
      end

      // E4: merge, two ahead ahead of three ahead, then the SRAM
      next_memory = memory_data[pair];
      next_memory_known = memory_known[pair];
      if (read_e3) begin
        next_memory = fwd_e3[1] ? sum[pair] : fwd_e3[2] ? written_sum[pair] : read_data[pair];
        next_memory_known = fwd_e3[1] ? sum_known[pair] : fwd_e3[2] ? written_known[pair] : read_known[pair];
      end

      // E3: SRAM read, X on a write to the same word at this edge
      if (read_e2) begin
        read_data[pair] = sram[pair][slot_e2];
        read_known[pair] = sram_known[pair][slot_e2] && !(write_e5 && slot_e5 == slot_e2);
      end

      // E6: SRAM write and written sum
      if (write_e5) begin
        sram[pair][slot_e5] = sum[pair];
        sram_known[pair][slot_e5] = sum_known[pair];
        written_sum[pair] = sum[pair];
        written_known[pair] = sum_known[pair];
      end

      out[pair] = next_out;
      out_known[pair] = next_out_known;
      sum[pair] = next_sum;
      sum_known[pair] = next_sum_known;
      memory_data[pair] = next_memory;
      memory_known[pair] = next_memory_known;
    end
    out_is_sum = result_e5;

    // Control stages
    slot_e5 = slot_e4;
    write_e5 = write_e4;
    result_e5 = result_e4;
    slot_e4 = slot_e3;
    fwd1_e4 = fwd_e3[0];
    zero_e4 = zero_e3;
    fold_e4 = step.fold;
    write_e4 = step.write;
    result_e4 = step.result;
    read_e3 = read_e2;
    slot_e3 = slot_e2;
    fwd_e3 = step.fwd;
    zero_e3 = step.zero;
    read_e2 = step.read;
    slot_e2 = step.slot;
    for (int stage = LATENCY; stage > 1; stage--)
      slice_e[stage] = slice_e[stage - 1];
    slice_e[1] = step.slice;
  endfunction

  // ---------------------------------------------------------------------
  // Checks and drive, at the falling edge

  function automatic void check_outputs();
    for (int pair = 0; pair < PAIRS; pair++) begin
      word_t seen;
      seen = out_slice[64*pair +: 64];
      if (!out_known[pair]) begin
        unknown_outputs++;
        continue;
      end
      if (seen !== out[pair])
        fail($sformatf("fold pair %0d: out_slice %016h, expected the %s %016h", pair, seen,
                       out_is_sum ? "sum" : "delayed slice", out[pair]));
      if (out_is_sum)
        sum_checks++;
      else
        slice_checks++;
    end
    if (wanted.exists(pipe_edge)) begin
      for (int pair = 0; pair < PAIRS; pair++)
        if (out_slice[64*pair +: 64] !== pair_word(wanted[pipe_edge], pair))
          fail($sformatf("fold pair %0d: out_slice %016h, the test expects %016h", pair,
                         out_slice[64*pair +: 64], pair_word(wanted[pipe_edge], pair)));
      wanted_checks++;
      wanted.delete(pipe_edge);
    end
  endfunction

  function automatic void drive(step_t step);
    in_slice = step.slice;
    ctl_read = step.read;
    ctl_slot = step.slot;
    ctl_fwd = step.fwd;
    ctl_zero = step.zero;
    ctl_fold = step.fold;
    ctl_write = step.write;
    ctl_result = step.result;
    applied = step;
  endfunction

  always @(negedge pipe_clk)
    if (started) begin
      reference_edge(applied);
      if (pipe_edge > FLUSH_EDGES)
        check_outputs();
      if (pipe_edge > WATCHDOG_EDGES)
        fail("watchdog: the run did not end");
      drive(compose(pipe_edge + 1));
    end

  task automatic pipe_cycles(int count);
    repeat (count) @(negedge pipe_clk);
  endtask

  // Wait until every planned pass has left and been checked
  task automatic drain();
    longint start;
    start = pipe_edge;
    while (passes.size() != 0 || wanted.size() != 0) begin
      pipe_cycles(1);
      if (pipe_edge - start > 1000)
        fail("planned passes or expected outputs left over");
    end
    pipe_cycles(LATENCY + 2);
  endtask

  // ---------------------------------------------------------------------
  // Test enables: each register of the fold pair holds without its enable

  function automatic pass_t plain_pass(bit [6:0] slot);
    pass_t pass;
    pass = idle_pass();
    pass.read = 1'b1;
    pass.slot = slot;
    return pass;
  endfunction

  // Add two slices element by element, with saturation
  function automatic slice_t add_slice(slice_t a, slice_t b);
    slice_t total;
    for (int pair = 0; pair < PAIRS; pair++)
      total[64*pair +: 64] = add_word(pair_word(a, pair), pair_word(b, pair));
    return total;
  endfunction

  task automatic sum_held(longint base);
    pass_t first;
    pass_t probe;

    // Fold a first sum from zero, then show it on two passes without fold
    first = plain_pass(7'd10);
    first.zero = 1'b1;
    first.fold = 1'b1;
    add_pass(base, first);
    probe = plain_pass(7'd11);
    probe.result = 1'b1;
    add_pass(base + 1, probe);
    want_out(base + 1, first.slice);
    probe = idle_pass();
    probe.result = 1'b1;
    add_pass(base + 7, probe);
    want_out(base + 7, first.slice);
  endtask

  task automatic memory_held(longint base);
    pass_t  pass;
    slice_t written;

    // Write a sum to slot 20 and fold another into the sum register
    pass = plain_pass(7'd20);
    pass.zero = 1'b1;
    pass.fold = 1'b1;
    pass.write = 1'b1;
    add_pass(base, pass);
    written = pass.slice;
    pass = plain_pass(7'd21);
    pass.zero = 1'b1;
    pass.fold = 1'b1;
    add_pass(base + 6, pass);

    // Read slot 20 without a fold, then fold with no read and a two-ahead select
    pass = plain_pass(7'd20);
    add_pass(base + 7, pass);
    pass = idle_pass();
    pass.fwd = 3'b010;
    pass.fold = 1'b1;
    pass.result = 1'b1;
    add_pass(base + 8, pass);
    want_out(base + 8, add_slice(written, pass.slice));
  endtask

  task automatic written_held(longint base);
    pass_t  pass;
    slice_t written;

    // Write slot 30, then fold slot 31 without a write
    pass = plain_pass(7'd30);
    pass.zero = 1'b1;
    pass.fold = 1'b1;
    pass.write = 1'b1;
    add_pass(base, pass);
    written = pass.slice;
    pass = plain_pass(7'd31);
    pass.zero = 1'b1;
    pass.fold = 1'b1;
    add_pass(base + 1, pass);

    // Take the three-ahead select, which must still hold the sum of slot 30
    pass = plain_pass(7'd32);
    pass.fwd = 3'b100;
    pass.fold = 1'b1;
    pass.result = 1'b1;
    add_pass(base + 5, pass);
    want_out(base + 5, add_slice(written, pass.slice));

    // Fold slot 30 again without a write, then read it four passes later
    pass = plain_pass(7'd30);
    pass.zero = 1'b1;
    pass.fold = 1'b1;
    add_pass(base + 6, pass);
    pass = plain_pass(7'd30);
    pass.fold = 1'b1;
    pass.result = 1'b1;
    add_pass(base + 10, pass);
    want_out(base + 10, add_slice(written, pass.slice));
  endtask

  task automatic test_enables();
    for (int trial = 0; trial < 4; trial++) begin
      note($sformatf("sum held without fold, trial %0d", trial));
      sum_held(pipe_edge + 2);
      drain();
      note($sformatf("memory data held without read, trial %0d", trial));
      memory_held(pipe_edge + 2);
      drain();
      note($sformatf("written sum and SRAM held without write, trial %0d", trial));
      written_held(pipe_edge + 2);
      drain();
    end
    if (wanted_checks != wanted_planned)
      fail($sformatf("%0d expected outputs checked, the test planned %0d", wanted_checks, wanted_planned));
  endtask

  // ---------------------------------------------------------------------
  // Test random: free control, every output against the reference
  //
  // The slots of a stretch are a base slot and its neighbours in each
  // address bit, so that two slots meet often and every address bit matters.

  localparam int RANDOM_PASSES = 12000;
  localparam int STRETCH_PASSES = 1500;

  task automatic test_random();
    bit [6:0] base_slot;
    for (int count = 0; count < RANDOM_PASSES; count++) begin
      pass_t pass;
      int    neighbour;
      if (count % STRETCH_PASSES == 0)
        base_slot = 7'(next_random());
      neighbour = int'(next_random() % 8);
      pass = idle_pass();
      pass.read = chance(70);
      pass.slot = neighbour == 7 ? base_slot : base_slot ^ 7'(1 << neighbour);
      pass.fwd = {chance(20), chance(20), chance(20)};
      pass.zero = chance(30);
      pass.fold = chance(60);
      pass.write = chance(40);
      pass.result = chance(35);
      add_pass(pipe_edge + 2, pass);
      pipe_cycles(1);
      if (count % 3000 == 2999)
        note($sformatf("%0d passes, %0d sums checked", count + 1, sum_checks));
    end
    drain();
    if (sum_checks < RANDOM_PASSES)
      fail($sformatf("only %0d sums were known and checked", sum_checks));
  endtask

  // ---------------------------------------------------------------------
  // Run

  initial begin
    started = 1'b0;
    pipe_edge = 0;
    slice_checks = 0;
    sum_checks = 0;
    unknown_outputs = 0;
    wanted_checks = 0;
    wanted_planned = 0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);

    // Flush the power-up state with idle edges
    reference_clear();
    drive(compose(1));
    @(posedge pipe_clk);
    started = 1'b1;
    $display("bench: partition test %s, seed %0d, pipe_clk %0.3f ns", test_name, seed, pipe_period_ns);
    pipe_cycles(FLUSH_EDGES + 2);

    case (test_name)
      "enables": test_enables();
      "random":  test_random();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    if (slice_checks == 0 || sum_checks == 0)
      fail("no slice or no sum was checked");
    $display("bench: %0d slice words and %0d sum words checked, %0d words unknown, %0d planned outputs",
             slice_checks, sum_checks, unknown_outputs, wanted_checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
