-- ----------------------------------------------------------------------------
-- bank_pipeline.m  Cycle model of one bank's read-modify-write pipeline
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and rule under test
-- ----------------------------------------------------------------------------

const
  FLOWS     : 2;
  TIMES     : 4;
  COUNT_MAX : 3;
  TIMEOUT   : 1;
  GAPS      : 2;

  -- 0 is the planned pipeline. The others are faulty rules that must fail:
  -- 1 takes the difference against a sweep in F from the sweep's own time,
  -- 2 keeps sweeps out of the address compares and forwarding,
  -- 3 issues a drain operation whenever the drain register is empty,
  -- 4 has an arbiter that never empties the drain register,
  -- 5 loads the write address into the port register with U, at e+3,
  -- 6 drains an end of flow's word as it was before its own record,
  -- 7 looks for drain operations in R, F and U only, not in the issue register.
  VARIANT   : 0;

  -- Edges counted from e, the edge at which the SRAM samples a read
  EDGE_PORT_READ    : -1;
  EDGE_SRAM_READ    : 0;
  EDGE_R            : 1;
  EDGE_F            : 2;
  EDGE_U            : 3;
  EDGE_W            : 4;
  EDGE_PORT_WRITE   : 4;
  EDGE_SRAM_WRITE   : 5;

type
  flow_t  : scalarset(FLOWS);
  time_t  : 0..TIMES-1;
  count_t : 0..COUNT_MAX;
  gap_t   : 0..GAPS-1;
  phase_t : 0..1;
  kind_t  : enum { OP_RECORD, OP_END_OF_FLOW, OP_SWEEP, OP_FLUSH };
  port_t  : enum { PORT_IDLE, PORT_READ, PORT_WRITE };

  op_t : record
    valid : boolean;
    kind  : kind_t;
    flow  : flow_t;
    time  : time_t;
  end;

  word_t : record
    valid   : boolean;
    count   : count_t;
    last_ts : time_t;
    gap     : gap_t;
  end;

  port_reg_t : record
    kind : port_t;
    addr : flow_t;
  end;

  r_reg_t : record
    op      : op_t;
    data    : word_t;
    match_f : boolean;
    match_u : boolean;
    diff_f  : time_t;
    diff_u  : time_t;
  end;

  f_reg_t : record
    op   : op_t;
    word : word_t;
    gap  : time_t;
  end;

  u_reg_t : record
    op     : op_t;
    word   : word_t;
    writes : boolean;
  end;

  w_reg_t : record
    valid : boolean;
    word  : word_t;
  end;

  expect_t : record
    valid  : boolean;
    drains : boolean;
    word   : word_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Phase 0 ends at an issue edge
  phase       : phase_t;
  now         : time_t;
  issue_reg   : op_t;
  port_reg    : port_reg_t;
  sram_out    : word_t;
  r_reg       : r_reg_t;
  f_reg       : f_reg_t;
  u_reg       : u_reg_t;
  w_reg       : w_reg_t;
  sram        : array [flow_t] of word_t;
  drain_full  : boolean;

  -- Reference, updated at issue in program order
  reference   : array [flow_t] of word_t;
  expect      : array [0..1] of expect_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function Loads(edge : -1..5) : boolean;
begin
  return (edge + 1) % 2 = phase;
end;

function Diff(later : time_t; earlier : time_t) : time_t;
begin
  return (later + TIMES - earlier) % TIMES;
end;

function IsSweep(kind : kind_t) : boolean;
begin
  return kind = OP_SWEEP | kind = OP_FLUSH;
end;

function IsRecord(kind : kind_t) : boolean;
begin
  return kind = OP_RECORD | kind = OP_END_OF_FLOW;
end;

function DrainCapable(op : op_t) : boolean;
begin
  return op.valid & (op.kind = OP_END_OF_FLOW | IsSweep(op.kind));
end;

procedure ClearWord(var word : word_t);
begin
  word.valid := false;
  undefine word.count;
  undefine word.last_ts;
  undefine word.gap;
end;

