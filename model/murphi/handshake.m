-- ----------------------------------------------------------------------------
-- handshake.m  Register port and record credit link across resets
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and rule under test
-- ----------------------------------------------------------------------------

const
  ADDRS       : 2;
  DATAS       : 2;
  CREDITS     : 8;
  INIT_EDGES  : 2;

  -- Reset minimums, in edges of each clock while the reset is asserted
  RST_CLK_MIN : 16;
  RST_CFG_MIN : 4;
  CFG_RST_MIN : 4;

  -- Least number of clk edges between two cfg_clk edges. The planned clocks
  -- give 5, and the register port needs 1.
  RATIO       : 1;

  -- 0 checks the register port, 1 the record credit link of one port
  LINK        : 0;

  -- 1: a master that keeps cfg_req high through a reset after its cfg_ack
  -- holds it until cfg_ack rises again, since the access is taken again.
  -- 0 lets it drop cfg_req at any time.
  KEEP_HOLD   : 1;

  -- 0 is the planned design. The others are faulty rules that must fail:
  -- 1 has no rst_n synchroniser into cfg_clk,
  -- 2 clears the holding address and write data with cfg_rst_n,
  -- 3 takes a new request before the acknowledge has fallen,
  -- 4 takes a request on its rising edge, through unreset synchroniser flops,
  -- 5 leaves the upstream block out of rst_n,
  -- 6 issues credits after power-up only, not after a later core reset,
  -- 7 gates cfg_ack with the reset synchronisers, so it falls between edges,
  -- 8 copies the lines whenever an idle front end takes cfg_req,
  -- 9 takes a rise of cfg_req only while the port synchroniser is released.
  VARIANT     : 0;

type
  addr_t   : 0..ADDRS-1;
  data_t   : 0..DATAS-1;
  tag_t    : 0..1;
  credit_t : 0..CREDITS;
  init_t   : 0..INIT_EDGES;

  master_t : enum { M_IDLE, M_REQ, M_KEEP, M_DONE };
  front_t  : enum { FE_IDLE, FE_BUSY, FE_ACKED, FE_CLOSING };
  core_t   : enum { C_IDLE, C_ACK };

  access_t : record
    write : boolean;
    addr  : addr_t;
    data  : data_t;
  end;

  -- Two-stage synchroniser. A reset synchroniser reads true when released,
  -- and lagging marks a first stage that kept the old value at the last edge.
  sync_t : record
    first   : boolean;
    second  : boolean;
    lagging : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Resets and clocks
  rst_asserted     : boolean;
  cfg_rst_asserted : boolean;
  rst_clk_edges    : 0..RST_CLK_MIN;
  rst_cfg_edges    : 0..RST_CFG_MIN;
  cfg_rst_edges    : 0..CFG_RST_MIN;
  clk_since_cfg    : 0..RATIO;
  calm             : boolean;

  -- Master on cfg_clk
  m_state          : master_t;
  m_access         : access_t;
  m_tag            : tag_t;
  m_cut            : boolean;
  m_in_reset       : boolean;
  m_performed      : boolean;
  m_read_value     : data_t;

  -- Front end on cfg_clk
  cfg_rst_sync     : sync_t;
  core_rst_cfg     : sync_t;
  ack_sync         : sync_t;
  fe_state         : front_t;
  req_seen         : boolean;
  cfg_rdata        : data_t;
  hold             : access_t;
  hold_tag         : tag_t;
  hold_source      : access_t;

  -- Core on clk
  core_rst_sync    : sync_t;
  req_sync         : sync_t;
  req_prev         : boolean;
  core_state       : core_t;
  core_rdata       : data_t;
  regs             : array [addr_t] of data_t;
  init_count       : init_t;

  -- Record credit link of one port
  up_rst_sync      : sync_t;
  up_credits       : credit_t;
  up_valid         : boolean;
  block_in         : boolean;
  buffer           : credit_t;
  credit_reg       : boolean;
  to_issue         : credit_t;
  powered_up       : boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function SameAccess(a : access_t; b : access_t) : boolean;
begin
  if a.write != b.write | a.addr != b.addr then
    return false;
  endif;
  return !a.write | a.data = b.data;
end;

procedure ClearSync(var sync : sync_t);
begin
  sync.first   := false;
  sync.second  := false;
  sync.lagging := false;
end;

