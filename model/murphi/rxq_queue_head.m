-- Queue head cycle model

const
  -- 0 design, 1 grant ignores a same-cycle pop, 2 bypass ignores a refill in flight,
  -- 3 space watches the occupancy alone
  BREAK: 0;

  PREFETCH_DEPTH: 6;
  SRAM_WORDS: 6;
  CAPACITY: 12;
  SPACE_LATENCY: 3;
  SPACE_LIMIT: SRAM_WORDS;
  SRAM_LIMIT: SRAM_WORDS - SPACE_LATENCY;
  MAX_STEAL: 4;
  STARVE_BOUND: 2;
  SEQ_MOD: 16;
  CONNS: 2;

type
  conn_t: 0..CONNS-1;
  seq_t: 0..SEQ_MOD-1;
  flop_t: 0..PREFETCH_DEPTH-1;
  flop_count_t: 0..PREFETCH_DEPTH;
  word_t: 0..SRAM_WORDS-1;
  word_count_t: 0..SRAM_WORDS;
  occ_t: 0..CAPACITY;
  run_t: 0..MAX_STEAL;
  entry_t: record
    conn: conn_t;
    seq: seq_t;
  end;

var
  -- prefetch flops
  flops: array[flop_t] of entry_t;
  flop_count: flop_count_t;
  run0: run_t;
  run1: run_t;

  -- SRAM part
  sram: array[word_t] of entry_t;
  sram_head: word_t;
  sram_tail: word_t;
  sram_count: word_count_t;

  -- refill read in the macro
  read_valid: boolean;
  read_data: entry_t;

  -- head registers
  occupancy: occ_t;
  space: boolean;
  space_seen: array[0..SPACE_LATENCY-1] of boolean;
  sibling_turn: boolean;

  -- reference queue
  ref_conn: array[0..CAPACITY-1] of conn_t;
  ref_count: occ_t;
  starve: 0..STARVE_BOUND+1;

function next_word(w: word_t): word_t;
begin
  if w = SRAM_WORDS-1 then
    return 0;
  end;
  return w + 1;
end;

function seq_minus(s: seq_t; n: 0..SEQ_MOD): seq_t;
begin
  return (s + SEQ_MOD - n) % SEQ_MOD;
end;

-- Same-connection run from one flop, capped at four
function run_from(start: 0..PREFETCH_DEPTH): run_t;
var
  length: run_t;
  stop: boolean;
begin
  if start >= flop_count then
    return 0;
  end;
  length := 1;
  stop := false;
  for i := 1 to MAX_STEAL-1 do
    if !stop then
      if start + i < flop_count & flops[start + i].conn = flops[start].conn then
        length := length + 1;
      else
        stop := true;
      end;
    end;
  end;
  return length;
end;

-- Space also falls on a nearly full SRAM part
-- The flops can be nearly empty while the SRAM part fills, because grants drain
-- the flops faster than the shared read port refills them. The enqueues still in
-- flight then go to the SRAM tail and must find a free word there.
function space_next(): boolean;
begin
  if BREAK = 3 then
    return occupancy < SPACE_LIMIT;
  end;
  return occupancy < SPACE_LIMIT & sram_count < SRAM_LIMIT;
end;

procedure clear_idle();
begin
  for i: flop_t do
    if i >= flop_count then
      undefine flops[i];
    end;
  end;
  for i: word_t do
    if sram_count = 0 then
      undefine sram[i];
    elsif sram_head <= sram_tail & sram_tail != sram_head then
      if i < sram_head | i >= sram_tail then
        undefine sram[i];
      end;
    elsif sram_tail < sram_head then
      if i < sram_head & i >= sram_tail then
        undefine sram[i];
      end;
    end;
  end;
  if !read_valid then
    undefine read_data;
  end;
  for i := 0 to CAPACITY-1 do
    if i >= ref_count then
      undefine ref_conn[i];
    end;
  end;
end;

startstate "reset"
begin
  undefine flops;
  undefine sram;
  undefine read_data;
  undefine ref_conn;
  flop_count := 0;
  run0 := 0;
  run1 := 0;
  sram_head := 0;
  sram_tail := 0;
  sram_count := 0;
  read_valid := false;
  occupancy := 0;
  space := true;
  for i := 0 to SPACE_LATENCY-1 do
    space_seen[i] := true;
  end;
  sibling_turn := false;
  ref_count := 0;
  starve := 0;
end;

-- One clock cycle
-- enq_in is 0 for no enqueue, else the connection plus one.
ruleset enq_in: 0..CONNS; pop: boolean; grant: boolean; sibling_read: boolean do
rule "cycle"
  (enq_in = 0 | space_seen[SPACE_LATENCY-1]) & (!pop | flop_count > 0)
==>
var
  new_entry: entry_t;
  taken: 0..MAX_STEAL;
  first_stolen: 0..1;
  removed: 0..MAX_STEAL+1;
  next_flops: array[flop_t] of entry_t;
  next_count: 0..PREFETCH_DEPTH+2;
  want_read: boolean;
  issue_read: boolean;
  bypass: boolean;
  landing: boolean;
  read_entry: entry_t;
  read_word: word_t;
