-- ============================================================================
-- iag_handback.m    Error hand-back against router entries, FIFO and IDs
-- ============================================================================

-- Target 0 can collapse and its interconnect can refuse any of its writes,
-- target 1 always answers OKAY. Status operations are applied in one step,
-- without the status queue, and the wake handshake is cut to request, grant
-- and withdraw. Lines are edge lines, and an edge on a pending line only
-- adds to a count that is already non-zero, so edges are taken only on
-- lines with P = 0 and need no budget.

-- ============================================================================
-- Constants
-- ============================================================================

const
  NLINE      : 2;
  NTGT       : 2;
  NLINE0     : 1;       -- lines 0 .. NLINE0-1 go to target 0, the rest to 1
  NENTRY     : 2;       -- router table entries (4 in the design)
  NFIFO      : 2;       -- message FIFO (64 in the design)
  NID        : 2;       -- AXI IDs (16 in the design)

  -- 1 = a router keeps its last free entry for the hand-back,
  -- 0 = any request may take the last free entry
  RESERVE    : 1;

  -- 1 = target 0 wakes on request, 0 = its power controller never answers
  WAKE       : 1;

  -- 0 = rules as built, other values break one rule each (make model-seed)
  --   1  hand-back frees the ID without filling the hold register
  --   2  a parked CLASSIFY sets A without pushing the line
  --   3  an edge sets P without the dispatch bit
  --   4  the sweep ends before its lines are rechecked
  --   5  PARK of a line whose target is on answers EVENT
  --   6  hand-back goes to the router of the other target
  SEED       : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  line_t   : 0..NLINE-1;
  tgt_t    : 0..NTGT-1;
  ent_t    : scalarset(NENTRY);
  id_t     : scalarset(NID);
  fifo_n_t : 0..NFIFO;

  status_t : record
    P : boolean;
    A : boolean;
  end;

  ent_state_t : enum { E_FREE, E_WAIT, E_READY };
  op_kind_t   : enum { OP_CLASSIFY, OP_RECHECK, OP_PARK };
  entry_t : record
    st     : ent_state_t;
    kind   : op_kind_t;
    line   : line_t;
    parked : boolean;
  end;

  id_state_t : enum { ID_FREE, ID_WRITE, ID_ERROR };
  axi_id_t : record
    st   : id_state_t;
    line : line_t;
  end;

  hold_t : record
    valid : boolean;
    line  : line_t;
  end;

  wake_t  : enum { W_IDLE, W_REQ, W_GRANT };
  drain_t : enum { DR_IDLE, DR_ACTIVE, DR_SWEEPING };

-- ============================================================================
-- State
-- ============================================================================

var
  -- lines and dispatch
  st        : array [line_t] of status_t;
  dbit      : array [line_t] of boolean;

  -- routers
  entry     : array [tgt_t] of array [ent_t] of entry_t;
  region    : array [tgt_t] of hold_t;
  overflow  : array [tgt_t] of boolean;
  drain     : array [tgt_t] of drain_t;
  sweepmask : array [tgt_t] of array [line_t] of boolean;
  hold      : array [tgt_t] of hold_t;

  -- message FIFO, oldest first
  fifo      : array [0..NFIFO-1] of line_t;
  flen      : fifo_n_t;

  -- AXI write unit
  axi       : array [id_t] of axi_id_t;

  -- wake interface and power controller
  wfsm      : array [tgt_t] of wake_t;
  off       : array [tgt_t] of boolean;

  -- checker state: refused writes not yet answered by their PARK
  refused   : 0..NID + 1 + NENTRY;

-- ============================================================================
-- Helpers
-- ============================================================================

function target(x : line_t) : tgt_t;
begin
  if x < NLINE0 then return 0; endif;
  return 1;
end;

function free_count(r : tgt_t) : 0..NENTRY;
var n : 0..NENTRY;
begin
  n := 0;
  for e : ent_t do
    if entry[r][e].st = E_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

-- Grants, drain and sweep rechecks leave the last free entry to the
-- hand-back under the new rule.
function may_take(r : tgt_t) : boolean;
begin
  if RESERVE = 1 then return free_count(r) >= 2; endif;
  return free_count(r) >= 1;
