-- ============================================================================
-- rx_tracker.m : RX tracker message model, two contexts
-- ============================================================================

const
  SLOTS       : 2;
  BLOCKS      : 3;
  WINDOW      : 2;
  FIFO_DEPTH  : 2;
  RESETS      : 0;
  DUPLICATES  : 1;
  CHECK_DRAIN : true;

  -- Finding switches, each true reproduces one counterexample of README.rst
  HOLD_IGNORES_PASS : false;
  STRICT_BOUNDARY   : false;
  EARLY_CLEAR       : false;
  DMA_KEEPS_CUT     : false;

type
  Slot    : scalarset(SLOTS);
  BlockId : 0..BLOCKS-1;
  Rank    : 0..SLOTS-1;
  Count   : 1..2;
  Beat    : 0..1;
  Frag    : enum { D0, D1, FP, FQ };

  CtxState : enum { Free, Open, Closing, Decoding };
  InState  : enum { InIdle, InFold, InSkip, InHold, InDrop };
  DecState : enum { DecIdle, DecRead };

  Received : array [Frag] of boolean;
  Word     : array [BlockId] of Received;

  Context : record
    st   : CtxState;
    id   : BlockId;
    k    : Count;
    rank : Rank;
    rcv  : Received;
  end;

  FoldMsg : record
    slot    : Slot;
    id      : BlockId;
    frag    : Frag;
    beat    : Beat;
    opens   : boolean;
    release : boolean;
  end;

var
  -- MAC side
  src_busy    : boolean;
  src_id      : BlockId;
  src_frag    : Frag;
  src_beat    : Beat;
  sent        : array [BlockId] of Received;
  coded       : array [BlockId] of 0..2;
  dups_left   : 0..DUPLICATES;
  resets_left : 0..RESETS;

  -- tracker
  ctx     : array [Slot] of Context;
  in_st   : InState;
  in_slot : Slot;
  in_id   : BlockId;
  in_frag : Frag;
  top     : BlockId;
  closed  : array [BlockId] of boolean;

  -- fold pipeline and syndrome array
  fifo      : array [0..FIFO_DEPTH-1] of FoldMsg;
  fifo_n    : 0..FIFO_DEPTH;
  syn_owner : array [Slot] of BlockId;
  syn       : array [Slot] of array [Beat] of Word;

  -- solver and rebuild reads
  dec_st   : DecState;
  dec_done : boolean;
  dec_slot : Slot;
  dec_id   : BlockId;
  dec_rcv  : Received;
  dec_miss : Received;
  dec_x    : Frag;
  dec_beat : Beat;

  -- DMA side of rx_rebuild
  dma_mid   : boolean;
  dma_id    : BlockId;
  dma_x     : Frag;

  -- blocks closed since the last reset, for the reopen check
  ever_closed : array [BlockId] of boolean;


-- ============================================================================
-- Helpers
-- ============================================================================

function is_parity(f: Frag): boolean;
begin
  return f = FP | f = FQ;
end;

-- The last block is short (k 1, h 1) to keep the state count down
function block_k(b: BlockId): Count;
begin
  if b = BLOCKS - 1 then return 1; else return 2; end;
end;

-- Block 0 keeps h 2 when it is coded short
function block_rows(b: BlockId): Count;
begin
  return block_k(b);
end;

function missing_count(c: Context): 0..2;
var n: 0..2;
begin
  n := 0;
  if !c.rcv[D0] then n := n + 1; end;
  if c.k = 2 & !c.rcv[D1] then n := n + 1; end;
  return n;
end;

function row_count(c: Context): 0..2;
var n: 0..2;
begin
  n := 0;
  if c.rcv[FP] then n := n + 1; end;
  if c.rcv[FQ] then n := n + 1; end;
  return n;
end;

