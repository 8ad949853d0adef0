-- ============================================================================
-- pcr_protocol.m : write, fetch, free, spill and refill messages
-- ============================================================================

-- Cut down to run within five minutes. Only two records of the three patch IDs
-- are modelled in full, and records of other patches fill and free the rest of
-- the ring so that it can wrap. The table read-modify-write is atomic at the
-- edge that accepts the request or header, and a ring read takes its line when
-- it is issued. The reads of one fetch are issued together and its beats taken
-- together, hull_free reports are taken at once, and the head passes a segment
-- as soon as the rule allows. RRESP errors, configuration and resets are left
-- out. A fetch of a free ID is left out here and run with STRAY_FETCHES 1 and
-- OTHERS 3 by the Makefile.

-- ----------------------------------------------------------------------------
-- Sizes and rule variants
-- ----------------------------------------------------------------------------

const
  PATCHES       : 3;
  LINES         : 8;
  SEG_LINES     : 2;
  SEGS          : 4;
  BANKS         : 4;
  MAX_BEATS     : 2;
  MAX_COUNT     : 2;
  QUEUE         : 2;
  ROB_HALF      : 2;
  RECORDS       : 2;
  WRITER_ERRORS : 1;
  STRAY_FETCHES : 0;
  OTHERS        : 4;

  -- bad rules, each expected to fail
  BAD_FREE_RULE     : false;
  BAD_NO_LAP        : false;
  BAD_SPILL_COUNTER : false;
  BAD_EARLY_BURST   : false;
  BAD_NO_HOLD       : false;

  -- literal readings of the specification that were replaced
  LITERAL_PENDING   : false;
  LITERAL_DROP      : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Patch   : scalarset(PATCHES);
  Writer  : scalarset(2);
  Reader  : scalarset(2);
  Bank    : 0..BANKS-1;
  Seg     : 0..SEGS-1;
  Line    : 0..LINES-1;
  Pointer : 0..2*LINES-1;
  Lap     : 0..1;
  BeatNum : 0..MAX_BEATS;
  BeatIdx : 0..MAX_BEATS-1;
  Beats   : 1..MAX_BEATS;
  Count   : 0..MAX_COUNT;
  RecNum  : 0..RECORDS;
  Slot    : 0..QUEUE-1;
  Depth   : 0..QUEUE;
  Counter : 0..LINES;
  Mode    : enum { RING, SPILL, ZERO };

  -- Beat contents name the record's patch and beat. Dead lines are erased.
  Data : record
    kind  : enum { EMPTY, GOOD, BOGUS, OTHER };
    patch : Patch;
    beat  : BeatIdx;
  end;

  Entry : record
    valid   : boolean;
    pending : boolean;
    spilled : boolean;
    count   : Count;
    beats   : Beats;
    line    : Line;
    seg     : Seg;
  end;

  Hull : record
    active   : boolean;
    bogus    : boolean;
    patch    : Patch;
    beats    : Beats;
    mode     : Mode;
    line     : Line;
    accepted : BeatNum;
    sent     : BeatNum;
    created  : boolean;
    clash    : boolean;
  end;

  Fetch : record
    patch     : Patch;
    stray     : boolean;
    invalid   : boolean;
    freed     : boolean;
    released  : boolean;
    spilled   : boolean;
    pending   : boolean;
    beats     : Beats;
    line      : Line;
    seg       : Seg;
    issued    : BeatNum;
    ar        : boolean;
    received  : BeatNum;
    delivered : BeatNum;
  end;

  FetchQueue : record
    count : Depth;
    entry : array [Slot] of Fetch;
  end;

  ReturnQueue : record
    valid : boolean;
    data  : Data;
  end;

  ReorderHalf : record
    count : 0..ROB_HALF;
    data  : array [0..ROB_HALF-1] of Data;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  ring       : array [Line] of Data;
  spill      : array [Patch] of array [BeatIdx] of Data;
  spill_wait : array [Patch] of boolean;
  table      : array [Patch] of Entry;
  counter    : array [Seg] of Counter;
  tail       : Pointer;
  head_seg   : Seg;
  head_lap   : Lap;
  hull       : array [Writer] of Hull;
  fq         : array [Reader] of FetchQueue;
  rrq        : array [Reader] of array [Bank] of ReturnQueue;
  rob        : array [Reader] of ReorderHalf;
  front      : array [Patch] of boolean;
  refs       : array [Patch] of Count;
  records    : RecNum;
  bogus_left : 0..WRITER_ERRORS;
  stray_left : 0..STRAY_FETCHES;
  other_left : 0..OTHERS;
  other_live : array [Seg] of boolean;

