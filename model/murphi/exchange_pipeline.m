-- C1 to C3 exchange pipeline of one partition, cycle by cycle

-- One rule is one core_clk cycle. Its parameter is what enters C1 in that
-- cycle: a climber for node p from one side, or nothing. Four nodes fill two
-- pending-store words, and every node gets its two children in any order and
-- at any spacing, back to back included. Every value that a macro can hold is
-- the number of the child that wrote it, or UNKNOWN for contents never written
-- and for a read that meets a write to its word.

const
  NODES: 4;
  WORDS: NODES / 2;
  CHILDREN: 2 * NODES;    -- child 2p is the left child of node p, 2p + 1 the right
  UNKNOWN: CHILDREN;

type
  node_t: 0..NODES - 1;
  word_t: 0..WORDS - 1;
  half_t: 0..1;
  value_t: 0..UNKNOWN;
  input_t: 0..CHILDREN;   -- CHILDREN is an empty cycle
  word_r: array [half_t] of value_t;

  stage_r: record
    valid: boolean;
    child: 0..CHILDREN - 1;
    data: word_r;         -- pending-store read data, in C2 only
    merge: boolean;       -- in C3 only
    box: value_t;         -- node-store read data, in C3 only
  end;

  write_r: record
    valid: boolean;
    node: node_t;
    word: word_t;
    data: word_r;
  end;

var
  pending_store: array [word_t] of word_r;     -- 128x64 1R1W macro
  node_store: array [node_t] of value_t;       -- 256x64 single-port macros
  occupied: array [node_t] of boolean;         -- registers
  c1: stage_r;
  c2: stage_r;
  c3: stage_r;
  last_write: write_r;                         -- pending-store write issued one cycle before
  arrived: array [0..CHILDREN - 1] of boolean; -- checker's record of children sent

function node_of(child: 0..CHILDREN - 1): node_t;
begin
  return child / 2;
end;

function word_of(p: node_t): word_t;
begin
  return p / 2;
end;

function sibling(child: 0..CHILDREN - 1): 0..CHILDREN - 1;
begin
  return child + 1 - 2 * (child % 2);
end;

procedure empty(var stage: stage_r);
begin
  undefine stage;
  stage.valid := false;
end;

startstate
begin
  -- Macro contents are never reset
  for w: word_t do
    for h: half_t do
      pending_store[w][h] := UNKNOWN;
    endfor;
  endfor;
  for p: node_t do
    node_store[p] := UNKNOWN;
    occupied[p] := false;
  endfor;
  for c: 0..CHILDREN - 1 do
    arrived[c] := false;
  endfor;
  empty(c1);
  empty(c2);
  empty(c3);
  undefine last_write;
  last_write.valid := false;
end;

ruleset entering: input_t do
  rule "cycle"
    entering = CHILDREN | !arrived[entering]
  ==>
  var word: word_r; write: write_r; next2: stage_r; next3: stage_r; p: node_t;
  begin
    undefine write;
    write.valid := false;
    empty(next2);
    empty(next3);

    -- C3: node-store data into the union
    if c3.valid & c3.merge then
      assert c3.box = sibling(c3.child) "union got a box other than the parked child's";
    endif;

    -- C2: exchange
    if c2.valid then
      p := node_of(c2.child);
      if last_write.valid & last_write.word = word_of(p) then
        word := last_write.data;
      else
        word := c2.data;
      endif;

      next3.valid := true;
      next3.child := c2.child;
      if !occupied[p] then
        word[p % 2] := c2.child;
        write.valid := true;
        write.node := p;
        write.word := word_of(p);
        write.data := word;
        occupied[p] := true;
        node_store[p] := c2.child;
        next3.merge := false;
      else
        assert word[p % 2] = sibling(c2.child) "merge found a slot other than the sibling's";
        occupied[p] := false;
        next3.merge := true;
        next3.box := node_store[p];
      endif;
    endif;

    -- C1: pending-store read, undefined when a write to its word is in the same cycle
    if c1.valid then
      next2.valid := true;
      next2.child := c1.child;
      if write.valid & write.word = word_of(node_of(c1.child)) then
        for h: half_t do
          next2.data[h] := UNKNOWN;
        endfor;
      else
        next2.data := pending_store[word_of(node_of(c1.child))];
      endif;
    endif;

    -- Clock edge
    if write.valid then
      pending_store[write.word] := write.data;
    endif;
    last_write := write;
    if !last_write.valid then
      undefine last_write;
      last_write.valid := false;
    endif;
    if next3.valid & !next3.merge then
      empty(next3);
    endif;
    c3 := next3;
    c2 := next2;
    if entering = CHILDREN then
      empty(c1);
    else
      empty(c1);
      c1.valid := true;
      c1.child := entering;
      arrived[entering] := true;
    endif;
  end;
endruleset;

invariant "an occupied slot holds the child that parked there"
  forall p: node_t do
    occupied[p] -> pending_store[word_of(p)][p % 2] = node_store[p]
  endforall;

invariant "every slot is free once all children have passed"
  (forall c: 0..CHILDREN - 1 do arrived[c] endforall & !c1.valid & !c2.valid & !c3.valid)
  -> forall p: node_t do !occupied[p] endforall;

liveness "every child passes the pipeline"
  forall c: 0..CHILDREN - 1 do arrived[c] endforall & !c1.valid & !c2.valid & !c3.valid;

cover "siblings back to back"
  c1.valid & c2.valid & node_of(c1.child) = node_of(c2.child);

cover "nodes p and p xor 1 back to back"
  c1.valid & c2.valid & node_of(c1.child) != node_of(c2.child)
  & word_of(node_of(c1.child)) = word_of(node_of(c2.child));