-- Eviction order: solvable now, then all parity rows, then any, then none.
-- Level 2 is never reached here, because a block of k 2 or less with all
-- its rows can always be solved.
function evict_level(c: Context): 0..3;
begin
  if missing_count(c) <= row_count(c) then return 3; end;
  if c.rcv[FP] & (c.rcv[FQ] | block_rows(c.id) = 1) then return 2; end;
  if c.rcv[FP] | c.rcv[FQ] then return 1; end;
  return 0;
end;

function complete(c: Context): boolean;
begin
  return c.rcv[D0] & (c.k = 1 | c.rcv[D1]);
end;

function busy_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if ctx[s].st != Free then n := n + 1; end;
  end;
  return n;
end;

function rebuild_pending(): boolean;
begin
  return exists s: Slot do ctx[s].st = Closing | ctx[s].st = Decoding end;
end;

function quiescent(): boolean;
begin
  return !src_busy
       & (in_st = InIdle | in_st = InDrop)
       & fifo_n = 0
       & dec_st = DecIdle & !dec_done
       & !dma_mid
       & forall s: Slot do ctx[s].st = Free end;
end;

procedure dma_takes(id: BlockId; x: Frag; b: Beat);
begin
  if dma_mid then
    if b != 1 | id != dma_id | x != dma_x then
      error "rx_rebuild beat does not continue its fragment";
    end;
    dma_mid := false;
    undefine dma_id;
    undefine dma_x;
  else
    if b != 0 then error "rx_rebuild fragment without its first beat"; end;
    dma_mid := true;
    dma_id  := id;
    dma_x   := x;
  end;
end;

procedure enqueue(s: Slot; id: BlockId; f: Frag; b: Beat; opens: boolean; release: boolean);
begin
  assert fifo_n < FIFO_DEPTH "fold pipeline overflow";
  fifo[fifo_n].slot    := s;
  fifo[fifo_n].id      := id;
  fifo[fifo_n].frag    := f;
  fifo[fifo_n].beat    := b;
  fifo[fifo_n].opens   := opens;
  fifo[fifo_n].release := release;
  fifo_n := fifo_n + 1;
end;

procedure free_context(s: Slot);
begin
  for o: Slot do
    if ctx[o].st != Free & ctx[o].rank > ctx[s].rank then
      ctx[o].rank := ctx[o].rank - 1;
    end;
  end;
  undefine ctx[s];
  ctx[s].st := Free;
end;

procedure close_context(s: Slot);
begin
  ever_closed[ctx[s].id] := true;
  if ctx[s].id + WINDOW > top then closed[ctx[s].id] := true; end;
  ctx[s].st := Closing;
end;

procedure move_top(id: BlockId);
begin
  top := id;
  for b: BlockId do
    if b + WINDOW <= top then closed[b] := false; end;
  end;
end;

procedure open_context(s: Slot; id: BlockId; f: Frag);
begin
  assert !ever_closed[id] "block reopened after it closed";
  ctx[s].rank := busy_count();
  ctx[s].st   := Open;
  ctx[s].id   := id;
  for g: Frag do ctx[s].rcv[g] := false; end;
  ctx[s].rcv[f] := true;
  if is_parity(f) then ctx[s].k := coded[id]; else ctx[s].k := block_k(id); end;

  -- The map clear normally travels with the first fold
  if EARLY_CLEAR then
    syn_owner[s] := id;
    clear syn[s];
  end;
  enqueue(s, id, f, 0, true, false);

  in_st   := InFold;
  in_slot := s;
  undefine in_id;
  undefine in_frag;
end;


-- ============================================================================
-- Classification on the first beat
-- ============================================================================