-- A first stage whose input has just changed may resolve to the old value,
-- once, so a change takes two or three edges to pass
function MayLag(sync : sync_t; input : boolean) : boolean;
begin
  return sync.first != input & !sync.lagging;
end;

procedure SyncData(var sync : sync_t; input : boolean; late : boolean);
begin
  sync.second  := sync.first;
  sync.lagging := late;
  if !late then
    sync.first := input;
  endif;
end;

-- Reset synchroniser: asserts at once, releases through both stages
procedure SyncReset(var sync : sync_t; asserted : boolean; late : boolean);
begin
  if asserted then
    ClearSync(sync);
  else
    SyncData(sync, true, late);
  endif;
end;

function CoreResetSeen() : boolean;
begin
  return VARIANT != 1 & !core_rst_cfg.second;
end;

-- cfg_ack pin: the acknowledged state, a register on cfg_clk
function CfgAck() : boolean;
begin
  if VARIANT = 7 then
    return fe_state = FE_ACKED & cfg_rst_sync.second & !CoreResetSeen();
  endif;
  return fe_state = FE_ACKED;
end;

function CfgReq() : boolean;
begin
  return m_state = M_REQ | m_state = M_KEEP;
end;

-- A master that keeps cfg_req after its cfg_ack may drop it at any time,
-- unless a reset has cut in since, and then once cfg_ack has risen again
function MayDrop() : boolean;
begin
  return m_state = M_KEEP
       & (KEEP_HOLD = 0 | !m_cut | CfgAck() & !rst_asserted & !cfg_rst_asserted);
end;

procedure AckSteady(before : boolean);
begin
  if CfgAck() != before then
    error "cfg_ack changed between cfg_clk edges";
  endif;
end;

-- The lines carry the access until cfg_ack rises. A master that keeps
-- cfg_req then puts on them a write that differs from its access.
procedure TakeLines();
begin
  hold := m_access;
  if m_state = M_KEEP then
    hold.data  := (m_access.write & m_access.addr = 0 ? 1 - m_access.data : 0);
    hold.write := true;
    hold.addr  := 0;
  endif;
  hold_tag    := m_tag;
  hold_source := m_access;
end;

function CreditsOwned() : 0..6*CREDITS;
begin
  return up_credits + (up_valid ? 1 : 0) + (block_in ? 1 : 0) + buffer
       + (credit_reg ? 1 : 0) + to_issue;
end;

-- ----------------------------------------------------------------------------
-- Core: register access
-- ----------------------------------------------------------------------------

procedure Perform();
begin
  if hold.write then
    assert SameAccess(hold, hold_source) "write performed with data other than its access";
    regs[hold.addr] := hold.data;
  else
    core_rdata := regs[hold.addr];
  endif;

  if m_state = M_REQ & hold_tag = m_tag & SameAccess(hold, m_access) then
    m_performed := true;
    if !hold.write then
      m_read_value := regs[hold.addr];
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- clk edge
-- ----------------------------------------------------------------------------

procedure ClkEdge(req_late : boolean; rst_late : boolean; up_late : boolean;
                  send : boolean; leave : boolean);
var
  core_reset   : boolean;
  up_reset     : boolean;
  req_in       : boolean;
  req_rose     : boolean;
  fe_req       : boolean;
  credit_in    : boolean;
  record_in    : boolean;
  init_done    : boolean;
  leaving      : boolean;
