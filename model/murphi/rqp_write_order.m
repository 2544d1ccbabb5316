const
  -- The widths are cut in proportion to the RTL (14, 7 and 8 bits). The reads
  -- held stay below the range of a command's count, as 64 does below 128, and
  -- the writes held stay below half the range of the numbers.
  READ_BITS: 4;
  PENDING_BITS: 2;
  NUMBER_BITS: 4;
  READ_COUNTS: 1 << READ_BITS;
  PENDING_COUNTS: 1 << PENDING_BITS;
  NUMBERS: 1 << NUMBER_BITS;
  READ_DEPTH: 3;
  MAX_WRITES: 3;
  PAIR: 2;

  -- false gives the 1.0 test, on the difference of the read counts alone
  FRONTIER: true;

type
  ReadCount: 0..READ_COUNTS-1;
  SignedReads: -READ_COUNTS/2..READ_COUNTS/2-1;
  Pending: 0..PENDING_COUNTS-1;
  Number: 0..NUMBERS-1;
  ReadIndex: 0..READ_DEPTH-1;
  WriteIndex: 0..MAX_WRITES-1;
  Arrival: enum {NO_ARRIVAL, READ_ARRIVAL, WRITE_ARRIVAL};
  Take: enum {NO_TAKE, TAKE_READ, TAKE_PAIR, TAKE_WRITE};

var
  -- reads, oldest first
  reads_taken: ReadCount;
  reads_placed: ReadCount;
  read_stamp: array [ReadIndex] of Number;

  -- writes in the window, head first
  writes_taken: Number;
  head_number: Number;
  write_record: array [WriteIndex] of ReadCount;

  -- Frontier and the slot placed in the previous cycle. The RTL reads that
  -- stamp from the read entry the cycle after the take, and the entry cannot
  -- be written again before then, so the model keeps the stamp itself.
  frontier: Number;
  placed_last: boolean;
  last_stamp: Number;

  -- write slot queue
  command_queued: boolean;
  command_pending: Pending;
  command_held: boolean;
  data_left: boolean;
  limit_open: boolean;

  -- unplaced reads taken before each write
  older_reads: array [WriteIndex] of 0..READ_DEPTH;

-- modular arithmetic

function read_difference(a: ReadCount; b: ReadCount): ReadCount;
begin
  return (a + READ_COUNTS - b) % READ_COUNTS;
end;

function signed_reads(v: ReadCount): SignedReads;
begin
  if v >= READ_COUNTS / 2 then return v - READ_COUNTS; end;
  return v;
end;

function number_difference(a: Number; b: Number): Number;
begin
  return (a + NUMBERS - b) % NUMBERS;
end;

function later(a: Number; b: Number): boolean;
var d: Number;
begin
  d := number_difference(a, b);
  return d > 0 & d < NUMBERS / 2;
end;

function below(a: Number; b: Number): boolean;
begin
  return number_difference(a, b) >= NUMBERS / 2;
end;

function latest(a: Number; b: Number): Number;
begin
  if later(a, b) then return a; end;
  return b;
end;

function queued_reads(): 0..READ_COUNTS-1;
begin
  return read_difference(reads_taken, reads_placed);
end;

function held_writes(): 0..NUMBERS-1;
begin
  return number_difference(writes_taken, head_number);
end;

function command_at_head(): boolean;
begin
  return command_queued & !data_left;
end;

function fetch_ready(): boolean;
begin
  return !command_queued & (data_left ? 1 : 0) < held_writes();
end;

function write_candidate(): boolean;
begin
  return data_left | (command_at_head() & !command_held & limit_open);
end;

startstate "reset"
  reads_taken := 0;
  reads_placed := 0;
  for i: ReadIndex do read_stamp[i] := 0; end;
  writes_taken := 0;
  head_number := 0;
  for i: WriteIndex do
    write_record[i] := 0;
    older_reads[i] := 0;
  end;
  frontier := 0;
  placed_last := false;
  last_stamp := 0;
  command_queued := false;
  command_pending := 0;
  command_held := false;
  data_left := false;
  limit_open := false;
end;

-- one clk_core cycle
-- Read eligibility is left free, which covers every address match and the
-- scheduler's choices. The command fetch is free too once the slot queue has
-- room, because the walk also waits for the write's data to complete. A late
-- fetch lets reads younger than the write pass before its count is loaded.

