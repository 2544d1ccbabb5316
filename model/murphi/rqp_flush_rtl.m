const
  PLACES: 2;
  POINTERS: 4;
  BITS: 2;
  RESETS: 2;
  OVERLAP: 2;

  -- commits stop while the core sees STALL flits held, well short of a full FIFO as in the scheduler. a
  -- transmit reset can take the read pointer back one flit after the core has used the advanced value.
  STALL: 1;

type
  Pointer: 0..POINTERS-1;
  Place: 0..PLACES-1;
  Count: 0..3;
  CoreState: enum {CORE_RUN, CORE_REQUEST, CORE_SETTLE, CORE_CLEAR};
  TxState: enum {TX_RUN, TX_DRAIN, TX_ACKED, TX_RELEASE, TX_WAIT};
  PlaceState: enum {STALE, FRESH, SENDING, SENT, CUT};

  -- a change made since the last receiving edge may still be on its way, and then the first stage catches
  -- the value before it. bits of a jump arrive one by one.
  BitSync: record
    before: boolean;
    fresh: boolean;
    capture: boolean;
    output: boolean;
  end;

  -- current: the value was held by the pointer since it was last zeroed, not garbled and not from a reset
  PointerSync: record
    before: Pointer;
    before_current: boolean;
    fresh: boolean;
    capture: Pointer;
    capture_current: boolean;
    output: Pointer;
    output_current: boolean;
  end;

  ResetSync: record
    asserted: boolean;
    capture: boolean;
    reset: boolean;
  end;

var
  -- clk_core
  core_reset: ResetSync;
  core_state: CoreState;
  flush_request: boolean;
  drop_report: boolean;
  settle_count: 0..7;
  write_pointer: Pointer;
  write_current: boolean;
  ack_sync: BitSync;
  restart_sync: BitSync;
  read_sync: PointerSync;

  -- clk_tx
  tx_reset: ResetSync;
  tx_state: TxState;
  tx_ack: boolean;
  tx_restart: boolean;
  tx_count: Count;
  reading: boolean;
  beat_counter: Count;
  read_valid: boolean;
  read_beat: Count;
  read_pointer: Pointer;
  read_current: boolean;
  sent_pointer: Pointer;
  request_sync: BitSync;
  write_sync: PointerSync;

  -- observers
  place: array [Place] of PlaceState;
  core_reset_seen: boolean;
  link_ran: boolean;
  overlap_core: 0..OVERLAP;
  overlap_tx: 0..OVERLAP;
  core_ticks: 0..2;
  tx_ticks: 0..1;
  resets_left: 0..RESETS;

function gray(v: Pointer): Pointer;
begin
  return v ^ (v >> 1);
end;

function binary(g: Pointer): Pointer;
var v: Pointer;
begin
  v := g;
  for i := 1 to BITS - 1 do
    v := v ^ (g >> i);
  end;
  return v;
end;

function within(mask: Pointer; bits: Pointer): boolean;
begin
  for i := 0 to BITS - 1 do
    if (mask >> i) % 2 = 1 & (bits >> i) % 2 = 0 then return false; end;
  end;
  return true;
end;

function increment(v: Pointer): Pointer;
begin
  return (v + 1) % POINTERS;
end;

-- synchronizers

procedure drive_bit(var s: BitSync; old: boolean; new: boolean);
begin
  if old != new then
    s.before := old;
    s.fresh := true;
  end;
end;

procedure sample_bit(var s: BitSync; source: boolean; late: boolean);
begin
  s.output := s.capture;
  if late then
    s.capture := s.before;
  else
    s.capture := source;
  end;
  s.fresh := false;
end;

procedure drive_pointer(var s: PointerSync; old: Pointer; old_current: boolean; new: Pointer);
begin
  if old != new then
    s.before := old;
    s.before_current := old_current;
    s.fresh := true;
  end;
end;

function mask_allowed(s: PointerSync; source: Pointer; mask: Pointer): boolean;
begin
  return mask = 0 | (s.fresh & within(mask, gray(source) ^ gray(s.before)));
end;

procedure sample_pointer(var s: PointerSync; source: Pointer; source_current: boolean; mask: Pointer);
var caught: Pointer;
begin
  s.output := s.capture;
  s.output_current := s.capture_current;
  caught := binary(gray(source) ^ mask);
  s.capture := caught;
  if mask = 0 then
    s.capture_current := source_current;
  else
    s.capture_current := caught = s.before & s.before_current;
  end;
  s.fresh := false;
