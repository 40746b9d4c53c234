-- ----------------------------------------------------------------------------
-- protocol.m
-- Ordering protocol of records, tickets and credits
-- ----------------------------------------------------------------------------

-- Tiles 0 (A) and 1 (B) share the one slot of destination 0, and tile 2 (C)
-- owns the slot of destination 1. A run is QUADS quads and one marker.

const
  SOURCES    : 2;
  DESTS      : 2;
  TILES      : 3;
  PRIMS      : 3;
  RUNS       : 4;
  QUADS      : 1;
  RING       : 2;
  QUEUE      : 2;
  CREDITS    : 1;

  -- Interface rules 3 and 4 (1 kept, 0 dropped)
  RULE_THREE : 1;
  RULE_FOUR  : 1;

  -- 0: every workload of up to RUNS tickets. 1: two primitives of one
  -- source in one batch over tiles A and B. 2: one primitive split over two
  -- sources, tile A of it first in the ring.
  WORKLOAD   : 0;

type
  source_t   : scalarset (SOURCES);
  dest_t     : 0..DESTS-1;
  tile_t     : 0..TILES-1;
  prim_t     : 0..PRIMS-1;
  run_t      : 0..RUNS-1;
  run_index_t: 0..RUNS;
  part_t     : 0..QUADS;
  received_t : 0..QUADS+1;

  run_info_t : record
    tile     : tile_t;
    prim     : prim_t;
    source   : source_t;
  end;

  -- run and part are ghost fields for the checks; the block reads only
  -- marker, tile and seq
  record_t : record
    marker   : boolean;
    tile     : tile_t;
    seq      : prim_t;
    run      : run_t;
    part     : part_t;
  end;

  ticket_t : record
    tile     : tile_t;
    seq      : prim_t;
  end;

  ring_t : record
    entry    : array [0..RING-1] of ticket_t;
    count    : 0..RING;
  end;

  queue_t : record
    entry    : array [0..QUEUE-1] of record_t;
    count    : 0..QUEUE;
  end;

  channel_t : record
    entry    : array [0..CREDITS-1] of record_t;
    count    : 0..CREDITS;
  end;

var
  -- workload, fixed before the first record
  planning      : boolean;
  plan          : array [run_t] of run_info_t;
  planned       : run_index_t;

  -- sources
  current       : array [source_t] of run_t;
  next_part     : array [source_t] of part_t;
  started       : array [run_t] of boolean;

  -- block
  request       : array [source_t] of record_t;
  request_valid : array [source_t] of boolean;
  queue         : array [dest_t] of array [source_t] of queue_t;
  inserted      : run_index_t;
  ring          : array [dest_t] of ring_t;
  credits       : array [dest_t] of 0..CREDITS;

  -- egress links and adapters
  egress        : array [dest_t] of channel_t;
  returning     : array [dest_t] of 0..CREDITS;
  received      : array [run_t] of received_t;

-- ----------------------------------------------------------------------------
-- Mapping
-- ----------------------------------------------------------------------------

function dest_of (tile : tile_t) : dest_t;
begin
  if tile = 2 then
    return 1;
  end;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Workload
-- ----------------------------------------------------------------------------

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

-- Interface rule 1: tickets of a tile in primitive order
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

-- Interface rule 3: all runs of one primitive from one source
function source_allowed (prim : prim_t; source : source_t) : boolean;
begin
  if RULE_THREE = 1 then
    for r : run_t do
      if r < planned then
        if plan[r].prim = prim & plan[r].source != source then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Interface rule 4 kept: a source sends its runs in ticket order. Dropped:
-- it sends whole primitives in primitive order, each over its tiles in walk
-- order, as a fine rasterizer does with two primitives in one batch.
function next_run (source : source_t) : run_index_t;
var
  best : run_index_t;
begin
  best := RUNS;
  for r : run_t do
    if r < planned then
      if plan[r].source = source & !started[r] then
        if RULE_FOUR = 1 then
          return r;
        end;
        if best = RUNS then
          best := r;
        elsif plan[r].prim < plan[best].prim
              | (plan[r].prim = plan[best].prim & plan[r].tile < plan[best].tile) then
          best := r;
        end;
      end;
    end;
  end;
  return best;
