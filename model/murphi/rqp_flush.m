const
  PLACES: 2;
  POINTERS: 4;
  WAIT_CYCLES: 3;
  LIMIT: 1;

type
  Pointer: 0..POINTERS-1;
  Place: 0..PLACES-1;
  PlaceState: enum {EMPTY, FRESH, SENDING, STALE};
  CoreState: enum {C_RUN, C_REQUEST, C_SETTLE, C_CLEAR};
  TxState: enum {T_RUN, T_DRAIN, T_ACKED, T_ZERO};

  BitSync: record
    previous: boolean;
    first: boolean;
    second: boolean;
  end;

  PointerSync: record
    previous: Pointer;
    jumped: boolean;
    first: Pointer;
    first_bad: boolean;
    second: Pointer;
    second_bad: boolean;
  end;

var
  core_state: CoreState;
  core_wait: 0..2*WAIT_CYCLES;
  core_reset_hold: 0..2;
  report_lost: boolean;
  write_pointer: Pointer;
  read_sync: PointerSync;
  ack_sync: BitSync;
  outstanding: 0..LIMIT;
  credit_wait: boolean;

  tx_state: TxState;
  tx_wait: 0..WAIT_CYCLES;
  tx_reset_hold: 0..2;
  request_seen: boolean;
  read_pointer: Pointer;
  beat: 0..3;
  sending: boolean;
  acknowledge: boolean;
  request_sync: BitSync;
  write_sync: PointerSync;

  place: array [Place] of PlaceState;
  far_held: 0..LIMIT+1;
  core_ticks: 0..2;
  tx_ticks: 0..1;
  core_resets_left: 0..1;
  tx_resets_left: 0..1;

-- A changing input is caught in the first stage either before or after the
-- change. A pointer that jumped instead of counting up is caught garbled.

procedure clock_bit(var s: BitSync; source: boolean; late: boolean);
begin
  s.second := s.first;
  if source != s.previous & late then
    s.first := s.previous;
  else
    s.first := source;
  end;
  s.previous := source;
end;

procedure clock_pointer(var s: PointerSync; source: Pointer; late: boolean);
begin
  s.second := s.first;
  s.second_bad := s.first_bad;
  if source != s.previous & late then
    s.first := s.previous;
  else
    s.first := source;
  end;
  s.first_bad := s.jumped;
  s.jumped := false;
  s.previous := source;
end;

procedure reset_bit(var s: BitSync; source: boolean);
begin
  s.previous := source;
  s.first := false;
  s.second := false;
end;

procedure reset_pointer(var s: PointerSync; source: Pointer);
begin
  s.previous := source;
  s.first := 0;
  s.first_bad := true;
  s.second := 0;
  s.second_bad := true;
end;

function unsent(): 0..PLACES;
var n: 0..PLACES;
begin
  n := 0;
  for p: Place do
    if place[p] = FRESH then n := n + 1; end;
  end;
  return n;
end;

function flush_request(): boolean;
begin
  return core_state = C_REQUEST | core_state = C_SETTLE;
end;

function credit_idle(): boolean;
begin
  return far_held = 0 & !sending;
end;

function steady(): boolean;
begin
  return core_state = C_RUN & tx_state = T_RUN & core_reset_hold = 0 & tx_reset_hold = 0;
end;

-- resets hold the pointers, which only the flush clears

procedure reset_core();
begin
  core_reset_hold := 2;
  core_state := C_REQUEST;
  core_wait := 0;
  report_lost := false;
  reset_pointer(read_sync, read_pointer);
  reset_bit(ack_sync, acknowledge);
  outstanding := 0;
  credit_wait := true;
end;

procedure reset_tx();
begin
  tx_reset_hold := 2;
  tx_state := T_ACKED;
  tx_wait := 0;
  request_seen := false;
  if sending then place[read_pointer % PLACES] := FRESH; end;
  sending := false;
  beat := 0;
  acknowledge := true;
  reset_bit(request_sync, flush_request());
  reset_pointer(write_sync, write_pointer);
end;

-- pointers and FIFO contents unknown at power-on

ruleset w: Pointer; r: Pointer; core_resets: 0..1; tx_resets: 0..1 do
startstate "power on"
  write_pointer := w;
  read_pointer := r;
  for p: Place do place[p] := STALE; end;
  read_sync.jumped := false;
  write_sync.jumped := false;
  acknowledge := true;
  sending := false;
  reset_core();
  reset_tx();
  far_held := 0;
  core_ticks := 0;
  tx_ticks := 0;
  core_resets_left := core_resets;
  tx_resets_left := tx_resets;
end;
end;

-- clk_core edge
-- The clocks never run more than two core edges per transmit edge or more
-- than one transmit edge per core edge.

ruleset late_ack: boolean; late_read: boolean; commit: boolean do
rule "clk_core"
  core_ticks < 2
  & (!commit | core_state = C_RUN)
==>
var
  in_reset: boolean;
  ack_seen: boolean;
  read_seen: Pointer;
  read_bad: boolean;
  drop_count: 0..PLACES;
