// Appleby-INA pass stimulus

package ina_stimulus_pkg;

  import ina_ref_pkg::*;

  typedef struct {
    bit [23:0] hdr;
    slice_t    slice;
    int        gap;
    int        want;
    bit        want_out;
    slice_t    out;
  } offer_t;

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ    = 2'b11;

  typedef struct {
    int        id;
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        foreign_waits;
  } bus_request_t;

  // Random numbers and the queues of passes and AHB transfers. An xorshift generator
  // is used so that a seed gives the same run in every simulator.
  class ina_stimulus;

    bit [63:0] state;
    int        elements;
    offer_t    offers [$];
    int        idle_left;
    bus_request_t bus_requests [$];
    int        bus_next_id;

    function new(int seed, int elements);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      this.elements = elements;
      idle_left = 0;
      bus_next_id = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function slice_t slice();
      slice_t value;
      value = '0;
      for (int e = 0; e < elements; e++)
        value[32*e +: 32] = next();
      return value;
    endfunction

    static function bit [23:0] header(int job, int slot, int worker, int pass);
      return {job[3:0], slot[6:0], worker[4:0], pass[7:0]};
    endfunction

    // Queue a pass with a random slice, after gap idle cycles
    function void offer(int job, int slot, int worker, int pass, int gap = 0, int want = -1);
      offer_t item;
      item.hdr = header(job, slot, worker, pass);
      item.slice = slice();
      item.gap = gap;
      item.want = want;
      item.want_out = 1'b0;
      item.out = '0;
      if (offers.size() == 0)
        idle_left = gap;
      offers.push_back(item);
    endfunction

    // Queue a pass with a given slice and, optionally, the slice it must return
    function void offer_slice(int job, int slot, int worker, int pass, slice_t value, int want, int gap = 0,
                              bit want_out = 1'b0, slice_t out = '0);
      offer_t item;
      item.hdr = header(job, slot, worker, pass);
      item.slice = value;
      item.gap = gap;
      item.want = want;
      item.want_out = want_out;
      item.out = out;
      if (offers.size() == 0)
        idle_left = gap;
      offers.push_back(item);
    endfunction

    // Queue an AHB transfer; select low gives it to another slave
    function int bus_post(bit write, bit [11:0] addr, bit [31:0] wdata = 0, bit [2:0] size = 3'b010,
                          bit [1:0] trans = HTRANS_NONSEQ, bit select = 1'b1, int foreign_waits = 0);
      bus_request_t request;
      request.id = bus_next_id++;
      request.select = select;
      request.trans = trans;
      request.write = write;
      request.addr = addr;
      request.size = size;
      request.wdata = wdata;
      request.foreign_waits = foreign_waits;
      bus_requests.push_back(request);
      return request.id;
    endfunction

  endclass

endpackage