begin
  core_reset := !core_rst_sync.second;
  up_reset   := !up_rst_sync.second;
  req_in     := req_sync.second;
  req_rose   := req_in & !req_prev;
  fe_req     := fe_state = FE_BUSY;
  credit_in  := credit_reg;
  record_in  := up_valid;
  init_done  := init_count = INIT_EDGES;

  -- Register access
  if VARIANT = 4 then
    req_prev := req_in;
  endif;
  if core_reset then
    if VARIANT = 4 then
      SyncData(req_sync, fe_req, req_late);
    else
      ClearSync(req_sync);
    endif;
    core_state := C_IDLE;
    core_rdata := 0;
    for addr : addr_t do
      regs[addr] := 0;
    endfor;
    init_count := 0;
  else
    SyncData(req_sync, fe_req, req_late);
    if !init_done then
      init_count := init_count + 1;
    endif;

    switch core_state
    case C_IDLE:
      if req_in & init_done & (VARIANT != 4 | req_rose) then
        Perform();
        core_state := C_ACK;
      endif;
    case C_ACK:
      if !req_in then
        core_state := C_IDLE;
      endif;
    endswitch;
  endif;

  -- Record buffer and credit return
  if LINK = 1 then
    if core_reset then
      block_in   := false;
      buffer     := 0;
      credit_reg := false;
      if VARIANT = 6 & powered_up then
        to_issue := 0;
      else
        to_issue := CREDITS;
      endif;
    else
      powered_up := true;
      if block_in & buffer = CREDITS then
        error "record arrives at a full buffer";
      endif;
      leaving := leave & buffer > 0;
      if leaving then
        buffer := buffer - 1;
      endif;
      if block_in then
        buffer := buffer + 1;
      endif;
      block_in := record_in;

      if leaving then
        credit_reg := true;
      elsif to_issue > 0 & init_done then
        credit_reg := true;
        to_issue   := to_issue - 1;
      else
        credit_reg := false;
      endif;
    endif;

    -- Upstream block
    if up_reset & VARIANT != 5 then
      if credit_in & !core_reset then
        error "credit returned to an upstream block in reset";
      endif;
      up_credits := 0;
      up_valid   := false;
    else
      up_valid := false;
      if send & up_credits > 0 then
        if core_reset then
          error "record sent to a block in reset";
        endif;
        up_valid   := true;
        up_credits := up_credits - 1;
      endif;
      if credit_in then
        if up_credits = CREDITS then
          error "credit returned to an upstream block that holds every credit";
        endif;
        up_credits := up_credits + 1;
      endif;
    endif;
  endif;

  -- Reset synchronisers and reset length
  SyncReset(core_rst_sync, rst_asserted, rst_late);
  if LINK = 1 then
    SyncReset(up_rst_sync, rst_asserted, up_late);
  endif;
  if rst_asserted & rst_clk_edges < RST_CLK_MIN then
    rst_clk_edges := rst_clk_edges + 1;
  endif;
  if clk_since_cfg < RATIO then
    clk_since_cfg := clk_since_cfg + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- cfg_clk edge
-- ----------------------------------------------------------------------------

procedure CfgEdge(start : boolean; next_access : access_t;
                  ack_late : boolean; cfg_late : boolean; core_late : boolean);
var
  fe_reset  : boolean;
  core_seen : boolean;
  ack_in    : boolean;
  ack_out   : boolean;
  req_in    : boolean;
  rise      : boolean;
  core_ack  : boolean;
begin
  fe_reset  := !cfg_rst_sync.second;
  core_seen := CoreResetSeen();
  ack_in    := ack_sync.second;
  ack_out   := CfgAck();
  req_in    := CfgReq();
  core_ack  := core_state = C_ACK;

  -- Master. cfg_ack may still be high at the first edge of a reset.
  if ack_out & ((rst_asserted & rst_cfg_edges > 0) | (cfg_rst_asserted & cfg_rst_edges > 0)) then
    error "cfg_ack high after a cfg_clk edge in reset";
  endif;
  if !m_in_reset then
    switch m_state
    case M_IDLE:
      if ack_out then
        error "cfg_ack without a request";
      endif;
      if start then
        m_state      := M_REQ;
        m_access     := next_access;
        -- A new access takes the tag that the holding registers do not hold,
        -- so a stale request in the core can never pass for it
        m_tag        := 1 - hold_tag;
        m_performed  := false;
        undefine m_read_value;
      endif;
    case M_REQ:
      if ack_out then
        if !m_performed then
          error "cfg_ack for an access the core did not perform with its data";
        endif;
        if !m_access.write & cfg_rdata != m_read_value then
          error "cfg_rdata differs from the data the core read";
        endif;
        m_state := M_KEEP;
        m_cut   := rst_asserted | cfg_rst_asserted;
      endif;
    case M_KEEP:
      if ack_out & !rst_asserted & !cfg_rst_asserted then
        m_cut := false;
      endif;
    case M_DONE:
      if !ack_out then
        m_state := M_IDLE;
      endif;
    endswitch;
  endif;

  -- Holding registers, which copy the lines where cfg_req rises, also in reset
  rise     := req_in & !req_seen & (VARIANT != 9 | !fe_reset);
  req_seen := req_in;
  if rise & VARIANT != 8 then
    TakeLines();
  endif;

  -- Front end
  if fe_reset then
    fe_state := FE_IDLE;
    undefine cfg_rdata;
    ClearSync(ack_sync);
  elsif core_seen then
    ClearSync(ack_sync);
    if fe_state = FE_ACKED then
      fe_state := FE_CLOSING;
      undefine cfg_rdata;
    endif;
    if fe_state = FE_IDLE & req_in then
      if VARIANT = 8 then
        TakeLines();
      endif;
      fe_state := FE_BUSY;
    endif;
  else
    SyncData(ack_sync, core_ack, ack_late);
    switch fe_state
    case FE_IDLE:
      if ack_in then
        error "acknowledge reaches an idle front end";
      endif;
      if req_in then
        if VARIANT = 8 then
          TakeLines();
        endif;
        fe_state := FE_BUSY;
      endif;
    case FE_BUSY:
      if !req_in then
        error "cfg_req dropped before cfg_ack";
      endif;
      if ack_in then
        cfg_rdata := core_rdata;
        fe_state  := FE_ACKED;
      endif;
    case FE_ACKED:
      if !req_in then
        fe_state := (VARIANT = 3 ? FE_IDLE : FE_CLOSING);
        undefine cfg_rdata;
      endif;
    case FE_CLOSING:
      if !ack_in then
        fe_state := FE_IDLE;
      endif;
    endswitch;
  endif;

  -- Reset synchronisers and reset length
  SyncReset(cfg_rst_sync, cfg_rst_asserted, cfg_late);
  if VARIANT != 1 then
    SyncReset(core_rst_cfg, rst_asserted, core_late);
  endif;
  if rst_asserted & rst_cfg_edges < RST_CFG_MIN then
    rst_cfg_edges := rst_cfg_edges + 1;
  endif;
  if cfg_rst_asserted & cfg_rst_edges < CFG_RST_MIN then
    cfg_rst_edges := cfg_rst_edges + 1;
  endif;
  clk_since_cfg := 0;
