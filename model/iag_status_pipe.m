-- ============================================================================
-- iag_status_pipe.m    Status bank read-modify-write pipeline, cycle by cycle
-- ============================================================================

-- One status bank, one clk_core cycle per rule firing. Two status words with
-- one line each and two dispatch channels: channel 0 issues CLASSIFY for set
-- dispatch bits, channel 1 issues read-only SWEEP ops at random. The design
-- captures every fourth cycle into 64 words, so the scanner can stay busy
-- for good; here a capture every second cycle into two words does the same.
-- The scanner priority limit and the dirty word bound are scaled with the
-- word count: 68 = 64 + 4 and 66 = 64 + 2 in the design, so NWORD + 4 and
-- NWORD + 2 here.

-- ============================================================================
-- Constants
-- ============================================================================

const
  NWORD      : 2;
  PERIOD     : 2;              -- capture every PERIOD cycles (4 in the design)
  SCANLIMIT  : NWORD + 4;      -- 68 in the design
  DIRTYBOUND : NWORD + 2;      -- 66 in the design
  CHANBOUND  : SCANLIMIT + 2;  -- tightest bound that holds with two channels

  -- 0 = rules as in the contract, other values break one rule each
  --   1  no bypass between back-to-back ops on one word
  --   2  RECORD sets the dispatch bit while P is already 1
  --   3  scanner keeps priority past the limit
  --   4  a pick in a capture cycle drops that cycle's capture
  SEED       : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  word_t  : 0..NWORD-1;
  cnt_t   : 0..3;
  acc_t   : 0..3;
  chan_t  : 0..1;

  status_t : record
    P : boolean;
    L : boolean;
    C : cnt_t;
  end;

  op_kind_t : enum { OP_RECORD, OP_CLASSIFY, OP_SWEEP };
  op_t : record
    valid  : boolean;
    kind   : op_kind_t;
    word   : word_t;
    v      : acc_t;
    rd     : status_t;     -- macro read data, sampled at acceptance
    byp    : boolean;      -- previous op wrote this word on the same edge
    bypval : status_t;
  end;

  request_t : record
    valid : boolean;
    word  : word_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  phase     : 0..PERIOD-1;
  level     : array [word_t] of boolean;    -- sampler level after the last capture
  acc       : array [word_t] of acc_t;
  ptr       : word_t;
  mem       : array [word_t] of status_t;
  mstage    : op_t;                         -- op in its modify cycle
  dbit      : array [word_t] of boolean;
  request   : array [chan_t] of request_t;
  chan_rr   : chan_t;
  scan_run  : 0..SCANLIMIT;
  alternate : boolean;
  scan_turn : boolean;

  -- checker state
  owed      : array [word_t] of boolean;    -- dispatch bit set, CLASSIFY not yet applied
  chan_wait : array [chan_t] of 0..CHANBOUND;
  dirty_age : array [word_t] of 0..DIRTYBOUND;

-- ============================================================================
-- Helpers
-- ============================================================================

function sat3(a : 0..6) : cnt_t;
begin
  if a > 3 then return 3; endif;
  return a;
end;

function sat23(a : acc_t) : acc_t;
begin
  if a = 3 then return 2; endif;
  return a + 1;
end;

function odd(v : acc_t) : boolean;
begin
  return v = 1 | v = 3;
end;

function dirty() : boolean;
begin
  return exists w : word_t do acc[w] != 0 endexists;
end;

function channel_waiting() : boolean;
begin
  return request[0].valid | request[1].valid;
end;

-- round robin from the pointer
function next_dirty() : word_t;
var w : word_t;
begin
  for i : 0..NWORD-1 do
    w := (ptr + i) % NWORD;
    if acc[w] != 0 then return w; endif;
  endfor;
  error "no dirty word";
end;

procedure set_dispatch(w : word_t);
begin
  assert !owed[w] "second dispatch bit for one pending line";
  owed[w] := true;
  dbit[w] := true;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  phase := 0;
  for w : word_t do
    level[w] := false;
    acc[w]   := 0;
    mem[w].P := false; mem[w].L := false; mem[w].C := 0;
    dbit[w]  := false;
    owed[w]  := false;
    dirty_age[w] := 0;
  endfor;
  ptr := 0;
  undefine mstage;
  mstage.valid := false;
  for c : chan_t do
    undefine request[c];
    request[c].valid := false;
    chan_wait[c] := 0;
  endfor;
  chan_rr   := 0;
  scan_run  := 0;
  alternate := false;
  scan_turn := false;
end;

-- ============================================================================
-- One clk_core cycle
-- ============================================================================

-- Inputs: the lines that change at this capture (only in the capture cycle)
-- and whether channel 1 raises a SWEEP request on word sw.
ruleset chg : 0..(1 << NWORD) - 1; sweep : boolean; sw : word_t do
rule "clk_core edge"
  (phase = PERIOD-1 | chg = 0) & (sweep | sw = 0)
==>
var
  m       : op_t;
  data    : status_t;
  wnew    : status_t;
  x       : op_t;
  scan_ok : boolean;
  win     : 0..2;          -- 0 none, 1 scanner, 2 channel
  wc      : chan_t;
  pw      : word_t;
  c1      : 0..1;
