-- ----------------------------------------------------------------------------
-- pipeline.m
-- Release pipeline of one destination, cycle by cycle
-- ----------------------------------------------------------------------------

-- One rule firing is one clock cycle. Tiles 0 (A) and 1 (B) share slot 0,
-- tile 2 (C) has slot 1. Queue q holds the records of source q.

const
  QUEUES         : 2;
  TILES          : 3;
  SLOTS          : 2;
  PRIMS          : 2;
  RUNS           : 3;
  QUADS          : 1;
  LONG_QUADS     : 10;
  RING           : 2;
  HEAD_DEPTH     : 3;

  -- 1: both queues share one staging read port (one macro pair)
  SHARED_READ    : 0;

  -- Read during write of the ticket word. 1: the whole word is unknown, as
  -- in the macro model. 0: only the lanes written are unknown.
  RDW_WORD       : 1;

  -- 1: a lookup whose macro read meets an insert of its slot delivers
  -- nothing, and its entries issue it again in the next cycle
  LOOKUP_RETRY   : 1;

  -- 1: the lookup result takes the inserts and retires up to its delivery.
  -- 0: it holds the word, pointer and count of its macro read.
  LOOKUP_FORWARD : 1;

  -- 0: every workload of RUNS tickets. 1: one run of LONG_QUADS quads.
  SCENARIO       : 0;

  -- Two records fill a queue under the free workload. The single run needs
  -- three to stream, because the room count includes the write register.
  QUEUE_DEPTH    : 2 + SCENARIO;

type
  queue_t     : 0..QUEUES-1;
  grant_t     : 0..QUEUES;
  tile_t      : 0..TILES-1;
  slot_t      : 0..SLOTS-1;
  prim_t      : 0..PRIMS-1;
  run_t       : 0..RUNS-1;
  run_index_t : 0..RUNS;
  part_t      : 0..LONG_QUADS;
  released_t  : 0..LONG_QUADS+1;
  lane_t      : 0..RING-1;
  count_t     : 0..RING;
  cycle_t     : 0..63;

  run_info_t : record
    tile   : tile_t;
    prim   : prim_t;
    source : queue_t;
    quads  : part_t;
  end;

  -- run and part are ghost fields for the checks (part stands for the quad
  -- position); the pipeline reads marker, tile and seq
  record_t : record
    marker : boolean;
    tile   : tile_t;
    seq    : prim_t;
    run    : run_t;
    part   : part_t;
  end;

  word_t : array [lane_t] of prim_t;

  copy_t : record
    word  : word_t;
    ptr   : lane_t;
    count : count_t;
  end;

  entry_t : record
    rec   : record_t;
    valid : boolean;
    copy  : copy_t;
  end;

  head_t : record
    entry : array [0..HEAD_DEPTH-1] of entry_t;
    count : 0..HEAD_DEPTH;
  end;

  stage_t : record
    entry : array [0..QUEUE_DEPTH-1] of record_t;
    count : 0..QUEUE_DEPTH;
  end;

  read_t : record
    valid : boolean;
    rec   : record_t;
  end;

  lookup_t : record
    valid     : boolean;
    slot      : slot_t;
    word      : word_t;
    fwd_valid : boolean;
    fwd_lane  : lane_t;
    fwd_seq   : prim_t;
    void      : boolean;
    ptr       : lane_t;
    count     : count_t;
  end;

  ring_t : record
    entry : array [lane_t] of run_t;
    count : count_t;
  end;

var
  -- workload
  planning     : boolean;
  plan         : array [run_t] of run_info_t;
  planned      : run_index_t;
  current      : array [queue_t] of run_t;
  next_part    : array [queue_t] of part_t;
  started      : array [run_t] of boolean;

  -- crossbar write register and staging macros
  write_valid  : boolean;
  write_queue  : queue_t;
  write_rec    : record_t;
  stage        : array [queue_t] of stage_t;
  read_data    : array [queue_t] of read_t;
  read_rr      : queue_t;

  -- head buffers
  head         : array [queue_t] of head_t;

  -- scoreboard
  board_word   : array [slot_t] of word_t;
  board_ptr    : array [slot_t] of lane_t;
  board_count  : array [slot_t] of count_t;
  lookup       : lookup_t;
  lookup_rr    : queue_t;
  insert_valid : boolean;
  insert_run   : run_t;
  offered      : run_index_t;

  -- release
  release_rr   : queue_t;
  released     : array [run_t] of released_t;

  -- reference ticket rings and the single-run checks
  reference    : array [slot_t] of ring_t;
  primed       : boolean;
  cycle        : cycle_t;
  finished     : boolean;

