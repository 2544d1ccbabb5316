const
  REQUESTS: 4;
  NONE: 4;
  MAX_WRITES: 2;
  MAX_READS: 2;
  WINDOW_DEPTH: 1;
  DATA_SLOTS: 4;
  FLIT_SLOTS: 3;
  FIFO_FLITS: 1;
  CAPACITY: 8;

type
  Request: 0..REQUESTS-1;
  RequestOrNone: 0..NONE;
  Address: scalarset(2);
  Beat: 0..DATA_SLOTS-1;
  Count: 0..CAPACITY;
  Amount: 1..CAPACITY+1;
  Kind: enum {READ, WRITE};
  Status: enum {FREE, HELD, PLACED, DELIVERED, LOST};
  Pool: enum {READ_POOL, WRITE_POOL, DATA_POOL};
  SlotKind: enum {READS, WRITE_COMMAND, WRITE_DATA};
  LinkState: enum {RUN, FLUSH, WAIT};

  RequestState: record
    kind: Kind;
    address: Address;
    status: Status;
  end;

  Slot: record
    kind: SlotKind;
    first: Request;
    second: RequestOrNone;
    beat: Beat;
  end;

  Flit: record
    count: 0..FLIT_SLOTS;
    slot: array [0..FLIT_SLOTS-1] of Slot;
  end;

  FarWrite: record
    active: boolean;
    id: Request;
    beats: 0..DATA_SLOTS;
  end;

var
  request: array [Request] of RequestState;
  taken: 0..REQUESTS;
  progress: 0..DATA_SLOTS;
  open: Flit;
  fifo: array [0..FIFO_FLITS-1] of Flit;
  fifo_count: 0..FIFO_FLITS;
  sending: boolean;
  link: LinkState;
  outstanding: array [Pool] of Count;
  limit_high: boolean;
  limit_changes_left: 0..1;
  resets_left: 0..1;
  rogue_left: 0..1;
  lost: 0..REQUESTS;
  dropped: 0..1;
  memory: array [Address] of 0..REQUESTS;
  far_write: FarWrite;
  far_held: array [Pool] of Count;

-- requests and buffers

function taken_count(k: Kind): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for r: Request do
    if request[r].status != FREE & request[r].kind = k then n := n + 1; end;
  end;
  return n;
end;

function oldest_held(k: Kind; after: RequestOrNone): RequestOrNone;
begin
  for r: Request do
    if request[r].status = HELD & request[r].kind = k & (after = NONE | r > after) then
      return r;
    end;
  end;
  return NONE;
end;

function writes_ahead(w: Request): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for r: Request do
    if r < w & request[r].status = HELD & request[r].kind = WRITE then n := n + 1; end;
  end;
  return n;
end;

-- a read waits for every older write outside the window and every older
-- write in the window to its address
function read_eligible(r: Request): boolean;
begin
  for w: Request do
    if w < r & request[w].status = HELD & request[w].kind = WRITE then
      if writes_ahead(w) >= WINDOW_DEPTH then return false; end;
      if request[w].address = request[r].address then return false; end;
    end;
  end;
  return true;
end;

-- credits

function limit(p: Pool): Count;
begin
  switch p
    case READ_POOL: if limit_high then return 2; else return 1; end;
    case WRITE_POOL: if limit_high then return 2; else return 1; end;
    case DATA_POOL: if limit_high then return 2 * DATA_SLOTS; else return DATA_SLOTS; end;
  end;
  return 0;
end;

function capacity(p: Pool): Count;
begin
  if p = DATA_POOL then return 2 * DATA_SLOTS; end;
  return 2;
end;

function credit_ok(p: Pool; cost: Count): boolean;
begin
  return link = RUN & outstanding[p] + cost <= limit(p);
end;

procedure spend(p: Pool; cost: Count);
begin
  assert outstanding[p] + cost <= limit(p) "spend beyond the limit";
  outstanding[p] := outstanding[p] + cost;
end;

procedure take_return(p: Pool; amount: Amount);
begin
  if link = WAIT then return; end;
  if amount > outstanding[p] then
    dropped := 1;
    return;
  end;
  outstanding[p] := outstanding[p] - amount;
end;

-- placing slots

function placing_allowed(): boolean;
begin
  return link = RUN & (fifo_count < FIFO_FLITS | open.count < FLIT_SLOTS - 1);
end;

function can_place_reads(two: boolean): boolean;
var first: RequestOrNone; second: RequestOrNone;
begin
  first := oldest_held(READ, NONE);
  if first = NONE then return false; end;
  if !read_eligible(first) then return false; end;
  if !two then return credit_ok(READ_POOL, 1); end;
  second := oldest_held(READ, first);
  if second = NONE then return false; end;
  return read_eligible(second) & credit_ok(READ_POOL, 2);
end;