-- ----------------------------------------------------------------------------
-- Ring pointers
-- ----------------------------------------------------------------------------

function HeadLine() : Pointer;
begin
  return head_seg * SEG_LINES + head_lap * LINES;
end;

function Used() : 0..2*LINES;
begin
  if BAD_NO_LAP then
    return (tail % LINES + LINES - HeadLine() % LINES) % LINES;
  end;
  return (tail + 2*LINES - HeadLine()) % (2*LINES);
end;

function TailInHeadSegment() : boolean;
begin
  if BAD_NO_LAP then
    return tail % LINES >= head_seg * SEG_LINES & tail % LINES < (head_seg + 1) * SEG_LINES;
  end;
  return tail >= HeadLine() & tail < HeadLine() + SEG_LINES;
end;

function SegOf(l : Line) : Seg;
begin
  return l / SEG_LINES;
end;

function InLines(l : Line; first : Line; n : BeatNum) : boolean;
begin
  return (l + LINES - first) % LINES < n;
end;

procedure Erase(var d : Data);
begin
  undefine d;
  d.kind := EMPTY;
end;

-- ----------------------------------------------------------------------------
-- Records in progress and fetches
-- ----------------------------------------------------------------------------

function Dropped(w : Writer) : boolean;
begin
  return hull[w].created & hull[w].clash;
end;

function HullInProgress(w : Writer) : boolean;
begin
  if !hull[w].active then
    return false;
  end;
  if hull[w].mode = ZERO | (Dropped(w) & !(LITERAL_DROP & hull[w].mode = RING)) then
    if LITERAL_DROP & hull[w].mode = SPILL then
      return true;
    end;
    return hull[w].accepted < hull[w].beats;
  end;
  if hull[w].mode = RING then
    return hull[w].sent < hull[w].beats;
  end;
  return true;
end;

function Busy(p : Patch) : boolean;
begin
  return spill_wait[p] | exists w : Writer do hull[w].active & hull[w].patch = p & HullInProgress(w) endexists;
end;

function Finished(r : Reader; i : Slot) : boolean;
begin
  if fq[r].entry[i].invalid then
    return true;
  end;
  if fq[r].entry[i].spilled then
    return fq[r].entry[i].received = fq[r].entry[i].beats;
  end;
  return fq[r].entry[i].issued = fq[r].entry[i].beats;
end;

function Unfinished(r : Reader; p : Patch) : boolean;
begin
  return exists i : Slot do
    i < fq[r].count & fq[r].entry[i].patch = p & !Finished(r, i)
  endexists;
end;

function Held(r : Reader; i : Slot) : boolean;
begin
  if BAD_NO_HOLD then
    return false;
  end;
  return fq[r].entry[i].pending & Busy(fq[r].entry[i].patch);
end;

-- first entry whose beats are not all delivered
function NextSlot(r : Reader) : Depth;
var
  n : Depth;
begin
  n := QUEUE;
  for i : Slot do
    if n = QUEUE & i < fq[r].count & fq[r].entry[i].delivered < fq[r].entry[i].beats then
      n := i;
    end;
  end;
  return n;
end;

-- first on-chip entry with a ring read to issue
function IssueSlot(r : Reader) : Depth;
var
  n : Depth;
begin
  n := QUEUE;
  for i : Slot do
    if n = QUEUE & i < fq[r].count & !fq[r].entry[i].invalid & !fq[r].entry[i].spilled
       & fq[r].entry[i].issued < fq[r].entry[i].beats then
      n := i;
    end;
  end;
  return n;
