-- ============================================================================
-- rx_bank.m : RX bank pipeline, cycle by cycle
-- ============================================================================

const
  SLOTS  : 2;
  BLOCKS : 3;
  BEATS  : 3;

  -- Finding switches, each true reproduces one counterexample of README.rst
  MAP_SET_WINS      : false;
  NO_IDLE_CYCLE     : false;
  NO_CLASSIFY_STALL : false;
  EARLY_PASS        : false;

type
  Slot     : scalarset(SLOTS);
  BlockId  : 0..BLOCKS-1;
  Beat     : 0..BEATS-1;
  Length   : 1..BEATS;
  Word     : 0..(BEATS-1)/2;
  Rank     : 0..SLOTS-1;
  Frag     : enum { D0, D1, FP };
  Bank     : enum { Even, Odd };
  CtxState : enum { Free, Open, Closing, Rebuild };

  Flags : array [Frag] of boolean;
  Value : array [BlockId] of Flags;

  Context : record
    st      : CtxState;
    id      : BlockId;
    rank    : Rank;
    rcv     : Flags;
    longest : 0..BEATS;
  end;

  Stage : record
    valid : boolean;
    id    : BlockId;
    frag  : Frag;
    beat  : Beat;
    first : boolean;
    last  : boolean;
    fold  : boolean;
    slot  : Slot;
    rdata : Value;
  end;

var
  -- MAC side
  src_busy : boolean;
  src_id   : BlockId;
  src_frag : Frag;
  src_beat : Beat;
  sent     : array [BlockId] of Flags;

  -- tracker
  ctx         : array [Slot] of Context;
  ever_opened : array [BlockId] of boolean;
  in_frag     : boolean;
  cur_fold    : boolean;
  cur_slot    : Slot;

  -- fold register
  hold_valid : boolean;
  hold_id    : BlockId;
  hold_frag  : Frag;

  -- pipeline, written-beat map and banks
  t0      : Stage;
  t1      : Stage;
  written : array [Slot] of array [Beat] of boolean;
  bank    : array [Bank] of array [Slot] of array [Word] of Value;

  -- expected sum of each beat, for the checks
  expect : array [Slot] of array [Beat] of Value;

  -- rebuild reads
  rb_active : boolean;
  rb_slot   : Slot;
  rb_beat   : Beat;


-- ============================================================================
-- Helpers
-- ============================================================================

-- Fragment lengths in beats, chosen for odd and even ends and for long
-- fragments after short ones in a reused slot
function frag_len(b: BlockId; f: Frag): Length;
begin
  switch b
    case 0: if f = D1 then return 1; else return 3; end;
    case 1: return 2;
    else    if f = D0 then return 1; else return 2; end;
  end;
end;

function bank_of(beat: Beat): Bank;
begin
  if beat % 2 = 0 then return Even; else return Odd; end;
end;

function word_of(beat: Beat): Word;
begin
  return beat / 2;
end;

function contribution(b: BlockId; f: Frag): Value;
var v: Value;
begin
  clear v;
  v[b][f] := true;
  return v;
end;

function merge(x: Value; y: Value): Value;
var v: Value;
begin
  for b: BlockId do
    for f: Frag do
      v[b][f] := x[b][f] != y[b][f];
    end;
  end;
  return v;
end;

function junk(): Value;
var v: Value;
begin
  for b: BlockId do
    for f: Frag do v[b][f] := true; end;
  end;
  return v;
end;

function syndromes(s: Slot; beat: Beat): Value;
var v: Value;
begin
  clear v;
  for f: Frag do
    if ctx[s].rcv[f] & frag_len(ctx[s].id, f) > beat then
      v[ctx[s].id][f] := true;
    end;
  end;
  return v;
end;

function free_slot_exists(): boolean;
begin
  return exists s: Slot do ctx[s].st = Free end;
end;

function closing_exists(): boolean;
begin
  return exists s: Slot do ctx[s].st = Closing | ctx[s].st = Rebuild end;