procedure classify(id: BlockId; f: Frag);
var found: boolean;
var s: Slot;
var victim: Slot;
begin
  found := false;
  for o: Slot do
    if ctx[o].st = Open & ctx[o].id = id then found := true; s := o; end;
  end;

  -- open or duplicate
  if found then
    if ctx[s].rcv[f] then
      in_st := InSkip;
    else
      ctx[s].rcv[f] := true;
      if is_parity(f) & coded[id] < ctx[s].k then ctx[s].k := coded[id]; end;
      enqueue(s, id, f, 0, false, false);
      in_st   := InFold;
      in_slot := s;
    end;
    return;
  end;

  -- late
  if isundefined(top) then top := id; end;
  if id <= top & (id + WINDOW <= top | closed[id]) then
    in_st := InSkip;
    return;
  end;

  -- new
  if id > top then move_top(id); end;
  found := false;
  for o: Slot do
    if ctx[o].st = Free then found := true; s := o; end;
  end;
  if found then
    open_context(s, id, f);
    return;
  end;

  -- No free context, so the beat is held and an open block evicted unless
  -- a closing one will free its context first. The victim is the oldest
  -- block that misses no more data fragments than it holds parity rows,
  -- else the oldest with all its parity rows, else the oldest with one,
  -- else the oldest.
  in_st   := InHold;
  in_id   := id;
  in_frag := f;
  if !rebuild_pending() then
    found := false;
    for o: Slot do
      if ctx[o].st = Open then
        if !found then
          found  := true;
          victim := o;
        elsif evict_level(ctx[o]) > evict_level(ctx[victim])
              | (evict_level(ctx[o]) = evict_level(ctx[victim]) & ctx[o].rank < ctx[victim].rank) then
          victim := o;
        end;
      end;
    end;
    cover "an eviction passes over an older block with parity that cannot be solved"
      ctx[victim].rank != 0 & evict_level(ctx[victim]) = 3
      & exists o: Slot do
          ctx[o].st = Open & ctx[o].rank < ctx[victim].rank & (ctx[o].rcv[FP] | ctx[o].rcv[FQ])
        end;
    cover "an eviction passes over an older block without parity"
      ctx[victim].rank != 0 & evict_level(ctx[victim]) = 1;
    close_context(victim);
  end;
end;


-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  src_busy := false;
  undefine src_id;
  undefine src_frag;
  undefine src_beat;
  for b: BlockId do
    coded[b] := 0;
    for f: Frag do sent[b][f] := false; end;
  end;
  dups_left   := DUPLICATES;
  resets_left := RESETS;

  for s: Slot do
    undefine ctx[s];
    ctx[s].st := Free;
  end;
  in_st := InIdle;
  undefine in_slot;
  undefine in_id;
  undefine in_frag;
  undefine top;
  for b: BlockId do
    closed[b] := false;
    ever_closed[b] := false;
  end;

  undefine fifo;
  fifo_n := 0;
  undefine syn_owner;
  clear syn;

  dec_st := DecIdle;
  dec_done := false;
  undefine dec_slot;
  undefine dec_id;
  undefine dec_rcv;
  undefine dec_miss;
  undefine dec_x;
  undefine dec_beat;

  dma_mid := false;
  undefine dma_id;
  undefine dma_x;
end;


-- ============================================================================
-- MAC: fragments in any order, losses, one duplicate, block 0 may be
-- coded short, the last block has D0 and P only
-- ============================================================================

ruleset b: BlockId; f: Frag; c: Count do
  rule "mac sends fragment"
    !src_busy
    & (coded[b] = 0 | coded[b] = c)
    & (c = block_k(b) | b = 0)
    & (f != D1 | c = 2)
    & (f != FQ | block_k(b) = 2)
    & (!sent[b][f] | dups_left > 0)
  ==>
  begin
    if sent[b][f] then dups_left := dups_left - 1; end;
    sent[b][f] := true;
    coded[b]   := c;
    src_busy   := true;
    src_id     := b;
    src_frag   := f;
    src_beat   := 0;
  end;
end;


-- ============================================================================
-- Tracker: accepted beats
-- ============================================================================

rule "rx_in beat accepted"
  src_busy
  & in_st != InHold
  & fifo_n < FIFO_DEPTH
  & !(exists s: Slot do ctx[s].st = Decoding end)
  & (src_beat = 1 | in_st = InDrop | !rebuild_pending())