begin
  -- decide from start-of-cycle state
  if enq_in > 0 then
    new_entry.conn := enq_in - 1;
    new_entry.seq := ref_count;
  end;
  landing := read_valid;
  if landing then
    read_entry := read_data;
  end;

  -- arbitrate the shared read port
  want_read := sram_count > 0 & flop_count + (read_valid ? 1 : 0) < PREFETCH_DEPTH;
  issue_read := want_read & (!sibling_read | !sibling_turn);
  if want_read & sibling_read then
    sibling_turn := issue_read;
  elsif sibling_read then
    sibling_turn := false;
  end;

  -- route the enqueue
  if BREAK = 2 then
    bypass := enq_in > 0 & sram_count = 0 & flop_count + (read_valid ? 1 : 0) < PREFETCH_DEPTH;
  else
    bypass := enq_in > 0 & sram_count = 0 & !read_valid & flop_count < PREFETCH_DEPTH;
  end;

  -- pop takes entry 0
  if pop then
    assert flops[0].seq = 0 & flops[0].conn = ref_conn[0] "popped entry is not the queue head";
  end;

  -- grant takes the run after any pop
  taken := 0;
  first_stolen := 0;
  if grant then
    if pop & BREAK != 1 then
      taken := run1;
      first_stolen := 1;
    else
      taken := run0;
    end;
    if flop_count > (pop ? 1 : 0) then
      assert taken > 0 "grant missed with an entry left in the flops";
    end;
    for i := 0 to MAX_STEAL-1 do
      if i < taken then
        assert flops[first_stolen + i].seq = (pop ? 1 : 0) + i
          & flops[first_stolen + i].conn = ref_conn[(pop ? 1 : 0) + i]
          "stolen entry out of queue order";
        assert flops[first_stolen + i].conn = flops[first_stolen].conn "stolen run mixes connections";
      end;
    end;
  end;
  removed := (pop ? 1 : 0) + taken;

  -- shift the flops and append refill then bypass
  undefine next_flops;
  next_count := 0;
  for i: flop_t do
    if i >= removed & i < flop_count then
      next_flops[next_count] := flops[i];
      next_count := next_count + 1;
    end;
  end;
  if BREAK = 2 & bypass & landing then
    next_flops[next_count] := new_entry;
    next_count := next_count + 1;
    assert next_count < PREFETCH_DEPTH "refill lands in a full flop array";
    next_flops[next_count] := read_entry;
    next_count := next_count + 1;
  else
    if landing then
      assert next_count < PREFETCH_DEPTH "refill lands in a full flop array";
      next_flops[next_count] := read_entry;
      next_count := next_count + 1;
    end;
    if bypass then
      assert next_count < PREFETCH_DEPTH "bypass into a full flop array";
      next_flops[next_count] := new_entry;
      next_count := next_count + 1;
    end;
  end;

  -- SRAM read and write
  read_word := sram_head;
  if issue_read then
    read_data := sram[sram_head];
    undefine sram[sram_head];
    sram_head := next_word(sram_head);
    sram_count := sram_count - 1;
  end;
  read_valid := issue_read;
  if enq_in > 0 & !bypass then
    assert sram_count < SRAM_WORDS "enqueue into a full SRAM part";
    assert !(issue_read & sram_tail = read_word) "read of the word being written";
    sram[sram_tail] := new_entry;
    sram_tail := next_word(sram_tail);
    sram_count := sram_count + 1;
  end;

  -- commit flops and run registers
  flops := next_flops;
  flop_count := next_count;
  run0 := run_from(0);
  run1 := run_from(1);

  -- occupancy and space
  occupancy := occupancy + (enq_in > 0 ? 1 : 0) - removed;
  for i := SPACE_LATENCY-1 to 1 by -1 do
    space_seen[i] := space_seen[i-1];
  end;
  space_seen[0] := space;
  space := space_next();

  -- reference queue
  for i := 0 to CAPACITY-1 do
    if i + removed < ref_count then
      ref_conn[i] := ref_conn[i + removed];
    end;
  end;
  ref_count := ref_count - removed;
  if enq_in > 0 then
    ref_conn[ref_count] := enq_in - 1;
    ref_count := ref_count + 1;
  end;

  -- renumber so the head is sequence 0
  for i: flop_t do
    if i < flop_count then
      flops[i].seq := seq_minus(flops[i].seq, removed);
    end;
  end;
  for i: word_t do
    if !isundefined(sram[i].seq) then
      sram[i].seq := seq_minus(sram[i].seq, removed);
    end;
  end;
  if read_valid then
    read_data.seq := seq_minus(read_data.seq, removed);
  end;

  -- starvation counter
  if occupancy > 0 & flop_count = 0 then
    starve := starve + 1;
  else
    starve := 0;
  end;

  clear_idle();
end;
end;

-- Storage in order equals the reference
invariant "ownership, data and order"
  occupancy = ref_count
  & flop_count + (read_valid ? 1 : 0) + sram_count = ref_count
  & forall i: flop_t do
      i < flop_count -> (flops[i].seq = i & flops[i].conn = ref_conn[i])
    end
  & (read_valid -> (read_data.seq = flop_count & read_data.conn = ref_conn[flop_count]))
  & forall i: word_t do
      i < sram_count ->
        (sram[(sram_head + i) % SRAM_WORDS].seq = flop_count + (read_valid ? 1 : 0) + i
         & sram[(sram_head + i) % SRAM_WORDS].conn = ref_conn[flop_count + (read_valid ? 1 : 0) + i])
    end;

invariant "run registers"
  run0 = run_from(0) & run1 = run_from(1);

invariant "SRAM pointers"
  (sram_head + sram_count) % SRAM_WORDS = sram_tail;

invariant "space bit"
  space = space_next();

invariant "head refilled in time"
  starve <= STARVE_BOUND;
