-- Steal protocol message model

const
  -- 0 design, 1 claims end at the result, 2 queue claims only
  BREAK: 0;

  CORES: 3;
  SLICES: 2;
  CONNS: 4;
  POOL: 3;
  QUEUE_DEPTH: 3;
  HOME_DEPTH: 5;
  STOLEN_DEPTH: 4;
  MAX_STEAL: 4;
  MAX_POPS: 2;
  WEIGHT_MAX: 48828125;

type
  core_t: 0..CORES-1;
  slice_t: 0..SLICES-1;
  conn_t: 0..CONNS-1;
  rank_t: 0..POOL-1;
  steal_t: 0..MAX_STEAL;
  desc_t: record
    conn: conn_t;
    rank: rank_t;
  end;
  lane_t: record
    valid: boolean;
    core: core_t;
    stolen: boolean;
    desc: desc_t;
  end;
  grant_t: record
    valid: boolean;
    queue: core_t;
    thief: core_t;
  end;
  result_t: record
    valid: boolean;
    queue: core_t;
    thief: core_t;
    count: steal_t;
  end;
  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array[0..QUEUE_DEPTH-1] of desc_t;
  end;
  steal_buffer_t: record
    count: steal_t;
    thief: core_t;
    entry: array[0..MAX_STEAL-1] of desc_t;
  end;
  home_buffer_t: record
    count: 0..HOME_DEPTH;
    entry: array[0..HOME_DEPTH-1] of desc_t;
  end;
  stolen_buffer_t: record
    count: 0..STOLEN_DEPTH;
    entry: array[0..STOLEN_DEPTH-1] of desc_t;
  end;
  steal_state_t: enum { IDLE, GRANTED, HIT };

var
  -- cores
  steal: array[core_t] of boolean;
  live: array[conn_t] of 0..POOL;

  -- allocator
  outstanding: array[core_t] of 0..MAX_POPS;
  seen_occupancy: array[core_t] of 0..QUEUE_DEPTH;
  seen_room: array[slice_t] of boolean;
  claim_queue: array[core_t] of boolean;
  claim_slice: array[slice_t] of boolean;
  steal_state: array[core_t] of steal_state_t;
  steal_left: array[core_t] of steal_t;
  next_thief: core_t;

  -- grant and result
  grant: array[slice_t] of grant_t;
  result: array[slice_t] of result_t;
  queue_resolved: array[core_t] of boolean;
  slice_resolved: array[slice_t] of boolean;

  -- slices
  queue: array[core_t] of queue_t;
  pending_pop: array[core_t] of 0..MAX_POPS;
  credit: array[core_t] of 0..HOME_DEPTH;
  steal_buffer: array[slice_t] of steal_buffer_t;
  lane: array[slice_t] of lane_t;

  -- ports
  home: array[core_t] of home_buffer_t;
  stolen: array[core_t] of stolen_buffer_t;
  credit_return: array[core_t] of 0..HOME_DEPTH;

-- Queues 0 and 1 sit in slice 0, queue 2 in slice 1
function slice_of(q: core_t): slice_t;
begin
  return (q < 2) ? 0 : 1;
end;

-- Connections 0 and 1 map to core 0, 2 to core 1 and 3 to core 2
function home_of(x: conn_t): core_t;
begin
  return (x < 2) ? 0 : x - 1;
end;

-- Only core 0 pops, cores 1 and 2 steal
function has_work(c: core_t): boolean;
begin
  return c = 0;
end;

function pool_used(): 0..POOL*CONNS;
var
  total: 0..POOL*CONNS;
begin
  total := 0;
  for x: conn_t do
    total := total + live[x];
  end;
  return total;
end;

-- Round robin moves to the next core that steals at all
function next_stealer(t: core_t): core_t;
var
  c: core_t;
begin
  for i := 1 to CORES do
    c := (t + i) % CORES;
    if steal[c] then
      return c;
    end;
  end;
  return t;
end;

function is_thief(c: core_t): boolean;
begin
  return steal[c] & steal_state[c] = IDLE & stolen[c].count = 0;
end;

-- Best queue for a thief, or the thief itself when none qualifies
function best_queue(t: core_t): core_t;
var
  best: core_t;
  best_occupancy: 0..QUEUE_DEPTH;
  s: slice_t;
