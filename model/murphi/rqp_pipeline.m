const
  REQUESTS: 4;
  MAX_WRITES: 3;
  MAX_READS: 2;
  WINDOW_DEPTH: 2;
  PREFETCH_DEPTH: 2;
  DATA_SLOTS: 4;
  PAYLOAD_SLOTS: 15;
  STALL_BEATS: 12;
  MAX_FLITS: 3;
  READ_LIMIT: 2;
  WRITE_LIMIT: 2;
  DATA_LIMIT: 8;
  OTHER_SLOTS: 3;

type
  Address: scalarset(2);
  Seq: 0..MAX_WRITES;
  WideSeq: 0..MAX_WRITES+WINDOW_DEPTH;
  WindowIndex: 0..WINDOW_DEPTH-1;
  Count: 0..DATA_LIMIT;
  Kind: enum {READ, WRITE};
  Offer: enum {NO_OFFER, READ_OFFER, WRITE_OFFER};
  Pool: enum {READ_POOL, WRITE_POOL, DATA_POOL};
  FarEvent: enum {NO_EVENT, FLIT_SENT, RETURN_READ, RETURN_WRITE, RETURN_DATA, RETURN_EXCESS};
  Credits: array [Pool] of Count;

  IngressRegister: record
    valid: boolean;
    kind: Kind;
    address: Address;
    snapshot: Seq;
  end;

  PrefetchEntry: record
    valid: boolean;
    address: Address;
    snapshot: Seq;
    match: array [WindowIndex] of boolean;
  end;

  WindowEntry: record
    valid: boolean;
    address: Address;
  end;

var
  other_left: 0..OTHER_SLOTS;
  taken: 0..REQUESTS;
  reads_taken: 0..MAX_READS;
  writes_taken: Seq;
  ingress: IngressRegister;
  write_address: array [0..MAX_WRITES-1] of Address;
  head_seq: Seq;
  window: array [WindowIndex] of WindowEntry;
  window_head: WindowIndex;
  window_count: 0..WINDOW_DEPTH;
  progress: 0..DATA_SLOTS;
  prefetch: array [0..PREFETCH_DEPTH-1] of PrefetchEntry;
  outstanding: Credits;
  limit_low: boolean;
  excess_left: 0..1;
  filled: 0..PAYLOAD_SLOTS;
  open_credits: Credits;
  flits: array [0..MAX_FLITS-1] of Credits;
  held: 0..MAX_FLITS;
  far_held: Credits;
  other_first: boolean;
  resting: boolean;

-- tables

function limit(p: Pool): Count;
begin
  switch p
    case READ_POOL: if limit_low then return READ_LIMIT / 2; else return READ_LIMIT; end;
    case WRITE_POOL: if limit_low then return WRITE_LIMIT / 2; else return WRITE_LIMIT; end;
    case DATA_POOL: if limit_low then return DATA_LIMIT / 2; else return DATA_LIMIT; end;
  end;
  return 0;
end;

function capacity(p: Pool): Count;
begin
  switch p
    case READ_POOL: return READ_LIMIT;
    case WRITE_POOL: return WRITE_LIMIT;
    case DATA_POOL: return DATA_LIMIT;
  end;
  return 0;
end;

function entry_seq(i: WindowIndex): Seq;
begin
  return head_seq + (i + WINDOW_DEPTH - window_head) % WINDOW_DEPTH;
end;

function outside_older(e: PrefetchEntry): boolean;
begin
  return head_seq + window_count < e.snapshot;
end;

function read_eligible(e: PrefetchEntry): boolean;
begin
  if !e.valid | outside_older(e) then return false; end;
  for i: WindowIndex do
    if e.match[i] then return false; end;
  end;
  return true;
end;

function free_positions(): 0..4;
begin
  if filled < 3 then return 3 - filled; end;
  return 4 - (filled + 1) % 4;
end;

function fifo_beats(): 0..STALL_BEATS+3;
begin
  return 4 * held + (filled + 1) / 4;