begin
  in_reset := core_reset_hold > 0;
  ack_seen := ack_sync.second;
  read_seen := read_sync.second;
  read_bad := read_sync.second_bad;
  if in_reset then
    core_reset_hold := core_reset_hold - 1;
  else
    clock_bit(ack_sync, acknowledge, late_ack);
    clock_pointer(read_sync, read_pointer, late_read);
  end;

  if !in_reset then
    switch core_state
      case C_RUN:
        assert !read_bad "core side sees the read pointer jump";
        if ack_seen then
          core_state := C_REQUEST;
          report_lost := true;
          outstanding := 0;
          credit_wait := true;
        else
          if credit_wait & credit_idle() then credit_wait := false; end;
          if commit & !credit_wait & outstanding < LIMIT
             & (write_pointer + POINTERS - read_seen) % POINTERS < PLACES then
            assert place[write_pointer % PLACES] != FRESH & place[write_pointer % PLACES] != SENDING
              "commit overwrites a flit that was not sent";
            place[write_pointer % PLACES] := FRESH;
            write_pointer := (write_pointer + 1) % POINTERS;
            outstanding := outstanding + 1;
          end;
        end;

      case C_REQUEST:
        if ack_seen then
          core_state := C_SETTLE;
          core_wait := 0;
        end;

      case C_SETTLE:
        if core_wait = WAIT_CYCLES then
          if report_lost then
            assert !read_bad "read pointer latched while it changes";
            assert read_seen = read_pointer "read pointer latched before it is final";
            drop_count := (write_pointer + POINTERS - read_seen) % POINTERS;
            assert drop_count = unsent() "lost flit count differs from the flits not sent whole";
            report_lost := false;
          end;
          for p: Place do
            if place[p] = FRESH then place[p] := STALE; end;
          end;
          if write_pointer != 0 then write_sync.jumped := true; end;
          write_pointer := 0;
        end;
        if core_wait = 2 * WAIT_CYCLES then
          core_state := C_CLEAR;
        else
          core_wait := core_wait + 1;
        end;

      case C_CLEAR:
        if !ack_seen then core_state := C_RUN; end;
    end;
  end;

  core_ticks := core_ticks + 1;
  tx_ticks := 0;
end;
end;

-- clk_tx edge

ruleset late_request: boolean; late_write: boolean do
rule "clk_tx"
  tx_ticks < 1
==>
var
  in_reset: boolean;
  request_high: boolean;
  write_seen: Pointer;
  write_bad: boolean;
begin
  in_reset := tx_reset_hold > 0;
  request_high := request_sync.second;
  write_seen := write_sync.second;
  write_bad := write_sync.second_bad;
  if in_reset then
    tx_reset_hold := tx_reset_hold - 1;
  else
    clock_bit(request_sync, flush_request(), late_request);
    clock_pointer(write_sync, write_pointer, late_write);
  end;

  if !in_reset then
    switch tx_state
      case T_RUN:
        if sending then
          if beat = 3 then
            place[read_pointer % PLACES] := EMPTY;
            read_pointer := (read_pointer + 1) % POINTERS;
            far_held := far_held + 1;
            sending := false;
            beat := 0;
          else
            beat := beat + 1;
          end;
        elsif request_high then
          tx_state := T_DRAIN;
          tx_wait := 0;
        else
          assert !write_bad "transmit side sees the write pointer jump";
          if write_seen != read_pointer then
            if place[read_pointer % PLACES] != FRESH then error "old flit sent again"; end;
            place[read_pointer % PLACES] := SENDING;
            sending := true;
            beat := 0;
          end;
        end;

      case T_DRAIN:
        if tx_wait = WAIT_CYCLES then
          tx_state := T_ACKED;
          acknowledge := true;
          request_seen := true;
        else
          tx_wait := tx_wait + 1;
        end;

      -- after a transmit reset the request must be seen high before its
      -- fall may clear the read pointer, which the core has not latched yet
      case T_ACKED:
        if request_high then request_seen := true; end;
        if request_seen & !request_high then
          if read_pointer != 0 then read_sync.jumped := true; end;
          read_pointer := 0;
          tx_state := T_ZERO;
          tx_wait := 0;
        end;

      case T_ZERO:
        if tx_wait = WAIT_CYCLES then
          acknowledge := false;
          tx_state := T_RUN;
        else
          tx_wait := tx_wait + 1;
        end;
    end;
  end;

  tx_ticks := tx_ticks + 1;
  core_ticks := 0;
end;
end;

-- far end and resets

rule "far end returns a credit"
  far_held > 0
==>
begin
  far_held := far_held - 1;
  if !credit_wait & outstanding > 0 then outstanding := outstanding - 1; end;
end;

rule "core reset"
  core_resets_left > 0 & steady()
==>
begin
  core_resets_left := 0;
  reset_core();
end;

rule "transmit reset"
  tx_resets_left > 0 & steady()
==>
begin
  tx_resets_left := 0;
  reset_tx();
end;

invariant "far end never holds more than the limit"
  far_held <= LIMIT;

liveness "link returns to operation and sends every committed flit"
  core_state = C_RUN & tx_state = T_RUN & !credit_wait & !sending & unsent() = 0
  & core_resets_left = 0 & tx_resets_left = 0;