begin
  best := t;
  best_occupancy := 0;
  for q: core_t do
    s := slice_of(q);
    if q != t & seen_occupancy[q] > best_occupancy & !claim_queue[q]
       & seen_room[s] & !claim_slice[s] & !grant[s].valid then
      best := q;
      best_occupancy := seen_occupancy[q];
    end;
  end;
  return best;
end;

-- First thief in round-robin order that has a queue to take
function pick_thief(): core_t;
var
  t: core_t;
begin
  for i := 0 to CORES-1 do
    t := (next_thief + i) % CORES;
    if is_thief(t) & best_queue(t) != t then
      return t;
    end;
  end;
  return next_thief;
end;

function can_grant(): boolean;
var
  t: core_t;
begin
  t := pick_thief();
  return is_thief(t) & best_queue(t) != t;
end;

-- Same-connection run at the queue head
function head_run(q: core_t): steal_t;
var
  length: steal_t;
  stop: boolean;
begin
  if queue[q].count = 0 then
    return 0;
  end;
  length := 1;
  stop := false;
  for i := 1 to MAX_STEAL-1 do
    if !stop then
      if i < queue[q].count & queue[q].entry[i].conn = queue[q].entry[0].conn then
        length := length + 1;
      else
        stop := true;
      end;
    end;
  end;
  return length;
end;

procedure queue_shift(q: core_t; n: steal_t);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + n < queue[q].count then
      queue[q].entry[i] := queue[q].entry[i + n];
    end;
  end;
  queue[q].count := queue[q].count - n;
  for i := 0 to QUEUE_DEPTH-1 do
    if i >= queue[q].count then
      undefine queue[q].entry[i];
    end;
  end;
end;

-- Base-5 digit per connection and rank, so each digit counts copies
function weight(d: desc_t): 0..WEIGHT_MAX;
var
  digit: 0..POOL*CONNS;
  w: 0..WEIGHT_MAX;
begin
  digit := d.rank + POOL * d.conn;
  w := 1;
  for i := 1 to POOL*CONNS-1 do
    if i <= digit then
      w := w * 5;
    end;
  end;
  return w;
end;

-- Each live descriptor once, nothing else
function ownership_ok(): boolean;
var
  held: 0..WEIGHT_MAX*4;
  expected: 0..WEIGHT_MAX*4;
  w: 0..WEIGHT_MAX;
  n: 0..QUEUE_DEPTH;
begin
  held := 0;
  for q: core_t do
    n := queue[q].count;
    for i := 0 to QUEUE_DEPTH-1 do
      if i < n then
        held := held + weight(queue[q].entry[i]);
      end;
    end;
  end;
  for s: slice_t do
    n := steal_buffer[s].count;
    for i := 0 to MAX_STEAL-1 do
      if i < n then
        held := held + weight(steal_buffer[s].entry[i]);
      end;
    end;
    if lane[s].valid then
      held := held + weight(lane[s].desc);
    end;
  end;
  for c: core_t do
    n := home[c].count;
    for i := 0 to HOME_DEPTH-1 do
      if i < n then
        held := held + weight(home[c].entry[i]);
      end;
    end;
    n := stolen[c].count;
    for i := 0 to STOLEN_DEPTH-1 do
      if i < n then
        held := held + weight(stolen[c].entry[i]);
      end;
    end;
  end;
  expected := 0;
  w := 1;
  for x: conn_t do
    for r: rank_t do
      if r < live[x] then
        expected := expected + w;
      end;
      if x < CONNS-1 | r < POOL-1 then
        w := w * 5;
      end;
    end;
  end;
  return held = expected;
end;

-- An older descriptor of the connection still on its way to port c
function older_for_port(c: core_t; x: conn_t; r: rank_t): boolean;
var
  found: boolean;
begin
  found := false;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue[home_of(x)].count & queue[home_of(x)].entry[i].conn = x & queue[home_of(x)].entry[i].rank < r then
      found := true;
    end;
  end;
  for s: slice_t do
    for i := 0 to MAX_STEAL-1 do
      if i < steal_buffer[s].count & steal_buffer[s].thief = c
         & steal_buffer[s].entry[i].conn = x & steal_buffer[s].entry[i].rank < r then
        found := true;
      end;
    end;
    if lane[s].valid & lane[s].core = c & lane[s].desc.conn = x & lane[s].desc.rank < r then
      found := true;
    end;
  end;
  for i := 0 to HOME_DEPTH-1 do
    if i < home[c].count & home[c].entry[i].conn = x & home[c].entry[i].rank < r then
      found := true;
    end;
  end;
  for i := 0 to STOLEN_DEPTH-1 do
    if i < stolen[c].count & stolen[c].entry[i].conn = x & stolen[c].entry[i].rank < r then
      found := true;
    end;
  end;
  return found;