end;

-- Oldest run of a tile not yet complete at its adapter
function expected_run (tile : tile_t) : run_index_t;
begin
  for r : run_t do
    if r < planned then
      if plan[r].tile = tile & received[r] < QUADS + 1 then
        return r;
      end;
    end;
  end;
  return RUNS;
end;

function all_delivered () : boolean;
begin
  if planning then
    return false;
  end;
  for r : run_t do
    if r < planned then
      if received[r] < QUADS + 1 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure plan_run (tile : tile_t; prim : prim_t; source : source_t);
begin
  plan[planned].tile := tile;
  plan[planned].prim := prim;
  plan[planned].source := source;
  planned := planned + 1;
end;

startstate "reset"
var
  first  : source_t;
  second : source_t;
  found  : boolean;
begin
  planning := WORKLOAD = 0;
  undefine plan;
  planned := 0;

  -- fixed workloads
  found := false;
  for s : source_t do
    if found then
      second := s;
    else
      first := s;
      found := true;
    end;
  end;
  if WORKLOAD = 1 then
    plan_run(0, 0, first);
    plan_run(0, 1, first);
    plan_run(1, 0, first);
    plan_run(1, 1, first);
  elsif WORKLOAD = 2 then
    plan_run(0, 0, first);
    plan_run(0, 1, first);
    if RULE_THREE = 1 then
      plan_run(1, 0, first);
    else
      plan_run(1, 0, second);
    end;
  end;
  undefine current;
  undefine next_part;
  undefine request;
  undefine queue;
  undefine ring;
  undefine egress;
  for s : source_t do
    request_valid[s] := false;
  end;
  for r : run_t do
    started[r] := false;
    received[r] := 0;
  end;
  for d : dest_t do
    for s : source_t do
      queue[d][s].count := 0;
    end;
    ring[d].count := 0;
    credits[d] := CREDITS;
    egress[d].count := 0;
    returning[d] := 0;
  end;
  inserted := 0;
end;

-- ----------------------------------------------------------------------------
-- Coarse rasterizer: ticket order of the whole workload
-- ----------------------------------------------------------------------------

ruleset t : tile_t; p : prim_t; s : source_t do
  rule "plan ticket"
    planning & planned < RUNS & !is_planned(t, p) & ascending(t, p)
    & source_allowed(p, s)
  ==>
  begin
    plan_run(t, p, s);
  end;
end;

rule "start traffic"
  planning & planned > 0
==>
begin
  planning := false;
end;

-- ----------------------------------------------------------------------------
-- Ticket stream into the scoreboards
-- ----------------------------------------------------------------------------

-- In-order stream: a ticket for a full ring stalls every ticket behind it
rule "insert ticket"
  !planning & inserted < planned
  & ring[dest_of(plan[inserted].tile)].count < RING
==>
var
  d : dest_t;
begin
  d := dest_of(plan[inserted].tile);
  ring[d].entry[ring[d].count].tile := plan[inserted].tile;
  ring[d].entry[ring[d].count].seq := plan[inserted].prim;
  ring[d].count := ring[d].count + 1;
  inserted := inserted + 1;
end;

-- ----------------------------------------------------------------------------
-- Sources: one run at a time, records in order (interface rule 5)
-- ----------------------------------------------------------------------------

ruleset s : source_t do
  rule "send record"
    !planning & !request_valid[s]
    & (!isundefined(current[s]) | next_run(s) < RUNS)
  ==>
  var
    r : run_t;
  begin
    if isundefined(current[s]) then
      r := next_run(s);
      current[s] := r;
      next_part[s] := 0;
      started[r] := true;
    end;
    r := current[s];
    request[s].marker := next_part[s] = QUADS;
    request[s].tile := plan[r].tile;
    request[s].seq := plan[r].prim;
    request[s].run := r;
    request[s].part := next_part[s];
    request_valid[s] := true;
    if next_part[s] = QUADS then
      undefine current[s];
      undefine next_part[s];
    else
      next_part[s] := next_part[s] + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Crossbar: any source with room may win, which covers every arbiter
-- ----------------------------------------------------------------------------

