-- Pending-slot protocol with local and ring climbers, as messages

-- Every rule below is one message step, and any rule may fire at any time, so
-- the checker covers every arrival order and every ring timing. Six leaves in
-- three partitions of two give five nodes, and nodes 0 and 1 (and 2 and 3)
-- share a pending-store word. Two partitions are too few, because only one
-- climber can then be on the ring at a time. The start states are every tree
-- shape over six leaves, with each delta set to one plus the node's depth.

const
  LEAVES: 6;
  SEGMENT: 2;
  PARTITIONS: 3;
  CLIMBERS: 11;           -- leaves 0 to 5, then node p as climber 6 + p
  RING_SLOTS: PARTITIONS; -- one a stop, P2 to P1 to P0 to P2
  RING_FIFO_DEPTH: 1;
  INJECT_DEPTH: 1;
  RING_IN_DEPTH: 1;
  NODE_FIFO_DEPTH: 2;
  BOUNDARIES: PARTITIONS - 1;

type
  leaf_t: 0..LEAVES - 1;
  node_t: 0..LEAVES - 2;
  edge_t: 0..LEAVES;      -- edge[i] holds d(i - 1)
  delta_t: 0..LEAVES - 1;
  part_t: 0..PARTITIONS - 1;
  climber_t: 0..CLIMBERS - 1;
  word_t: 0..SEGMENT / 2 - 1;
  half_t: 0..1;
  side_t: enum { LEFT, RIGHT };
  place_t: enum { ABSENT, WAITING, PIPELINE, RING_FIFO, INJECT, RING, RING_IN, PARKED, MERGED, RETIRED };
  ring_fifo_count_t: 0..RING_FIFO_DEPTH;
  inject_count_t: 0..INJECT_DEPTH;
  ring_in_count_t: 0..RING_IN_DEPTH;
  node_count_t: 0..NODE_FIFO_DEPTH;
  visit_t: 0..2;

  climber_r: record
    place: place_t;
    part: part_t;
    low: leaf_t;
    high: leaf_t;
    outer_low: delta_t;   -- d(low - 1)
    outer_high: delta_t;  -- d(high)
    arrived: boolean;     -- came off the ring with its parent known
    parent: node_t;
    side: side_t;
  end;

  slot_r: record
    far: leaf_t;
    outer: delta_t;
    child: climber_t;
  end;

  expected_r: record
    low: leaf_t;
    high: leaf_t;
    left: climber_t;
    right: climber_t;
  end;

var
  edge: array [edge_t] of delta_t;
  expected: array [node_t] of expected_r;
  climber: array [climber_t] of climber_r;

  pending: array [part_t] of array [word_t] of array [half_t] of slot_r;
  occupied: array [node_t] of boolean;

  ring_fifo: array [part_t] of array [0..RING_FIFO_DEPTH - 1] of climber_t;
  ring_fifo_count: array [part_t] of ring_fifo_count_t;
  inject: array [part_t] of array [0..INJECT_DEPTH - 1] of climber_t;
  inject_count: array [part_t] of inject_count_t;
  ring_in: array [part_t] of array [0..RING_IN_DEPTH - 1] of climber_t;
  ring_in_count: array [part_t] of ring_in_count_t;
  ring: array [0..RING_SLOTS - 1] of climber_t;
  ring_full: array [0..RING_SLOTS - 1] of boolean;
  node_fifo: array [part_t] of node_count_t;

  -- Checker's own record of every node's visits
  visits: array [node_t] of visit_t;
  first_side: array [node_t] of side_t;

-- Tree shapes

function canonical(): boolean;
var near_low: delta_t; near_high: delta_t; low_found: boolean; high_found: boolean;
begin
  -- Equal deltas must have a smaller one between them
  for p: node_t do
    for q: node_t do
      if p < q & edge[p + 1] = edge[q + 1] then
        if !exists m: node_t do p < m & m < q & edge[m + 1] < edge[p + 1] endexists then
          return false;
        endif;
      endif;
    endfor;
  endfor;

  -- The parent is one level up, so deltas are depth plus one
  for p: node_t do
    near_low := 0;
    near_high := 0;
    low_found := false;
    high_found := false;
    for q: node_t do
      if q < p & edge[q + 1] < edge[p + 1] then
        near_low := edge[q + 1];
      endif;
    endfor;
    for q: node_t do
      if q > p & edge[q + 1] < edge[p + 1] & !high_found then
        near_high := edge[q + 1];
        high_found := true;
      endif;
    endfor;
    if (near_low > near_high & near_low + 1 != edge[p + 1])
     | (near_low <= near_high & near_high + 1 != edge[p + 1]) then
      return false;
    endif;
  endfor;
  return true;