-- ----------------------------------------------------------------------------
-- Mapping and workload
-- ----------------------------------------------------------------------------

function slot_of (tile : tile_t) : slot_t;
begin
  if tile = 2 then
    return 1;
  end;
  return 0;
end;

function is_planned (tile : tile_t; prim : prim_t) : boolean;
begin
  for r : run_t do
    if r < planned then
      if plan[r].tile = tile & plan[r].prim = prim then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Interface rule 1
function ascending (tile : tile_t; prim : prim_t) : boolean;
begin
  for r : run_t do
    if r < planned then
      if plan[r].tile = tile & plan[r].prim >= prim then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Interface rule 3
function source_allowed (prim : prim_t; source : queue_t) : boolean;
begin
  for r : run_t do
    if r < planned then
      if plan[r].prim = prim & plan[r].source != source then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Interface rule 4
function next_run (source : queue_t) : run_index_t;
begin
  for r : run_t do
    if r < planned then
      if plan[r].source = source & !started[r] then
        return r;
      end;
    end;
  end;
  return RUNS;
end;

function has_record (source : queue_t) : boolean;
begin
  return !isundefined(current[source]) | next_run(source) < RUNS;
end;

function occupancy (q : queue_t) : 0..QUEUE_DEPTH+1;
begin
  if write_valid & write_queue = q then
    return stage[q].count + 1;
  end;
  return stage[q].count;
end;

function all_released () : boolean;
begin
  if planning then
    return false;
  end;
  for r : run_t do
    if r < planned then
      if released[r] < plan[r].quads + 1 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Copies
-- ----------------------------------------------------------------------------

-- A copy or the slot registers after one edge: the lane is chosen from the
-- old pointer and count, and a retired lane no longer holds a ticket
procedure advance (var copy : copy_t; insert : boolean; lane : lane_t;
                   seq : prim_t; retire : boolean);
var
  old_ptr : lane_t;
begin
  old_ptr := copy.ptr;
  if insert then
    copy.word[lane] := seq;
    copy.count := copy.count + 1;
  end;
  if retire then
    undefine copy.word[old_ptr];
    copy.ptr := (old_ptr + 1) % RING;
    copy.count := copy.count - 1;
  end;
end;

function copy_is_exact (copy : copy_t; slot : slot_t) : boolean;
begin
  if copy.count != reference[slot].count | copy.ptr != board_ptr[slot] then
    return false;
  end;
  for i : 0..RING-1 do
    if i < copy.count then
      if isundefined(copy.word[(copy.ptr + i) % RING]) then
        return false;
      end;
      if copy.word[(copy.ptr + i) % RING] != plan[reference[slot].entry[i]].prim then
        return false;
      end;
    end;
  end;
  return true;
end;

function eligible (q : queue_t; credit : boolean) : boolean;
begin
  if !credit | head[q].count = 0 then
    return false;
  end;
  if !head[q].entry[0].valid then
    return false;
  end;
  if head[q].entry[0].copy.count = 0 then
    return false;
  end;
  return head[q].entry[0].copy.word[head[q].entry[0].copy.ptr] = head[q].entry[0].rec.seq;
end;

function in_flight (slot : slot_t) : boolean;
begin
  return lookup.valid & !lookup.void & lookup.slot = slot;
end;

-- Inputs that would leave the cycle unchanged are not offered twice
function offer_takes () : boolean;
begin
  return offered < planned & !insert_valid;
end;

function credit_matters () : boolean;
begin
  for q : queue_t do
    if eligible(q, true) then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- One cycle
-- ----------------------------------------------------------------------------

