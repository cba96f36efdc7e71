-- Table and accumulator pipeline

-- Pass numbers count modulo 4 instead of 256, so a pass 1 ahead of the counter
-- loops back and one 2 or 3 ahead is behind. Worker 0 offers slices of 1 and
-- worker 1 slices of 3, so that a sum names the contributions it holds, and
-- sums saturate at 7.
const
  SLOTS: 2;
  WORKERS: 2;
  PASS_MOD: 4;
  BEHIND_FROM: 2;
  SUM_MAX: 7;

  -- Slot commands execute at least 5 cycles apart. The command handshake
  -- spaces them by about 19.
  COMMAND_GAP: 4;

type
  Slot: scalarset(SLOTS);
  Worker: 0..WORKERS-1;
  PassNumber: 0..PASS_MOD-1;
  Value: 0..SUM_MAX;
  Age: 0..2;
  Bits: array [Worker] of boolean;
  SlotBits: array [Slot] of boolean;
  SlotPasses: array [Slot] of PassNumber;
  Disposition: enum { PASS, LOOPBACK, ABSORB, RESULT };

  Entry: record
    bitmap: Bits;
    counter: PassNumber;
  end;

  -- A lane word. Slot and age name the round that owns the sum and exist
  -- only in the model: age 0 is the slot's open round, 1 the round before it
  -- and 2 any older one. An unknown word stands for X.
  Word: record
    known: boolean;
    value: Value;
    slot: Slot;
    age: Age;
  end;

  -- What the reference expects of a pass
  Expected: record
    disp: Disposition;
    operand: Word;
    sum: Word;
  end;

  Stage1: record
    valid: boolean;
    slot: Slot;
    worker: Worker;
    pass: PassNumber;
  end;

  Stage2: record
    valid: boolean;
    slot: Slot;
    worker: Worker;
    pass: PassNumber;
    entry: Entry;
    fwd1: boolean;
    fwd2: boolean;
    fwd3: boolean;
    zero: boolean;
    expected: Expected;
  end;

  Stage3: record
    fold: boolean;
    result: boolean;
    slot: Slot;
    worker: Worker;
    fwd1: boolean;
    fwd2: boolean;
    fwd3: boolean;
    zero: boolean;
    expected: Expected;
  end;

  Stage4: record
    fold: boolean;
    result: boolean;
    slot: Slot;
    worker: Worker;
    fwd1: boolean;
    zero: boolean;
    expected: Expected;
  end;

  Stage5: record
    fold: boolean;
    result: boolean;
    slot: Slot;
    expected: Value;
  end;

-- Spine and lane registers of one stage are kept once, because the per-lane
-- copies always load the same value. From E3 on a stage holds only a pass
-- that folds, since any other pass just carries its slice to the port.
var
  mask: Bits;
  table: array [Slot] of Entry;
  q1: Stage1;
  q2: Stage2;
  q3: Stage3;
  q4: Stage4;
  q5: Stage5;

  read_data: Word;
  mem_q: Word;
  sum_q: Word;
  written_sum_q: Word;
  sram: array [Slot] of Word;

  command_gap: 0..COMMAND_GAP;

  reference: array [Slot] of Entry;
  reference_sum: array [Slot] of Word;

-- Build words
function unknown_word(): Word;
var
  word: Word;
begin
  word.known := false;
  word.value := 0;
  undefine word.slot;
  word.age := 0;
  return word;
end;

function zero_word(s: Slot; a: Age): Word;
var
  word: Word;
begin
  word.known := true;
  word.value := 0;
  word.slot := s;
  word.age := a;
  return word;
end;

function slice_of(w: Worker): Value;
begin
  return (w = 0) ? 1 : 3;
end;

function saturate(value: 0..2*SUM_MAX): Value;
begin
  return (value > SUM_MAX) ? SUM_MAX : value;
end;

function clear_entry(p: PassNumber): Entry;
var
  entry: Entry;
begin
  for v: Worker do
    entry.bitmap[v] := false;
  end;
  entry.counter := p;
  return entry;
end;

function is_clear(bits: Bits): boolean;
begin
  return forall v: Worker do !bits[v] end;
end;

-- Apply the six ordered rules
function decide(entry: Entry; w: Worker; p: PassNumber): Disposition;
var
  ahead: PassNumber;