==>
begin
  -- After a reset only a beat flagged first, which every first beat is,
  -- ends the drop
  if in_st = InDrop & src_beat = 1 then

  elsif src_beat = 0 then
    assert in_st = InIdle | in_st = InDrop "first beat inside a fragment";
    in_st := InIdle;
    classify(src_id, src_frag);

  else
    if in_st = InFold then
      if ctx[in_slot].st = Open & complete(ctx[in_slot]) then
        close_context(in_slot);
        enqueue(in_slot, ctx[in_slot].id, src_frag, 1, false, true);
        free_context(in_slot);
      else
        enqueue(in_slot, ctx[in_slot].id, src_frag, 1, false, false);
      end;
    else
      assert in_st = InSkip "last beat without a first beat";
    end;
    in_st := InIdle;
    undefine in_slot;
  end;

  if src_beat = 1 then
    src_busy := false;
    undefine src_id;
    undefine src_frag;
    undefine src_beat;
  else
    src_beat := 1;
  end;
end;

ruleset s: Slot do
  rule "held beat folded into a freed context"
    in_st = InHold & ctx[s].st = Free & fifo_n < FIFO_DEPTH
    & (HOLD_IGNORES_PASS | dec_st = DecIdle)
  ==>
  begin
    open_context(s, in_id, in_frag);
  end;

  rule "timer expires"
    ctx[s].st = Open
  ==>
  begin
    close_context(s);
  end;
end;


-- ============================================================================
-- Syndrome array: folds in pipeline order
-- ============================================================================

rule "fold written"
  fifo_n > 0
==>
var m: FoldMsg;
begin
  m := fifo[0];
  for i := 0 to FIFO_DEPTH - 2 do fifo[i] := fifo[i + 1]; end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_n := fifo_n - 1;

  if m.opens & !EARLY_CLEAR then
    if !isundefined(syn_owner[m.slot]) then error "context opened while still owned"; end;
    syn_owner[m.slot] := m.id;
    clear syn[m.slot];
  end;

  if dec_st = DecRead then error "fold meets a rebuild read"; end;
  if isundefined(syn_owner[m.slot]) then error "fold into a free context"; end;
  if syn_owner[m.slot] != m.id then error "fold into another block's context"; end;
  if syn[m.slot][m.beat][m.id][m.frag] then error "fragment folded twice"; end;
  if m.beat = 1 & !syn[m.slot][0][m.id][m.frag] then error "beats folded out of order"; end;
  syn[m.slot][m.beat][m.id][m.frag] := true;

  if m.release then
    undefine syn_owner[m.slot];
    clear syn[m.slot];
  end;
end;


-- ============================================================================
-- Solver and rebuild reads
-- ============================================================================

ruleset s: Slot do
  rule "rebuild pass starts"
    ctx[s].st = Closing
    & dec_st = DecIdle & !dec_done
    & fifo_n = 0
    & (in_st = InIdle | in_st = InDrop | (in_st = InHold & !STRICT_BOUNDARY))
  ==>
  var lost: 0..2;
  var rows: 0..2;
  begin
    ctx[s].st := Decoding;
    dec_slot  := s;
    dec_id    := ctx[s].id;
    dec_rcv   := ctx[s].rcv;

    lost := 0;
    for f: Frag do dec_miss[f] := false; end;
    if !dec_rcv[D0] then dec_miss[D0] := true; lost := lost + 1; end;
    if ctx[s].k = 2 & !dec_rcv[D1] then dec_miss[D1] := true; lost := lost + 1; end;
    rows := 0;
    if dec_rcv[FP] then rows := rows + 1; end;
    if dec_rcv[FQ] then rows := rows + 1; end;

    if lost = 0 | lost > rows then
      dec_done := true;
    else
      -- The sender's coded set, less what arrived, must be what is rebuilt
      assert dec_miss[D1] = (coded[dec_id] = 2 & !dec_rcv[D1]) "rebuild set differs from the coded set";
      dec_st   := DecRead;
      dec_beat := 0;
      if dec_miss[D0] then dec_x := D0; else dec_x := D1; end;
    end;
  end;