end;

function complete(s: Slot): boolean;
begin
  return ctx[s].rcv[D0] & ctx[s].rcv[D1];
end;

function recoverable(s: Slot): boolean;
begin
  return ctx[s].rcv[FP] & (ctx[s].rcv[D0] != ctx[s].rcv[D1]);
end;

-- Eviction order: solvable now, then P received, then none
function evict_level(s: Slot): 0..2;
var missing: 0..2;
var rows: 0..1;
begin
  missing := 0;
  if !ctx[s].rcv[D0] then missing := missing + 1; end;
  if !ctx[s].rcv[D1] then missing := missing + 1; end;
  rows := 0;
  if ctx[s].rcv[FP] then rows := 1; end;
  if missing <= rows then return 2; end;
  return rows;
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

function quiescent(): boolean;
begin
  return !src_busy & !in_frag & !hold_valid & !rb_active
       & !t0.valid & !t1.valid
       & forall s: Slot do ctx[s].st = Free end;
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

procedure empty_stage(var st: Stage);
begin
  undefine st;
  st.valid := false;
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
  clear sent;

  for s: Slot do
    undefine ctx[s];
    ctx[s].st := Free;
    for b: Beat do written[s][b] := true; end;
  end;
  clear expect;
  clear ever_opened;
  in_frag  := false;
  cur_fold := false;
  undefine cur_slot;

  hold_valid := false;
  undefine hold_id;
  undefine hold_frag;

  empty_stage(t0);
  empty_stage(t1);
  for k: Bank do
    for s: Slot do
      for w: Word do bank[k][s][w] := junk(); end;
    end;
  end;

  rb_active := false;
  undefine rb_slot;
  undefine rb_beat;
end;


-- ============================================================================
-- One core_clk cycle
-- ============================================================================

procedure cycle(go: boolean; sid: BlockId; sfrag: Frag;
                expire: boolean; eslot: Slot; ready: boolean);