begin
  ahead := (p + PASS_MOD - entry.counter) % PASS_MOD;
  if !mask[w] then
    return PASS;
  end;
  if ahead >= BEHIND_FROM then
    return PASS;
  end;
  if ahead != 0 then
    return LOOPBACK;
  end;
  if entry.bitmap[w] then
    return PASS;
  end;
  if forall v: Worker do (v = w | entry.bitmap[v]) = mask[v] end then
    return RESULT;
  end;
  return ABSORB;
end;

function update(entry: Entry; w: Worker; d: Disposition): Entry;
var
  next: Entry;
begin
  next := entry;
  if d = ABSORB then
    next.bitmap[w] := true;
  end;
  if d = RESULT then
    next := clear_entry((entry.counter + 1) % PASS_MOD);
  end;
  return next;
end;

-- Blank the fields of an empty stage
function empty_expected(): Expected;
var
  expected: Expected;
begin
  expected.disp := PASS;
  expected.operand := unknown_word();
  expected.sum := unknown_word();
  return expected;
end;

procedure empty_q1();
begin
  q1.valid := false;
  undefine q1.slot;
  q1.worker := 0;
  q1.pass := 0;
end;

procedure empty_q2();
begin
  q2.valid := false;
  undefine q2.slot;
  q2.worker := 0;
  q2.pass := 0;
  q2.entry := clear_entry(0);
  q2.fwd1 := false;
  q2.fwd2 := false;
  q2.fwd3 := false;
  q2.zero := false;
  q2.expected := empty_expected();
end;

procedure empty_q3();
begin
  q3.fold := false;
  q3.result := false;
  undefine q3.slot;
  q3.worker := 0;
  q3.fwd1 := false;
  q3.fwd2 := false;
  q3.fwd3 := false;
  q3.zero := false;
  q3.expected := empty_expected();
end;

procedure empty_q4();
begin
  q4.fold := false;
  q4.result := false;
  undefine q4.slot;
  q4.worker := 0;
  q4.fwd1 := false;
  q4.zero := false;
  q4.expected := empty_expected();
end;

procedure empty_q5();
begin
  q5.fold := false;
  q5.result := false;
  undefine q5.slot;
  q5.expected := 0;
end;

-- Age the words of a slot when its round closes
procedure age_word(var word: Word; t: Slot);
begin
  if word.known & word.slot = t & word.age < 2 then
    word.age := word.age + 1;
  end;
end;

procedure age_slot(t: Slot);
begin
  age_word(sram[t], t);
  age_word(sum_q, t);
  age_word(written_sum_q, t);
  age_word(mem_q, t);
  age_word(read_data, t);
  age_word(q2.expected.operand, t);
  age_word(q2.expected.sum, t);
  age_word(q3.expected.operand, t);
  age_word(q3.expected.sum, t);
  age_word(q4.expected.operand, t);
  age_word(q4.expected.sum, t);
end;

-- Check a fold operand against the reference
procedure check_operand(operand: Word; expected: Word);
begin
  if !operand.known then
    error "undefined data reaches a sum";
  end;
  if operand.slot != expected.slot | operand.age != expected.age then
    error "sum of another round folded";
  end;
  if operand.value != expected.value then
    error "sum folded with a contribution missing or repeated";
  end;
end;

-- Advance every register by one pipe_clk edge
-- A slot command executing in this cycle clears the slots in hit and sets
-- their counters from clear_pass.
procedure advance(hit: SlotBits; clear_pass: SlotPasses);
var
  d2: Disposition;
  entry2: Entry;
  entry1: Entry;
  fwd1: boolean;
  fwd2: boolean;
  fwd3: boolean;
  zero: boolean;
  merged: Word;
  operand: Word;
  sum_next: Word;
  write_hits_read: boolean;
  d1: Disposition;
  expected: Expected;