end;

rule "rebuild read"
  dec_st = DecRead
==>
begin
  if isundefined(syn_owner[dec_slot]) then error "rebuild reads a free context"; end;
  for b: BlockId do
    for f: Frag do
      if syn[dec_slot][dec_beat][b][f] != (b = dec_id & dec_rcv[f]) then
        error "rebuild reads incomplete syndromes";
      end;
    end;
  end;

  dma_takes(dec_id, dec_x, dec_beat);

  if dec_beat = 0 then
    dec_beat := 1;
  elsif dec_x = D0 & dec_miss[D1] then
    dec_x := D1;
    dec_beat := 0;
  else
    dec_st := DecIdle;
    dec_done := true;
    undefine dec_x;
    undefine dec_beat;
  end;
end;

rule "tracker frees the decoded context"
  dec_done
==>
begin
  if ctx[dec_slot].st != Decoding then error "done for a context that is not decoding"; end;
  free_context(dec_slot);
  undefine syn_owner[dec_slot];
  clear syn[dec_slot];
  dec_done := false;
  undefine dec_slot;
  undefine dec_id;
  undefine dec_rcv;
  undefine dec_miss;
end;


-- ============================================================================
-- Core reset
-- ============================================================================

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for s: Slot do
    undefine ctx[s];
    ctx[s].st := Free;
  end;
  in_st := InDrop;
  undefine in_slot;
  undefine in_id;
  undefine in_frag;
  undefine top;
  for b: BlockId do
    closed[b] := false;
    ever_closed[b] := false;
  end;

  undefine fifo;
  fifo_n := 0;
  undefine syn_owner;
  clear syn;

  dec_st := DecIdle;
  dec_done := false;
  undefine dec_slot;
  undefine dec_id;
  undefine dec_rcv;
  undefine dec_miss;
  undefine dec_x;
  undefine dec_beat;

  -- The DMA was not reset and drops a fragment cut short
  if !DMA_KEEPS_CUT then
    dma_mid := false;
    undefine dma_id;
    undefine dma_x;
  end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

rule "idle"
  quiescent()
==>
begin
end;

invariant "a block owns at most one context"
  forall s: Slot do forall o: Slot do
    (s != o & ctx[s].st != Free & ctx[o].st != Free) -> ctx[s].id != ctx[o].id
  end end;

invariant "context ranks follow open order"
  forall s: Slot do forall o: Slot do
    (s != o & ctx[s].st != Free & ctx[o].st != Free) -> ctx[s].rank != ctx[o].rank
  end end;

invariant "a syndrome owner matches its context"
  forall s: Slot do
    (ctx[s].st != Free & fifo_n = 0 & !isundefined(syn_owner[s])) -> syn_owner[s] = ctx[s].id
  end;

-- The reset run leaves this out, because its backward search alone would
-- take longer than the run's time limit
liveness "every block drains"
  !CHECK_DRAIN | quiescent();

-- Covers, each must be hit in the run that has the feature
cover "a duplicate is skipped"
  DUPLICATES = 0 | (in_st = InSkip & exists s: Slot do ctx[s].st = Open & ctx[s].id = src_id end);

cover "a late fragment is skipped"
  in_st = InSkip & !(exists s: Slot do ctx[s].st = Open & ctx[s].id = src_id end);

cover "a first beat waits in the fold register"
  in_st = InHold;

cover "a parity lowers k"
  exists s: Slot do ctx[s].st = Open & ctx[s].id = 0 & ctx[s].k = 1 end;

cover "two fragments are rebuilt"
  dec_st = DecRead & dec_miss[D0] & dec_miss[D1];

cover "a timer expires inside a fragment of its block"
  in_st = InFold & ctx[in_slot].st = Closing;

cover "a reset drops a fragment tail"
  RESETS = 0 | (in_st = InDrop & src_busy & src_beat = 1);

cover "a first beat ends the drop after a reset"
  RESETS = 0 | (in_st = InDrop & src_busy & src_beat = 0);
