const
  QUEUE_DEPTH : 3;
  WORDS : 2;
  MASK_BITS : 2;
  MASK_MAX : (1 << MASK_BITS) - 1;
  WITH_TESTS : 0;                  -- 1 lets the mode change to tests at a drain
  ARBITER_HOLDS : 0;               -- 1 lets the arbiter leave a result in the hit register

  -- Drain rule for a mode change. 0 is the design: the sub-bank drained and
  -- every credit free. 1 waits for the credits alone. 2 does not wait.
  DRAIN_RULE : 0;

  -- Merge rule. 0 is the design. 1 ORs the mask of a set that meets its twin
  -- as the twin issues into the queue entry that is leaving. 2 does not
  -- compare the arriving word with the queue entries.
  MERGE_RULE : 0;

  -- Credit return rule. 0 is the design: one credit for each retired request.
  -- 1 returns a credit only when a request issues. 2 returns it when a
  -- request leaves the input register.
  RETURN_RULE : 0;

type
  op_t : enum { SET, TEST };
  word_t : 0..WORDS - 1;
  target_t : enum { NONE, ENTRY, ISSUE, WRITE };

  request_t : record
    valid : boolean;
    op : op_t;
    word : word_t;
    mask : 0..MASK_MAX;
  end;

  access_t : record
    valid : boolean;
    word : word_t;
    mask : 0..MASK_MAX;
  end;

  entry_t : record
    word : word_t;
    mask : 0..MASK_MAX;
  end;

var
  -- SOURCE
  mode : op_t;
  credits : 0..QUEUE_DEPTH;
  arrived : array [word_t] of 0..MASK_MAX;   -- OR of every set mask that arrived

  -- SUB-BANK
  input_reg : request_t;
  queue : array [0..QUEUE_DEPTH - 1] of entry_t;   -- sets only
  count : 0..QUEUE_DEPTH;
  pending_write : access_t;        -- set read at the last edge, written at the next
  test_read : access_t;            -- test read at the last edge
  rd_out : 0..MASK_MAX;
  hit_reg : boolean;
  sram : array [word_t] of 0..MASK_MAX;

function drained() : boolean;
begin
  return !input_reg.valid & count = 0 & !pending_write.valid
         & !test_read.valid & !hit_reg;
end;

function covered(word : word_t) : 0..MASK_MAX;
var
  bits : 0..MASK_MAX;
begin
  bits := sram[word];
  if input_reg.valid then
    if input_reg.op = SET & input_reg.word = word then
      bits := bits | input_reg.mask;
    end;
  end;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < count then
      if queue[i].word = word then
        bits := bits | queue[i].mask;
      end;
    end;
  end;
  if pending_write.valid then
    if pending_write.word = word then
      bits := bits | pending_write.mask;
    end;
  end;
  return bits;
end;

function places(word : word_t) : 0..QUEUE_DEPTH + 1;
var
  found : 0..QUEUE_DEPTH + 1;
begin
  found := 0;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < count then
      if queue[i].word = word then
        found := found + 1;
      end;
    end;
  end;
  if pending_write.valid then
    if pending_write.word = word then
      found := found + 1;
    end;
  end;
  return found;
end;

function input_set_meets(index : 0..QUEUE_DEPTH - 1) : boolean;
begin
  if !input_reg.valid | index >= count then
    return false;
  end;
  return input_reg.op = SET & queue[index].word = input_reg.word;
end;

startstate
begin
  undefine input_reg;
  undefine queue;
  undefine pending_write;
  undefine test_read;
  undefine rd_out;
  mode := SET;
  credits := QUEUE_DEPTH;
  input_reg.valid := false;
  count := 0;
  pending_write.valid := false;
  test_read.valid := false;
  hit_reg := false;
  for w : word_t do
    arrived[w] := 0;
    sram[w] := 0;
  end;
end;

-- One rule is one clock edge. A request is offered to the input register
-- whenever a credit is free, and a credit is free again at the edge after its
-- request retires. That admits every arrival order of the real credit loop
-- and more. The arbiter has a choice only in the fault run that lets it hold
-- a result.
ruleset arrive : boolean; word : word_t; mask : 1..MASK_MAX; grant : boolean do
rule "clock edge"
  (arrive ? credits > 0 : word = 0 & mask = 1)
  & (ARBITER_HOLDS = 1 ? (!grant | hit_reg) : grant = hit_reg)
==>
var
  candidate : request_t;
  from_queue : boolean;
  issue : boolean;
  issue_input : boolean;
  input_set : boolean;
  target : target_t;
  target_index : 0..QUEUE_DEPTH - 1;
  merge : boolean;
  enters_queue : boolean;
  write_data : 0..MASK_MAX;
  read_data : 0..MASK_MAX;
  hit : boolean;
  returned : 0..2;