end;

-- ----------------------------------------------------------------------------
-- Start: both resets asserted at power-up, holding registers unknown
-- ----------------------------------------------------------------------------

ruleset write : boolean; addr : addr_t; data : data_t do
  startstate "power-up"
  begin
    rst_asserted     := true;
    cfg_rst_asserted := true;
    rst_clk_edges    := 0;
    rst_cfg_edges    := 0;
    cfg_rst_edges    := 0;
    clk_since_cfg    := RATIO;
    calm             := false;

    m_state      := M_IDLE;
    undefine m_access;
    undefine m_tag;
    m_cut        := false;
    m_in_reset   := true;
    undefine m_performed;
    undefine m_read_value;

    ClearSync(cfg_rst_sync);
    ClearSync(core_rst_cfg);
    ClearSync(ack_sync);
    fe_state := FE_IDLE;
    req_seen := false;
    undefine cfg_rdata;
    hold.write := write & LINK = 0;
    hold.addr  := (LINK = 0 ? addr : 0);
    hold.data  := (LINK = 0 ? data : 0);
    hold_tag   := 0;
    hold_source := hold;

    ClearSync(core_rst_sync);
    ClearSync(req_sync);
    req_prev   := false;
    core_state := C_IDLE;
    core_rdata := 0;
    for a : addr_t do
      regs[a] := 0;
    endfor;
    init_count := 0;

    ClearSync(up_rst_sync);
    up_credits := 0;
    up_valid   := false;
    block_in   := false;
    buffer     := 0;
    credit_reg := false;
    to_issue   := CREDITS;
    powered_up := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset req_late : boolean; rst_late : boolean; up_late : boolean;
        send : boolean; leave : boolean do
  rule "clk edge"
    (req_late -> LINK = 0 & (core_rst_sync.second | VARIANT = 4)
                 & MayLag(req_sync, fe_state = FE_BUSY))
    & (rst_late -> !rst_asserted & MayLag(core_rst_sync, true))
    & (up_late -> LINK = 1 & !rst_asserted & MayLag(up_rst_sync, true))
    & (send -> LINK = 1 & up_credits > 0)
    & (leave -> LINK = 1 & buffer > 0)
  ==>
  var
    ack_before : boolean;
  begin
    ack_before := CfgAck();
    ClkEdge(req_late, rst_late, up_late, send, leave);
    AckSteady(ack_before);
  end;
end;