end;

-- first spilled entry still receiving R beats (one ARID a reader)
function RSlot(r : Reader) : Depth;
var
  n : Depth;
begin
  n := QUEUE;
  for i : Slot do
    if n = QUEUE & i < fq[r].count & !fq[r].entry[i].invalid & fq[r].entry[i].spilled
       & fq[r].entry[i].received < fq[r].entry[i].beats then
      n := i;
    end;
  end;
  return n;
end;

-- beats held back for accepted, undelivered spilled fetches
function RobReserved(r : Reader) : 0..QUEUE*MAX_BEATS;
var
  n : 0..QUEUE*MAX_BEATS;
begin
  n := 0;
  for i : Slot do
    if i < fq[r].count & !fq[r].entry[i].invalid & fq[r].entry[i].spilled & fq[r].entry[i].ar then
      n := n + fq[r].entry[i].beats - fq[r].entry[i].delivered;
    end;
  end;
  return n;
end;

-- The AXI read of a spilled fetch is taken as issued with its first R beat.
function RBeatDue(r : Reader) : boolean;
begin
  if RSlot(r) = QUEUE then
    return false;
  end;
  return fq[r].entry[RSlot(r)].ar
       | (!Held(r, RSlot(r)) & RobReserved(r) + fq[r].entry[RSlot(r)].beats <= ROB_HALF);
end;

-- ----------------------------------------------------------------------------
-- Ownership checks on writes
-- ----------------------------------------------------------------------------

-- The writer's own patch is left out, because an earlier fetch of that patch
-- would already have failed the hull_free report check.
function LineWanted(l : Line; p : Patch; own : boolean) : boolean;
begin
  return ring[l].kind = OTHER
       | (exists r : Reader do exists i : Slot do
            i < fq[r].count & !fq[r].entry[i].invalid & !fq[r].entry[i].spilled
            & !(own & fq[r].entry[i].patch = p) & fq[r].entry[i].issued < fq[r].entry[i].beats
            & InLines(l, (fq[r].entry[i].line + fq[r].entry[i].issued) % LINES,
                      fq[r].entry[i].beats - fq[r].entry[i].issued)
          endexists endexists)
       | (exists q : Patch do
            !(own & q = p) & table[q].valid & !table[q].spilled
            & InLines(l, table[q].line, table[q].beats)
          endexists);
end;

function SlotWanted(p : Patch; own : boolean) : boolean;
begin
  return (exists r : Reader do exists i : Slot do
            i < fq[r].count & fq[r].entry[i].patch = p & !fq[r].entry[i].invalid
            & !own & fq[r].entry[i].spilled & fq[r].entry[i].received < fq[r].entry[i].beats
          endexists endexists)
       | (!own & table[p].valid & table[p].spilled);
end;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------

procedure ClearFetch(var f : Fetch);
begin
  undefine f;
end;

-- The front end takes every hull_free report at once and checks that the ID is
-- really free.
procedure Report(p : Patch);
begin
  assert front[p] "hull_free report of an ID not in use";
  assert !table[p].valid "hull_free report of a live entry";
  assert refs[p] = 0 "hull_free report before every reference was fetched";
  assert !exists r : Reader do Unfinished(r, p) endexists "hull_free report with a fetch unfinished";
  assert !spill_wait[p] "hull_free report before the write response";
  assert !exists w : Writer do hull[w].active & !hull[w].bogus & hull[w].patch = p & HullInProgress(w) endexists
    "hull_free report while the record is in progress";
  front[p] := false;
end;

procedure DeliverError(r : Reader; i : Slot);
begin
  alias f : fq[r].entry[i] do
    assert f.stray "reader got an error beat for a live record";
    f.delivered := f.delivered + 1;
  end;
end;

procedure Deliver(r : Reader; i : Slot; d : Data);
begin
  alias f : fq[r].entry[i] do
    assert !f.stray "stray fetch not answered with an error beat";
    assert d.kind = GOOD & d.patch = f.patch & d.beat = f.delivered "reader got the wrong data";
    f.delivered := f.delivered + 1;
  end;