begin
  -- ISSUE SELECT
  undefine candidate;
  candidate.valid := false;
  from_queue := false;
  if count > 0 then
    candidate.valid := true;
    candidate.op := SET;
    candidate.word := queue[0].word;
    candidate.mask := queue[0].mask;
    from_queue := true;
  elsif input_reg.valid then
    candidate := input_reg;
  end;
  issue := candidate.valid & !pending_write.valid;
  issue_input := issue & !from_queue;

  -- A test issues as it arrives. The sub-bank drops one that cannot, which
  -- the port contract must rule out.
  input_set := false;
  if input_reg.valid then
    input_set := input_reg.op = SET;
    if !input_set then
      assert issue_input "test behind a set";
    end;
  end;

  -- MERGE
  target := NONE;
  undefine target_index;
  if input_set & !issue_input then
    for i : 0..QUEUE_DEPTH - 1 do
      if input_set_meets(i) & MERGE_RULE != 2 then
        if i = 0 & issue then
          target := ISSUE;
        else
          target := ENTRY;
          target_index := i;
        end;
      end;
    end;
    if pending_write.valid then
      if pending_write.word = input_reg.word then
        target := WRITE;
      end;
    end;
  end;
  merge := target != NONE;
  if issue then
    read_data := sram[candidate.word];
  end;
  enters_queue := input_set & !merge & !issue_input
                  & count - (issue & from_queue ? 1 : 0) < QUEUE_DEPTH;

  -- WRITE
  if pending_write.valid then
    write_data := rd_out | pending_write.mask;
    if target = WRITE then
      write_data := write_data | input_reg.mask;
    end;
    sram[pending_write.word] := write_data;
  end;

  -- RESULTS
  -- The hit register loads the read of every edge, so a result that the
  -- arbiter leaves behind is gone.
  assert grant | !hit_reg "test result lost";
  hit_reg := test_read.valid;
  if test_read.valid then
    hit := (rd_out & test_read.mask) = test_read.mask;
    assert hit = ((arrived[test_read.word] & test_read.mask) = test_read.mask)
      "test misses an earlier set";
  end;

  -- READ
  undefine pending_write;
  pending_write.valid := false;
  undefine test_read;
  test_read.valid := false;
  undefine rd_out;
  if issue then
    rd_out := read_data;
    if candidate.op = SET then
      pending_write.valid := true;
      pending_write.word := candidate.word;
      pending_write.mask := candidate.mask;
      if target = ISSUE & MERGE_RULE != 1 then
        pending_write.mask := candidate.mask | input_reg.mask;
      end;
    else
      test_read.valid := true;
      test_read.word := candidate.word;
      test_read.mask := candidate.mask;
    end;
  end;

  -- QUEUE
  if target = ENTRY then
    queue[target_index].mask := queue[target_index].mask | input_reg.mask;
  end;
  if target = ISSUE & MERGE_RULE = 1 then
    queue[0].mask := queue[0].mask | input_reg.mask;
  end;
  if issue & from_queue then
    for i : 0..QUEUE_DEPTH - 2 do
      if i + 1 < count then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    count := count - 1;
  end;
  if enters_queue then
    queue[count].word := input_reg.word;
    queue[count].mask := input_reg.mask;
    count := count + 1;
    undefine input_reg;
    input_reg.valid := false;
  elsif input_set & !merge & !issue_input then
    assert !arrive "queue overflow";
  else
    undefine input_reg;
    input_reg.valid := false;
  end;

  -- ARRIVAL
  if arrive then
    input_reg.valid := true;
    input_reg.op := mode;
    input_reg.word := word;
    input_reg.mask := mask;
    if mode = SET then
      arrived[word] := arrived[word] | mask;
    end;
  end;

  -- CREDITS
  if RETURN_RULE = 0 then
    returned := (issue ? 1 : 0) + (merge ? 1 : 0);
  elsif RETURN_RULE = 1 then
    returned := (issue ? 1 : 0);
  else
    returned := (merge | issue_input | enters_queue ? 1 : 0);
  end;
  credits := credits - (arrive ? 1 : 0) + returned;
end;
end;

rule "configuration packet"
  WITH_TESTS = 1
  & (DRAIN_RULE = 2 | credits = QUEUE_DEPTH)
  & (DRAIN_RULE != 0 | drained())
==>
begin
  mode := (mode = SET ? TEST : SET);
end;

-- CHECKS
-- When nothing is in flight this says that every SRAM word equals the OR of
-- the masks of the sets that arrived for it.
invariant "SRAM and words in flight hold exactly the arrived sets"
  forall w : word_t do covered(w) = arrived[w] end;

invariant "word in one place"
  forall w : word_t do places(w) <= 1 end;

invariant "credits home when drained"
  drained() -> credits = QUEUE_DEPTH;

liveness "drain reachable"
  drained() & credits = QUEUE_DEPTH;

cover "set meets a waiting entry"
  exists i : 0..QUEUE_DEPTH - 1 do
    input_set_meets(i) & (i > 0 | pending_write.valid)
  end;

cover "set meets its twin as it issues"
  input_set_meets(0) & !pending_write.valid;

cover "set meets the pending write"
  input_reg.valid & pending_write.valid
  & input_reg.op = SET & input_reg.word = pending_write.word;


cover "results on consecutive edges"
  WITH_TESTS = 0 | test_read.valid & hit_reg;