end;

procedure clear_pointer_sync(var s: PointerSync; source: Pointer; source_current: boolean);
begin
  s.capture := 0;
  s.capture_current := source = 0 & source_current;
  s.output := 0;
  s.output_current := source = 0 & source_current;
  s.fresh := false;
end;

-- reset synchronizer, asserted at once and released through two flops

procedure step_reset(var r: ResetSync);
begin
  if r.asserted then
    r.capture := true;
    r.reset := true;
  else
    r.reset := r.capture;
    r.capture := false;
  end;
end;

procedure assert_reset(var r: ResetSync);
begin
  r.asserted := true;
  r.capture := true;
  r.reset := true;
end;

-- flits committed and not sent whole

function unsent(): 0..PLACES;
var n: 0..PLACES;
begin
  n := 0;
  for p: Place do
    if place[p] = FRESH | place[p] = CUT then n := n + 1; end;
  end;
  return n;
end;

function waiting(): boolean;
begin
  return exists p: Place do place[p] = FRESH | place[p] = SENDING | place[p] = CUT endexists;
end;

function flits_held(): Pointer;
begin
  return (write_pointer + POINTERS - read_sync.output) % POINTERS;
end;

-- power on
-- flops without a reset take any value. read_gray is not kept apart from read_pointer, because the first
-- transmit edge sets both from sent_pointer while the core's read synchronizer is still in reset. write_gray
-- is not kept apart from write_pointer, because any use before the first clear fails the in-flight check.

ruleset state: CoreState; request: boolean; transmit: TxState; ack: boolean; restart: boolean;
        written: Pointer; sent: Pointer; request_stages: 0..3; status_stages: 0..15 do
startstate "power on"
  assert_reset(core_reset);
  core_state := state;
  flush_request := request;
  drop_report := false;
  settle_count := 0;
  write_pointer := written;
  write_current := false;
  ack_sync.before := false;
  ack_sync.fresh := false;
  ack_sync.capture := status_stages % 2 = 1;
  ack_sync.output := (status_stages / 2) % 2 = 1;
  restart_sync.before := false;
  restart_sync.fresh := false;
  restart_sync.capture := (status_stages / 4) % 2 = 1;
  restart_sync.output := (status_stages / 8) % 2 = 1;
  read_sync.before := 0;
  read_sync.before_current := false;
  clear_pointer_sync(read_sync, 0, false);

  assert_reset(tx_reset);
  tx_state := transmit;
  tx_ack := ack;
  tx_restart := restart;
  tx_count := 0;
  reading := false;
  beat_counter := 0;
  read_valid := false;
  read_beat := 0;
  read_pointer := sent;
  read_current := false;
  sent_pointer := sent;
  request_sync.before := false;
  request_sync.fresh := false;
  request_sync.capture := request_stages % 2 = 1;
  request_sync.output := request_stages / 2 = 1;
  write_sync.before := 0;
  write_sync.before_current := false;
  clear_pointer_sync(write_sync, 0, false);

  for p: Place do place[p] := STALE; end;
  core_reset_seen := true;
  link_ran := false;
  overlap_core := 0;
  overlap_tx := 0;
  core_ticks := 0;
  tx_ticks := 0;
  resets_left := RESETS;
end;
end;

-- clk_core edge
-- between two transmit edges come one or two core edges

ruleset late_ack: boolean; late_restart: boolean; read_mask: Pointer; offered: boolean do
rule "clk_core"
  core_ticks < 2
  & (!late_ack | ack_sync.fresh)
  & (!late_restart | restart_sync.fresh)
  & mask_allowed(read_sync, read_pointer, read_mask)
  & (!offered | (core_state = CORE_RUN & !core_reset.reset & flits_held() < STALL))
==>
var
  in_reset: boolean;
  ack_seen: boolean;
  restart_seen: boolean;
  read_seen: Pointer;
  read_seen_current: boolean;
  count: 0..7;
  write_clear: boolean;
  commit: boolean;
  request_before: boolean;