procedure clock (grant : grant_t; offer : boolean; credit : boolean);
var
  q, winner, lookup_queue, read_queue : grant_t;
  rec                  : record_t;
  retire               : boolean;
  retire_slot          : slot_t;
  insert               : boolean;
  insert_slot          : slot_t;
  insert_lane          : lane_t;
  insert_seq           : prim_t;
  issue                : boolean;
  issue_slot           : slot_t;
  candidate            : boolean;
  requesters           : 0..2*QUEUES;
  meet                 : boolean;
  reads                : array [queue_t] of boolean;
  inherit              : array [queue_t] of boolean;
  youngest             : array [queue_t] of entry_t;
  delivered            : copy_t;
  deliver              : boolean;
  deliver_slot         : slot_t;
  slot                 : slot_t;
  next_head            : head_t;
  n                    : 0..HEAD_DEPTH+1;
  run                  : run_t;
begin
  -- Release decision
  winner := QUEUES;
  for i : 0..QUEUES-1 do
    q := (release_rr + i) % QUEUES;
    if winner = QUEUES then
      if eligible(q, credit) then
        winner := q;
      end;
    end;
  end;

  retire := false;
  undefine retire_slot;
  if winner != QUEUES then
    rec := head[winner].entry[0].rec;
    slot := slot_of(rec.tile);
    if reference[slot].count = 0 then
      error "record released with no ticket in its slot";
    end;
    if reference[slot].entry[0] != rec.run then
      error "record released ahead of its ticket";
    end;
    if released[rec.run] != rec.part then
      error "record out of source order within its run";
    end;
    if rec.marker != (rec.part = plan[rec.run].quads) then
      error "record content changed";
    end;
    released[rec.run] := released[rec.run] + 1;
    if rec.marker then
      retire := true;
      retire_slot := slot;
    end;
    primed := true;
  end;

  if SCENARIO = 1 then
    if cycle < 63 then
      cycle := cycle + 1;
    end;
    -- release decision in cycle 6 puts the record on qout in cycle 7
    if winner != QUEUES & released[0] = 1 & cycle != 6 then
      error "idle latency is not 7 cycles";
    end;
    if primed & winner = QUEUES & !all_released() then
      error "single run lost a release cycle";
    end;
  end;

  -- Insert decision, from the count registered at the start of the cycle
  insert := false;
  undefine insert_slot;
  undefine insert_lane;
  undefine insert_seq;
  if insert_valid then
    if board_count[slot_of(plan[insert_run].tile)] < RING then
      insert := true;
      insert_slot := slot_of(plan[insert_run].tile);
      insert_lane := (board_ptr[insert_slot] + board_count[insert_slot]) % RING;
      insert_seq := plan[insert_run].prim;
    end;
  end;

  -- Inheritance, against the youngest entry at the start of the cycle
  for i : queue_t do
    inherit[i] := false;
    undefine youngest[i];
    if read_data[i].valid & head[i].count > 0 then
      youngest[i] := head[i].entry[head[i].count - 1];
      if slot_of(youngest[i].rec.tile) = slot_of(read_data[i].rec.tile) then
        inherit[i] := true;
      end;
    end;
  end;

  -- Lookup request: waiting entries first, oldest first within a queue and
  -- round robin across queues, then records being read, pair 0 first
  issue := false;
  undefine issue_slot;
  lookup_queue := QUEUES;
  requesters := 0;
  meet := false;
  for i : 0..QUEUES-1 do
    q := (lookup_rr + i) % QUEUES;
    candidate := false;
    for e : 0..HEAD_DEPTH-1 do
      if !candidate & e < head[q].count then
        if !head[q].entry[e].valid then
          if !in_flight(slot_of(head[q].entry[e].rec.tile)) then
            candidate := true;
            if !issue then
              issue := true;
              issue_slot := slot_of(head[q].entry[e].rec.tile);
              lookup_queue := q;
            end;
          end;
        end;
      end;
    end;
    if candidate then
      requesters := requesters + 1;
    end;
  end;
  for i : queue_t do
    if read_data[i].valid & !inherit[i] then
      if !in_flight(slot_of(read_data[i].rec.tile)) then
        requesters := requesters + 1;
        if !issue then
          issue := true;
          issue_slot := slot_of(read_data[i].rec.tile);
        end;
      end;
    end;
  end;
  meet := issue & insert & insert_slot = issue_slot;

  -- Hazards that the workload must reach
  cover "ticket waits for a full slot" insert_valid & !insert;
  cover "insert and retire on one slot in one cycle" insert & retire & insert_slot = retire_slot;
  cover "insert while a lookup of its slot is in flight" insert & in_flight(insert_slot);
  cover "retire while a lookup of its slot is in flight" retire & in_flight(retire_slot);
  cover "lookup meets an insert of its slot" meet;
  cover "two lookups wanted in one cycle" requesters >= 2;
  cover "release withheld for want of a credit" !credit & credit_matters();
  cover "inheritance from an entry still waiting" exists i : queue_t do inherit[i] & !youngest[i].valid end;
  cover "inheritance across two tiles of one slot" exists i : queue_t do inherit[i] & youngest[i].rec.tile != read_data[i].rec.tile end;
  cover "grant held back by a full queue" exists i : queue_t do has_record(i) & occupancy(i) = QUEUE_DEPTH end;
  cover "head buffer full" exists i : queue_t do head[i].count = HEAD_DEPTH end;

  -- Prefetch reads, from registered state only
  read_queue := QUEUES;
  for i : 0..QUEUES-1 do
    q := (read_rr + i) % QUEUES;
    reads[q] := false;
    if stage[q].count > 0 then
      if head[q].count + (read_data[q].valid ? 1 : 0) < HEAD_DEPTH then
        if SHARED_READ = 0 | read_queue = QUEUES then
          reads[q] := true;
          read_queue := q;
        end;
      end;
    end;
  end;

  -- Edge: lookup delivery, as of this edge
  undefine delivered;
  deliver := lookup.valid & !lookup.void;
  undefine deliver_slot;
  if !deliver then
  elsif LOOKUP_FORWARD = 0 then
    deliver_slot := lookup.slot;
    delivered.word := lookup.word;
    delivered.ptr := lookup.ptr;
    delivered.count := lookup.count;
  else
    deliver_slot := lookup.slot;
    delivered.word := lookup.word;
    if lookup.fwd_valid then
      delivered.word[lookup.fwd_lane] := lookup.fwd_seq;
    end;
    if insert & insert_slot = lookup.slot then
      delivered.word[insert_lane] := insert_seq;
    end;
    delivered.ptr := board_ptr[lookup.slot];
    delivered.count := board_count[lookup.slot];
    if insert & insert_slot = lookup.slot then
      delivered.count := delivered.count + 1;
    end;
    if retire & retire_slot = lookup.slot then
      undefine delivered.word[delivered.ptr];
      delivered.ptr := (delivered.ptr + 1) % RING;
      delivered.count := delivered.count - 1;
    end;
  end;

  -- Edge: scoreboard macro read for the lookup issued this cycle
  if issue then
    lookup.valid := true;
    lookup.slot := issue_slot;
    lookup.word := board_word[issue_slot];
    if LOOKUP_FORWARD = 0 then
      lookup.ptr := board_ptr[issue_slot];
      lookup.count := board_count[issue_slot];
    end;
    lookup.fwd_valid := false;
    lookup.void := false;
    undefine lookup.fwd_lane;
    undefine lookup.fwd_seq;
    if insert & insert_slot = issue_slot then
      if RDW_WORD = 1 then
        undefine lookup.word;
      else
        undefine lookup.word[insert_lane];
      end;
      lookup.fwd_valid := true;
      lookup.fwd_lane := insert_lane;
      lookup.fwd_seq := insert_seq;
      if LOOKUP_RETRY = 1 then
        undefine lookup.word;
        undefine lookup.fwd_lane;
        undefine lookup.fwd_seq;
        lookup.fwd_valid := false;
        lookup.void := true;
      end;
    end;
    if lookup_queue != QUEUES then
      lookup_rr := (lookup_queue + 1) % QUEUES;
    end;
  else
    undefine lookup;
    lookup.valid := false;
  end;

  -- Edge: scoreboard macro write and slot registers
  for x : slot_t do
    if (insert & insert_slot = x) | (retire & retire_slot = x) then
      if retire & retire_slot = x & board_count[x] = 0 then
        error "retire of an empty slot";
      end;
      if retire & retire_slot = x then
        undefine board_word[x][board_ptr[x]];
        board_ptr[x] := (board_ptr[x] + 1) % RING;
        board_count[x] := board_count[x] - 1;
      end;
      if insert & insert_slot = x then
        board_word[x][insert_lane] := insert_seq;
        board_count[x] := board_count[x] + 1;
      end;
    end;
  end;

  -- Edge: reference rings
  if retire then
    for i : 0..RING-1 do
      if i + 1 < reference[retire_slot].count then
        reference[retire_slot].entry[i] := reference[retire_slot].entry[i+1];
      end;
    end;
    undefine reference[retire_slot].entry[reference[retire_slot].count - 1];
    reference[retire_slot].count := reference[retire_slot].count - 1;
  end;
  if insert then
    reference[insert_slot].entry[reference[insert_slot].count] := insert_run;
    reference[insert_slot].count := reference[insert_slot].count + 1;
  end;

  -- Edge: head buffers
  for i : queue_t do
    undefine next_head;
    n := 0;

    -- broadcast to every valid copy, then pop
    for e : 0..HEAD_DEPTH-1 do
      if e < head[i].count then
        if head[i].entry[e].valid then
          slot := slot_of(head[i].entry[e].rec.tile);
          advance(head[i].entry[e].copy, insert & insert_slot = slot,
                  insert_lane, insert_seq, retire & retire_slot = slot);
        end;
      end;
    end;
    if inherit[i] then
      youngest[i] := head[i].entry[head[i].count - 1];
    end;
    for e : 0..HEAD_DEPTH-1 do
      if e < head[i].count & !(e = 0 & winner = i) then
        next_head.entry[n] := head[i].entry[e];
        n := n + 1;
      end;
    end;

    -- load the record read at the last edge
    if read_data[i].valid then
      if n = HEAD_DEPTH then
        error "head buffer overflow";
      end;
      next_head.entry[n].rec := read_data[i].rec;
      if inherit[i] then
        next_head.entry[n].valid := youngest[i].valid;
        next_head.entry[n].copy := youngest[i].copy;
      else
        next_head.entry[n].valid := false;
      end;
      n := n + 1;
    end;

    -- lookup result into every entry waiting for its slot
    for e : 0..HEAD_DEPTH-1 do
      if e < n then
        if !next_head.entry[e].valid then
          undefine next_head.entry[e].copy;
          if deliver then
            if slot_of(next_head.entry[e].rec.tile) = deliver_slot then
              cover "lookup fills a record loaded at its edge" read_data[i].valid & e = n - 1;
              next_head.entry[e].valid := true;
              next_head.entry[e].copy := delivered;
            end;
          end;
        end;
      end;
    end;

    next_head.count := n;
    head[i] := next_head;
  end;

  -- Edge: staging reads and the write of the write register
  for i : queue_t do
    if reads[i] then
      read_data[i].valid := true;
      read_data[i].rec := stage[i].entry[0];
      for e : 0..QUEUE_DEPTH-1 do
        if e < QUEUE_DEPTH-1 then
          stage[i].entry[e] := stage[i].entry[e+1];
        end;
      end;
      undefine stage[i].entry[QUEUE_DEPTH-1];
      stage[i].count := stage[i].count - 1;
    else
      undefine read_data[i];
      read_data[i].valid := false;
    end;
  end;
  if read_queue != QUEUES then
    read_rr := (read_queue + 1) % QUEUES;
  end;
  if write_valid then
    if stage[write_queue].count + (reads[write_queue] ? 1 : 0) = QUEUE_DEPTH then
      error "staging write to a location not yet read";
    end;
    stage[write_queue].entry[stage[write_queue].count] := write_rec;
    stage[write_queue].count := stage[write_queue].count + 1;
  end;

  -- Edge: crossbar write register
  if grant != QUEUES then
    if isundefined(current[grant]) then
      run := next_run(grant);
      current[grant] := run;
      next_part[grant] := 0;
      started[run] := true;
    end;
    run := current[grant];
    write_valid := true;
    write_queue := grant;
    write_rec.marker := next_part[grant] = plan[run].quads;
    write_rec.tile := plan[run].tile;
    write_rec.seq := plan[run].prim;
    write_rec.run := run;
    write_rec.part := next_part[grant];
    if next_part[grant] = plan[run].quads then
      undefine current[grant];
      undefine next_part[grant];
    else
      next_part[grant] := next_part[grant] + 1;
    end;
  else
    write_valid := false;
    undefine write_queue;
    undefine write_rec;
  end;

  -- Edge: board ticket register, taken only when free at the start of the
  -- cycle, so one ticket every two cycles at most
  if insert then
    insert_valid := false;
    undefine insert_run;
  elsif !insert_valid & offer & offered < planned then
    insert_valid := true;
    insert_run := offered;
    offered := offered + 1;
  end;

  if winner != QUEUES then
    release_rr := (winner + 1) % QUEUES;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine plan;
  planned := 0;
  planning := SCENARIO = 0;
  if SCENARIO = 1 then
    plan[0].tile := 0;
    plan[0].prim := 0;
    plan[0].source := 0;
    plan[0].quads := LONG_QUADS;
    planned := 1;
  end;
  undefine current;
  undefine next_part;
  for r : run_t do
    started[r] := false;
    released[r] := 0;
  end;

  write_valid := false;
  undefine write_queue;
  undefine write_rec;
  undefine stage;
  undefine read_data;
  undefine head;
  for q : queue_t do
    stage[q].count := 0;
    read_data[q].valid := false;
    head[q].count := 0;
  end;
  read_rr := 0;

  -- the ticket macro has no reset
  undefine board_word;
  for x : slot_t do
    board_ptr[x] := 0;
    board_count[x] := 0;
  end;
  undefine lookup;
  lookup.valid := false;
  lookup_rr := 0;
  insert_valid := false;
  undefine insert_run;
  offered := 0;

  release_rr := 0;
  undefine reference;
  for x : slot_t do
    reference[x].count := 0;
  end;
  primed := false;
  cycle := 0;
  finished := false;