end;

procedure ReleaseFree(r : Reader; i : Slot);
begin
  alias f : fq[r].entry[i] do
    f.released := true;

    -- The record is dead once released, so its lines or slot are erased.
    if f.spilled then
      for b : BeatIdx do
        Erase(spill[f.patch][b]);
      end;
    else
      for b : BeatIdx do
        if b < f.beats then
          Erase(ring[(f.line + b) % LINES]);
        end;
      end;
    end;

    if !f.spilled | BAD_SPILL_COUNTER then
      assert counter[f.seg] > 0 "segment counter below zero";
      counter[f.seg] := counter[f.seg] - 1;
    end;
    Report(f.patch);
  end;
end;

procedure WriteLine(w : Writer);
var
  l : Line;
begin
  alias h : hull[w] do
    l := (h.line + h.sent) % LINES;
    assert !LineWanted(l, h.patch, !h.bogus) "ring line written while a fetch will read it";
    if h.bogus then
      ring[l].kind := BOGUS;
    else
      ring[l].kind := GOOD;
    end;
    ring[l].patch := h.patch;
    ring[l].beat  := h.sent;
    h.sent := h.sent + 1;
  end;
end;

-- A spilled record's beats are sent on W as they are accepted.
procedure WriteSlot(w : Writer);
begin
  alias h : hull[w] do
    assert !SlotWanted(h.patch, !h.bogus) "spill slot written while a fetch will read it";
    if h.bogus then
      spill[h.patch][h.sent].kind := BOGUS;
    else
      spill[h.patch][h.sent].kind := GOOD;
    end;
    spill[h.patch][h.sent].patch := h.patch;
    spill[h.patch][h.sent].beat  := h.sent;
    h.sent := h.sent + 1;
    if h.sent = h.beats then
      assert !spill_wait[h.patch] "second write burst to one slot";
      spill_wait[h.patch] := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Finished records and fetches leave their queues at once
-- ----------------------------------------------------------------------------

function RecordDone(w : Writer) : boolean;
begin
  return hull[w].active & hull[w].created & hull[w].accepted = hull[w].beats
    & (hull[w].sent = hull[w].beats
       | hull[w].mode = ZERO
       | (hull[w].clash & !LITERAL_DROP));
end;

procedure Settle();
begin
  while counter[head_seg] = 0 & !TailInHeadSegment() do
    for l : Line do
      if SegOf(l) = head_seg then
        Erase(ring[l]);
      end;
    end;
    if head_seg = SEGS - 1 then
      head_seg := 0;
      head_lap := 1 - head_lap;
    else
      head_seg := head_seg + 1;
    end;
  end;

  for w : Writer do
    if RecordDone(w) then
      if hull[w].mode = ZERO & !hull[w].clash then
        Report(hull[w].patch);
      end;
      undefine hull[w];
      hull[w].active := false;
    end;
  end;

  for r : Reader do
    while fq[r].count > 0
          & fq[r].entry[0].delivered = fq[r].entry[0].beats
          & (!fq[r].entry[0].freed | fq[r].entry[0].released) do
      for j := 0 to QUEUE - 2 do
        if j + 1 < fq[r].count then
          fq[r].entry[j] := fq[r].entry[j + 1];
        end;
      end;
      ClearFetch(fq[r].entry[fq[r].count - 1]);
      fq[r].count := fq[r].count - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Front end and hull ports
-- ----------------------------------------------------------------------------