end;

-- Range and children of node p, from the nearest smaller deltas
procedure expect(p: node_t);
var low: leaf_t; high: leaf_t; best: node_t;
begin
  low := 0;
  for q: node_t do
    if q < p & edge[q + 1] < edge[p + 1] then
      low := q + 1;
    endif;
  endfor;
  high := LEAVES - 1;
  for q: node_t do
    if q > p & edge[q + 1] < edge[p + 1] & high = LEAVES - 1 then
      high := q;
    endif;
  endfor;
  expected[p].low := low;
  expected[p].high := high;

  if low = p then
    expected[p].left := p;
  else
    best := low;
    for q: node_t do
      if q >= low & q < p & edge[q + 1] < edge[best + 1] then
        best := q;
      endif;
    endfor;
    expected[p].left := LEAVES + best;
  endif;

  if high = p + 1 then
    expected[p].right := p + 1;
  else
    best := p + 1;
    for q: node_t do
      if q > p & q < high & edge[q + 1] < edge[best + 1] then
        best := q;
      endif;
    endfor;
    expected[p].right := LEAVES + best;
  endif;
end;

-- Ownership and counts

function owner(p: node_t): part_t;
begin
  return p / SEGMENT;
end;

function node_load(s: part_t): 0..CLIMBERS + NODE_FIFO_DEPTH;
var count: 0..CLIMBERS + NODE_FIFO_DEPTH;
begin
  count := node_fifo[s];
  for c: climber_t do
    if climber[c].place = PIPELINE & climber[c].part = s then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function ring_load(s: part_t): 0..CLIMBERS + RING_FIFO_DEPTH;
var count: 0..CLIMBERS + RING_FIFO_DEPTH;
begin
  count := ring_fifo_count[s];
  for c: climber_t do
    if climber[c].place = PIPELINE & climber[c].part = s & !climber[c].arrived then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function on_ring_path(): 0..CLIMBERS;
var count: 0..CLIMBERS;
begin
  count := 0;
  for c: climber_t do
    if climber[c].place = RING_FIFO | climber[c].place = INJECT | climber[c].place = RING
     | climber[c].place = RING_IN | (climber[c].place = PIPELINE & climber[c].arrived) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure retire(c: climber_t; place: place_t);
begin
  undefine climber[c];
  climber[c].place := place;
end;

-- The exchange at node p, one message at a time
procedure exchange(c: climber_t; s: part_t; p: node_t; side: side_t);
var word: array [half_t] of slot_r; merged: climber_t; other: slot_r;
begin
  assert owner(p) = s "climber exchanged at a node of another partition";
  word := pending[s][(p % SEGMENT) / 2];

  if !occupied[p] then
    assert visits[p] = 0 "slot parked twice";
    visits[p] := 1;
    first_side[p] := side;
    if side = LEFT then
      word[p % 2].far := climber[c].low;
      word[p % 2].outer := climber[c].outer_low;
    else
      word[p % 2].far := climber[c].high;
      word[p % 2].outer := climber[c].outer_high;
    endif;
    word[p % 2].child := c;
    pending[s][(p % SEGMENT) / 2] := word;
    occupied[p] := true;
    retire(c, PARKED);
    return;
  endif;

  assert visits[p] = 1 "third climber at one node";
  assert first_side[p] != side "both climbers of a node came from one side";
  visits[p] := 2;
  other := word[p % 2];
  merged := LEAVES + p;
  assert climber[merged].place = ABSENT "node climber started twice";

  climber[merged].place := WAITING;
  climber[merged].part := s;
  climber[merged].arrived := false;
  if side = LEFT then
    assert climber[c].high = p "left child does not end at its parent";
    assert other.child = expected[p].right & c = expected[p].left "wrong children";
    climber[merged].low := climber[c].low;
    climber[merged].outer_low := climber[c].outer_low;
    climber[merged].high := other.far;
    climber[merged].outer_high := other.outer;
  else
    assert climber[c].low = p + 1 "right child does not start after its parent";
    assert other.child = expected[p].left & c = expected[p].right "wrong children";
    climber[merged].low := other.far;
    climber[merged].outer_low := other.outer;
    climber[merged].high := climber[c].high;
    climber[merged].outer_high := climber[c].outer_high;
  endif;
  assert climber[merged].low = expected[p].low & climber[merged].high = expected[p].high "wrong range";
  assert climber[merged].outer_low = edge[climber[merged].low]
       & climber[merged].outer_high = edge[climber[merged].high + 1] "wrong outer delta";

  -- Merges write nothing, the occupancy bit alone frees the slot
  occupied[p] := false;
  node_fifo[s] := node_fifo[s] + 1;
  retire(c, MERGED);
  if climber[merged].outer_low = 0 & climber[merged].outer_high = 0 then
    retire(merged, RETIRED);
  endif;