end;

-- ----------------------------------------------------------------------------
-- Workload: ticket order and sources (interface rules 1, 3 and 4)
-- ----------------------------------------------------------------------------

ruleset t : tile_t; p : prim_t; s : queue_t do
  rule "plan ticket"
    planning & planned < RUNS & !is_planned(t, p) & ascending(t, p)
    & source_allowed(p, s)
  ==>
  begin
    plan[planned].tile := t;
    plan[planned].prim := p;
    plan[planned].source := s;
    plan[planned].quads := QUADS;
    planned := planned + 1;
  end;
end;

rule "start traffic"
  planning & planned > 0
==>
begin
  planning := false;
end;

-- ----------------------------------------------------------------------------
-- Cycles: crossbar grant, ticket offer and egress credit chosen freely
-- ----------------------------------------------------------------------------

ruleset grant : grant_t; offer : boolean; credit : boolean do
  rule "cycle"
    !planning & SCENARIO = 0
    & (grant = QUEUES | (has_record(grant) & occupancy(grant) < QUEUE_DEPTH))
    & (!offer | offer_takes())
    & (!credit | credit_matters())
  ==>
  begin
    clock(grant, offer, credit);
  end;
end;

-- The single run is written whenever its queue has room, its ticket comes
-- first and the port always holds a credit
rule "cycle of the single run"
  SCENARIO = 1
==>
begin
  if has_record(0) & occupancy(0) < QUEUE_DEPTH then
    clock(0, true, true);
  else
    clock(QUEUES, true, true);
  end;
end;

-- A state in which no cycle changes anything is a deadlock, so the final
-- state toggles a flag to keep itself apart
rule "workload complete"
  all_released()
==>
begin
  finished := !finished;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every valid copy equals its slot"
  forall q : queue_t do
    forall e : 0..HEAD_DEPTH-1 do
      e < head[q].count -> (head[q].entry[e].valid
        -> copy_is_exact(head[q].entry[e].copy, slot_of(head[q].entry[e].rec.tile)))
    end
  end;

invariant "slot registers equal the reference ring"
  forall x : slot_t do
    board_count[x] = reference[x].count
  end;

liveness "every offered run is released"
  all_released();