ruleset s : source_t do
  rule "crossbar write"
    request_valid[s]
    & queue[dest_of(request[s].tile)][s].count < QUEUE
  ==>
  var
    d : dest_t;
  begin
    d := dest_of(request[s].tile);
    queue[d][s].entry[queue[d][s].count] := request[s];
    queue[d][s].count := queue[d][s].count + 1;
    request_valid[s] := false;
    undefine request[s];
  end;
end;

-- ----------------------------------------------------------------------------
-- Release: sequence compare against the oldest ticket of the slot
-- ----------------------------------------------------------------------------

ruleset d : dest_t; s : source_t do
  rule "release head"
    queue[d][s].count > 0 & ring[d].count > 0 & credits[d] > 0
    & ring[d].entry[0].seq = queue[d][s].entry[0].seq
  ==>
  var
    head : record_t;
  begin
    head := queue[d][s].entry[0];
    for i : 0..QUEUE-1 do
      if i < QUEUE-1 then
        queue[d][s].entry[i] := queue[d][s].entry[i+1];
      end;
    end;
    undefine queue[d][s].entry[QUEUE-1];
    queue[d][s].count := queue[d][s].count - 1;

    if egress[d].count = CREDITS then
      error "flit sent with no buffer free at the adapter";
    end;
    egress[d].entry[egress[d].count] := head;
    egress[d].count := egress[d].count + 1;
    credits[d] := credits[d] - 1;

    -- retire
    if head.marker then
      for i : 0..RING-1 do
        if i < RING-1 then
          ring[d].entry[i] := ring[d].entry[i+1];
        end;
      end;
      undefine ring[d].entry[RING-1];
      ring[d].count := ring[d].count - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Adapters: receive, check, return the credit
-- ----------------------------------------------------------------------------

ruleset d : dest_t do
  rule "adapter receive"
    egress[d].count > 0
  ==>
  var
    flit : record_t;
  begin
    flit := egress[d].entry[0];
    for i : 0..CREDITS-1 do
      if i < CREDITS-1 then
        egress[d].entry[i] := egress[d].entry[i+1];
      end;
    end;
    undefine egress[d].entry[CREDITS-1];
    egress[d].count := egress[d].count - 1;

    -- ownership
    if dest_of(flit.tile) != d then
      error "record delivered to a foreign destination";
    end;
    if received[flit.run] = QUADS + 1 then
      error "record delivered twice";
    end;

    -- data
    if flit.tile != plan[flit.run].tile | flit.seq != plan[flit.run].prim
       | flit.marker != (flit.part = QUADS) then
      error "record content changed";
    end;

    -- order
    if flit.part != received[flit.run] then
      error "record out of source order within its run";
    end;
    if expected_run(flit.tile) != flit.run then
      error "run out of ticket order in its tile";
    end;

    received[flit.run] := received[flit.run] + 1;
    returning[d] := returning[d] + 1;
  end;

  rule "credit return"
    returning[d] > 0
  ==>
  begin
    returning[d] := returning[d] - 1;
    if credits[d] = CREDITS then
      error "credit returned beyond the limit";
    end;
    credits[d] := credits[d] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

cover "ticket stream held by a full ring" !planning & inserted < planned & ring[dest_of(plan[inserted].tile)].count = RING;
cover "record queued before its ticket" exists d : dest_t do exists s : source_t do queue[d][s].count > 0 & queue[d][s].entry[0].run >= inserted end end;
cover "source held by a full queue" exists s : source_t do request_valid[s] & queue[dest_of(request[s].tile)][s].count = QUEUE end;
cover "both sources queued at one destination" exists d : dest_t do forall s : source_t do queue[d][s].count > 0 end end;
cover "release held for want of a credit" exists d : dest_t do credits[d] = 0 & ring[d].count > 0 & exists s : source_t do queue[d][s].count > 0 & queue[d][s].entry[0].seq = ring[d].entry[0].seq end end;

invariant "a ticket only while its run is outstanding"
  all_delivered() -> (inserted = planned & ring[0].count = 0 & ring[1].count = 0);

-- Every state can move on until the workload is complete, so a state with
-- no rule enabled is a deadlock. This rule keeps the final state live.
rule "workload complete"
  all_delivered()
==>
begin
end;

liveness "every offered run is delivered"
  all_delivered();