end;

procedure add_credits(var total: Credits; part: Credits);
begin
  for p: Pool do total[p] := total[p] + part[p]; end;
end;

function in_flits(p: Pool): Count;
var n: Count;
begin
  n := open_credits[p] + far_held[p];
  for i := 0 to MAX_FLITS-1 do
    if i < held then n := n + flits[i][p]; end;
  end;
  return n;
end;

-- ghost checks on a grant

procedure check_read_grant(e: PrefetchEntry);
begin
  assert !outside_older(e) "read passes an older write outside the window";
  for s := 0 to MAX_WRITES-1 do
    if s >= head_seq & s < writes_taken & s < e.snapshot then
      assert write_address[s] != e.address "read passes an older write to its address";
    end;
  end;
end;

procedure check_command_grant();
begin
  for k := 0 to PREFETCH_DEPTH-1 do
    if prefetch[k].valid then
      assert prefetch[k].snapshot > head_seq "write command passes an older read";
    end;
  end;
  if ingress.valid & ingress.kind = READ then
    assert ingress.snapshot > head_seq "write command passes an older read";
  end;
end;

function read_candidate(): boolean;
begin
  return read_eligible(prefetch[0]) & outstanding[READ_POOL] + 1 <= limit(READ_POOL);
end;

function write_candidate(): boolean;
begin
  if window_count = 0 then return false; end;
  if progress > 0 then return true; end;
  return !(prefetch[0].valid & prefetch[0].snapshot <= head_seq)
         & outstanding[WRITE_POOL] + 1 <= limit(WRITE_POOL)
         & outstanding[DATA_POOL] + DATA_SLOTS <= limit(DATA_POOL);
end;

function both_candidates(): boolean;
begin
  return read_candidate() & write_candidate();
end;

function finished(): boolean;
begin
  if taken < REQUESTS | ingress.valid | prefetch[0].valid then return false; end;
  if head_seq != writes_taken | filled > 0 | held > 0 then return false; end;
  for p: Pool do
    if outstanding[p] > 0 then return false; end;
  end;
  return true;
end;

startstate "reset"
  other_left := OTHER_SLOTS;
  taken := 0;
  reads_taken := 0;
  writes_taken := 0;
  undefine ingress;
  ingress.valid := false;
  undefine write_address;
  head_seq := 0;
  undefine window;
  for i: WindowIndex do window[i].valid := false; end;
  window_head := 0;
  window_count := 0;
  progress := 0;
  undefine prefetch;
  for k := 0 to PREFETCH_DEPTH-1 do prefetch[k].valid := false; end;
  for p: Pool do
    outstanding[p] := 0;
    open_credits[p] := 0;
    far_held[p] := 0;
  end;
  limit_low := false;
  excess_left := 1;
  filled := 0;
  undefine flits;
  held := 0;
  other_first := false;
  resting := false;
end;

-- one clk_core cycle
-- The read or write choice is left free to cover every write threshold. The
-- other channel may stop for good, so that a state only its slots could
-- free is also reached with it idle.

ruleset offer: Offer; offer_address: Address; other_wants: boolean; other_stops: boolean;
        far_event: FarEvent; lower: boolean; prefer_write: boolean do
rule "clock"
  (!other_wants | other_left > 0)
  & (!other_stops | (other_left > 0 & !other_wants))
  & (offer = NO_OFFER | taken < REQUESTS)
  & (offer != READ_OFFER | reads_taken < MAX_READS)
  & (offer != WRITE_OFFER | writes_taken < MAX_WRITES)
  & (!lower | !limit_low)
  & (!prefer_write | both_candidates())
  & (far_event != FLIT_SENT | held > 0)
  & (far_event != RETURN_EXCESS | excess_left > 0)
  & (far_event != RETURN_READ | far_held[READ_POOL] > 0)
  & (far_event != RETURN_WRITE | far_held[WRITE_POOL] > 0)
  & (far_event != RETURN_DATA | far_held[DATA_POOL] > 0)