begin
  -- ------------------------------------------------------------ modify stage
  m := mstage;
  if m.valid then
    data := ((m.byp & SEED != 1) ? m.bypval : m.rd);
    wnew := data;
    switch m.kind
    case OP_RECORD:
      wnew.L := (data.L != odd(m.v));
      if !data.P & data.C = 1 then
        if m.v = 1 then
          wnew.C := 0;
        else
          wnew.C := m.v - 1;
          wnew.P := true;
          set_dispatch(m.word);
        endif;
      else
        wnew.C := sat3(data.C + m.v);
        if !data.P then
          wnew.P := true;
          set_dispatch(m.word);
        elsif SEED = 2 then
          set_dispatch(m.word);
        endif;
      endif;
    case OP_CLASSIFY:
      if data.P then
        wnew.P := false;
        if data.C >= 2 | (data.C = 1 & data.L) then
          wnew.C := (data.L ? 1 : 0);
        else
          wnew.C := 0;
        endif;
      endif;
      owed[m.word] := false;
    case OP_SWEEP:
    endswitch;
  endif;

  -- ------------------------------------------------------------ arbitration
  -- The scanner wins up to SCANLIMIT cycles in a row while a channel waits,
  -- then the two alternate until no channel waits.
  scan_ok := dirty();
  win := 0;
  if scan_ok & !channel_waiting() then
    win := 1;
  elsif !scan_ok & channel_waiting() then
    win := 2;
  elsif scan_ok & channel_waiting() then
    if SEED = 3 then
      win := 1;
    elsif alternate then
      win := (scan_turn ? 1 : 2);
    elsif scan_run < SCANLIMIT then
      win := 1;
    else
      win := 2;
    endif;
  endif;

  if !channel_waiting() then
    scan_run  := 0;
    alternate := false;
  elsif win = 1 then
    if scan_run < SCANLIMIT then scan_run := scan_run + 1; endif;
    if scan_run = SCANLIMIT then alternate := true; endif;
    scan_turn := false;
  elsif win = 2 then
    scan_turn := true;
  endif;

  -- ------------------------------------------------------------ accept and read
  undefine x;
  x.valid := false;
  if win = 1 then
    pw := next_dirty();
    x.valid := true;
    x.kind  := OP_RECORD;
    x.word  := pw;
    x.v     := acc[pw];
    acc[pw] := 0;
    dirty_age[pw] := 0;
    ptr := (pw + 1) % NWORD;
  elsif win = 2 then
    if request[chan_rr].valid then wc := chan_rr; else wc := 1 - chan_rr; endif;
    x.valid := true;
    x.kind  := (wc = 0 ? OP_CLASSIFY : OP_SWEEP);
    x.word  := request[wc].word;
    undefine request[wc];
    request[wc].valid := false;
    chan_wait[wc] := 0;
    chan_rr := 1 - wc;
  endif;
  if x.valid then
    x.rd  := mem[x.word];              -- read and write of one word on one edge: old data
    x.byp := m.valid & m.word = x.word;
    if x.byp then x.bypval := wnew; endif;
  endif;

  -- ------------------------------------------------------------ write
  if m.valid then mem[m.word] := wnew; endif;
  mstage := x;

  -- ------------------------------------------------------------ capture
  if phase = PERIOD-1 then
    for w : word_t do
      if ((chg >> w) & 1) = 1 then
        level[w] := !level[w];
        if SEED = 4 & x.valid & x.kind = OP_RECORD & x.word = w then
          acc[w] := 0;
        else
          acc[w] := sat23(acc[w]);
        endif;
      endif;
    endfor;
  endif;
  phase := (phase + 1) % PERIOD;

  -- ------------------------------------------------------------ channels
  for c : chan_t do
    if request[c].valid then
      assert chan_wait[c] < CHANBOUND "channel request starved";
      chan_wait[c] := chan_wait[c] + 1;
    endif;
  endfor;
  for w : word_t do
    if acc[w] != 0 then
      assert dirty_age[w] < DIRTYBOUND "dirty word starved";
      dirty_age[w] := dirty_age[w] + 1;
    endif;
  endfor;

  -- dispatch takes the lowest set bit for channel 0
  if !request[0].valid & exists w : word_t do dbit[w] endexists then
    for w : word_t do
      if dbit[w] & !request[0].valid then
        dbit[w] := false;
        request[0].valid := true;
        request[0].word  := w;
      endif;
    endfor;
  endif;

  if sweep & !request[1].valid then
    request[1].valid := true;
    request[1].word  := sw;
  endif;
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

-- Once a word has nothing captured and no RECORD in its modify cycle, the
-- stored level equals the sampler's.
invariant "no change lost"
  forall w : word_t do
    (acc[w] = 0 & !(mstage.valid & mstage.kind = OP_RECORD & mstage.word = w)) ->
      mem[w].L = level[w]
  endforall;

-- P and the outstanding dispatch agree once the modify stage is done with
-- the word.
invariant "pending matches dispatch"
  forall w : word_t do
    !(mstage.valid & mstage.word = w) -> (mem[w].P = owed[w])
  endforall;