end;

-- Retire a delivered descriptor and close the gap in its connection's ranks
procedure retire(c: core_t; d: desc_t);
begin
  assert !older_for_port(c, d.conn, d.rank) "connection overtaken on its way to a port";
  live[d.conn] := live[d.conn] - 1;
  for q: core_t do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < queue[q].count & queue[q].entry[i].conn = d.conn & queue[q].entry[i].rank > d.rank then
        queue[q].entry[i].rank := queue[q].entry[i].rank - 1;
      end;
    end;
  end;
  for s: slice_t do
    for i := 0 to MAX_STEAL-1 do
      if i < steal_buffer[s].count & steal_buffer[s].entry[i].conn = d.conn & steal_buffer[s].entry[i].rank > d.rank then
        steal_buffer[s].entry[i].rank := steal_buffer[s].entry[i].rank - 1;
      end;
    end;
    if lane[s].valid & lane[s].desc.conn = d.conn & lane[s].desc.rank > d.rank then
      lane[s].desc.rank := lane[s].desc.rank - 1;
    end;
  end;
  for p: core_t do
    for i := 0 to HOME_DEPTH-1 do
      if i < home[p].count & home[p].entry[i].conn = d.conn & home[p].entry[i].rank > d.rank then
        home[p].entry[i].rank := home[p].entry[i].rank - 1;
      end;
    end;
    for i := 0 to STOLEN_DEPTH-1 do
      if i < stolen[p].count & stolen[p].entry[i].conn = d.conn & stolen[p].entry[i].rank > d.rank then
        stolen[p].entry[i].rank := stolen[p].entry[i].rank - 1;
      end;
    end;
  end;
end;

-- Every message consumed and every report current
function quiet(): boolean;
begin
  return forall c: core_t do
      credit_return[c] = 0 & !queue_resolved[c] & !claim_queue[c]
      & seen_occupancy[c] = queue[c].count
    end
    & forall s: slice_t do
      !grant[s].valid & !result[s].valid & !lane[s].valid & !slice_resolved[s] & !claim_slice[s]
      & seen_room[s] = (steal_buffer[s].count = 0)
    end;
end;

startstate "reset"
begin
  undefine queue;
  undefine steal_buffer;
  undefine lane;
  undefine grant;
  undefine result;
  undefine home;
  undefine stolen;
  for c: core_t do
    steal[c] := c != 0;
    outstanding[c] := 0;
    seen_occupancy[c] := 0;
    claim_queue[c] := false;
    steal_state[c] := IDLE;
    steal_left[c] := 0;
    queue_resolved[c] := false;
    queue[c].count := 0;
    pending_pop[c] := 0;
    credit[c] := HOME_DEPTH;
    home[c].count := 0;
    stolen[c].count := 0;
    credit_return[c] := 0;
  end;
  for x: conn_t do
    live[x] := 0;
  end;
  for s: slice_t do
    seen_room[s] := true;
    claim_slice[s] := false;
    grant[s].valid := false;
    result[s].valid := false;
    slice_resolved[s] := false;
    steal_buffer[s].count := 0;
    lane[s].valid := false;
  end;
  next_thief := 1;
end;

-- Ingress
ruleset x: conn_t do
rule "enqueue"
  pool_used() < POOL & queue[home_of(x)].count < QUEUE_DEPTH
==>
var
  q: core_t;
begin
  q := home_of(x);
  queue[q].entry[queue[q].count].conn := x;
  queue[q].entry[queue[q].count].rank := live[x];
  queue[q].count := queue[q].count + 1;
  live[x] := live[x] + 1;
end;
end;

-- Core requests
ruleset c: core_t do
rule "pop"
  has_work(c) & outstanding[c] < MAX_POPS
==>
begin
  outstanding[c] := outstanding[c] + 1;
  pending_pop[c] := pending_pop[c] + 1;
end;

end;

-- Port transfers
ruleset c: core_t do
rule "home transfer"
  home[c].count > 0