function can_place_write(): boolean;
var w: RequestOrNone; r: RequestOrNone;
begin
  w := oldest_held(WRITE, NONE);
  if w = NONE then return false; end;
  if progress > 0 then return true; end;
  r := oldest_held(READ, NONE);
  if r != NONE & r < w then return false; end;
  return credit_ok(WRITE_POOL, 1) & credit_ok(DATA_POOL, DATA_SLOTS);
end;

function can_place_any(): boolean;
begin
  return can_place_reads(false) | can_place_write();
end;

procedure commit_open();
begin
  fifo[fifo_count] := open;
  fifo_count := fifo_count + 1;
  undefine open;
  open.count := 0;
end;

procedure place(s: Slot);
begin
  open.slot[open.count] := s;
  open.count := open.count + 1;
  if open.count = FLIT_SLOTS then commit_open(); end;
end;

-- far end

function expected_data(r: Request): 0..REQUESTS;
var value: 0..REQUESTS;
begin
  value := 0;
  for w: Request do
    if w < r & request[w].status != FREE & request[w].status != LOST
       & request[w].kind = WRITE & request[w].address = request[r].address then
      value := w + 1;
    end;
  end;
  return value;
end;

procedure far_read(r: Request);
begin
  if request[r].status = DELIVERED then error "read delivered twice"; end;
  if request[r].status != PLACED then error "read slot for a read that was not placed"; end;
  assert memory[request[r].address] = expected_data(r) "read returns stale or younger data";
  request[r].status := DELIVERED;
  far_held[READ_POOL] := far_held[READ_POOL] + 1;
end;

procedure far_receive(s: Slot);
begin
  switch s.kind
    case READS:
      far_read(s.first);
      if s.second != NONE then far_read(s.second); end;

    case WRITE_COMMAND:
      if far_write.active then error "write command while a write is open"; end;
      if request[s.first].status = DELIVERED then error "write delivered twice"; end;
      for r: Request do
        if r < s.first & request[r].kind = READ
           & (request[r].status = HELD | request[r].status = PLACED) then
          error "write passes an older read";
        end;
      end;
      far_write.active := true;
      far_write.id := s.first;
      far_write.beats := 0;
      far_held[WRITE_POOL] := far_held[WRITE_POOL] + 1;
      far_held[DATA_POOL] := far_held[DATA_POOL] + DATA_SLOTS;

    case WRITE_DATA:
      if !far_write.active then error "data slot with no open write"; end;
      if far_write.id != s.first | far_write.beats != s.beat then
        error "data slot out of order";
      end;
      far_write.beats := far_write.beats + 1;
      if far_write.beats = DATA_SLOTS then
        if request[s.first].status != PLACED then error "write completed twice"; end;
        memory[request[s.first].address] := s.first + 1;
        request[s.first].status := DELIVERED;
        undefine far_write;
        far_write.active := false;
      end;
  end;
end;

function credit_idle(): boolean;
begin
  if far_write.active then return false; end;
  for p: Pool do
    if far_held[p] > 0 then return false; end;
  end;
  return true;
end;

-- link flush

function completed_in(f: Flit): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for i := 0 to FLIT_SLOTS-1 do
    if i < f.count then
      if f.slot[i].kind = READS then
        n := n + 1;
        if f.slot[i].second != NONE then n := n + 1; end;
      elsif f.slot[i].kind = WRITE_DATA & f.slot[i].beat = DATA_SLOTS-1 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function spent_in(f: Flit; p: Pool): Count;
var n: Count;
begin
  n := 0;
  for i := 0 to FLIT_SLOTS-1 do
    if i < f.count then
      if f.slot[i].kind = READS & p = READ_POOL then
        n := n + 1;
        if f.slot[i].second != NONE then n := n + 1; end;
      elsif f.slot[i].kind = WRITE_COMMAND & p = WRITE_POOL then
        n := n + 1;
      elsif f.slot[i].kind = WRITE_COMMAND & p = DATA_POOL then
        n := n + DATA_SLOTS;
      end;
    end;
  end;
  return n;
end;

function in_transit(p: Pool): Count;
var n: Count;
begin
  n := spent_in(open, p);
  for i := 0 to FIFO_FLITS-1 do
    if i < fifo_count then n := n + spent_in(fifo[i], p); end;
  end;
  return n;
end;

function lost_requests(): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for r: Request do
    if request[r].status = LOST then n := n + 1; end;
  end;
  return n;
end;

function finished(): boolean;
begin
  if taken < REQUESTS then return false; end;
  for r: Request do
    if request[r].status != DELIVERED & request[r].status != LOST then return false; end;
  end;
  return true;
end;

-- a second start state without the reset, so that a state that only a
-- reset could free is also reached with no reset left