begin
  -- S2 decision and new entry
  d2 := decide(q2.entry, q2.worker, q2.pass);
  entry2 := update(q2.entry, q2.worker, d2);

  -- S1 table read with bypass, forward selects and zero flag
  if q1.valid then
    if hit[q1.slot] then
      entry1 := clear_entry(clear_pass[q1.slot]);
    elsif q2.valid & q2.slot = q1.slot then
      entry1 := entry2;
    else
      entry1 := table[q1.slot];
    end;
    fwd1 := q2.valid & q2.slot = q1.slot & d2 = ABSORB;
    fwd2 := q3.fold & !q3.result & q3.slot = q1.slot;
    fwd3 := q4.fold & !q4.result & q4.slot = q1.slot;
    zero := is_clear(entry1.bitmap);
  end;

  -- S3 merge with the sums 2 and 3 passes ahead
  if q3.fwd2 then
    merged := sum_q;
  elsif q3.fwd3 then
    merged := written_sum_q;
  else
    merged := read_data;
  end;

  -- S4 fold loop
  sum_next := unknown_word();
  if q4.fold then
    if q4.zero then
      operand := zero_word(q4.slot, q4.expected.operand.age);
    elsif q4.fwd1 then
      operand := sum_q;
    else
      operand := mem_q;
    end;
    check_operand(operand, q4.expected.operand);
    sum_next := operand;
    sum_next.value := saturate(operand.value + slice_of(q4.worker));
  end;

  -- E6 result, SRAM write and written sum
  -- The registers that feed the forwards turn to X in every cycle that does
  -- not load them, because a pass may use them only in the cycle after a load.
  if q5.result then
    if !sum_q.known then
      error "undefined sum returned";
    end;
    if sum_q.value != q5.expected then
      error "sum of a RESULT differs from the reference";
    end;
  end;
  write_hits_read := q5.fold & !q5.result & q2.valid & q5.slot = q2.slot;
  if q5.fold & !q5.result then
    sram[q5.slot] := sum_q;
    written_sum_q := sum_q;
  else
    written_sum_q := unknown_word();
  end;

  -- E5 sum register
  if q4.fold then
    sum_q := sum_next;
    q5.fold := true;
    q5.result := q4.result;
    q5.slot := q4.slot;
    q5.expected := q4.result ? q4.expected.sum.value : 0;
  else
    sum_q := unknown_word();
    empty_q5();
  end;

  -- E4 memory data
  if q3.fold then
    mem_q := merged;
    q4.fold := true;
    q4.result := q3.result;
    q4.slot := q3.slot;
    q4.worker := q3.worker;
    q4.fwd1 := q3.fwd1;
    q4.zero := q3.zero;
    q4.expected := q3.expected;
  else
    mem_q := unknown_word();
    empty_q4();
  end;

  -- E3 table write, the command winning over the pass
  if q2.valid then
    if !hit[q2.slot] then
      table[q2.slot] := entry2;
    end;
    if d2 != q2.expected.disp then
      error "disposition differs from the reference";
    end;
  end;
  for t: Slot do
    if hit[t] then
      table[t] := clear_entry(clear_pass[t]);
    end;
  end;

  -- E3 SRAM read latch
  -- A read latched at the edge that writes its address returns X.
  if q2.valid & (d2 = ABSORB | d2 = RESULT) then
    if write_hits_read then
      read_data := unknown_word();
    else
      read_data := sram[q2.slot];
    end;
    q3.fold := true;
    q3.result := d2 = RESULT;
    q3.slot := q2.slot;
    q3.worker := q2.worker;
    q3.fwd1 := q2.fwd1;
    q3.fwd2 := q2.fwd2;
    q3.fwd3 := q2.fwd3;
    q3.zero := q2.zero;
    q3.expected := q2.expected;
  else
    read_data := unknown_word();
    empty_q3();
  end;

  -- Reference command, ordered after the pass in S2 and before the pass in S1
  for t: Slot do
    if hit[t] then
      age_slot(t);
      reference[t] := clear_entry(clear_pass[t]);
      reference_sum[t] := zero_word(t, 0);
    end;
  end;

  -- E2 entry and selects, with the reference taking the pass in order
  if q1.valid then
    d1 := decide(reference[q1.slot], q1.worker, q1.pass);
    expected := empty_expected();
    expected.disp := d1;
    if d1 = ABSORB | d1 = RESULT then
      expected.operand := reference_sum[q1.slot];
      expected.sum := reference_sum[q1.slot];
      expected.sum.value := saturate(reference_sum[q1.slot].value + slice_of(q1.worker));
      reference_sum[q1.slot] := expected.sum;
    end;
    reference[q1.slot] := update(reference[q1.slot], q1.worker, d1);

    q2.valid := true;
    q2.slot := q1.slot;
    q2.worker := q1.worker;
    q2.pass := q1.pass;
    q2.entry := entry1;
    q2.fwd1 := fwd1;
    q2.fwd2 := fwd2;
    q2.fwd3 := fwd3;
    q2.zero := zero;
    q2.expected := expected;

    if d1 = RESULT then
      age_slot(q1.slot);
      reference_sum[q1.slot] := zero_word(q1.slot, 0);
    end;
  else
    empty_q2();
  end;

  -- Space the slot commands
  if exists t: Slot do hit[t] end then
    command_gap := COMMAND_GAP;
  elsif command_gap > 0 then
    command_gap := command_gap - 1;
  end;