end;

function park_flag(r : tgt_t) : boolean;
begin
  return off[r] | region[r].valid | overflow[r] | drain[r] != DR_IDLE |
         exists e : ent_t do entry[r][e].st = E_WAIT & entry[r][e].parked endexists;
end;

function post(r : tgt_t) : boolean;
begin
  return region[r].valid | overflow[r] | drain[r] != DR_IDLE;
end;

function wait_count(x : line_t; k : op_kind_t) : 0..NTGT * NENTRY;
var n : 0..NTGT * NENTRY;
begin
  n := 0;
  for r : tgt_t do
    for e : ent_t do
      if entry[r][e].st = E_WAIT & entry[r][e].kind = k & entry[r][e].line = x then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function park_waits() : 0..NTGT * NENTRY;
var n : 0..NTGT * NENTRY;
begin
  n := 0;
  for x : line_t do n := n + wait_count(x, OP_PARK); endfor;
  return n;
end;

function id_errors() : 0..NID;
var n : 0..NID;
begin
  n := 0;
  for i : id_t do
    if axi[i].st = ID_ERROR then n := n + 1; endif;
  endfor;
  return n;
end;

procedure free_entry(r : tgt_t; e : ent_t);
begin
  undefine entry[r][e];
  entry[r][e].st := E_FREE;
end;

procedure take_entry(r : tgt_t; e : ent_t; k : op_kind_t; x : line_t; pk : boolean);
begin
  entry[r][e].st     := E_WAIT;
  entry[r][e].kind   := k;
  entry[r][e].line   := x;
  entry[r][e].parked := pk;
end;

-- The region holds one line here. A full region sets the overflow flag and
-- the line stays parked in place for the sweep, so a push never waits.
procedure push_region(r : tgt_t; x : line_t);
begin
  if region[r].valid then
    overflow[r] := true;
  else
    region[r].valid := true;
    region[r].line  := x;
  endif;
end;

function port_idle() : boolean;
begin
  return flen = 0 &
         (forall i : id_t do axi[i].st = ID_FREE endforall) &
         (forall r : tgt_t do !hold[r].valid endforall);
end;

function quiescent() : boolean;
begin
  for x : line_t do
    if st[x].P | st[x].A | dbit[x] then return false; endif;
  endfor;
  for r : tgt_t do
    if region[r].valid | overflow[r] | drain[r] != DR_IDLE | wfsm[r] != W_IDLE then return false; endif;
    for e : ent_t do
      if entry[r][e].st != E_FREE then return false; endif;
    endfor;
  endfor;
  return port_idle();
end;

-- Without a wake of target 0 its lines may stay parked, but target 1 and
-- the port must still empty.
function settled() : boolean;
begin
  for x : line_t do
    if (target(x) = 1 | !st[x].A) & (st[x].P | dbit[x]) then return false; endif;
  endfor;
  for r : tgt_t do
    for e : ent_t do
      if entry[r][e].st != E_FREE then return false; endif;
    endfor;
  endfor;
  return port_idle();
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for x : line_t do
    st[x].P := false; st[x].A := false;
    dbit[x] := false;
  endfor;

  for r : tgt_t do
    for e : ent_t do free_entry(r, e); endfor;
    undefine region[r]; region[r].valid := false;
    undefine hold[r];   hold[r].valid := false;
    overflow[r] := false;
    drain[r] := DR_IDLE;
    for x : line_t do sweepmask[r][x] := false; endfor;
    wfsm[r] := W_IDLE;
    off[r] := false;
  endfor;

  undefine fifo;
  flen := 0;
  for i : id_t do
    undefine axi[i];
    axi[i].st := ID_FREE;
  endfor;

  refused := 0;
end;

-- ============================================================================
-- Lines, scanner and configuration link
-- ============================================================================

ruleset x : line_t do
rule "line edge recorded"
  !st[x].P
==>
begin
  st[x].P := true;
  dbit[x] := (SEED != 3);
end;
endruleset;

-- ============================================================================
-- Dispatch and grants
-- ============================================================================