ruleset arrival: Arrival; take: Take; toggle_limit: boolean; fetch_now: boolean do
rule "clock"
  (arrival != READ_ARRIVAL | queued_reads() < READ_DEPTH)
  & (arrival != WRITE_ARRIVAL | held_writes() < MAX_WRITES)
  & (take != TAKE_READ | queued_reads() >= 1)
  & (take != TAKE_PAIR | queued_reads() >= 2)
  & (take != TAKE_WRITE | write_candidate())
  & (!fetch_now | fetch_ready())
==>
var
  placed: 0..PAIR;
  newest: Number;
  kept: Number;
  next_frontier: Number;
  index: 0..1;
  free: boolean;
  start: ReadCount;
  leave: boolean;
begin
  switch take
    case TAKE_READ: placed := 1;
    case TAKE_PAIR: placed := 2;
  else
    placed := 0;
  end;

  -- frontier from the registered head and the slot placed last cycle
  kept := latest(head_number, frontier);
  next_frontier := kept;
  if placed_last then
    next_frontier := latest(last_stamp, kept);
  end;
  newest := placed > 0 ? read_stamp[placed - 1] : 0;

  -- write slots
  leave := false;
  index := data_left ? 1 : 0;
  if take = TAKE_WRITE then
    if data_left then
      leave := true;
    else
      assert older_reads[0] = 0 "write placed while an older read is unplaced";
      command_queued := false;
      command_pending := 0;
      command_held := false;
      data_left := true;
    end;
  end;

  -- count of a queued command
  if command_queued then
    command_held := command_pending > placed;
    command_pending := command_held ? command_pending - placed : 0;
  end;

  -- count of a command fetched this cycle
  if fetch_now then
    start := read_difference(write_record[index], reads_placed);
    free := FRONTIER & below((head_number + index) % NUMBERS, frontier);
    if FRONTIER & !free then
      assert signed_reads(start) >= -PAIR & signed_reads(start) <= READ_DEPTH "start count outside its range";
    end;
    command_queued := true;
    command_held := !free & signed_reads(start) > placed;
    if command_held then
      command_pending := (start - placed) % PENDING_COUNTS;
    else
      command_pending := 0;
    end;
  end;

  -- reads placed
  for i: WriteIndex do
    older_reads[i] := older_reads[i] > placed ? older_reads[i] - placed : 0;
  end;
  if placed > 0 then
    for i: ReadIndex do
      if i + placed < READ_DEPTH then
        read_stamp[i] := read_stamp[i + placed];
      else
        read_stamp[i] := 0;
      end;
    end;
    reads_placed := (reads_placed + placed) % READ_COUNTS;
  end;
  if FRONTIER then
    frontier := next_frontier;
    placed_last := placed > 0;
    last_stamp := placed_last ? newest : 0;
  end;

  -- last data slot placed, write leaves the window
  if leave then
    for i: WriteIndex do
      if i + 1 < MAX_WRITES then
        write_record[i] := write_record[i + 1];
        older_reads[i] := older_reads[i + 1];
      else
        write_record[i] := 0;
        older_reads[i] := 0;
      end;
    end;
    head_number := (head_number + 1) % NUMBERS;
    data_left := false;
  end;

  -- ingress
  switch arrival
    case READ_ARRIVAL:
      read_stamp[queued_reads()] := writes_taken;
      reads_taken := (reads_taken + 1) % READ_COUNTS;
    case WRITE_ARRIVAL:
      write_record[held_writes()] := reads_taken;
      older_reads[held_writes()] := queued_reads();
      writes_taken := (writes_taken + 1) % NUMBERS;
  end;

  if toggle_limit then limit_open := !limit_open; end;

  -- Every count is moved back by the reads placed or by the head number, which
  -- then stay at zero. The slot stream only compares counts or takes their
  -- differences, so nothing is lost, and the states fall by the product of the
  -- two ranges.
  for i: ReadIndex do
    if i < queued_reads() then
      read_stamp[i] := number_difference(read_stamp[i], head_number);
    end;
  end;
  for i: WriteIndex do
    if i < held_writes() then
      write_record[i] := read_difference(write_record[i], reads_placed);
    end;
  end;
  if FRONTIER then
    frontier := number_difference(frontier, head_number);
    if placed_last then last_stamp := number_difference(last_stamp, head_number); end;
  end;
  reads_taken := queued_reads();
  reads_placed := 0;
  writes_taken := held_writes();
  head_number := 0;
end;
end;

invariant "write held only while an older read is unplaced"
  command_at_head() & command_held -> older_reads[0] > 0;

invariant "frontier within the window"
  !FRONTIER | (number_difference(frontier, head_number) <= held_writes()
               | number_difference(head_number, frontier) = 1);