==>
var
  d: desc_t;
begin
  d := home[c].entry[0];
  assert home_of(d.conn) = c "home descriptor at a foreign port";
  for i := 0 to HOME_DEPTH-2 do
    home[c].entry[i] := home[c].entry[i + 1];
  end;
  home[c].count := home[c].count - 1;
  undefine home[c].entry[home[c].count];
  assert outstanding[c] > 0 "home descriptor without a pop";
  outstanding[c] := outstanding[c] - 1;
  assert credit_return[c] < HOME_DEPTH "credit return overflow";
  credit_return[c] := credit_return[c] + 1;
  retire(c, d);
end;

rule "stolen transfer"
  stolen[c].count > 0
==>
var
  d: desc_t;
begin
  d := stolen[c].entry[0];
  assert home_of(d.conn) != c "stolen descriptor from the thief's own queue";
  for i := 0 to STOLEN_DEPTH-2 do
    stolen[c].entry[i] := stolen[c].entry[i + 1];
  end;
  stolen[c].count := stolen[c].count - 1;
  undefine stolen[c].entry[stolen[c].count];
  if steal_state[c] != HIT | steal_left[c] = 0 then
    error "stolen descriptor without a hit";
  end;
  steal_left[c] := steal_left[c] - 1;
  if steal_left[c] = 0 then
    steal_state[c] := IDLE;
  end;
  retire(c, d);
end;
end;

-- Pop and credit wires into the slice
ruleset c: core_t do
rule "credit arrives"
  credit_return[c] > 0
==>
begin
  credit_return[c] := credit_return[c] - 1;
  assert credit[c] < HOME_DEPTH "credit above the home depth";
  credit[c] := credit[c] + 1;
end;
end;

-- Lane sends a home descriptor
ruleset c: core_t do
rule "lane takes pop"
  !lane[slice_of(c)].valid & pending_pop[c] > 0 & queue[c].count > 0 & credit[c] > 0
==>
var
  s: slice_t;
begin
  s := slice_of(c);
  lane[s].valid := true;
  lane[s].core := c;
  lane[s].stolen := false;
  lane[s].desc := queue[c].entry[0];
  queue_shift(c, 1);
  pending_pop[c] := pending_pop[c] - 1;
  credit[c] := credit[c] - 1;
end;
end;

-- Lane sends a stolen descriptor
-- The result reaches the allocator one cycle after the grant, ahead of any
-- stolen descriptor, so the lane waits here for the result to be taken.
ruleset s: slice_t do
rule "lane takes stolen"
  !lane[s].valid & steal_buffer[s].count > 0 & !result[s].valid
==>
begin
  lane[s].valid := true;
  lane[s].core := steal_buffer[s].thief;
  lane[s].stolen := true;
  lane[s].desc := steal_buffer[s].entry[0];
  for i := 0 to MAX_STEAL-2 do
    steal_buffer[s].entry[i] := steal_buffer[s].entry[i + 1];
  end;
  steal_buffer[s].count := steal_buffer[s].count - 1;
  undefine steal_buffer[s].entry[steal_buffer[s].count];
  if steal_buffer[s].count = 0 then
    undefine steal_buffer[s].thief;
  end;
end;

-- Port buffer takes the lane
rule "delivery"
  lane[s].valid
==>
var
  c: core_t;
begin
  c := lane[s].core;
  if lane[s].stolen then
    if steal_state[c] != HIT then
      error "stolen delivery to a core with no hit";
    end;
    if stolen[c].count = STOLEN_DEPTH then
      error "stolen delivery to a full stolen buffer";
    end;
    stolen[c].entry[stolen[c].count] := lane[s].desc;
    stolen[c].count := stolen[c].count + 1;
  else
    if home[c].count = HOME_DEPTH then
      error "home delivery to a full home buffer";
    end;
    home[c].entry[home[c].count] := lane[s].desc;
    home[c].count := home[c].count + 1;
  end;
  undefine lane[s];
  lane[s].valid := false;
end;

-- Slice resolves a grant
-- A slice resolves at most one grant per cycle and the allocator reads every
-- result in the next cycle, so the result register is never overwritten.
rule "grant arrives"
  grant[s].valid & !result[s].valid
==>
var
  q: core_t;
  taken: steal_t;
