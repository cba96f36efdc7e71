// Appleby-INA reference model

package ina_ref_pkg;

  localparam int SLOTS = 128;
  localparam int JOBS = 16;
  localparam int MAX_ELEMENTS = 128;
  localparam int MAX_BITS = 32 * MAX_ELEMENTS;

  typedef bit [MAX_BITS-1:0] slice_t;

  typedef enum bit [1:0] {
    DISP_PASS     = 2'd0,
    DISP_LOOPBACK = 2'd1,
    DISP_ABSORB   = 2'd2,
    DISP_RESULT   = 2'd3
  } disp_t;

  typedef enum bit [1:0] {
    OP_READ      = 2'd0,
    OP_CLEAR     = 2'd1,
    OP_CLEAR_ALL = 2'd2,
    OP_RESERVED  = 2'd3
  } slot_op_t;

  typedef enum bit {
    REQUEST_COMMAND = 1'b0,
    REQUEST_MASK    = 1'b1
  } request_kind_t;

  // Register-side request that the pipe has not applied yet
  typedef struct {
    int            id;
    request_kind_t kind;
    slot_op_t      op;
    int            target;
    bit [31:0]     value;
    bit            optional;
  } request_t;

  typedef struct {
    disp_t  disp;
    slice_t out;
  } outcome_t;

  class ina_ref;

    int elements;

    // occupancy table and running sums
    bit [31:0] bitmap [SLOTS];
    bit [7:0]  counter [SLOTS];
    int        sum [SLOTS][MAX_ELEMENTS];

    // pipe copy of the job masks
    bit [31:0] mask [JOBS];

    // disposition counters, modulo 2^32
    bit [31:0] count [4];

    // result of the last READ
    bit [31:0] read_bitmap;
    bit [7:0]  read_counter;

    // crossing state and outcomes still in the pipeline
    request_t pending [$];
    request_t executed [$];
    outcome_t inflight [$];

    function new(int elements = MAX_ELEMENTS);
      this.elements = elements;
      foreach (mask[j])
        mask[j] = '0;
      read_bitmap = '0;
      read_counter = '0;
      clear_table();
      foreach (count[d])
        count[d] = '0;
    endfunction

    function ina_ref clone();
      ina_ref copy = new(elements);
      foreach (bitmap[s]) begin
        copy.bitmap[s] = bitmap[s];
        copy.counter[s] = counter[s];
        for (int e = 0; e < elements; e++)
          copy.sum[s][e] = sum[s][e];
      end
      copy.mask = mask;
      copy.count = count;
      copy.read_bitmap = read_bitmap;
      copy.read_counter = read_counter;
      copy.pending = pending;
      copy.executed = executed;
      copy.inflight = inflight;
      return copy;
    endfunction

    static function int add_saturate(int a, int b);
      longint total;
      total = longint'(a) + longint'(b);
      if (total > 64'sd2147483647)
        return 32'sh7fff_ffff;
      if (total < -64'sd2147483648)
        return 32'sh8000_0000;
      return int'(total);
    endfunction

    // Apply the six rules in order
    function disp_t decide(bit [23:0] hdr);
      int        job;
      int        slot;
      bit [31:0] member;
      bit [7:0]  ahead;
      job = int'(hdr[23:20]);
      slot = int'(hdr[19:13]);
      member = 32'd1 << hdr[12:8];
      ahead = hdr[7:0] - counter[slot];
      if ((mask[job] & member) == 0)
        return DISP_PASS;
      if (ahead >= 8'd128)
        return DISP_PASS;
      if (ahead != 8'd0)
        return DISP_LOOPBACK;
      if ((bitmap[slot] & member) != 0)
        return DISP_PASS;
      if ((bitmap[slot] | member) == mask[job])
        return DISP_RESULT;
      return DISP_ABSORB;
    endfunction

    // Take one pass, update the table and return its outcome
    function outcome_t take(bit [23:0] hdr, slice_t slice);
      outcome_t  outcome;
      int        slot;
      bit [31:0] member;
      bit        fresh;
      int        total;
      slot = int'(hdr[19:13]);
      member = 32'd1 << hdr[12:8];
      outcome.disp = decide(hdr);
      outcome.out = slice;

      // fold the slice; the first contributor of a round adds to zero
      if (outcome.disp == DISP_ABSORB || outcome.disp == DISP_RESULT) begin
        fresh = (bitmap[slot] == 0);
        for (int e = 0; e < elements; e++) begin
          total = add_saturate(fresh ? 0 : sum[slot][e], int'(slice[32*e +: 32]));
          if (outcome.disp == DISP_RESULT)
            outcome.out[32*e +: 32] = total;
          else
            sum[slot][e] = total;
        end
      end

      // update the entry
      if (outcome.disp == DISP_RESULT) begin
        bitmap[slot] = '0;
        counter[slot] = counter[slot] + 8'd1;
      end else if (outcome.disp == DISP_ABSORB) begin
        bitmap[slot] = bitmap[slot] | member;
      end
      count[outcome.disp] = count[outcome.disp] + 32'd1;
      return outcome;
    endfunction

    function void clear_table();
      foreach (bitmap[s]) begin
        bitmap[s] = '0;
        counter[s] = '0;
        for (int e = 0; e < MAX_ELEMENTS; e++)
          sum[s][e] = 0;
      end
    endfunction

    // Execute a slot command or load a mask
    function void execute(request_t request);
      if (request.kind == REQUEST_MASK) begin
        mask[request.target] = request.value;
        return;
      end
      case (request.op)
        OP_READ: begin
          read_bitmap = bitmap[request.target];
          read_counter = counter[request.target];
        end
        OP_CLEAR: begin
          bitmap[request.target] = '0;
          counter[request.target] = request.value[7:0];
        end
        OP_CLEAR_ALL: begin
          foreach (bitmap[s]) begin
            bitmap[s] = '0;
            counter[s] = '0;
          end
        end
        default: ;
      endcase
    endfunction

    // Tell whether a pending request can change the outcome of this pass
    function bit relevant(request_t request, bit [23:0] hdr);
      if (request.kind == REQUEST_MASK)
        return int'(hdr[23:20]) == request.target;
      if (request.op == OP_CLEAR_ALL)
        return 1'b1;
      return int'(hdr[19:13]) == request.target;
    endfunction

    function int find_pending(int id);
      foreach (pending[i])
        if (pending[i].id == id)
          return i;
      return -1;
    endfunction

    // Apply a pending request now. A mask load supersedes the older loads
    // of the same mask, which the pipe then never sees.
    function bit apply(int id);
      int       index;
      request_t request;
      index = find_pending(id);
      if (index < 0)
        return 1'b0;
      request = pending[index];
      execute(request);
      pending.delete(index);
      if (request.kind == REQUEST_MASK) begin
        for (int i = pending.size() - 1; i >= 0; i--)
          if (pending[i].kind == REQUEST_MASK && pending[i].target == request.target && pending[i].id < request.id)
            pending.delete(i);
      end else begin
        executed.push_back(request);
      end
      return 1'b1;
    endfunction

    // Pipe reset: clear the table and counters, drop the passes in flight
    // and take the configuration that the register side sends again
    function void reset_pipe(bit [31:0] configuration [JOBS]);
      clear_table();
      foreach (count[d])
        count[d] = '0;
      inflight.delete();
      mask = configuration;
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].kind == REQUEST_MASK)
          pending.delete(i);
    endfunction

    // Compare everything that can still change an output
    function bit same_as(ina_ref other);
      foreach (bitmap[s])
        if (bitmap[s] != other.bitmap[s] || counter[s] != other.counter[s])
          return 1'b0;
      if (mask != other.mask)
        return 1'b0;
      if (count != other.count || read_bitmap != other.read_bitmap || read_counter != other.read_counter)
        return 1'b0;
      if (pending.size() != other.pending.size() || executed.size() != other.executed.size())
        return 1'b0;
      foreach (pending[i])
        if (pending[i].id != other.pending[i].id)
          return 1'b0;
      foreach (executed[i])
        if (executed[i].id != other.executed[i].id)
          return 1'b0;
      if (inflight.size() != other.inflight.size())
        return 1'b0;
      foreach (inflight[i])
        if (inflight[i].disp != other.inflight[i].disp || inflight[i].out != other.inflight[i].out)
          return 1'b0;
      foreach (bitmap[s])
        if (bitmap[s] != 0)
          for (int e = 0; e < elements; e++)
            if (sum[s][e] != other.sum[s][e])
              return 1'b0;
      return 1'b1;
    endfunction

  endclass

endpackage