ruleset x : line_t; e : ent_t do
rule "router grants dispatch request"
  dbit[x] & entry[target(x)][e].st = E_FREE & may_take(target(x))
==>
var r : tgt_t;
begin
  r := target(x);
  dbit[x] := false;
  take_entry(r, e, OP_CLASSIFY, x, park_flag(r));
end;
endruleset;

-- ============================================================================
-- Status bank
-- ============================================================================

ruleset r : tgt_t; e : ent_t do
rule "status answers entry"
  entry[r][e].st = E_WAIT & entry[r][e].kind != OP_PARK
==>
var x : line_t; s : status_t; pk : boolean;
begin
  x  := entry[r][e].line;
  s  := st[x];
  pk := entry[r][e].parked;

  switch entry[r][e].kind
  case OP_CLASSIFY:
    if !s.P | s.A then
      free_entry(r, e);
    elsif pk then
      st[x].A := true;
      if SEED != 2 then push_region(r, x); endif;
      free_entry(r, e);
    else
      st[x].P := false;
      entry[r][e].st := E_READY;
    endif;

  case OP_RECHECK:
    if !s.A then
      free_entry(r, e);
    else
      st[x].A := false; st[x].P := false;
      entry[r][e].st := E_READY;
    endif;

  endswitch;
end;

-- PARKED or NOEVENT only, so the entry never waits for the FIFO. NOEVENT
-- stands for a line disabled or moved while its write was outstanding,
-- and the line is dropped as for a disabled one.
ruleset noevent : boolean do
rule "status answers PARK"
  entry[r][e].st = E_WAIT & entry[r][e].kind = OP_PARK
==>
var x : line_t;
begin
  x := entry[r][e].line;
  assert refused > 0 "PARK without a refused write";
  refused := refused - 1;
  if noevent then
    st[x].A := false; st[x].P := false;
    free_entry(r, e);
  elsif SEED = 5 & !off[r] then
    entry[r][e].st := E_READY;
  else
    st[x].A := true; st[x].P := true;
    push_region(r, x);
    free_entry(r, e);
  endif;
end;
endruleset;
endruleset;

-- ============================================================================
-- Router hand-back, drain and sweep
-- ============================================================================

ruleset r : tgt_t; e : ent_t do
rule "router takes hand-back"
  hold[r].valid & entry[r][e].st = E_FREE
==>
begin
  take_entry(r, e, OP_PARK, hold[r].line, true);
  undefine hold[r];
  hold[r].valid := false;
end;

rule "router drains region head"
  drain[r] = DR_ACTIVE & region[r].valid & entry[r][e].st = E_FREE & may_take(r)
==>
begin
  take_entry(r, e, OP_RECHECK, region[r].line, false);
  undefine region[r];
  region[r].valid := false;
end;
endruleset;

ruleset r : tgt_t do
rule "router starts drain on wake grant"
  drain[r] = DR_IDLE & wfsm[r] = W_GRANT & (region[r].valid | overflow[r])
==>
begin
  drain[r] := DR_ACTIVE;
end;

-- The SWEEP op itself needs no entry, so its read of the A bits is one step.
rule "router sweeps"
  drain[r] = DR_ACTIVE & !region[r].valid & overflow[r]
==>
begin
  overflow[r] := false;
  for y : line_t do sweepmask[r][y] := st[y].A & target(y) = r; endfor;
  drain[r] := DR_SWEEPING;
end;

rule "router ends sweep"
  drain[r] = DR_SWEEPING & (SEED = 4 | !exists y : line_t do sweepmask[r][y] endexists)
==>
begin
  for y : line_t do sweepmask[r][y] := false; endfor;
  drain[r] := DR_ACTIVE;
end;

rule "router ends drain"
  drain[r] = DR_ACTIVE & !region[r].valid & !overflow[r]
==>
begin
  drain[r] := DR_IDLE;
end;
endruleset;

ruleset r : tgt_t; e : ent_t; y : line_t do
rule "router rechecks swept line"
  drain[r] = DR_SWEEPING & sweepmask[r][y] &
  !exists z : line_t do z < y & sweepmask[r][z] endexists &
  entry[r][e].st = E_FREE & may_take(r)