begin
  q := grant[s].queue;
  if steal_buffer[s].count > 0 then
    error "grant while the steal buffer holds entries";
  end;
  taken := head_run(q);
  for i := 0 to MAX_STEAL-1 do
    if i < taken then
      steal_buffer[s].entry[i] := queue[q].entry[i];
    end;
  end;
  steal_buffer[s].count := taken;
  if taken > 0 then
    steal_buffer[s].thief := grant[s].thief;
  end;
  queue_shift(q, taken);
  result[s].valid := true;
  result[s].queue := q;
  result[s].thief := grant[s].thief;
  result[s].count := taken;
  queue_resolved[q] := true;
  slice_resolved[s] := true;
  undefine grant[s];
  grant[s].valid := false;
end;

-- Allocator takes hit or miss
rule "result arrives"
  result[s].valid
==>
var
  t: core_t;
begin
  t := result[s].thief;
  if steal_state[t] != GRANTED then
    error "result for a core with no grant";
  end;
  if result[s].count > 0 then
    steal_state[t] := HIT;
    steal_left[t] := result[s].count;
  else
    steal_state[t] := IDLE;
  end;
  if BREAK = 1 then
    claim_queue[result[s].queue] := false;
    claim_slice[s] := false;
  end;
  undefine result[s];
  result[s].valid := false;
end;

-- Occupancy and room reach the ranking
rule "report"
  !(forall q: core_t do slice_of(q) != s | (seen_occupancy[q] = queue[q].count & !queue_resolved[q]) end
    & seen_room[s] = (steal_buffer[s].count = 0) & !slice_resolved[s])
==>
begin
  for q: core_t do
    if slice_of(q) = s then
      seen_occupancy[q] := queue[q].count;
      if queue_resolved[q] then
        claim_queue[q] := false;
        queue_resolved[q] := false;
      end;
    end;
  end;
  seen_room[s] := steal_buffer[s].count = 0;
  if slice_resolved[s] then
    claim_slice[s] := false;
    slice_resolved[s] := false;
  end;
end;
end;

-- Allocator grants one thief
rule "grant"
  can_grant()
==>
var
  t: core_t;
  q: core_t;
  s: slice_t;
begin
  t := pick_thief();
  q := best_queue(t);
  s := slice_of(q);
  assert !queue_resolved[q] "grant from an occupancy older than the last grant";
  grant[s].valid := true;
  grant[s].queue := q;
  grant[s].thief := t;
  claim_queue[q] := true;
  if BREAK != 2 then
    claim_slice[s] := true;
  end;
  steal_state[t] := GRANTED;
  next_thief := next_stealer(t);
end;

-- Each descriptor is in exactly one place
invariant "ownership and data"
  ownership_ok();

invariant "home credits"
  forall c: core_t do
    credit[c] + home[c].count + credit_return[c]
    + (exists s: slice_t do lane[s].valid & !lane[s].stolen & lane[s].core = c end ? 1 : 0)
    = HOME_DEPTH
  end;

invariant "pops answered once"
  forall c: core_t do
    outstanding[c] = pending_pop[c] + home[c].count
    + (exists s: slice_t do lane[s].valid & !lane[s].stolen & lane[s].core = c end ? 1 : 0)
  end;

invariant "steal in flight"
  forall c: core_t do
    (steal_state[c] = HIT ->
      steal_left[c] = stolen[c].count
      + (exists s: slice_t do lane[s].valid & lane[s].stolen & lane[s].core = c end ? 1 : 0)
      + (steal_buffer[0].count > 0 & steal_buffer[0].thief = c ? steal_buffer[0].count : 0)
      + (steal_buffer[1].count > 0 & steal_buffer[1].thief = c ? steal_buffer[1].count : 0))
    & (steal_state[c] = IDLE -> stolen[c].count = 0
      & forall s: slice_t do
          !(lane[s].valid & lane[s].stolen & lane[s].core = c)
          & !(steal_buffer[s].count > 0 & steal_buffer[s].thief = c)
          & !(grant[s].valid & grant[s].thief = c)
        end)
  end;

-- A waiting thief with work in reach is granted once the messages settle
invariant "no thief waits beside work"
  quiet() ->
    forall t: core_t do
      (is_thief(t) & exists q: core_t do
         q != t & queue[q].count > 0 & steal_buffer[slice_of(q)].count = 0
       end) -> can_grant()
    end;