begin
  in_reset := core_reset.reset;
  ack_seen := ack_sync.output;
  restart_seen := restart_sync.output;
  read_seen := read_sync.output;
  read_seen_current := read_sync.output_current;
  count := settle_count;
  write_clear := (core_state = CORE_SETTLE & count = 2) | (in_reset & core_state = CORE_CLEAR);
  commit := offered;
  request_before := flush_request;

  step_reset(core_reset);
  sample_bit(ack_sync, tx_ack, late_ack);
  sample_bit(restart_sync, tx_restart, late_restart);
  if in_reset then
    clear_pointer_sync(read_sync, read_pointer, read_current);
  else
    sample_pointer(read_sync, read_pointer, read_current, read_mask);
  end;

  if core_state = CORE_RUN & !in_reset then
    assert read_seen_current "core side uses a read pointer value in flight";
  end;

  -- flush state machine
  if in_reset then
    if core_state = CORE_CLEAR then
      flush_request := false;
    else
      core_state := CORE_REQUEST;
      flush_request := true;
    end;
    drop_report := false;
    settle_count := 0;
  else
    switch core_state
      case CORE_RUN:
        if ack_seen | restart_seen then
          core_state := CORE_REQUEST;
          flush_request := true;
          drop_report := true;
        end;

      case CORE_REQUEST:
        settle_count := 0;
        if ack_seen & !restart_seen then
          core_state := CORE_SETTLE;
        end;

      case CORE_SETTLE:
        settle_count := count + 1;
        if write_clear then
          if drop_report then
            assert read_seen_current "lost count taken from a read pointer value in flight";
            assert (write_pointer + POINTERS - read_seen) % POINTERS = unsent()
              "lost flit count differs from the flits not sent whole";
          elsif !core_reset_seen then
            assert unsent() = 0 "flits dropped without a lost count";
          end;
          drop_report := false;
        end;
        if count = 5 then
          core_state := CORE_CLEAR;
          flush_request := false;
        end;

      case CORE_CLEAR:
        if restart_seen & !ack_seen then
          core_state := CORE_REQUEST;
          flush_request := true;
        elsif !restart_seen & !ack_seen then
          core_state := CORE_RUN;
          link_ran := true;
        end;
    end;
  end;

  -- write pointer
  if write_clear then
    for p: Place do
      assert place[p] != SENDING "write pointer cleared while a flit is read";
      place[p] := STALE;
    end;
    drive_pointer(write_sync, write_pointer, false, 0);
    write_pointer := 0;
    write_current := true;
    core_reset_seen := false;
  elsif commit then
    assert place[write_pointer % PLACES] = STALE | place[write_pointer % PLACES] = SENT
      "commit overwrites a flit not sent";
    place[write_pointer % PLACES] := FRESH;
    drive_pointer(write_sync, write_pointer, write_current, increment(write_pointer));
    write_pointer := increment(write_pointer);
  end;

  drive_bit(request_sync, request_before, flush_request);
  if core_reset.asserted & tx_reset.asserted & overlap_core < OVERLAP then
    overlap_core := overlap_core + 1;
  end;
  core_ticks := core_ticks + 1;
  tx_ticks := 0;
end;
end;

-- clk_tx edge
-- between two core edges comes at most one transmit edge

ruleset late_request: boolean; write_mask: Pointer do
rule "clk_tx"
  tx_ticks < 1
  & (!late_request | request_sync.fresh)
  & mask_allowed(write_sync, write_pointer, write_mask)
==>
var
  in_reset: boolean;
  request_seen: boolean;
  write_seen_current: boolean;
  read_start: boolean;
  read_index: Count;
  last_beat: boolean;
  flit_sent: boolean;
  idle: boolean;
  pointer_clear: boolean;
  count: Count;
  ack_before: boolean;
  restart_before: boolean;