end;

-- Start states

ruleset d0: 1..LEAVES - 1; d1: 1..LEAVES - 1; d2: 1..LEAVES - 1; d3: 1..LEAVES - 1; d4: 1..LEAVES - 1 do
  startstate "tree shape"
  begin
    edge[0] := 0;
    edge[1] := d0;
    edge[2] := d1;
    edge[3] := d2;
    edge[4] := d3;
    edge[5] := d4;
    edge[LEAVES] := 0;
    for p: node_t do
      expect(p);
      occupied[p] := false;
      visits[p] := 0;
      undefine first_side[p];
    endfor;

    for c: climber_t do
      undefine climber[c];
      if c < LEAVES then
        climber[c].place := WAITING;
        climber[c].part := c / SEGMENT;
        climber[c].low := c;
        climber[c].high := c;
        climber[c].outer_low := edge[c];
        climber[c].outer_high := edge[c + 1];
        climber[c].arrived := false;
      else
        climber[c].place := ABSENT;
      endif;
    endfor;

    undefine pending;
    undefine ring_fifo;
    undefine inject;
    undefine ring_in;
    undefine ring;
    for s: part_t do
      ring_fifo_count[s] := 0;
      inject_count[s] := 0;
      ring_in_count[s] := 0;
      node_fifo[s] := 0;
    endfor;
    for k: 0..RING_SLOTS - 1 do
      ring_full[k] := false;
    endfor;
  end;
endruleset;

assume "one start state a tree shape" canonical();

-- Partition rules

ruleset c: climber_t do
  -- C0 admits a waiting leaf or a recirculating climber with both credits
  rule "admit"
    climber[c].place = WAITING
    & node_load(climber[c].part) < NODE_FIFO_DEPTH
    & ring_load(climber[c].part) < RING_FIFO_DEPTH
  ==>
  begin
    climber[c].place := PIPELINE;
  end;

  -- C1 and C2: a local parent is exchanged, another partition's goes to the ring
  rule "parent"
    climber[c].place = PIPELINE
  ==>
  var s: part_t; p: node_t; side: side_t;
  begin
    s := climber[c].part;
    if climber[c].arrived then
      exchange(c, s, climber[c].parent, climber[c].side);
      return;
    endif;

    assert !(climber[c].outer_low = 0 & climber[c].outer_high = 0) "root climber in the pipeline";
    if climber[c].outer_high > climber[c].outer_low then
      p := climber[c].high;
      side := LEFT;
    else
      p := climber[c].low - 1;
      side := RIGHT;
    endif;

    if owner(p) = s then
      exchange(c, s, p, side);
    else
      assert ring_fifo_count[s] < RING_FIFO_DEPTH "ring FIFO overflow";
      climber[c].place := RING_FIFO;
      climber[c].parent := p;
      climber[c].side := side;
      ring_fifo[s][ring_fifo_count[s]] := c;
      ring_fifo_count[s] := ring_fifo_count[s] + 1;
    endif;
  end;
endruleset;

ruleset s: part_t do
  -- A ring arrival needs only a node credit, it never goes back to the ring
  rule "admit ring arrival"
    ring_in_count[s] > 0 & node_load(s) < NODE_FIFO_DEPTH
  ==>
  var c: climber_t;
  begin
    c := ring_in[s][0];
    assert owner(climber[c].parent) = s "ring arrival for another partition";
    climber[c].place := PIPELINE;
    climber[c].part := s;
    climber[c].arrived := true;
    for k: 0..RING_IN_DEPTH - 1 do
      if k + 1 < ring_in_count[s] then
        ring_in[s][k] := ring_in[s][k + 1];
      endif;
    endfor;
    ring_in_count[s] := ring_in_count[s] - 1;
    undefine ring_in[s][ring_in_count[s]];
  end;

  rule "ring FIFO to stop"
    ring_fifo_count[s] > 0 & inject_count[s] < INJECT_DEPTH
  ==>
  var c: climber_t;
  begin
    c := ring_fifo[s][0];
    climber[c].place := INJECT;
    inject[s][inject_count[s]] := c;
    inject_count[s] := inject_count[s] + 1;
    for k: 0..RING_FIFO_DEPTH - 1 do
      if k + 1 < ring_fifo_count[s] then
        ring_fifo[s][k] := ring_fifo[s][k + 1];
      endif;
    endfor;
    ring_fifo_count[s] := ring_fifo_count[s] - 1;
    undefine ring_fifo[s][ring_fifo_count[s]];
  end;

  rule "node FIFO drains"
    node_fifo[s] > 0
  ==>
  begin
    node_fifo[s] := node_fifo[s] - 1;
  end;