var ops       : array [Bank] of 0..3;
var tready    : boolean;
var offered   : boolean;
var next_t0   : Stage;
var next_t1   : Stage;
var wr_do     : boolean;
var wr_bank   : Bank;
var wr_slot   : Slot;
var wr_word   : Word;
var wr_beat   : Beat;
var wr_value  : Value;
var opened    : boolean;
var open_slot : Slot;
var s         : Slot;
var found     : boolean;
var k         : Bank;
var v         : Value;
begin
  ops[Even] := 0;
  ops[Odd]  := 0;
  opened := false;
  wr_do  := false;
  empty_stage(next_t0);
  empty_stage(next_t1);

  -- Handshake, from the registers of this cycle
  tready := !hold_valid & !rb_active
          & !(t0.valid & t0.first & !free_slot_exists() & !NO_CLASSIFY_STALL)
          & !(t0.valid & t0.last & t0.beat % 2 = 0 & !NO_IDLE_CYCLE)
          & !(!in_frag & closing_exists());

  -- Timer expiry closes the block ahead of this cycle's lookup
  if expire then
    ctx[eslot].st := Closing;
  end;

  -- T1: masked read data plus the term, written back at the end of the cycle
  if t1.valid & t1.fold then
    k := bank_of(t1.beat);
    ops[k] := ops[k] + 1;
    if written[t1.slot][t1.beat] then
      v := t1.rdata;
    else
      clear v;
    end;
    v := merge(v, contribution(t1.id, t1.frag));
    if v != merge(expect[t1.slot][t1.beat], contribution(t1.id, t1.frag)) then
      error "fold result differs from the syndromes of its block";
    end;
    expect[t1.slot][t1.beat] := v;
    wr_do    := true;
    wr_bank  := k;
    wr_slot  := t1.slot;
    wr_word  := word_of(t1.beat);
    wr_beat  := t1.beat;
    wr_value := v;
  end;

  -- T0: lookup on a first beat, bank read
  if t0.valid then
    next_t1 := t0;
    if t0.first then
      found := false;
      for o: Slot do
        if ctx[o].st = Open & ctx[o].id = t0.id then found := true; s := o; end;
      end;

      if found then
        cur_fold := true;
        cur_slot := s;
      elsif ever_opened[t0.id] then
        cur_fold := false;
        undefine cur_slot;
      elsif free_slot_exists() then
        found := false;
        for o: Slot do
          if ctx[o].st = Free & !found then found := true; s := o; end;
        end;
        ctx[s].rank := busy_count();
        ctx[s].st   := Open;
        ctx[s].id   := t0.id;
        clear ctx[s].rcv;
        clear expect[s];
        ctx[s].longest := 0;
        ever_opened[t0.id] := true;
        opened    := true;
        open_slot := s;
        cur_fold  := true;
        cur_slot  := s;
      else
        -- No context, so the beat waits in the fold register
        hold_valid := true;
        hold_id    := t0.id;
        hold_frag  := t0.frag;
        cur_fold   := false;
        undefine cur_slot;
        if !closing_exists() then
          found := false;
          for o: Slot do
            if ctx[o].st = Open then
              if !found then
                found := true;
                s := o;
              elsif evict_level(o) > evict_level(s)
                    | (evict_level(o) = evict_level(s) & ctx[o].rank < ctx[s].rank) then
                s := o;
              end;
            end;
          end;
          cover "an eviction passes over an older block with parity that cannot be solved"
            ctx[s].rank != 0 & evict_level(s) = 2
            & exists o: Slot do ctx[o].st = Open & ctx[o].rank < ctx[s].rank & ctx[o].rcv[FP] end;
          cover "an eviction passes over an older block without parity"
            ctx[s].rank != 0 & evict_level(s) = 1;
          ctx[s].st := Closing;
        end;
        empty_stage(next_t1);
      end;

      if cur_fold then
        ctx[cur_slot].rcv[t0.frag] := true;
      end;
    else
      if hold_valid then error "beat accepted behind a held first beat"; end;
    end;

    if next_t1.valid then
      next_t1.fold := cur_fold;
      if cur_fold then
        next_t1.slot := cur_slot;
        k := bank_of(t0.beat);
        ops[k] := ops[k] + 1;
        next_t1.rdata := bank[k][cur_slot][word_of(t0.beat)];
        if ctx[cur_slot].longest <= t0.beat then
          ctx[cur_slot].longest := t0.beat + 1;
        end;
      else
        undefine next_t1.slot;
        undefine next_t1.rdata;
      end;
    end;

    -- A complete block frees its context on the last beat's lookup
    if t0.last & cur_fold then
      if ctx[cur_slot].st = Open & complete(cur_slot) then
        free_context(cur_slot);
      end;
    end;
    if t0.last then
      cur_fold := false;
      undefine cur_slot;
    end;
  end;

  -- Rebuild read, paused while rx_rebuild is not ready
  if rb_active & ready then
    k := bank_of(rb_beat);
    ops[k] := ops[k] + 1;
    if !written[rb_slot][rb_beat] | bank[k][rb_slot][word_of(rb_beat)] != syndromes(rb_slot, rb_beat) then
      error "rebuild reads incomplete syndromes";
    end;
    if rb_beat + 1 < ctx[rb_slot].longest then
      rb_beat := rb_beat + 1;
    else
      free_context(rb_slot);
      rb_active := false;
      undefine rb_slot;
      undefine rb_beat;
    end;
  end;

  if ops[Even] > 1 | ops[Odd] > 1 then
    error "read and write meet on one bank";
  end;

  -- Bank write and map update at the clock edge
  if wr_do then
    bank[wr_bank][wr_slot][wr_word] := wr_value;
    written[wr_slot][wr_beat] := true;
  end;
  if opened then
    for b: Beat do
      if !(MAP_SET_WINS & wr_do & wr_slot = open_slot & wr_beat = b) then
        written[open_slot][b] := false;
      end;
    end;
  end;

  -- Input beat
  offered := src_busy | go;
  if go then
    sent[sid][sfrag] := true;
    src_busy := true;
    src_id   := sid;
    src_frag := sfrag;
    src_beat := 0;
  end;
  if offered & tready then
    next_t0.valid := true;
    next_t0.id    := src_id;
    next_t0.frag  := src_frag;
    next_t0.beat  := src_beat;
    next_t0.first := src_beat = 0;
    next_t0.last  := src_beat + 1 = frag_len(src_id, src_frag);
    undefine next_t0.slot;
    undefine next_t0.rdata;
    in_frag := !next_t0.last;
    if next_t0.last then
      src_busy := false;
      undefine src_id;
      undefine src_frag;
      undefine src_beat;
    else
      src_beat := src_beat + 1;
    end;
  elsif hold_valid & !rb_active & free_slot_exists() & !t0.valid then
    -- The held beat goes back through T0 into the freed context
    next_t0.valid := true;
    next_t0.id    := hold_id;
    next_t0.frag  := hold_frag;
    next_t0.beat  := 0;
    next_t0.first := true;
    next_t0.last  := frag_len(hold_id, hold_frag) = 1;
    undefine next_t0.slot;
    undefine next_t0.rdata;
    hold_valid := false;
    undefine hold_id;
    undefine hold_frag;
  end;

  -- Rebuild pass starts at a boundary, reading from the cycle after the
  -- last fold's write
  if !rb_active
     & !next_t0.valid
     & (!in_frag | hold_valid)
     & (EARLY_PASS | !(next_t1.valid & next_t1.fold))
  then
    found := false;
    for o: Slot do
      if ctx[o].st = Closing & !found then found := true; s := o; end;
    end;
    if found then
      if recoverable(s) then
        ctx[s].st := Rebuild;
        rb_active := true;
        rb_slot   := s;
        rb_beat   := 0;
      else
        free_context(s);
      end;
    end;
  end;

  t0 := next_t0;
  t1 := next_t1;
  if !t1.valid then undefine t1; t1.valid := false; end;

  -- A free slot's words are dead until an open clears its map. They are set
  -- to every term, with a full map, so that a missed clear fails a check and
  -- free slots do not multiply the state count.
  for o: Slot do
    if ctx[o].st = Free & !(t1.valid & t1.fold & t1.slot = o) then
      for w: Word do
        bank[Even][o][w] := junk();
        bank[Odd][o][w]  := junk();
      end;
      for b: Beat do written[o][b] := true; end;
      clear expect[o];
    end;
  end;