ruleset w : Writer; p : Patch; c : Count; n : Beats do
  rule "header"
    !hull[w].active & records < RECORDS
    & (!front[p] | (bogus_left > 0 & table[p].valid))
  ==>
  var
    bogus : boolean;
  begin
    bogus := front[p];
    if bogus then
      bogus_left := bogus_left - 1;
    else
      assert !table[p].valid "patch ID live twice";
    end;

    alias h : hull[w] do
      h.active   := true;
      h.bogus    := bogus;
      h.patch    := p;
      h.beats    := n;
      h.accepted := 1;
      h.sent     := 0;
      undefine h.line;

      -- allocate
      if c = 0 then
        h.mode := ZERO;
      elsif n <= LINES - Used() then
        h.mode := RING;
        h.line := tail % LINES;
        counter[SegOf(tail % LINES)] := counter[SegOf(tail % LINES)] + 1;
        tail := (tail + n) % (2*LINES);
      else
        h.mode := SPILL;
      end;

      -- create
      h.clash := table[p].valid;
      h.created := h.mode != SPILL & !h.clash;
      if !h.clash & c > 0 then
        table[p].valid   := true;
        table[p].pending := !LITERAL_PENDING | n > 1;
        table[p].spilled := h.mode = SPILL;
        table[p].count   := c;
        table[p].beats   := n;
        if h.mode = RING then
          table[p].line := h.line;
          table[p].seg  := SegOf(h.line);
        else
          table[p].line := 0;
          table[p].seg  := 0;
        end;
      end;
    end;

    if hull[w].mode = SPILL & BAD_EARLY_BURST then
      WriteSlot(w);
    end;

    -- tile lists
    if !bogus then
      front[p] := true;
      refs[p] := c;
    end;
    records := records + 1;
    Settle();
  end;
end;

ruleset w : Writer do
  -- A ring beat that finds the earlier beats written goes to its bank at once.
  rule "beat accepted"
    hull[w].active & hull[w].accepted < hull[w].beats
    & (hull[w].mode != SPILL | hull[w].created | BAD_EARLY_BURST)
  ==>
  begin
    alias h : hull[w] do
      h.accepted := h.accepted + 1;
      if h.mode = RING & h.sent + 1 = h.accepted & (!Dropped(w) | LITERAL_DROP) then
        WriteLine(w);
      elsif h.mode = SPILL & (!Dropped(w) | BAD_EARLY_BURST) then
        WriteSlot(w);
      end;
    end;
    Settle();
  end;

  rule "ring beat written"
    hull[w].active & hull[w].mode = RING & hull[w].sent < hull[w].accepted
    & (!Dropped(w) | LITERAL_DROP)
  ==>
  begin
    WriteLine(w);
    Settle();
  end;

  rule "create result"
    hull[w].active & !hull[w].created
  ==>
  begin
    alias h : hull[w] do
      h.created := true;
      if h.mode = SPILL & !h.clash & !BAD_EARLY_BURST then
        WriteSlot(w);
      end;
      if h.clash then
        assert h.bogus "create of a fresh ID found the entry live";
        if h.mode = RING then
          counter[SegOf(h.line)] := counter[SegOf(h.line)] - 1;
        end;
      end;
    end;
    Settle();
  end;
end;

ruleset p : Patch do
  rule "write response"
    spill_wait[p]
  ==>
  begin
    spill_wait[p] := false;
    Settle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Head pointer
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Other traffic
-- ----------------------------------------------------------------------------

-- Records of patches outside the model fill the rest of the tail's segment and
-- free it later. They let the ring wrap with few modelled records.
rule "other record"
  other_left > 0 & !other_live[SegOf(tail % LINES)]
  & SEG_LINES - tail % SEG_LINES <= LINES - Used()
==>
var
  s : Seg;
begin
  s := SegOf(tail % LINES);
  for l : Line do
    if SegOf(l) = s & l >= tail % LINES then
      assert ring[l].kind != OTHER "other record written over a live line";
      assert !exists r : Reader do exists i : Slot do
          i < fq[r].count & !fq[r].entry[i].invalid & !fq[r].entry[i].spilled
          & fq[r].entry[i].issued < fq[r].entry[i].beats
          & InLines(l, (fq[r].entry[i].line + fq[r].entry[i].issued) % LINES,
                    fq[r].entry[i].beats - fq[r].entry[i].issued)
        endexists endexists "ring line written while a fetch will read it";
      assert !exists q : Patch do
          table[q].valid & !table[q].spilled & InLines(l, table[q].line, table[q].beats)
        endexists "ring line written while a fetch will read it";
      undefine ring[l];
      ring[l].kind := OTHER;
    end;
  end;
  counter[s] := counter[s] + 1;
  other_live[s] := true;
  tail := (tail + SEG_LINES - tail % SEG_LINES) % (2*LINES);
  other_left := other_left - 1;
  Settle();
