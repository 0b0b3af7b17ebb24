-- ============================================================================
-- iag_messages.m    Line-state messages between the units
-- ============================================================================

-- Two lines of one status word (one group, one dispatch stage), two targets,
-- one candidate entry and a one-line deferred region per router, one FIFO
-- slot and one outstanding AXI write. Every unit step is one atomic rule, so
-- any interleaving of the units is explored. Polarity is active high on both
-- lines, and the count saturates at 3 because the rules only tell 0, 1 and 2+
-- apart.

-- ============================================================================
-- Constants
-- ============================================================================

const
  NLINE      : 2;
  NTGT       : 2;
  QDEPTH     : 2;       -- dispatch status queue (4 in the design)
  MAXWRITE   : 1;       -- configuration writes in one run
  MAXTOGGLE  : 2;       -- line toggles in one run
  MAXOFF     : 1;       -- target power-down events in one run
  MAXAONRST  : 1;       -- rst_aon_n pulses in one run

  -- 0 = rules as decided, other values break one rule each (make model-seed)
  --   1  configuration write does not turn an in-flight CLASSIFY into RELEASE
  --   2  PARK after a B error ignores the line's present configuration
  --   3  a recheck read before a configuration write is queued after it
  --   4  router ends its drain while a sweep result is outstanding
  --   5  a park read before a configuration write keeps the old word
  -- Seeds 2, 3 and 5 are the rules as first written, before the decisions.
  SEED       : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  line_t   : 0..NLINE-1;
  tgt_t    : 0..NTGT-1;
  ver_t    : 0..MAXWRITE;
  cnt_t    : 0..3;
  acc_t    : 0..3;

  cfg_t : record
    en  : boolean;
    tgt : tgt_t;
    lvl : boolean;
    ver : ver_t;       -- stands for event_id: one value per written word
  end;

  status_t : record
    P : boolean;
    A : boolean;
    L : boolean;
    C : cnt_t;
  end;

  slot_state_t : enum { DS_IDLE, DS_REQ, DS_GRANT };
  slot_t : record
    st     : slot_state_t;
    cancel : boolean;
    cfg    : cfg_t;
    park   : boolean;
  end;

  op_kind_t : enum { OP_CLASSIFY, OP_RECHECK, OP_CFG, OP_PARK, OP_SWEEP, OP_RELEASE };
  op_t : record
    kind  : op_kind_t;
    line  : line_t;
    cfg   : cfg_t;
    park  : boolean;
    hasr  : boolean;
    r     : tgt_t;
  end;

  entry_state_t : enum { E_FREE, E_CLASSIFY, E_RECHECK, E_PARK, E_READY };
  entry_t : record
    st   : entry_state_t;
    line : line_t;
    ver  : ver_t;
    rr   : boolean;    -- recheck read returned its event_id
  end;

  rc_state_t : enum { RC_NONE, RC_RECHECK, RC_PARK, RC_SWEEP, RC_READ, RC_PARKREAD };
  rc_t : record
    st     : rc_state_t;
    line   : line_t;
    cfg    : cfg_t;
    cancel : boolean;
  end;

  drain_t : enum { DR_IDLE, DR_ACTIVE, DR_SWEEPWAIT, DR_SWEEPING };

  region_t : record
    has  : boolean;
    line : line_t;
  end;

  msg_t : record
    valid : boolean;
    line  : line_t;
    tgt   : tgt_t;
    ver   : ver_t;
  end;

  wake_t : enum { W_IDLE, W_REQ, W_GRANT, W_DROP };

-- ============================================================================
-- State
-- ============================================================================