==>
begin
  sweepmask[r][y] := false;
  take_entry(r, e, OP_RECHECK, y, false);
end;
endruleset;

-- ============================================================================
-- Message FIFO and AXI
-- ============================================================================

-- Lowest line first within a router. The rank between routers is left
-- open, so any ready router may go first.
ruleset r : tgt_t; e : ent_t do
rule "FIFO takes ready entry"
  entry[r][e].st = E_READY & flen < NFIFO &
  !exists f : ent_t do entry[r][f].st = E_READY & entry[r][f].line < entry[r][e].line endexists
==>
begin
  fifo[flen] := entry[r][e].line;
  flen := flen + 1;
  free_entry(r, e);
end;
endruleset;

ruleset i : id_t do
rule "AXI issues FIFO head"
  flen > 0 & axi[i].st = ID_FREE
==>
begin
  axi[i].st   := ID_WRITE;
  axi[i].line := fifo[0];
  for k : 0..NFIFO-1 do
    if k + 1 < flen then fifo[k] := fifo[k + 1]; endif;
  endfor;
  flen := flen - 1;
  undefine fifo[flen];
end;

rule "AXI response OKAY"
  axi[i].st = ID_WRITE & !off[target(axi[i].line)]
==>
begin
  undefine axi[i];
  axi[i].st := ID_FREE;
end;

-- A collapsed target answers SLVERR, and the interconnect may refuse any
-- write to target 0 for its attribute while the target is on.
rule "AXI response error"
  axi[i].st = ID_WRITE & (off[target(axi[i].line)] | target(axi[i].line) = 0)
==>
begin
  axi[i].st := ID_ERROR;
  refused := refused + 1;
end;

-- The ID stays busy until its line has entered the router's hold register.
-- Only target 0 refuses writes, so the one hand-back port of the AXI unit
-- stalls exactly when router 0's hold register is full, and the port is
-- merged into this step.
rule "router accepts hand-back"
  axi[i].st = ID_ERROR & !hold[target(axi[i].line)].valid
==>
begin
  if SEED = 6 then
    hold[NTGT - 1 - target(axi[i].line)].valid := true;
    hold[NTGT - 1 - target(axi[i].line)].line  := axi[i].line;
  elsif SEED != 1 then
    hold[target(axi[i].line)].valid := true;
    hold[target(axi[i].line)].line  := axi[i].line;
  endif;
  undefine axi[i];
  axi[i].st := ID_FREE;
end;
endruleset;

-- ============================================================================
-- Wake interface and power controller
-- ============================================================================

ruleset r : tgt_t do
rule "wake raises request"
  wfsm[r] = W_IDLE & post(r)
==>
begin
  wfsm[r] := W_REQ;
end;

-- aon_tgt_off falls no later than aon_wake_ack rises
rule "controller grants wake"
  wfsm[r] = W_REQ & (WAKE = 1 | r != 0)
==>
begin
  off[r]  := false;
  wfsm[r] := W_GRANT;
end;

rule "wake completes"
  wfsm[r] = W_GRANT & !post(r)
==>
begin
  wfsm[r] := W_IDLE;
end;
endruleset;

rule "target 0 powers down"
  !off[0] & wfsm[0] != W_GRANT
==>
begin
  off[0] := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "block drains" quiescent() | (WAKE = 0 & settled());

invariant "refused write held once"
  refused = id_errors() + park_waits() + (hold[0].valid ? 1 : 0) + (hold[1].valid ? 1 : 0);

invariant "pending line is held by dispatch"
  forall x : line_t do
    (st[x].P & !st[x].A) -> (dbit[x] | wait_count(x, OP_CLASSIFY) > 0)
  endforall;

invariant "parked line is held by its router"
  forall x : line_t do
    st[x].A ->
      ((region[target(x)].valid & region[target(x)].line = x) | overflow[target(x)] |
       sweepmask[target(x)][x] | wait_count(x, OP_RECHECK) > 0)
  endforall;

invariant "entries stay with their router"
  forall r : tgt_t do forall e : ent_t do
    entry[r][e].st != E_FREE -> target(entry[r][e].line) = r
  endforall endforall;