begin
  in_reset := tx_reset.reset;
  request_seen := request_sync.output;
  write_seen_current := write_sync.output_current;
  read_start := tx_state = TX_RUN & !request_seen & !reading & write_sync.output != read_pointer;
  if reading then read_index := beat_counter; else read_index := 0; end;
  last_beat := reading & beat_counter = 3;
  flit_sent := read_valid & read_beat = 3;
  idle := !reading & !read_valid;
  pointer_clear := (tx_state = TX_ACKED | (tx_state = TX_WAIT & tx_ack)) & !request_seen;
  count := tx_count;
  ack_before := tx_ack;
  restart_before := tx_restart;

  step_reset(tx_reset);
  sample_bit(request_sync, flush_request, late_request);
  if in_reset then
    clear_pointer_sync(write_sync, write_pointer, write_current);
  else
    sample_pointer(write_sync, write_pointer, write_current, write_mask);
  end;

  -- flush state machine
  if in_reset then
    tx_state := TX_WAIT;
    tx_restart := true;
    tx_count := 0;
  else
    switch tx_state
      case TX_RUN:
        tx_count := 0;
        if request_seen then
          tx_state := TX_DRAIN;
        end;

      case TX_DRAIN:
        if idle then
          tx_count := (count + 1) % 4;
        end;
        if idle & count = 2 then
          tx_state := TX_ACKED;
          tx_ack := true;
        end;

      case TX_ACKED:
        tx_count := 0;
        if !request_seen then
          tx_state := TX_RELEASE;
        end;

      case TX_RELEASE:
        tx_count := (count + 1) % 4;
        if count = 2 then
          tx_state := TX_RUN;
          tx_ack := false;
        end;

      case TX_WAIT:
        tx_count := 0;
        if tx_ack then
          tx_restart := false;
          if request_seen then
            tx_state := TX_ACKED;
          else
            tx_state := TX_RELEASE;
          end;
        elsif request_seen then
          tx_ack := true;
        end;
    end;
  end;

  -- flit start and read sequence
  if in_reset then
    for p: Place do
      if place[p] = SENDING then place[p] := CUT; end;
    end;
    reading := false;
    beat_counter := 0;
    read_valid := false;
    read_beat := 0;
  else
    if read_start then
      assert link_ran "flit sent before the first flush completed";
      assert write_seen_current "flit started from a write pointer value in flight";
      switch place[read_pointer % PLACES]
        case STALE: error "old flit sent";
        case SENT: error "flit sent twice";
        case CUT: error "cut flit sent again";
        case SENDING: error "flit started while it is read";
      end;
      place[read_pointer % PLACES] := SENDING;
    end;
    read_valid := read_start | reading;
    read_beat := read_index;
    if read_start then
      reading := true;
      beat_counter := 1;
    elsif reading then
      beat_counter := (beat_counter + 1) % 4;
      if beat_counter = 0 then reading := false; end;
    end;
  end;

  -- transmit pointers
  if in_reset then
    drive_pointer(read_sync, read_pointer, read_current, sent_pointer);
    read_pointer := sent_pointer;
  elsif pointer_clear then
    drive_pointer(read_sync, read_pointer, false, 0);
    read_pointer := 0;
    sent_pointer := 0;
    read_current := true;
  else
    if last_beat then
      drive_pointer(read_sync, read_pointer, read_current, increment(read_pointer));
      read_pointer := increment(read_pointer);
    end;
    if flit_sent then
      assert place[sent_pointer % PLACES] = SENDING "sent pointer misses the flit sent";
      place[sent_pointer % PLACES] := SENT;
      sent_pointer := increment(sent_pointer);
    end;
  end;

  drive_bit(ack_sync, ack_before, tx_ack);
  drive_bit(restart_sync, restart_before, tx_restart);
  if core_reset.asserted & tx_reset.asserted & overlap_tx < OVERLAP then
    overlap_tx := overlap_tx + 1;
  end;
  tx_ticks := tx_ticks + 1;
  core_ticks := 0;
end;
end;

-- resets
-- at power on both resets stay asserted for OVERLAP edges of each clock

rule "rst_core_n asserted"
  resets_left > 0 & !core_reset.asserted
==>
begin
  assert_reset(core_reset);
  core_reset_seen := true;
  resets_left := resets_left - 1;
end;

rule "rst_core_n released"
  core_reset.asserted & overlap_core = OVERLAP & overlap_tx = OVERLAP
==>
begin
  core_reset.asserted := false;
end;

rule "rst_tx_n asserted"
  resets_left > 0 & !tx_reset.asserted
==>
begin
  assert_reset(tx_reset);
  resets_left := resets_left - 1;
end;

rule "rst_tx_n released"
  tx_reset.asserted & overlap_core = OVERLAP & overlap_tx = OVERLAP
==>
begin
  tx_reset.asserted := false;
end;

rule "resets stop"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

liveness "link runs again and sends every committed flit once resets stop"
  resets_left = 0 & !core_reset.asserted & !core_reset.reset & !tx_reset.asserted & !tx_reset.reset
  & core_state = CORE_RUN & tx_state = TX_RUN & !waiting();
