-- Slot protocol

-- Pass numbers count modulo 8 instead of 256. A pass 1 to 3 ahead of the
-- counter loops back and one 4 to 7 ahead is behind, as 1..127 and 128..255 do.
const
  WORKERS: 2;
  SLOTS: 2;
  JOBS: 2;
  PACKETS: 3;
  HALVES: 6;
  PASS_MOD: 8;
  BEHIND_FROM: 4;
  AHEAD_MAX: 3;
  DUPLICATES: 1;
  COPIES: 2;

type
  Worker: 0..WORKERS-1;
  Slot: 0..SLOTS-1;
  Job: 0..JOBS-1;
  Round: 0..HALVES-1;
  RoundCount: 0..HALVES;
  HalfCount: 0..HALVES;
  PassNumber: 0..PASS_MOD-1;
  MaskCode: 1..3;
  Copies: 0..COPIES;
  Fold: 0..1;
  Layout: enum { TWO_SLOTS, ONE_SLOT };
  Disposition: enum { PASS, LOOPBACK, ABSORB, RESULT };
  Bits: array [Worker] of boolean;
  Entry: record
    bitmap: Bits;
    counter: PassNumber;
  end;

-- The network holds passes as counts, which keeps it a canonical multiset.
-- A pass is named by its slot, worker, job and round, and its pass number is
-- the job's first pass number plus the round.
var
  layout: Layout;
  job: Job;
  mask: array [Job] of Bits;
  first_pass: array [Job] of PassNumber;
  table: array [Slot] of Entry;
  completed: array [Slot] of RoundCount;
  absorbed: array [Slot] of Bits;
  folded: array [Slot] of array [Worker] of Fold;
  sent: array [Worker] of HalfCount;
  network: array [Slot] of array [Worker] of array [Job] of array [Round] of Copies;
  duplicates: 0..DUPLICATES;
  stray: boolean;

-- Decode a job mask
function mask_of(code: MaskCode): Bits;
var
  bits: Bits;
  rest: 0..3;
begin
  rest := code;
  for v: Worker do
    bits[v] := rest % 2 = 1;
    rest := rest / 2;
  end;
  return bits;
end;

-- Count the rounds and slots of the layout
function rounds(): RoundCount;
begin
  return (layout = ONE_SLOT) ? HALVES : PACKETS;
end;

function in_use(s: Slot): boolean;
begin
  return layout = TWO_SLOTS | s = 0;
end;

-- Place a half of a packet
function slot_of(half: Round): Slot;
begin
  return (layout = ONE_SLOT) ? 0 : half % 2;
end;

function round_of(half: Round): Round;
begin
  return (layout = ONE_SLOT) ? half : half / 2;
end;

function pass_of(j: Job; r: Round): PassNumber;
begin
  return (first_pass[j] + r) % PASS_MOD;
end;

-- Apply the six ordered rules
function decide(s: Slot; w: Worker; p: PassNumber; m: Bits): Disposition;
var
  ahead: PassNumber;
  full: boolean;
begin
  ahead := (p + PASS_MOD - table[s].counter) % PASS_MOD;
  if !m[w] then
    return PASS;
  end;
  if ahead >= BEHIND_FROM then
    return PASS;
  end;
  if ahead != 0 then
    return LOOPBACK;
  end;
  if table[s].bitmap[w] then
    return PASS;
  end;
  full := true;
  for v: Worker do
    if (v = w | table[s].bitmap[v]) != m[v] then
      full := false;
    end;
  end;
  return full ? RESULT : ABSORB;
end;

function is_clear(bits: Bits): boolean;
begin
  return forall v: Worker do !bits[v] end;
end;

function others_absorbed(s: Slot; w: Worker): boolean;
begin
  return forall v: Worker do v = w | !mask[job][v] | absorbed[s][v] end;
end;

function job_done(): boolean;
begin
  return forall s: Slot do !in_use(s) | completed[s] = rounds() end;
end;

function network_holds(j: Job): boolean;
begin
  return exists s: Slot do exists w: Worker do exists r: Round do
    network[s][w][j][r] > 0 end end end;
end;

-- Check the disposition against what the slot expects of this pass
procedure expect(s: Slot; w: Worker; j: Job; r: Round; d: Disposition);
begin
  if j != job then
    if d = ABSORB | d = RESULT then
      error "pass of a previous job folded";
    end;
  elsif !mask[j][w] then
    if d != PASS then
      error "pass of a worker outside the mask not passed";
    end;
  elsif r < completed[s] then
    if d != PASS then
      error "pass of a completed round not passed";
    end;
  elsif r > completed[s] then
    if d != LOOPBACK then
      error "pass ahead not looped back";
    end;
  elsif absorbed[s][w] then
    if d != PASS then
      error "repeated pass not passed";
    end;
  elsif d = PASS | d = LOOPBACK then
    error "pass of the open round not folded";
  elsif (d = RESULT) != others_absorbed(s, w) then
    error "round completed by the wrong pass";
  end;
end;

-- Clear a slot for a new job
procedure clear_slot(s: Slot; p: PassNumber);
begin
  for v: Worker do
    table[s].bitmap[v] := false;
    absorbed[s][v] := false;
    folded[s][v] := 0;
  end;
  table[s].counter := p;
  completed[s] := 0;