end;

ruleset go: boolean; sid: BlockId; sfrag: Frag; expire: boolean; eslot: Slot; ready: boolean do
  rule "core_clk cycle"
    (go -> (!src_busy & !sent[sid][sfrag]))
    & (!go -> (sid = 0 & sfrag = D0))
    & (expire -> ctx[eslot].st = Open)
    & (!ready -> rb_active)
  ==>
  begin
    cycle(go, sid, sfrag, expire, eslot, ready);
  end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "a block owns at most one context"
  forall s: Slot do forall o: Slot do
    (s != o & ctx[s].st != Free & ctx[o].st != Free) -> ctx[s].id != ctx[o].id
  end end;

liveness "the pipeline drains"
  quiescent();

-- Covers
cover "a first beat waits in the fold register"
  hold_valid;

cover "a rebuild pass runs while a first beat waits"
  hold_valid & rb_active;

cover "a freed context can reopen under its last write"
  t1.valid & t1.fold & ctx[t1.slot].st = Free & t0.valid & t0.first;

cover "an idle cycle follows an odd-length fragment"
  t0.valid & t0.last & t0.beat % 2 = 0 & src_busy;

cover "a timer expires inside a fragment of its block"
  in_frag & cur_fold & ctx[cur_slot].st = Closing;

cover "a long fragment follows a short one in a context"
  exists s: Slot do ctx[s].st = Open & ctx[s].longest = 1 end & t0.valid & t0.beat = 2;