endruleset;

-- The ring moves every slot one stop down, ejecting and injecting on the way
rule "ring step"
  exists k: 0..RING_SLOTS - 1 do ring_full[k] endexists
  | exists s: part_t do inject_count[s] > 0 endexists
==>
var moved: array [0..RING_SLOTS - 1] of climber_t; moved_full: array [0..RING_SLOTS - 1] of boolean;
    c: climber_t; stop: part_t;
begin
  undefine moved;
  for k: 0..RING_SLOTS - 1 do
    moved_full[k] := false;
  endfor;

  for k: 0..RING_SLOTS - 1 do
    stop := k;
    if ring_full[k] then
      c := ring[k];
      if owner(climber[c].parent) = stop & ring_in_count[stop] < RING_IN_DEPTH then
        climber[c].place := RING_IN;
        ring_in[stop][ring_in_count[stop]] := c;
        ring_in_count[stop] := ring_in_count[stop] + 1;
      else
        -- Refused packets go round again, so the ring never waits on a partition
        moved[(k + RING_SLOTS - 1) % RING_SLOTS] := c;
        moved_full[(k + RING_SLOTS - 1) % RING_SLOTS] := true;
      endif;
    endif;
    if !moved_full[(k + RING_SLOTS - 1) % RING_SLOTS] & inject_count[stop] > 0 then
      c := inject[stop][0];
      climber[c].place := RING;
      moved[(k + RING_SLOTS - 1) % RING_SLOTS] := c;
      moved_full[(k + RING_SLOTS - 1) % RING_SLOTS] := true;
      for j: 0..INJECT_DEPTH - 1 do
        if j + 1 < inject_count[stop] then
          inject[stop][j] := inject[stop][j + 1];
        endif;
      endfor;
      inject_count[stop] := inject_count[stop] - 1;
      undefine inject[stop][inject_count[stop]];
    endif;
  endfor;

  ring := moved;
  ring_full := moved_full;
end;

-- Properties

invariant "live climbers cover disjoint ranges"
  forall a: climber_t do forall b: climber_t do
    (a < b & climber[a].place != ABSENT & climber[a].place != PARKED & climber[a].place != MERGED
     & climber[a].place != RETIRED & climber[b].place != ABSENT & climber[b].place != PARKED
     & climber[b].place != MERGED & climber[b].place != RETIRED)
    -> (climber[a].high < climber[b].low | climber[b].high < climber[a].low)
  endforall endforall;

-- A climber that crosses boundary B holds leaf B, so ranges being disjoint
-- allow one such climber a boundary
invariant "at most one climber a boundary on the ring path"
  on_ring_path() <= BOUNDARIES;

invariant "ring path never full"
  !(forall k: 0..RING_SLOTS - 1 do ring_full[k] endforall
    & forall s: part_t do ring_fifo_count[s] = RING_FIFO_DEPTH & inject_count[s] = INJECT_DEPTH
                          & ring_in_count[s] = RING_IN_DEPTH endforall);

invariant "a slot is occupied exactly while its first child is parked"
  forall p: node_t do occupied[p] = (visits[p] = 1) endforall;

invariant "parked slot holds its first child"
  forall p: node_t do
    occupied[p] ->
      (first_side[p] = LEFT
        & pending[owner(p)][(p % SEGMENT) / 2][p % 2].child = expected[p].left
        & pending[owner(p)][(p % SEGMENT) / 2][p % 2].far = expected[p].low)
      | (first_side[p] = RIGHT
        & pending[owner(p)][(p % SEGMENT) / 2][p % 2].child = expected[p].right
        & pending[owner(p)][(p % SEGMENT) / 2][p % 2].far = expected[p].high)
  endforall;

invariant "every node is emitted once when all climbers are absorbed"
  (forall c: climber_t do climber[c].place = PARKED | climber[c].place = MERGED
                          | climber[c].place = RETIRED endforall)
  -> (forall p: node_t do visits[p] = 2 & !occupied[p] endforall);

liveness "every climber is absorbed"
  forall c: climber_t do climber[c].place = PARKED | climber[c].place = MERGED
                         | climber[c].place = RETIRED endforall;

cover "a refused packet goes round"
  exists k: 0..RING_SLOTS - 1 do
    ring_full[k] & owner(climber[ring[k]].parent) = k & ring_in_count[k] = RING_IN_DEPTH
  endexists;

cover "two packets on the ring"
  ring_full[0] & ring_full[1];

cover "both slots of a word parked"
  occupied[0] & occupied[1];