ruleset resets: 0..1 do
startstate "reset"
  undefine request;
  for r: Request do request[r].status := FREE; end;
  taken := 0;
  progress := 0;
  undefine open;
  open.count := 0;
  undefine fifo;
  fifo_count := 0;
  sending := false;
  link := RUN;
  for p: Pool do
    outstanding[p] := 0;
    far_held[p] := 0;
  end;
  lost := 0;
  dropped := 0;
  limit_high := true;
  limit_changes_left := 1;
  resets_left := resets;
  rogue_left := 1;
  for a: Address do memory[a] := 0; end;
  undefine far_write;
  far_write.active := false;
end;
end;

-- ingress

ruleset k: Kind; a: Address do
rule "take request"
  taken < REQUESTS
  & ((k = WRITE & taken_count(WRITE) < MAX_WRITES) | (k = READ & taken_count(READ) < MAX_READS))
==>
begin
  request[taken].kind := k;
  request[taken].address := a;
  request[taken].status := HELD;
  taken := taken + 1;
end;
end;

-- scheduler

ruleset two: boolean do
rule "place read slot"
  placing_allowed() & can_place_reads(two)
==>
var s: Slot;
begin
  undefine s;
  s.kind := READS;
  s.first := oldest_held(READ, NONE);
  request[s.first].status := PLACED;
  if two then
    s.second := oldest_held(READ, s.first);
    request[s.second].status := PLACED;
    spend(READ_POOL, 2);
  else
    s.second := NONE;
    spend(READ_POOL, 1);
  end;
  place(s);
end;
end;

rule "place write slot"
  placing_allowed() & can_place_write()
==>
var s: Slot; w: Request;
begin
  undefine s;
  w := oldest_held(WRITE, NONE);
  s.first := w;
  s.second := NONE;
  if progress = 0 then
    s.kind := WRITE_COMMAND;
    spend(WRITE_POOL, 1);
    spend(DATA_POOL, DATA_SLOTS);
    progress := 1;
  else
    s.kind := WRITE_DATA;
    s.beat := progress - 1;
    if progress = DATA_SLOTS then
      request[w].status := PLACED;
      progress := 0;
    else
      progress := progress + 1;
    end;
  end;
  place(s);
end;

rule "close flit early"
  link = RUN & open.count > 0 & fifo_count = 0 & !can_place_any()
==>
begin
  commit_open();
end;

-- transmit side and lanes

rule "start flit"
  !sending & fifo_count > 0 & link != FLUSH
==>
begin
  sending := true;
end;

rule "finish flit"
  sending
==>
var f: Flit;
begin
  f := fifo[0];
  for i := 0 to FIFO_FLITS-1 do
    if i + 1 < FIFO_FLITS then fifo[i] := fifo[i+1]; end;
  end;
  undefine fifo[FIFO_FLITS-1];
  fifo_count := fifo_count - 1;
  sending := false;
  for i := 0 to FLIT_SLOTS-1 do
    if i < f.count then far_receive(f.slot[i]); end;
  end;
end;

-- credit returns in any order between pools

ruleset p: Pool; all: boolean do
rule "return credits"
  far_held[p] > 0 & (all | far_held[p] > 1)
==>
var amount: Count;
begin
  if all then amount := far_held[p]; else amount := 1; end;
  far_held[p] := far_held[p] - amount;
  take_return(p, amount);
end;
end;

rule "return more than outstanding"
  rogue_left > 0 & link = RUN
==>
begin
  rogue_left := 0;
  take_return(READ_POOL, outstanding[READ_POOL] + 1);
end;

rule "lower limits"
  limit_changes_left > 0
==>
begin
  limit_high := false;
  limit_changes_left := 0;
end;

-- transmit reset and link flush

rule "transmit reset"
  resets_left > 0 & link != FLUSH
==>
begin
  resets_left := 0;
  sending := false;
  undefine far_write;
  far_write.active := false;
  link := FLUSH;
end;

rule "finish link flush"
  link = FLUSH
==>
begin
  lost := lost + completed_in(open);
  for i := 0 to FIFO_FLITS-1 do
    if i < fifo_count then lost := lost + completed_in(fifo[i]); end;
  end;
  for r: Request do
    if request[r].status = PLACED then request[r].status := LOST; end;
  end;
  undefine open;
  open.count := 0;
  undefine fifo;
  fifo_count := 0;
  progress := 0;
  for p: Pool do outstanding[p] := 0; end;
  link := WAIT;
end;

rule "sample credit_idle"
  link = WAIT & credit_idle()
==>
begin
  link := RUN;
end;

-- properties

invariant "far end never holds more than its buffers"
  forall p: Pool do far_held[p] <= capacity(p) end;

invariant "outstanding matches the far end"
  link = RUN -> forall p: Pool do outstanding[p] = far_held[p] + in_transit(p) end;

invariant "lost count exact"
  lost = lost_requests();

liveness "every request delivered or lost"
  finished() & credit_idle() & link = RUN;