==>
var
  tx_done: boolean;
  read_one: boolean;
  read_two: boolean;
  write_ok: boolean;
  want_read: boolean;
  want_write: boolean;
  grant_read: boolean;
  grant_write: boolean;
  channel_grant: boolean;
  other_grant: boolean;
  free: 0..4;
  stall: boolean;
  reads_granted: 0..2;
  leave: boolean;
  leave_index: WindowIndex;
  enter: boolean;
  enter_index: WindowIndex;
  enter_seq: WideSeq;
  enter_address: Address;
  spend: Credits;
  returned: Credits;
  pool: Pool;
  amount: Count;
  entry: PrefetchEntry;
  next_prefetch: array [0..PREFETCH_DEPTH-1] of PrefetchEntry;
  kept: 0..PREFETCH_DEPTH;
  placed: 0..2;
begin
  -- candidates
  read_one := read_candidate();
  read_two := read_one & read_eligible(prefetch[1]) & outstanding[READ_POOL] + 2 <= limit(READ_POOL);
  write_ok := write_candidate();

  -- read priority
  want_read := read_one;
  want_write := write_ok;
  if read_one & write_ok then
    if prefer_write then
      want_read := false;
    else
      want_write := false;
    end;
  end;

  -- positions, turns and the FIFO stall
  stall := fifo_beats() >= STALL_BEATS;
  free := free_positions();
  channel_grant := false;
  other_grant := false;
  if !stall then
    if (want_read | want_write) & other_wants & free = 1 then
      if other_first then other_grant := true; else channel_grant := true; end;
      other_first := !other_first;
    else
      channel_grant := want_read | want_write;
      other_grant := other_wants;
    end;
  end;
  if other_grant then other_left := other_left - 1; end;
  grant_read := channel_grant & want_read;
  grant_write := channel_grant & want_write;

  -- credit spend and return, both judged on the counts at the start of the cycle
  for p: Pool do
    spend[p] := 0;
    returned[p] := 0;
  end;
  reads_granted := 0;
  if grant_read then
    check_read_grant(prefetch[0]);
    reads_granted := 1;
    if read_two then
      check_read_grant(prefetch[1]);
      reads_granted := 2;
    end;
    spend[READ_POOL] := reads_granted;
  end;
  leave := false;
  if grant_write & progress = 0 then
    check_command_grant();
    spend[WRITE_POOL] := 1;
    spend[DATA_POOL] := DATA_SLOTS;
  end;
  if grant_write & progress = DATA_SLOTS then
    leave := true;
  end;
  for p: Pool do
    assert spend[p] = 0 | outstanding[p] + spend[p] <= limit(p) "spend beyond the limit";
  end;

  tx_done := far_event = FLIT_SENT;
  switch far_event
    case RETURN_READ: pool := READ_POOL; amount := far_held[READ_POOL];
    case RETURN_WRITE: pool := WRITE_POOL; amount := far_held[WRITE_POOL];
    case RETURN_DATA: pool := DATA_POOL; amount := far_held[DATA_POOL];
    case RETURN_EXCESS: pool := READ_POOL; amount := outstanding[READ_POOL] + 1;
  else
    pool := READ_POOL; amount := 0;
  end;
  if far_event != NO_EVENT & far_event != FLIT_SENT then
    if amount > outstanding[pool] then
      assert far_event = RETURN_EXCESS "far end returned more than it held";
      excess_left := 0;
    else
      returned[pool] := amount;
      far_held[pool] := far_held[pool] - amount;
    end;
  end;
  for p: Pool do
    outstanding[p] := outstanding[p] + spend[p] - returned[p];
  end;

  -- flit and FIFO
  if tx_done then
    add_credits(far_held, flits[0]);
    for i := 0 to MAX_FLITS-1 do
      if i + 1 < held then flits[i] := flits[i+1]; end;
    end;
    held := held - 1;
    undefine flits[held];
  end;
  add_credits(open_credits, spend);
  placed := 0;
  if channel_grant then placed := placed + 1; end;
  if other_grant then placed := placed + 1; end;
  filled := filled + placed;
  if filled = PAYLOAD_SLOTS
     | (filled > 0 & !(want_read | want_write) & !other_wants & held = 0) then
    flits[held] := open_credits;
    held := held + 1;
    filled := 0;
    for p: Pool do open_credits[p] := 0; end;
  end;

  -- write in progress and the window
  leave_index := window_head;
  if grant_write then
    if progress = DATA_SLOTS then progress := 0; else progress := progress + 1; end;
  end;
  enter := false;
  enter_seq := head_seq + window_count;
  if enter_seq < writes_taken & window_count - (leave ? 1 : 0) < WINDOW_DEPTH then
    enter := true;
    enter_index := (window_head + window_count) % WINDOW_DEPTH;
    if ingress.valid & ingress.kind = WRITE & enter_seq = writes_taken - 1 then
      enter_address := ingress.address;
    else
      enter_address := write_address[enter_seq];
    end;
  end;

  -- match vectors
  -- A leaving entry clears its bit before an entering write sets it, because
  -- a full window refills the same entry in that cycle.
  kept := 0;
  undefine next_prefetch;
  for k := 0 to PREFETCH_DEPTH-1 do next_prefetch[k].valid := false; end;
  for k := 0 to PREFETCH_DEPTH-1 do
    if prefetch[k].valid & k >= reads_granted then
      entry := prefetch[k];
      if leave then entry.match[leave_index] := false; end;
      if enter then
        entry.match[enter_index] := enter_address = entry.address & enter_seq < entry.snapshot;
      end;
      next_prefetch[kept] := entry;
      kept := kept + 1;
    end;
  end;
  if ingress.valid & ingress.kind = READ then
    assert kept < PREFETCH_DEPTH "prefetch queue overflow";
    entry.valid := true;
    entry.address := ingress.address;
    entry.snapshot := ingress.snapshot;
    for i: WindowIndex do
      entry.match[i] := window[i].valid & window[i].address = entry.address
                        & entry_seq(i) < entry.snapshot;
    end;
    if leave then entry.match[leave_index] := false; end;
    if enter then
      entry.match[enter_index] := enter_address = entry.address & enter_seq < entry.snapshot;
    end;
    next_prefetch[kept] := entry;
  end;
  prefetch := next_prefetch;

  if leave then
    undefine window[leave_index];
    window[leave_index].valid := false;
    undefine write_address[head_seq];
    window_head := (window_head + 1) % WINDOW_DEPTH;
    window_count := window_count - 1;
    head_seq := head_seq + 1;
  end;
  if enter then
    window[enter_index].valid := true;
    window[enter_index].address := enter_address;
    window_count := window_count + 1;
  end;

  -- ingress register
  if ingress.valid & ingress.kind = WRITE then
    write_address[writes_taken - 1] := ingress.address;
  end;
  undefine ingress;
  ingress.valid := false;
  if offer != NO_OFFER then
    ingress.valid := true;
    ingress.address := offer_address;
    ingress.snapshot := writes_taken;
    taken := taken + 1;
    if offer = READ_OFFER then
      ingress.kind := READ;
      reads_taken := reads_taken + 1;
    else
      ingress.kind := WRITE;
      writes_taken := writes_taken + 1;
    end;
  end;

  if lower then limit_low := true; end;
  if other_stops then other_left := 0; end;
end;
end;

-- a finished channel rests, so that only an unfinished one can stutter
rule "rest"
  finished()
==>
begin
  resting := !resting;
end;

invariant "outstanding matches slots in flight"
  forall p: Pool do outstanding[p] = in_flits(p) end;

invariant "outstanding within the far end's buffers"
  forall p: Pool do outstanding[p] <= capacity(p) end;

invariant "window holds the oldest writes"
  window_count <= writes_taken - head_seq;