ruleset start : boolean; write : boolean; addr : addr_t; data : data_t;
        ack_late : boolean; cfg_late : boolean; core_late : boolean do
  rule "cfg_clk edge"
    clk_since_cfg >= RATIO
    & (start -> LINK = 0 & m_state = M_IDLE & !m_in_reset)
    & (!start -> !write & addr = 0 & data = 0)
    & (!write -> data = 0)
    & (ack_late -> LINK = 0 & cfg_rst_sync.second & !CoreResetSeen()
                   & MayLag(ack_sync, core_state = C_ACK))
    & (cfg_late -> !cfg_rst_asserted & MayLag(cfg_rst_sync, true))
    & (core_late -> VARIANT != 1 & !rst_asserted & MayLag(core_rst_cfg, true))
  ==>
  var
    next_access : access_t;
  begin
    next_access.write := write;
    next_access.addr  := addr;
    next_access.data  := data;
    CfgEdge(start, next_access, ack_late, cfg_late, core_late);
  end;
end;

rule "rst_n asserted"
  !rst_asserted & !calm
==>
var
  ack_before : boolean;
begin
  ack_before    := CfgAck();
  rst_asserted  := true;
  if m_state = M_KEEP then
    m_cut := true;
  endif;
  rst_clk_edges := 0;
  rst_cfg_edges := 0;
  ClearSync(core_rst_sync);
  ClearSync(up_rst_sync);
  if VARIANT != 1 then
    ClearSync(core_rst_cfg);
  endif;
  AckSteady(ack_before);
end;

rule "rst_n released"
  rst_asserted & rst_clk_edges >= RST_CLK_MIN & rst_cfg_edges >= RST_CFG_MIN
==>
begin
  rst_asserted := false;
  rst_clk_edges := 0;
  rst_cfg_edges := 0;
end;

-- The master either shares cfg_rst_n and abandons its access, or keeps it
ruleset abandon : boolean do
  rule "cfg_rst_n asserted"
    LINK = 0 & !cfg_rst_asserted & !calm
  ==>
  var
    ack_before : boolean;
  begin
    ack_before       := CfgAck();
    cfg_rst_asserted := true;
    cfg_rst_edges    := 0;
    ClearSync(cfg_rst_sync);
    if VARIANT = 2 then
      hold.addr := 0;
      hold.data := 0;
    endif;
    if abandon then
      m_in_reset := true;
      m_state    := M_IDLE;
      m_cut      := false;
    elsif m_state = M_KEEP then
      m_cut := true;
    endif;
    AckSteady(ack_before);
  end;
end;

rule "cfg_rst_n released"
  cfg_rst_asserted & cfg_rst_edges >= CFG_RST_MIN
==>
begin
  cfg_rst_asserted := false;
  cfg_rst_edges    := 0;
  m_in_reset       := false;
end;

-- The master drops cfg_req between edges, right after its cfg_ack or later
rule "master drops cfg_req"
  LINK = 0 & MayDrop()
==>
begin
  m_state := M_DONE;
  m_cut   := false;
end;

rule "no further resets"
  !calm
==>
begin
  calm := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits never exceed buffer entries"
  CreditsOwned() <= CREDITS;

liveness "register access completes without further resets"
  LINK != 0 | (calm & !rst_asserted & !cfg_rst_asserted & m_state = M_IDLE
               & fe_state = FE_IDLE & core_state = C_IDLE);

liveness "upstream regains every credit without further resets"
  LINK != 1 | (calm & !rst_asserted & up_credits = CREDITS);

-- Cases the run must reach
cover "access pending through a core reset"
  LINK != 0 | (rst_asserted & fe_state = FE_BUSY);

cover "cfg_rst_n while the core holds an access"
  LINK != 0 | (cfg_rst_asserted & core_state = C_ACK);

cover "master keeps its request through cfg_rst_n"
  LINK != 0 | (cfg_rst_asserted & m_state = M_REQ & !m_in_reset);

cover "master keeps cfg_req and changed lines through cfg_rst_n"
  LINK != 0 | (cfg_rst_asserted & m_state = M_KEEP);

cover "cfg_ack high at the first edge of a reset"
  LINK != 0 | (CfgAck() & ((rst_asserted & rst_cfg_edges = 0) | (cfg_rst_asserted & cfg_rst_edges = 0)));

cover "read acknowledged"
  LINK != 0 | (m_state = M_DONE & !m_access.write);

cover "record buffer full"
  LINK != 1 | buffer = CREDITS;

cover "core reset with records in the buffer"
  LINK != 1 | (rst_asserted & buffer > 0);