end;

-- Drop what no pass can use
-- A word of a slot without an open round is never folded, and the counter of
-- a slot with no pass in S1 or S2 only matters relative to the passes offered
-- later, so both are made canonical.
procedure canonicalize();
begin
  for t: Slot do
    if is_clear(reference[t].bitmap)
       & !(q2.valid & q2.slot = t & q2.expected.operand.known
           & q2.expected.operand.value != 0) then
      sram[t] := unknown_word();
    end;
    if !(q1.valid & q1.slot = t) & !(q2.valid & q2.slot = t) then
      reference[t].counter := 0;
      table[t].counter := 0;
    end;
  end;
end;

-- Offer a pass equal to or 1 ahead of the counter
procedure offer(s: Slot; w: Worker; ahead: 0..1);
begin
  q1.valid := true;
  q1.slot := s;
  q1.worker := w;
  q1.pass := (reference[s].counter + ahead) % PASS_MOD;
end;

function no_hit(): SlotBits;
var
  hit: SlotBits;
begin
  for t: Slot do
    hit[t] := false;
  end;
  return hit;
end;

function zero_passes(): SlotPasses;
var
  passes: SlotPasses;
begin
  for t: Slot do
    passes[t] := 0;
  end;
  return passes;
end;

-- Build a CLEAR of one slot, to the counter or 1 past it
function clear_hit(cs: Slot): SlotBits;
var
  hit: SlotBits;
begin
  hit := no_hit();
  hit[cs] := true;
  return hit;
end;

function clear_passes(cs: Slot; offset: 0..1): SlotPasses;
var
  passes: SlotPasses;
begin
  passes := zero_passes();
  passes[cs] := (reference[cs].counter + offset) % PASS_MOD;
  return passes;
end;

function all_hit(): SlotBits;
var
  hit: SlotBits;
begin
  for t: Slot do
    hit[t] := true;
  end;
  return hit;
end;

-- Start after a pipe reset
-- The lane has no reset, so every word and register in it starts unknown.
-- The mask holds worker 0 alone, or both workers.
ruleset both: boolean do
  startstate "reset"
  begin
    mask[0] := true;
    mask[1] := both;
    for s: Slot do
      table[s] := clear_entry(0);
      reference[s] := clear_entry(0);
      reference_sum[s] := zero_word(s, 0);
      sram[s] := unknown_word();
    end;
    empty_q1();
    empty_q2();
    empty_q3();
    empty_q4();
    empty_q5();
    read_data := unknown_word();
    mem_q := unknown_word();
    sum_q := unknown_word();
    written_sum_q := unknown_word();
    command_gap := 0;
  end;
end;

-- Cycles with a pass
ruleset s: Slot; w: Worker; ahead: 0..1 do
  rule "pass"
    mask[w]
  ==>
  begin
    advance(no_hit(), zero_passes());
    offer(s, w, ahead);
    canonicalize();
  end;

  ruleset cs: Slot; offset: 0..1 do
    rule "pass and CLEAR"
      mask[w] & command_gap = 0
    ==>
    var
      passes: SlotPasses;
    begin
      passes := clear_passes(cs, offset);
      advance(clear_hit(cs), passes);
      offer(s, w, ahead);
      canonicalize();
    end;
  end;

  rule "pass and CLEAR_ALL"
    mask[w] & command_gap = 0
  ==>
  begin
    advance(all_hit(), zero_passes());
    offer(s, w, ahead);
    canonicalize();
  end;
end;

-- Cycles without a pass
rule "bubble"
  true
==>
begin
  advance(no_hit(), zero_passes());
  empty_q1();
  canonicalize();
end;

ruleset cs: Slot; offset: 0..1 do
  rule "bubble and CLEAR"
    command_gap = 0
  ==>
  var
    passes: SlotPasses;
  begin
    passes := clear_passes(cs, offset);
    advance(clear_hit(cs), passes);
    empty_q1();
    canonicalize();
  end;
end;

rule "bubble and CLEAR_ALL"
  command_gap = 0
==>
begin
  advance(all_hit(), zero_passes());
  empty_q1();
  canonicalize();
end;

-- Table follows the reference once the pass in S2 has written
invariant "table owned by the rounds of the reference"
  forall s: Slot do
    (q2.valid & q2.slot = s) | table[s] = reference[s]
  end;