end;

ruleset s : Seg do
  rule "other record freed"
    other_live[s]
  ==>
  begin
    for l : Line do
      if SegOf(l) = s & ring[l].kind = OTHER then
        Erase(ring[l]);
      end;
    end;
    counter[s] := counter[s] - 1;
    other_live[s] := false;
    Settle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Tile requests and table results
-- ----------------------------------------------------------------------------

ruleset r : Reader; p : Patch; stray : boolean do
  rule "fetch"
    fq[r].count < QUEUE
    & (stray -> (stray_left > 0 & !front[p]))
    & (!stray -> refs[p] > 0)
  ==>
  begin
    if stray then
      stray_left := stray_left - 1;
    else
      refs[p] := refs[p] - 1;
    end;

    alias f : fq[r].entry[fq[r].count] do
      f.patch     := p;
      f.stray     := stray;
      f.issued    := 0;
      f.ar        := false;
      f.received  := 0;
      f.delivered := 0;
      f.released  := false;

      if !table[p].valid then
        f.invalid   := true;
        f.freed   := false;
        f.spilled := false;
        f.pending := false;
        f.beats   := 1;
      else
        f.invalid   := false;
        f.spilled := table[p].spilled;
        f.pending := table[p].pending;
        f.beats   := table[p].beats;
        f.line    := table[p].line;
        f.seg     := table[p].seg;
        table[p].count := table[p].count - 1;
        f.freed := table[p].count = 0;
        if f.freed then
          undefine table[p];
          table[p].valid := false;
        end;
      end;
    end;
    fq[r].count := fq[r].count + 1;
    Settle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Ring reads, takes, AXI reads and the reorder buffer
-- ----------------------------------------------------------------------------

ruleset r : Reader do
  -- The reads of one fetch are issued together, each into its bank's queue.
  rule "ring reads issued"
    IssueSlot(r) < QUEUE
    & !Held(r, IssueSlot(r))
    & forall b : 0..MAX_BEATS-1 do
        b < fq[r].entry[IssueSlot(r)].beats
        -> !rrq[r][(fq[r].entry[IssueSlot(r)].line + b) % LINES % BANKS].valid
      endforall
  ==>
  var
    l : Line;
  begin
    alias f : fq[r].entry[IssueSlot(r)] do
      for b := 0 to MAX_BEATS - 1 do
        if b < f.beats then
          l := (f.line + b) % LINES;
          rrq[r][l % BANKS].valid := true;
          rrq[r][l % BANKS].data  := ring[l];
        end;
      end;
      f.issued := f.beats;
    end;
    Settle();
  end;

  rule "take"
    NextSlot(r) < QUEUE
    & !fq[r].entry[NextSlot(r)].invalid & !fq[r].entry[NextSlot(r)].spilled
    & fq[r].entry[NextSlot(r)].issued = fq[r].entry[NextSlot(r)].beats
  ==>
  var
    b : Bank;
    i : Slot;
  begin
    i := NextSlot(r);
    while fq[r].entry[i].delivered < fq[r].entry[i].beats do
      b := (fq[r].entry[i].line + fq[r].entry[i].delivered) % LINES % BANKS;
      assert rrq[r][b].valid "take from an empty read-return queue";
      Deliver(r, i, rrq[r][b].data);
      rrq[r][b].valid := false;
      undefine rrq[r][b].data;
    end;
    Settle();
  end;

  rule "error beat"
    NextSlot(r) < QUEUE & fq[r].entry[NextSlot(r)].invalid
  ==>
  begin
    DeliverError(r, NextSlot(r));
    Settle();
  end;

  -- An R beat that is the next beat with the buffer empty must go straight on.
  rule "R beat to reader"
    RBeatDue(r) & RSlot(r) = NextSlot(r) & rob[r].count = 0
    & fq[r].entry[RSlot(r)].delivered = fq[r].entry[RSlot(r)].received
  ==>
  var
    i : Slot;
  begin
    i := RSlot(r);
    alias f : fq[r].entry[i] do
      f.ar := true;
      f.received := f.received + 1;
      Deliver(r, i, spill[f.patch][f.received - 1]);
    end;
    Settle();
  end;

  rule "R beat to buffer"
    RBeatDue(r)
    & !(RSlot(r) = NextSlot(r) & rob[r].count = 0
        & fq[r].entry[RSlot(r)].delivered = fq[r].entry[RSlot(r)].received)
  ==>
  begin
    alias f : fq[r].entry[RSlot(r)] do
      assert rob[r].count < ROB_HALF "R beat with the reorder buffer full";
      rob[r].data[rob[r].count] := spill[f.patch][f.received];
      rob[r].count := rob[r].count + 1;
      f.ar := true;
      f.received := f.received + 1;
    end;
    Settle();
  end;

  rule "buffer read"
    rob[r].count > 0 & NextSlot(r) < QUEUE
    & !fq[r].entry[NextSlot(r)].invalid & fq[r].entry[NextSlot(r)].spilled
    & fq[r].entry[NextSlot(r)].delivered < fq[r].entry[NextSlot(r)].received
  ==>
  begin
    Deliver(r, NextSlot(r), rob[r].data[0]);
    for j := 0 to ROB_HALF - 2 do
      if j + 1 < rob[r].count then
        rob[r].data[j] := rob[r].data[j + 1];
      end;
    end;
    undefine rob[r].data[rob[r].count - 1];
    rob[r].count := rob[r].count - 1;
    Settle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Free release