end;

-- Start after a pipe reset, which leaves every counter at zero
ruleset l: Layout; m: MaskCode do
  startstate "reset"
  begin
    layout := l;
    job := 0;
    for j: Job do
      mask[j] := mask_of(m);
      first_pass[j] := 0;
    end;
    for s: Slot do
      clear_slot(s, 0);
      for w: Worker do
        for j: Job do
          for r: Round do
            network[s][w][j][r] := 0;
          end;
        end;
      end;
    end;
    for w: Worker do
      sent[w] := 0;
    end;
    duplicates := DUPLICATES;
    stray := false;
  end;
end;

-- Offer the next half of a packet
-- A worker sends a half only while its round is at most 3 ahead of the slot,
-- which stands for 127 at full size.
ruleset w: Worker do
  rule "offer"
    mask[job][w]
    & sent[w] < HALVES
    & round_of(sent[w]) <= completed[slot_of(sent[w])] + AHEAD_MAX
    & network[slot_of(sent[w])][w][job][round_of(sent[w])] < COPIES
  ==>
  begin
    network[slot_of(sent[w])][w][job][round_of(sent[w])] :=
      network[slot_of(sent[w])][w][job][round_of(sent[w])] + 1;
    sent[w] := sent[w] + 1;
  end;
end;

-- Offer one pass from a worker outside the mask
ruleset w: Worker; s: Slot; r: Round do
  rule "stray"
    !mask[job][w] & !stray & in_use(s) & r < rounds()
  ==>
  begin
    network[s][w][job][r] := network[s][w][job][r] + 1;
    stray := true;
  end;
end;

-- Duplicate a pass in the network
ruleset s: Slot; w: Worker; j: Job; r: Round do
  rule "duplicate"
    duplicates > 0 & network[s][w][j][r] > 0 & network[s][w][j][r] < COPIES
  ==>
  begin
    network[s][w][j][r] := network[s][w][j][r] + 1;
    duplicates := duplicates - 1;
  end;
end;

-- Take a pass into the engine
-- The engine is atomic here. A looped-back pass goes back to the network
-- unchanged, so that delivery leaves the state as it was.
ruleset s: Slot; w: Worker; j: Job; r: Round do
  rule "take"
    network[s][w][j][r] > 0
  ==>
  var
    d: Disposition;
  begin
    d := decide(s, w, pass_of(j, r), mask[j]);
    expect(s, w, j, r, d);

    if d != LOOPBACK then
      network[s][w][j][r] := network[s][w][j][r] - 1;
    end;

    if d = ABSORB | d = RESULT then
      if is_clear(table[s].bitmap) then
        for v: Worker do
          folded[s][v] := 0;
        end;
      end;
      if folded[s][w] != 0 then
        error "member folded twice in one round";
      end;
      folded[s][w] := folded[s][w] + 1;
      absorbed[s][w] := true;
      table[s].bitmap[w] := true;
    end;

    if d = RESULT then
      for v: Worker do
        if folded[s][v] != (mask[job][v] ? 1 : 0) then
          error "sum does not hold each member exactly once";
        end;
      end;
      if r != completed[s] | j != job then
        error "round completed out of order";
      end;
      for v: Worker do
        table[s].bitmap[v] := false;
        absorbed[s][v] := false;
        folded[s][v] := 0;
      end;
      table[s].counter := (table[s].counter + 1) % PASS_MOD;
      completed[s] := completed[s] + 1;
    end;
  end;
end;

-- Give the slots to a new job
-- Software clears only once every pass of the old job has left the network,
-- including looped-back passes, because a stale pass that matches the new
-- counter would be folded into the new job's round.
ruleset m: MaskCode; p: PassNumber do
  rule "clear"
    job < JOBS-1 & job_done() & !network_holds(job)
  ==>
  begin
    job := job + 1;
    mask[job] := mask_of(m);
    first_pass[job] := p;
    for s: Slot do
      if in_use(s) then
        clear_slot(s, p);
      end;
    end;
    for w: Worker do
      sent[w] := 0;
    end;
    duplicates := DUPLICATES;
    stray := false;
  end;
end;

-- Table follows the rounds
invariant "counter tracks the rounds"
  forall s: Slot do
    !in_use(s) | table[s].counter = (first_pass[job] + completed[s]) % PASS_MOD
  end;

invariant "bitmap holds the absorbed members"
  forall s: Slot do forall v: Worker do
    table[s].bitmap[v] = absorbed[s][v]
  end end;

-- Bound the life of a pass
-- A pass delivered more than 4 rounds (128 at full size) after its round
-- completed aliases to a pass ahead. The network is taken to deliver or drop
-- every pass before that.
assume "a pass lives at most 4 rounds past its own"
  forall s: Slot do forall w: Worker do forall r: Round do
    network[s][w][job][r] = 0 | r + BEHIND_FROM >= completed[s]
  end end end;

-- Every job finishes while workers keep offering
liveness "every job completes"
  job = JOBS-1 & job_done() & !network_holds(job);
