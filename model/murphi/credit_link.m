const
  QUEUE_DEPTH : 2;
  IDLE_STAGES : 1;                 -- registers from the sub-bank state to the drain decision
  IDLE_IN_DRAIN : 1;               -- 0 lets a packet take effect on counters alone
  COUNTER_IN_DRAIN : 1;            -- 0 lets a packet take effect on idle alone
  ARBITER_HOLDS : 0;               -- 1 lets the arbiter leave a result in the hit register

  -- Credit return rule. 0 is the design: one credit for each retired request,
  -- counted on two bits. 1 returns a credit only when a request issues, so a
  -- merged request returns none. 2 returns one bit a cycle for issue or merge.
  -- 3 returns the credit when a request leaves the input register.
  RETURN_RULE : 0;

type
  op_t : enum { SET, TEST };

  request_t : record
    valid : boolean;
    op : op_t;
  end;

var
  -- TOP
  mode : op_t;                     -- operation of every request until the next packet
  counter : 0..QUEUE_DEPTH;
  dispatch_out : request_t;        -- edge 3
  idle_seen : array [1..IDLE_STAGES] of boolean;

  -- PARTITION
  port_in : request_t;             -- edge 4
  crd_return : 0..2;               -- edge 7
  result_port : boolean;           -- edge 8 for a test

  -- SUB-BANK
  input_reg : request_t;           -- edge 5
  count : 0..QUEUE_DEPTH;          -- queued sets
  pending_write : boolean;
  test_read : boolean;             -- edge 6 for a test
  hit_reg : boolean;               -- edge 7 for a test
  retired : 0..2;                  -- edge 6

function subbank_idle() : boolean;
begin
  return !input_reg.valid & count = 0 & !pending_write & !test_read
         & !hit_reg & !result_port;
end;

function nothing_in_flight() : boolean;
begin
  return !dispatch_out.valid & !port_in.valid & subbank_idle()
         & retired = 0 & crd_return = 0;
end;

function in_flight(op : op_t) : boolean;
begin
  if dispatch_out.valid & dispatch_out.op = op then return true; end;
  if port_in.valid & port_in.op = op then return true; end;
  if input_reg.valid & input_reg.op = op then return true; end;
  if op = SET then
    return count > 0 | pending_write;
  else
    return test_read | hit_reg | result_port;
  end;
end;

startstate
begin
  undefine dispatch_out;
  undefine port_in;
  undefine input_reg;
  mode := SET;
  counter := QUEUE_DEPTH;
  dispatch_out.valid := false;
  port_in.valid := false;
  input_reg.valid := false;
  count := 0;
  pending_write := false;
  test_read := false;
  hit_reg := false;
  result_port := false;
  retired := 0;
  crd_return := 0;
  for i : 1..IDLE_STAGES do
    idle_seen[i] := true;
  end;
end;

-- One rule is one clock edge. The choices stand for the traffic, the words of
-- the requests and the SRAM schedule of sets, none of which the credit link
-- may depend on. The arbiter has a choice only in the fault run that lets it
-- hold a result.
ruleset send : boolean; issue_allowed : boolean; same_word : boolean;
        grant : boolean; configure : boolean do
rule "clock edge"
  (!send | counter > 0)
  & (!configure | (!send
                    & (counter = QUEUE_DEPTH | COUNTER_IN_DRAIN = 0)
                    & (idle_seen[IDLE_STAGES] | IDLE_IN_DRAIN = 0)))
  & (ARBITER_HOLDS = 1 ? (!grant | hit_reg) : grant = hit_reg)
==>
var
  candidate : request_t;
  from_queue : boolean;
  pop : boolean;
  enters_queue : boolean;
  issue : boolean;
  merge : boolean;
  input_moves : boolean;
  returned : 0..2;
  idle_before : array [1..IDLE_STAGES] of boolean;
begin
  -- ISSUE SELECT
  undefine candidate;
  candidate.valid := false;
  from_queue := false;
  if count > 0 then
    candidate.valid := true;
    candidate.op := SET;
    from_queue := true;
  elsif input_reg.valid then
    candidate := input_reg;
  end;

  -- A test issues as it arrives. The partition drops one that cannot, which
  -- the port contract must rule out.
  if input_reg.valid then
    if input_reg.op = TEST then
      assert count = 0 & !pending_write "test behind a set";
    end;
  end;
  issue := candidate.valid & !pending_write
           & (issue_allowed | candidate.op = TEST);

  -- MERGE
  merge := false;
  if input_reg.valid & input_reg.op = SET & same_word then
    if !(issue & !from_queue) then
      merge := count > 0 | pending_write;
    end;
  end;

  -- CREDIT RETURN
  pop := issue & from_queue;
  input_moves := input_reg.valid & input_reg.op = SET & !merge
                 & !(issue & !from_queue);
  enters_queue := input_moves & count - (pop ? 1 : 0) < QUEUE_DEPTH;
  returned := 0;
  if RETURN_RULE = 0 then
    returned := (issue ? 1 : 0) + (merge ? 1 : 0);
  elsif RETURN_RULE = 1 then
    returned := (issue ? 1 : 0);
  elsif RETURN_RULE = 2 then
    returned := (issue | merge ? 1 : 0);
  else
    returned := (input_reg.valid & !input_moves | enters_queue ? 1 : 0);
  end;

  -- IDLE
  idle_before := idle_seen;
  for i : 1..IDLE_STAGES do
    if i = 1 then
      idle_seen[i] := subbank_idle();
    else
      idle_seen[i] := idle_before[i - 1];
    end;
  end;

  -- RESULT PATH
  -- The hit register loads the read of every edge, so a result that the
  -- arbiter leaves behind is gone.
  assert grant | !hit_reg "test result lost";
  result_port := grant;
  hit_reg := test_read;

  -- QUEUE
  if pop then
    count := count - 1;
  end;
  pending_write := issue & candidate.op = SET;
  test_read := issue & candidate.op = TEST;

  if enters_queue then
    count := count + 1;
    undefine input_reg;
    input_reg.valid := false;
  elsif input_moves then
    assert !port_in.valid "queue overflow";
  else
    undefine input_reg;
    input_reg.valid := false;
  end;

  -- REQUEST PATH
  if port_in.valid then
    input_reg := port_in;
  end;
  port_in := dispatch_out;
  undefine dispatch_out;
  dispatch_out.valid := false;
  if send then
    dispatch_out.valid := true;
    dispatch_out.op := mode;
  end;

  -- CREDIT PATH
  counter := counter - (send ? 1 : 0) + crd_return;
  crd_return := retired;
  retired := returned;

  -- CONFIGURATION
  if configure then
    mode := (mode = SET ? TEST : SET);
  end;
end;
end;

-- CHECKS
invariant "requests within queue depth"
  (port_in.valid ? 1 : 0) + (input_reg.valid ? 1 : 0) + count <= QUEUE_DEPTH;

invariant "credits home when drained"
  nothing_in_flight() -> counter = QUEUE_DEPTH;

invariant "drain leaves no work"
  (counter = QUEUE_DEPTH & idle_seen[IDLE_STAGES]) -> nothing_in_flight();

invariant "sets and tests never meet"
  !(in_flight(SET) & in_flight(TEST));

liveness "drain reachable"
  nothing_in_flight() & counter = QUEUE_DEPTH;

cover "queue full" count = QUEUE_DEPTH;
cover "issue and merge in one cycle" retired = 2;
cover "results on consecutive edges" test_read & hit_reg;
cover "probe traffic" in_flight(TEST);