procedure ClearOp(var op : op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.flow;
  undefine op.time;
end;

function Same(a : word_t; b : word_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.count = b.count & a.last_ts = b.last_ts & a.gap = b.gap;
end;

-- One record counted into a word. gap is read only for a valid word.
function Counted(word : word_t; time : time_t; gap : time_t) : word_t;
var
  next : word_t;
begin
  next := word;
  if word.valid then
    if word.count < COUNT_MAX then
      next.count := word.count + 1;
    endif;
    next.gap := gap % GAPS;
  else
    next.valid := true;
    next.count := 1;
    next.gap   := 0;
  endif;
  next.last_ts := time;
  return next;
end;

function SweepHits(kind : kind_t; word : word_t; age : time_t) : boolean;
begin
  return word.valid & (kind = OP_FLUSH | age > TIMEOUT);
end;

-- Address compare of the operation entering R against one in flight
function Match(op : op_t; ahead : op_t) : boolean;
begin
  if !ahead.valid | op.flow != ahead.flow then
    return false;
  endif;
  if VARIANT = 2 & (IsSweep(op.kind) | IsSweep(ahead.kind)) then
    return false;
  endif;
  return true;
end;

-- An end of flow or sweep issues only when the drain register will be free
function DrainFree() : boolean;
begin
  if VARIANT = 3 then
    return !drain_full;
  endif;
  if VARIANT = 7 then
    return !drain_full & !DrainCapable(r_reg.op) & !DrainCapable(f_reg.op) & !DrainCapable(u_reg.op);
  endif;
  return !drain_full & !DrainCapable(issue_reg) & !DrainCapable(f_reg.op);
end;

function PipelineEmpty() : boolean;
begin
  return !issue_reg.valid & !r_reg.op.valid & !f_reg.op.valid & !u_reg.op.valid & !w_reg.valid;
end;

-- ----------------------------------------------------------------------------
-- Reference and expected drains
-- ----------------------------------------------------------------------------

procedure Expect(drains : boolean; word : word_t);
begin
  assert !expect[1].valid "more drain operations in flight than the model holds";
  if expect[0].valid then
    expect[1].valid  := true;
    expect[1].drains := drains;
    expect[1].word   := word;
    if !drains then
      ClearWord(expect[1].word);
    endif;
  else
    expect[0].valid  := true;
    expect[0].drains := drains;
    expect[0].word   := word;
    if !drains then
      ClearWord(expect[0].word);
    endif;
  endif;
end;

procedure Program(op : op_t);
var
  word : word_t;
  hit  : boolean;
begin
  word := reference[op.flow];
  switch op.kind
  case OP_RECORD:
    if word.valid then
      reference[op.flow] := Counted(word, op.time, Diff(op.time, word.last_ts));
    else
      reference[op.flow] := Counted(word, op.time, 0);
    endif;

  case OP_END_OF_FLOW:
    if word.valid then
      word := Counted(word, op.time, Diff(op.time, word.last_ts));
    else
      word := Counted(word, op.time, 0);
    endif;
    Expect(true, word);
    ClearWord(reference[op.flow]);

  case OP_SWEEP, OP_FLUSH:
    hit := false;
    if word.valid then
      hit := SweepHits(op.kind, word, Diff(op.time, word.last_ts));
    endif;
    Expect(hit, word);
    if hit then
      ClearWord(reference[op.flow]);
    endif;
  endswitch;
end;

-- Drain register load at EDGE_U, checked against the oldest expectation
procedure Drain(drains : boolean; vector : word_t; full_before : boolean);
begin
  assert expect[0].valid "drain operation without an expectation";
  assert expect[0].drains = drains "sweep hit or miss differs from the reference";
  if drains then
    assert !full_before "drain register overwritten while full";
    assert Same(vector, expect[0].word) "drained word differs from the reference";
    drain_full := true;
  endif;
  expect[0] := expect[1];
  expect[1].valid := false;
  undefine expect[1].drains;
  ClearWord(expect[1].word);
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure Clock(issue : op_t; pop : boolean);
var
  full_before   : boolean;
  next_r        : r_reg_t;
  next_f        : f_reg_t;
  next_u        : u_reg_t;
  next_w        : w_reg_t;
  next_port     : port_reg_t;
  next_sram_out : word_t;
  updated       : word_t;
  age           : time_t;
  hit           : boolean;
  skip          : boolean;
  read_request  : boolean;
  write_request : boolean;
begin
  full_before := drain_full;
  if pop then
    drain_full := false;
  endif;

  next_r        := r_reg;
  next_f        := f_reg;
  next_u        := u_reg;
  next_w        := w_reg;
  next_sram_out := sram_out;
  next_port.kind := PORT_IDLE;
  undefine next_port.addr;
  read_request  := false;
  write_request := false;

  -- SRAM write sample
  if Loads(EDGE_SRAM_WRITE) & port_reg.kind = PORT_WRITE then
    sram[port_reg.addr] := w_reg.word;
  endif;

  -- SRAM read sample
  if Loads(EDGE_SRAM_READ) then
    if port_reg.kind = PORT_READ then
      next_sram_out := sram[port_reg.addr];
    else
      undefine next_sram_out;
    endif;
  endif;

  -- R: read data, compares and differences against F and U
  if Loads(EDGE_R) then
    next_r.op := issue_reg;
    if issue_reg.valid then
      next_r.match_f := Match(issue_reg, f_reg.op);
      next_r.match_u := Match(issue_reg, u_reg.op);
      undefine next_r.diff_f;
      undefine next_r.diff_u;

      if next_r.match_f then
        if VARIANT = 1 | IsRecord(f_reg.op.kind) then
          next_r.diff_f := Diff(issue_reg.time, f_reg.op.time);
        elsif f_reg.word.valid then
          next_r.diff_f := Diff(issue_reg.time, f_reg.word.last_ts);
        endif;
      endif;

      if next_r.match_u & u_reg.word.valid then
        next_r.diff_u := Diff(issue_reg.time, u_reg.word.last_ts);
      endif;

      if next_r.match_f | next_r.match_u then
        ClearWord(next_r.data);
      else
        next_r.data := sram_out;
      endif;
    else
      ClearWord(next_r.data);
      undefine next_r.match_f;
      undefine next_r.match_u;
      undefine next_r.diff_f;
      undefine next_r.diff_u;
    endif;
  endif;

  -- F: forwarded word and gap
  if Loads(EDGE_F) then
    next_f.op := r_reg.op;
    undefine next_f.gap;
    if r_reg.op.valid then
      if r_reg.match_f then
        next_f.word := u_reg.word;
        if next_f.word.valid then
          next_f.gap := r_reg.diff_f;
        endif;
      elsif r_reg.match_u then
        next_f.word := w_reg.word;
        if next_f.word.valid then
          next_f.gap := r_reg.diff_u;
        endif;
      else
        next_f.word := r_reg.data;
        if next_f.word.valid then
          next_f.gap := Diff(r_reg.op.time, r_reg.data.last_ts);
        endif;
      endif;
    else
      ClearWord(next_f.word);
    endif;
  endif;

  -- U: updated word and drain vector
  if Loads(EDGE_U) then
    next_u.op := f_reg.op;
    if f_reg.op.valid then
      if IsRecord(f_reg.op.kind) then
        if f_reg.word.valid then
          updated := Counted(f_reg.word, f_reg.op.time, f_reg.gap);
        else
          updated := Counted(f_reg.word, f_reg.op.time, 0);
        endif;
        next_u.writes := true;
        if f_reg.op.kind = OP_END_OF_FLOW & VARIANT = 6 then
          Drain(true, f_reg.word, full_before);
          ClearWord(next_u.word);
        elsif f_reg.op.kind = OP_END_OF_FLOW then
          Drain(true, updated, full_before);
          ClearWord(next_u.word);
        else
          next_u.word := updated;
        endif;
      else
        hit := false;
        if f_reg.word.valid then
          age := f_reg.gap;
          hit := SweepHits(f_reg.op.kind, f_reg.word, age);
        endif;
        Drain(hit, f_reg.word, full_before);
        next_u.writes := hit;
        if hit then
          ClearWord(next_u.word);
        else
          next_u.word := f_reg.word;
        endif;
      endif;
    else
      ClearWord(next_u.word);
      undefine next_u.writes;
    endif;

    -- Later edges read only U's word and flow, and its kind in two variants
    undefine next_u.op.time;
    if VARIANT != 2 & VARIANT != 7 then
      undefine next_u.op.kind;
    endif;
  endif;

  -- W
  if Loads(EDGE_W) then
    next_w.valid := u_reg.op.valid;
    next_w.word  := u_reg.word;
  endif;

  -- Port register: write address and enable
  if VARIANT != 5 & Loads(EDGE_PORT_WRITE) then
    if u_reg.op.valid & u_reg.writes then
      skip := r_reg.op.valid & r_reg.op.flow = u_reg.op.flow & IsRecord(r_reg.op.kind);
      if !skip then
        write_request  := true;
        next_port.kind := PORT_WRITE;
        next_port.addr := u_reg.op.flow;
      endif;
    endif;
  endif;
  if VARIANT = 5 & Loads(EDGE_U) then
    write_request := f_reg.op.valid & IsRecord(f_reg.op.kind);
  endif;

  -- Issue: the port register's read
  if Loads(EDGE_PORT_READ) then
    issue_reg := issue;
    if issue.valid then
      read_request   := true;
      next_port.kind := PORT_READ;
      next_port.addr := issue.flow;
      Program(issue);
    endif;
  endif;

  assert !(read_request & write_request) "read and write meet at the SRAM port register";

  -- Idle registers hold nothing that a later edge reads
  if Loads(EDGE_R) then
    undefine next_sram_out;
    ClearOp(next_f.op);
    ClearWord(next_f.word);
    undefine next_f.gap;
  endif;
  if Loads(EDGE_F) then
    ClearOp(next_r.op);
    ClearWord(next_r.data);
    undefine next_r.match_f;
    undefine next_r.match_u;
    undefine next_r.diff_f;
    undefine next_r.diff_u;
  endif;

  r_reg    := next_r;
  f_reg    := next_f;
  u_reg    := next_u;
  w_reg    := next_w;
  port_reg := next_port;
  sram_out := next_sram_out;
  phase    := 1 - phase;
end;

-- ----------------------------------------------------------------------------
-- Start: words cleared by initialisation
-- ----------------------------------------------------------------------------

startstate "initialised"
begin
  phase := 0;
  now   := 0;
  ClearOp(issue_reg);
  port_reg.kind := PORT_IDLE;
  undefine port_reg.addr;
  undefine sram_out;

  ClearOp(r_reg.op);
  ClearWord(r_reg.data);
  undefine r_reg.match_f;
  undefine r_reg.match_u;
  undefine r_reg.diff_f;
  undefine r_reg.diff_u;

  ClearOp(f_reg.op);
  ClearWord(f_reg.word);
  undefine f_reg.gap;

  ClearOp(u_reg.op);
  ClearWord(u_reg.word);
  undefine u_reg.writes;

  w_reg.valid := false;
  ClearWord(w_reg.word);

  for flow : flow_t do
    ClearWord(sram[flow]);
    ClearWord(reference[flow]);
  endfor;
  drain_full := false;

  for i : 0..1 do
    expect[i].valid := false;
    undefine expect[i].drains;
    ClearWord(expect[i].word);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Rules: one clock edge each
-- ----------------------------------------------------------------------------

ruleset pop : boolean do
  rule "no issue"
    (pop -> drain_full & VARIANT != 4)
  ==>
  var
    op : op_t;
  begin
    ClearOp(op);
    Clock(op, pop);
  end;
end;

-- Timestamps and sweep times advance by zero or one at each operation
ruleset kind : kind_t; flow : flow_t; advance : 0..1; pop : boolean do
  rule "issue"
    Loads(EDGE_PORT_READ) & (kind = OP_RECORD | DrainFree()) & (pop -> drain_full & VARIANT != 4)
  ==>
  var
    op : op_t;
  begin
    op.valid := true;
    op.kind  := kind;
    op.flow  := flow;
    op.time  := (now + advance) % TIMES;
    now      := op.time;
    Clock(op, pop);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "SRAM equals the reference when the pipeline is empty"
  PipelineEmpty() -> forall flow : flow_t do Same(sram[flow], reference[flow]) endforall;

liveness "an end of flow or sweep can always issue"
  Loads(EDGE_PORT_READ) & DrainFree();

-- Cases the run must reach
cover "forward from U"
  phase = 1 & r_reg.op.valid & r_reg.match_f;

cover "forward from W"
  phase = 1 & r_reg.op.valid & !r_reg.match_f & r_reg.match_u;

cover "write skipped for the next record of the flow"
  phase = 1 & u_reg.op.valid & u_reg.writes & r_reg.op.valid
  & r_reg.op.flow = u_reg.op.flow & IsRecord(r_reg.op.kind);

cover "record takes a cleared word from U"
  phase = 1 & r_reg.op.valid & r_reg.op.kind = OP_RECORD & r_reg.match_f & !u_reg.word.valid;

cover "sweep right behind an operation of its flow"
  phase = 1 & r_reg.op.valid & IsSweep(r_reg.op.kind) & r_reg.match_f;

cover "count saturated"
  exists flow : flow_t do sram[flow].valid & sram[flow].count = COUNT_MAX endexists;

cover "drain register full at an issue slot"
  phase = 0 & drain_full;
