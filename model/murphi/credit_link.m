const
  QUEUE_DEPTH : 2;
  RESULT_REGISTERS : 2;            -- hit register and its skid register
  IDLE_STAGES : 1;                 -- registers from the sub-bank state to the drain decision
  IDLE_IN_DRAIN : 1;               -- 0 lets a packet take effect on counters alone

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
  result_port : boolean;

  -- SUB-BANK
  input_reg : request_t;           -- edge 5
  queue : array [0..QUEUE_DEPTH - 1] of op_t;
  count : 0..QUEUE_DEPTH;
  pending_write : boolean;
  test_read : boolean;
  results : 0..RESULT_REGISTERS;
  retired : 0..2;                  -- edge 6

function queued_sets() : boolean;
begin
  for i : 0..QUEUE_DEPTH - 1 do
    if i < count then
      if queue[i] = SET then
        return true;
      end;
    end;
  end;
  return false;
end;

function subbank_idle() : boolean;
begin
  return !input_reg.valid & count = 0 & !pending_write & !test_read
         & results = 0 & !result_port;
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
  for i : 0..QUEUE_DEPTH - 1 do
    if i < count then
      if queue[i] = op then return true; end;
    end;
  end;
  if op = SET then
    return pending_write;
  else
    return test_read | results > 0 | result_port;
  end;
end;

startstate
begin
  undefine dispatch_out;
  undefine port_in;
  undefine input_reg;
  undefine queue;
  mode := SET;
  counter := QUEUE_DEPTH;
  dispatch_out.valid := false;
  port_in.valid := false;
  input_reg.valid := false;
  count := 0;
  pending_write := false;
  test_read := false;
  results := 0;
  result_port := false;
  retired := 0;
  crd_return := 0;
  for i : 1..IDLE_STAGES do
    idle_seen[i] := true;
  end;
end;

-- One rule is one clock edge. The choices stand for the traffic, the partition
-- arbiter, the words of the requests and the SRAM schedule, none of which the
-- credit link may depend on.
ruleset send : boolean; issue_allowed : boolean; same_word : boolean;
        grant : boolean; configure : boolean do
rule "clock edge"
  (!send | counter > 0)
  & (!configure | (!send & counter = QUEUE_DEPTH
                    & (idle_seen[IDLE_STAGES] | IDLE_IN_DRAIN = 0)))
  & (!grant | results > 0)
==>
var
  candidate : request_t;
  from_queue : boolean;
  pop : boolean;
  enters_queue : boolean;
  held : boolean;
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
    candidate.op := queue[0];
    from_queue := true;
  elsif input_reg.valid then
    candidate := input_reg;
  end;

  -- A held hit register stops tests only. The skid register takes the read
  -- that is already in flight.
  held := results > 0 & !grant;
  issue := candidate.valid & issue_allowed & !pending_write;
  if issue & candidate.op = TEST then
    issue := !held;
  end;

  -- MERGE
  merge := false;
  if input_reg.valid & input_reg.op = SET & same_word then
    if !(issue & !from_queue) then
      merge := queued_sets() | pending_write;
    end;
  end;

  -- CREDIT RETURN
  pop := issue & from_queue;
  input_moves := input_reg.valid & !merge & !(issue & !from_queue);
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
  result_port := grant;
  if grant then
    results := results - 1;
  end;
  if test_read then
    assert results < RESULT_REGISTERS "test result lost";
    results := results + 1;
  end;

  -- QUEUE
  if pop then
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
  pending_write := issue & candidate.op = SET;
  test_read := issue & candidate.op = TEST;

  if enters_queue then
    queue[count] := input_reg.op;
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
cover "skid register used" results = RESULT_REGISTERS;
cover "probe traffic" in_flight(TEST);