var
  -- scanner and status word
  acc       : array [line_t] of acc_t;
  st        : array [line_t] of status_t;

  -- dispatch stage
  cfgbank   : array [line_t] of cfg_t;
  dbit      : array [line_t] of boolean;
  slot      : array [line_t] of slot_t;
  queue     : array [0..QDEPTH-1] of op_t;
  qlen      : 0..QDEPTH;
  rc        : array [tgt_t] of rc_t;

  -- routers
  entry     : array [tgt_t] of entry_t;
  region    : array [tgt_t] of region_t;
  overflow  : array [tgt_t] of boolean;
  drain     : array [tgt_t] of drain_t;
  sweepmask : array [tgt_t] of array [line_t] of boolean;
  reparkin  : array [tgt_t] of msg_t;

  -- message FIFO and AXI
  fifo      : msg_t;
  axi       : msg_t;

  -- wake interface and power controller
  wfsm      : array [tgt_t] of wake_t;
  wreq      : array [tgt_t] of boolean;
  wgrant    : array [tgt_t] of boolean;
  ack       : array [tgt_t] of boolean;
  off       : array [tgt_t] of boolean;
  grant_s   : array [tgt_t] of boolean;
  off_s     : array [tgt_t] of boolean;

  -- run budgets
  writes    : 0..MAXWRITE;
  toggles   : 0..MAXTOGGLE;
  offs      : 0..MAXOFF;
  aonrst    : 0..MAXAONRST;

  -- checker state: version of the word the status word last took (CFG),
  -- and new activity since the line's last EVENT
  stver     : array [line_t] of ver_t;
  fresh     : array [line_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function disabled(c : cfg_t) : boolean;
begin
  return !c.en;
end;

function sat3(a : 0..6) : cnt_t;
begin
  if a > 3 then return 3; endif;
  return a;
end;

-- 0, 1, 2, 3, then 2, 3, 2, 3: parity kept
function sat23(a : acc_t) : acc_t;
begin
  if a = 3 then return 2; endif;
  return a + 1;
end;

function is_event(c : cfg_t; s : status_t) : boolean;
begin
  if c.lvl then return s.L; endif;
  return s.C >= 2 | (s.C = 1 & s.L);
end;

function post(r : tgt_t) : boolean;
begin
  return region[r].has | overflow[r] | drain[r] != DR_IDLE;
end;

function park_flag(r : tgt_t) : boolean;
begin
  return off_s[r] | region[r].has | overflow[r] | drain[r] != DR_IDLE;
end;

function classify_queued(x : line_t) : boolean;
begin
  for i : 0..QDEPTH-1 do
    if i < qlen then
      if queue[i].kind = OP_CLASSIFY & queue[i].line = x then return true; endif;
    endif;
  endfor;
  return false;
end;

function cfg_queued(x : line_t) : boolean;
begin
  for i : 0..QDEPTH-1 do
    if i < qlen then
      if queue[i].kind = OP_CFG & queue[i].line = x then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure enqueue(o : op_t);
begin
  assert qlen < QDEPTH "status queue overrun";
  queue[qlen] := o;
  qlen := qlen + 1;
end;

procedure dequeue();
begin
  for i : 0..QDEPTH-2 do
    if i + 1 < qlen then queue[i] := queue[i + 1]; endif;
  endfor;
  qlen := qlen - 1;
  undefine queue[qlen];
end;

procedure free_entry(r : tgt_t);
begin
  undefine entry[r];
  entry[r].st := E_FREE;
end;

procedure push_region(r : tgt_t; x : line_t);
begin
  if region[r].has then
    overflow[r] := true;
  else
    region[r].has  := true;
    region[r].line := x;
  endif;
end;

procedure clear_rc(r : tgt_t);
begin
  undefine rc[r];
  rc[r].st := RC_NONE;
end;

function quiescent() : boolean;
begin
  for x : line_t do
    if acc[x] != 0 | st[x].P | st[x].A | dbit[x] | slot[x].st != DS_IDLE then return false; endif;
  endfor;
  for r : tgt_t do
    if entry[r].st != E_FREE | region[r].has | overflow[r] | drain[r] != DR_IDLE |
       rc[r].st != RC_NONE | reparkin[r].valid | wfsm[r] != W_IDLE then return false; endif;
  endfor;
  return qlen = 0 & !fifo.valid & !axi.valid;
end;

-- ============================================================================
-- Results into the routers
-- ============================================================================

-- A result that the entry does not wait for is an error.
procedure result_classify(r : tgt_t; x : line_t; res : 0..2; o : op_t);
begin
  assert entry[r].st = E_CLASSIFY & entry[r].line = x "classify result for an entry not waiting";
  if res = 1 then
    assert entry[r].ver = o.cfg.ver "entry event_id differs from the classified word";
    entry[r].st := E_READY;
  elsif res = 2 then
    push_region(r, x);
    free_entry(r);
  else
    free_entry(r);
  endif;
end;

procedure result_recheck(r : tgt_t; x : line_t; res : 0..1; o : op_t);
begin
  assert entry[r].st = E_RECHECK & entry[r].line = x "recheck result for an entry not waiting";
  assert entry[r].rr "recheck result ahead of rr_valid";
  if res = 1 then
    assert entry[r].ver = o.cfg.ver "entry event_id differs from the rechecked word";
    entry[r].st := E_READY;
  else
    free_entry(r);
  endif;
end;

procedure result_park(r : tgt_t; x : line_t; parked : boolean);
begin
  assert entry[r].st = E_PARK & entry[r].line = x "park result for an entry not waiting";
  if parked then push_region(r, x); endif;
  free_entry(r);
end;

-- ============================================================================
-- Start
-- ============================================================================

-- Targets are symmetric, so line 0 starts on target 0 in edge mode and
-- line 1 in level mode (writes change both).
ruleset t1 : tgt_t do
startstate "reset"
begin
  for x : line_t do
    acc[x]  := 0;
    st[x].P := false; st[x].A := false; st[x].L := false; st[x].C := 0;
    cfgbank[x].en  := true;
    cfgbank[x].ver := 0;
    dbit[x] := false;
    undefine slot[x];
    slot[x].st := DS_IDLE;
    stver[x] := 0;
    fresh[x] := false;
  endfor;
  cfgbank[0].tgt := 0;  cfgbank[0].lvl := false;
  cfgbank[1].tgt := t1; cfgbank[1].lvl := true;

  undefine queue;
  qlen := 0;

  for r : tgt_t do
    clear_rc(r);
    free_entry(r);
    undefine region[r];
    region[r].has := false;
    overflow[r] := false;
    drain[r] := DR_IDLE;
    for x : line_t do sweepmask[r][x] := false; endfor;
    undefine reparkin[r];
    reparkin[r].valid := false;
    wfsm[r] := W_IDLE;
    wreq[r] := false; wgrant[r] := false; ack[r] := false; off[r] := false;
    grant_s[r] := false; off_s[r] := false;
  endfor;

  undefine fifo; fifo.valid := false;
  undefine axi;  axi.valid  := false;

  writes := 0; toggles := 0; offs := 0; aonrst := 0;
end;
endruleset;

-- ============================================================================
-- Lines and scanner
-- ============================================================================

ruleset x : line_t do
rule "line toggles"
  toggles < MAXTOGGLE
==>
begin
  toggles := toggles + 1;
  acc[x]  := sat23(acc[x]);
end;
endruleset;

-- One RECORD covers the whole word, so both lines go in one op.
rule "scanner RECORD"
  exists x : line_t do acc[x] != 0 endexists
==>
var v : acc_t;
begin
  for x : line_t do
    v := acc[x];
    if v != 0 then
      acc[x] := 0;
      fresh[x] := true;
      st[x].L := (st[x].L != (v = 1 | v = 3));
      if st[x].A then
        st[x].C := sat3(st[x].C + v);
      elsif !st[x].P & st[x].C = 1 then
        if v = 1 then
          st[x].C := 0;
        else
          st[x].C := v - 1;
          st[x].P := true;
          dbit[x] := true;
        endif;
      else
        st[x].C := sat3(st[x].C + v);
        if !st[x].P then
          st[x].P := true;
          dbit[x] := true;
        endif;
      endif;
    endif;
  endfor;
end;

-- ============================================================================
-- Configuration link
-- ============================================================================

ruleset x : line_t; en : boolean; t : tgt_t; lvl : boolean do
rule "link writes line configuration"
  writes < MAXWRITE & qlen < QDEPTH & (en | (t = 0 & !lvl))
==>
var o : op_t;
begin
  writes := writes + 1;
  cfgbank[x].en  := en;
  cfgbank[x].tgt := t;
  cfgbank[x].lvl := lvl;
  cfgbank[x].ver := writes;

  -- classifies not yet applied lose to the write
  if SEED != 1 then
    for i : 0..QDEPTH-1 do
      if i < qlen then
        if queue[i].kind = OP_CLASSIFY & queue[i].line = x then
          queue[i].kind := OP_RELEASE;
        endif;
      endif;
    endfor;
    if slot[x].st != DS_IDLE then slot[x].cancel := true; endif;
  endif;

  -- A recheck or park read but not yet queued would land behind CFG with
  -- the old word: the recheck is released, the park takes the new word.
  for r : tgt_t do
    if rc[r].st = RC_READ & rc[r].line = x & SEED != 3 then rc[r].cancel := true; endif;
    if rc[r].st = RC_PARKREAD & rc[r].line = x & SEED != 5 then rc[r].cfg := cfgbank[x]; endif;
  endfor;

  undefine o;
  o.kind := OP_CFG;
  o.line := x;
  o.cfg  := cfgbank[x];
  o.hasr := false;
  o.park := false;
  enqueue(o);
  dbit[x] := true;
end;
endruleset;

-- ============================================================================
-- Dispatch stage
-- ============================================================================

ruleset x : line_t do
rule "dispatch picks, reads and requests"
  dbit[x] & slot[x].st = DS_IDLE & !classify_queued(x) &
  !exists y : line_t do y < x & dbit[y] & slot[y].st = DS_IDLE & !classify_queued(y) endexists &
  (cfgbank[x].en | qlen < QDEPTH)
==>
var o : op_t;
begin
  dbit[x] := false;
  if disabled(cfgbank[x]) then
    undefine o;
    o.kind := OP_CLASSIFY;
    o.line := x;
    o.cfg  := cfgbank[x];
    o.park := false;
    o.hasr := false;
    enqueue(o);
  else
    slot[x].st     := DS_REQ;
    slot[x].cancel := false;
    slot[x].cfg    := cfgbank[x];
  endif;
end;

rule "dispatch queues granted classify"
  slot[x].st = DS_GRANT & qlen < QDEPTH
==>
var o : op_t;
begin
  undefine o;
  o.kind := (slot[x].cancel ? OP_RELEASE : OP_CLASSIFY);
  o.line := x;
  o.cfg  := slot[x].cfg;
  o.park := slot[x].park;
  o.hasr := true;
  o.r    := slot[x].cfg.tgt;
  enqueue(o);
  undefine slot[x];
  slot[x].st := DS_IDLE;
end;
endruleset;

-- Router requests: RECHECK and PARK read the configuration bank first.
ruleset r : tgt_t do
rule "dispatch reads for router request"
  rc[r].st = RC_RECHECK | rc[r].st = RC_PARK
==>
begin
  rc[r].cfg    := cfgbank[rc[r].line];
  rc[r].cancel := false;
  if rc[r].st = RC_RECHECK then
    entry[r].ver := rc[r].cfg.ver;
    entry[r].rr  := true;
    rc[r].st := RC_READ;
  else
    rc[r].st := RC_PARKREAD;
  endif;
end;

rule "dispatch queues router request"
  (rc[r].st = RC_READ | rc[r].st = RC_PARKREAD | rc[r].st = RC_SWEEP) & qlen < QDEPTH
==>
var o : op_t;
begin
  undefine o;
  o.hasr := true;
  o.r    := r;
  o.park := false;
  o.line := 0;
  switch rc[r].st
  case RC_READ:
    o.kind := (rc[r].cancel ? OP_RELEASE : OP_RECHECK);
    o.line := rc[r].line;
    o.cfg  := rc[r].cfg;
  case RC_PARKREAD:
    o.kind := OP_PARK;
    o.line := rc[r].line;
    o.cfg  := rc[r].cfg;
  case RC_SWEEP:
    o.kind := OP_SWEEP;
  endswitch;
  enqueue(o);
  clear_rc(r);
end;
endruleset;

-- ============================================================================
-- Router grants
-- ============================================================================

-- One request cycle: every posted request to r is answered at once, lowest
-- line first, at most as many grants as free entries.
ruleset r : tgt_t do
rule "router answers requests"
  exists x : line_t do slot[x].st = DS_REQ & slot[x].cfg.tgt = r endexists
==>
var free : boolean; pk : boolean;
begin
  free := entry[r].st = E_FREE;
  pk   := park_flag(r);
  for x : line_t do
    if slot[x].st = DS_REQ & slot[x].cfg.tgt = r then
      if free then
        free := false;
        entry[r].st   := E_CLASSIFY;
        entry[r].line := x;
        entry[r].ver  := slot[x].cfg.ver;
        entry[r].rr   := false;
        slot[x].st    := DS_GRANT;
        slot[x].park  := pk;
      else
        -- retry through the bitmap keeps line order
        if !slot[x].cancel then dbit[x] := true; endif;
        undefine slot[x];
        slot[x].st := DS_IDLE;
      endif;
    endif;
  endfor;
end;

endruleset;

-- ============================================================================
-- Status bank: queue head
-- ============================================================================

rule "status applies queue head"
  qlen > 0
==>
var o : op_t; x : line_t; s : status_t; ev : boolean;
begin
  o := queue[0];
  x := o.line;
  s := st[x];
  dequeue();

  switch o.kind
  case OP_CLASSIFY:
    if !s.P | s.A then
      if o.hasr then result_classify(o.r, x, 0, o); endif;
    elsif disabled(o.cfg) then
      st[x].P := false; st[x].C := 0;
      if o.hasr then result_classify(o.r, x, 0, o); endif;
    else
      ev := is_event(o.cfg, s);
      if ev then
        assert o.cfg.ver = cfgbank[x].ver "classify applied under a superseded word";
        assert o.cfg.tgt = o.r "classify event to a router other than the target";
      endif;
      if ev & o.park then
        st[x].A := true;
        result_classify(o.r, x, 2, o);
      elsif ev then
        assert fresh[x] "second EVENT without new activity";
        assert !o.cfg.lvl | s.L "level line sent while inactive";
        fresh[x] := false;
        st[x].P := false;
        st[x].C := (s.L ? 1 : 0);
        result_classify(o.r, x, 1, o);
      else
        st[x].P := false; st[x].C := 0;
        result_classify(o.r, x, 0, o);
      endif;
    endif;

  case OP_RECHECK:
    if !s.A | o.cfg.tgt != o.r then
      result_recheck(o.r, x, 0, o);
    elsif disabled(o.cfg) then
      st[x].A := false; st[x].P := false; st[x].C := 0;
      result_recheck(o.r, x, 0, o);
    else
      ev := is_event(o.cfg, s);
      st[x].A := false; st[x].P := false;
      if ev then
        assert o.cfg.ver = stver[x] "recheck applied under a word the status word no longer holds";
        assert fresh[x] "second EVENT without new activity";
        assert !o.cfg.lvl | s.L "level line sent while inactive";
        fresh[x] := false;
        st[x].C := (s.L ? 1 : 0);
        result_recheck(o.r, x, 1, o);
      else
        st[x].C := 0;
        result_recheck(o.r, x, 0, o);
      endif;
    endif;

  case OP_CFG:
    st[x].C := ((s.P | s.A) ? s.C : 0);
    st[x].A := false;
    st[x].P := true;
    stver[x] := o.cfg.ver;
    fresh[x] := true;

  case OP_PARK:
    fresh[x] := true;
    if SEED = 2 then
      st[x].A := true; st[x].P := true; st[x].C := sat3(s.C + 2);
      result_park(o.r, x, true);
    elsif disabled(o.cfg) then
      -- a disabled line sends nothing, so the failed message is dropped
      result_park(o.r, x, false);
    elsif o.cfg.tgt != o.r then
      -- retargeted since the message was built: hand it to the new target
      st[x].C := sat3(s.C + 2);
      if !s.P then
        st[x].P := true;
        dbit[x] := true;
      endif;
      result_park(o.r, x, false);
    else
      st[x].A := true; st[x].P := true; st[x].C := sat3(s.C + 2);
      result_park(o.r, x, true);
    endif;

  case OP_SWEEP:
    assert drain[o.r] = DR_SWEEPWAIT | SEED = 4 "sweep result while no sweep is waiting";
    if drain[o.r] = DR_SWEEPWAIT then
      for y : line_t do sweepmask[o.r][y] := st[y].A; endfor;
      drain[o.r] := DR_SWEEPING;
    endif;

  case OP_RELEASE:
    if o.hasr then
      assert (entry[o.r].st = E_CLASSIFY | entry[o.r].st = E_RECHECK) & entry[o.r].line = x
        "release for an entry not waiting";
      free_entry(o.r);
    endif;
  endswitch;
end;

-- ============================================================================
-- Router drain, sweep and re-park
-- ============================================================================

ruleset r : tgt_t do
rule "router starts drain on wake grant"
  drain[r] = DR_IDLE & grant_s[r] & (region[r].has | overflow[r])
==>
begin
  drain[r] := DR_ACTIVE;
end;

rule "router drains region head"
  drain[r] = DR_ACTIVE & region[r].has & entry[r].st = E_FREE & rc[r].st = RC_NONE
==>
begin
  entry[r].st   := E_RECHECK;
  entry[r].line := region[r].line;
  entry[r].rr   := false;
  rc[r].st      := RC_RECHECK;
  rc[r].line    := region[r].line;
  undefine region[r];
  region[r].has := false;
end;

rule "router starts sweep"
  drain[r] = DR_ACTIVE & !region[r].has & overflow[r] & rc[r].st = RC_NONE
==>
begin
  overflow[r] := false;
  rc[r].st    := RC_SWEEP;
  if SEED = 4 then
    drain[r] := DR_ACTIVE;
  else
    drain[r] := DR_SWEEPWAIT;
  endif;
end;

rule "router rechecks swept line"
  drain[r] = DR_SWEEPING & entry[r].st = E_FREE & rc[r].st = RC_NONE &
  exists y : line_t do sweepmask[r][y] endexists
==>
var x : line_t; found : boolean;
begin
  found := false;
  for y : line_t do
    if sweepmask[r][y] & !found then found := true; x := y; endif;
  endfor;
  sweepmask[r][x] := false;
  entry[r].st   := E_RECHECK;
  entry[r].line := x;
  entry[r].rr   := false;
  rc[r].st      := RC_RECHECK;
  rc[r].line    := x;
end;

rule "router ends sweep"
  drain[r] = DR_SWEEPING & !exists y : line_t do sweepmask[r][y] endexists
==>
begin
  drain[r] := DR_ACTIVE;
end;

rule "router ends drain"
  drain[r] = DR_ACTIVE & !region[r].has & !overflow[r]
==>
begin
  drain[r] := DR_IDLE;
end;

rule "router takes re-park"
  reparkin[r].valid & entry[r].st = E_FREE & rc[r].st = RC_NONE
==>
begin
  entry[r].st   := E_PARK;
  entry[r].line := reparkin[r].line;
  entry[r].rr   := false;
  rc[r].st      := RC_PARK;
  rc[r].line    := reparkin[r].line;
  undefine reparkin[r];
  reparkin[r].valid := false;
end;
endruleset;

-- ============================================================================
-- Message FIFO and AXI
-- ============================================================================

-- The rank decides only between routers, so any ready router may go first.
ruleset r : tgt_t do
rule "FIFO pops router"
  entry[r].st = E_READY & !fifo.valid
==>
begin
  fifo.valid := true;
  fifo.line  := entry[r].line;
  fifo.tgt   := r;
  fifo.ver   := entry[r].ver;
  free_entry(r);
end;
endruleset;

rule "AXI issues FIFO head"
  fifo.valid & !axi.valid
==>
begin
  axi := fifo;
  undefine fifo;
  fifo.valid := false;
end;

rule "AXI response OKAY"
  axi.valid & !off[axi.tgt]
==>
begin
  undefine axi;
  axi.valid := false;
end;

-- A powered-down target answers SLVERR, and the line goes back to its router.
rule "AXI response error"
  axi.valid & off[axi.tgt] & !reparkin[axi.tgt].valid
==>
begin
  reparkin[axi.tgt] := axi;
  undefine axi;
  axi.valid := false;
end;

-- ============================================================================
-- Wake interface (clk_aon) and synchronizers
-- ============================================================================

ruleset r : tgt_t do
rule "wake raises request"
  wfsm[r] = W_IDLE & post(r) & !ack[r]
==>
begin
  wreq[r] := true;
  wfsm[r] := W_REQ;
end;

rule "wake sees acknowledge"
  wfsm[r] = W_REQ & ack[r]
==>
begin
  wgrant[r] := true;
  wfsm[r]   := W_GRANT;
end;

rule "wake sees post withdrawn"
  wfsm[r] = W_GRANT & !post(r)
==>
begin
  wreq[r]   := false;
  wgrant[r] := false;
  wfsm[r]   := W_DROP;
end;

rule "wake sees acknowledge low"
  wfsm[r] = W_DROP & !ack[r]
==>
begin
  wfsm[r] := W_IDLE;
end;

-- rst_aon_n restarts the FSM, which waits for ack low before a new request
rule "rst_aon_n pulse"
  aonrst < MAXAONRST & wfsm[r] != W_IDLE
==>
begin
  aonrst    := aonrst + 1;
  wreq[r]   := false;
  wgrant[r] := false;
  wfsm[r]   := W_DROP;
end;

rule "grant reaches clk_core"
  grant_s[r] != wgrant[r]
==>
begin
  grant_s[r] := wgrant[r];
end;

rule "tgt_off reaches clk_core"
  off_s[r] != off[r]
==>
begin
  off_s[r] := off[r];
end;

-- ============================================================================
-- Power controller
-- ============================================================================

rule "target powers down"
  offs < MAXOFF & !off[r] & !ack[r]
==>
begin
  offs   := offs + 1;
  off[r] := true;
end;

-- tgt_off must fall no later than ack rises
rule "controller acknowledges wake"
  wreq[r] & !ack[r]
==>
begin
  off[r] := false;
  ack[r] := true;
end;

rule "controller drops acknowledge"
  !wreq[r] & ack[r]
==>
begin
  ack[r] := false;
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================


-- Every unit state must have a way back to an empty block once the line
-- stimulus stops and the targets wake.
liveness "block drains" quiescent();

rule "quiescent"
  quiescent()
==>
begin
end;

-- In flight from the pick until the CLASSIFY leaves the status queue, at most
-- once. The dispatch bit itself may be set beside it (a link write sets it
-- while P is still 0, and a RECORD then sets it again).
invariant "line in flight at most once"
  forall x : line_t do
    ((slot[x].st != DS_IDLE & !slot[x].cancel) ? 1 : 0) +
    (exists i : 0..QDEPTH-1 do i < qlen & queue[i].kind = OP_CLASSIFY & queue[i].line = x endexists ? 1 : 0)
    <= 1
  endforall;

-- A pending line must be on its way somewhere (a line lost from the bitmap
-- would sit with P = 1 forever).
invariant "pending line is held by dispatch"
  forall x : line_t do
    (st[x].P & !st[x].A & !cfg_queued(x)) ->
      (dbit[x] | (slot[x].st != DS_IDLE & !slot[x].cancel) |
       exists i : 0..QDEPTH-1 do i < qlen & queue[i].line = x &
         (queue[i].kind = OP_CLASSIFY | queue[i].kind = OP_PARK) endexists |
       exists r : tgt_t do (rc[r].st = RC_PARK | rc[r].st = RC_PARKREAD) & rc[r].line = x endexists)
  endforall;

-- A parked line must be held by the router of its target: in the region, in
-- place under the overflow flag, or in a recheck or park under way.
invariant "parked line is held by its target"
  forall x : line_t do
    (st[x].A & !cfg_queued(x)) ->
      exists r : tgt_t do
        cfgbank[x].tgt = r &
        ((region[r].has & region[r].line = x) | overflow[r] | drain[r] = DR_SWEEPWAIT |
         (drain[r] = DR_SWEEPING & sweepmask[r][x]) |
         ((entry[r].st = E_RECHECK | entry[r].st = E_PARK) & entry[r].line = x))
      endexists
  endforall;