-- ----------------------------------------------------------------------------

ruleset r : Reader; i : Slot do
  rule "free released"
    i < fq[r].count & fq[r].entry[i].freed & !fq[r].entry[i].released
    & Finished(r, i)
    & (BAD_FREE_RULE
       | !exists o : Reader do o != r & Unfinished(o, fq[r].entry[i].patch) endexists)
  ==>
  begin
    ReleaseFree(r, i);
    Settle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Quiescence
-- ----------------------------------------------------------------------------

function Drained() : boolean;
begin
  return (forall w : Writer do !hull[w].active endforall)
       & (forall r : Reader do fq[r].count = 0 endforall)
       & (forall p : Patch do refs[p] = 0 endforall)
       & (forall p : Patch do !spill_wait[p] & !table[p].valid endforall)
       & (forall s : Seg do !other_live[s] endforall);
end;

rule "idle"
  Drained()
==>
begin
  Settle();
  end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for l : Line do
    Erase(ring[l]);
  end;
  for p : Patch do
    for b : BeatIdx do
      Erase(spill[p][b]);
    end;
    spill_wait[p] := false;
    undefine table[p];
    table[p].valid := false;
    front[p] := false;
    refs[p] := 0;
  end;
  for s : Seg do
    counter[s] := 0;
  end;
  tail     := 0;
  head_seg := 0;
  head_lap := 0;
  for w : Writer do
    undefine hull[w];
    hull[w].active := false;
  end;
  for r : Reader do
    undefine fq[r];
    fq[r].count := 0;
    for b : Bank do
      rrq[r][b].valid := false;
      undefine rrq[r][b].data;
    end;
    undefine rob[r];
    rob[r].count := 0;
  end;
  records    := 0;
  bogus_left := WRITER_ERRORS;
  stray_left := STRAY_FETCHES;
  other_left := OTHERS;
  for s : Seg do
    other_live[s] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "used lines within the ring"
  Used() <= LINES;

invariant "live records fit their segment counters"
  forall s : Seg do
    (exists p : Patch do table[p].valid & !table[p].spilled & table[p].seg = s endexists)
    -> counter[s] > 0
  endforall;
