-- ============================================================================
-- pcr_table_pipeline.m : patch-table read-modify-write, cycle by cycle
-- ============================================================================

-- Cut down to run within five minutes: three creates and four fetches in all.

-- ----------------------------------------------------------------------------
-- Sizes and rule variants
-- ----------------------------------------------------------------------------

const
  MAX_COUNT     : 2;
  CREATES       : 3;
  FETCHES       : 4;

  -- bad rules, each expected to fail
  BAD_PORT_RULE : false;
  BAD_NO_BYPASS : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

-- Patch 0 and 8 share table SRAM 0 at rows 0 and 1, and patch 4 is in SRAM 1
-- of the same bank. Sources 0 and 1 are tile0 and tile1, 2 and 3 hull0 and hull1.

type
  Patch  : enum { P0, P8, P4 };
  Source : 0..3;
  Grant  : 0..4;
  Count  : 0..MAX_COUNT;
  Tag    : 0..1;

  Entry : record
    valid : boolean;
    count : Count;
    tag   : Tag;
  end;

  Request : record
    valid : boolean;
    patch : Patch;
    count : Count;
  end;

  Outcome : record
    failed : boolean;
    freed : boolean;
    entry : Entry;
  end;

  -- operation latched by the SRAM at the last edge
  Read : record
    valid  : boolean;
    source : Source;
    patch  : Patch;
    count  : Count;
    data   : Entry;
    expect : Outcome;
  end;

  -- compare, bypass and decrement register, written back at the next edge
  Result : record
    valid   : boolean;
    patch   : Patch;
    entry   : Entry;
    outcome : Outcome;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  request      : array [Source] of Request;
  latched      : Read;
  result       : Result;
  sram         : array [Patch] of Entry;
  reference    : array [Patch] of Entry;
  freed        : array [Patch] of boolean;
  creates_left : 0..CREATES;
  fetches_left : 0..FETCHES;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function SramOf(p : Patch) : 0..1;
begin
  return p = P4 ? 1 : 0;
end;

function IsCreate(s : Source) : boolean;
begin
  return s >= 2;
end;

procedure ClearEntry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure Apply(s : Source; count : Count; var e : Entry; var o : Outcome);
begin
  undefine o;
  o.freed := false;
  if IsCreate(s) then
    o.failed := e.valid;
    if !e.valid & count > 0 then
      e.valid := true;
      e.count := count;
      e.tag   := s - 2;
    end;
  else
    o.failed := !e.valid;
    if e.valid then
      o.entry := e;
      e.count := e.count - 1;
      if e.count = 0 then
        o.freed := true;
        ClearEntry(e);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sources
-- ----------------------------------------------------------------------------

ruleset s : Source; p : Patch; c : Count do
  rule "request"
    !request[s].valid
    & (IsCreate(s) -> creates_left > 0)
    & (!IsCreate(s) -> (fetches_left > 0 & c = 0))
  ==>
  begin
    request[s].valid := true;
    request[s].patch := p;
    request[s].count := c;
    if IsCreate(s) then
      creates_left := creates_left - 1;
    else
      fetches_left := fetches_left - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Grant 4 sends no operation. The arbiter is otherwise free to pick any source
-- that the port rule allows, which covers every priority order.
ruleset g : Grant do
  rule "edge"
    g = 4
    | (request[g].valid
       & (BAD_PORT_RULE | !(result.valid & SramOf(result.patch) = SramOf(request[g].patch))))
  ==>
  var
    conflict : boolean;
    old      : Entry;
    outcome  : Outcome;
    next     : Result;
  begin
    -- write back
    conflict := g < 4 & result.valid & SramOf(result.patch) = SramOf(request[g].patch);
    if result.valid & !conflict then
      sram[result.patch] := result.entry;
    end;

    -- compare, bypass and decrement
    undefine next;
    next.valid := latched.valid;
    if latched.valid then
      old := latched.data;
      if !BAD_NO_BYPASS & result.valid & result.patch = latched.patch then
        old := result.entry;
      end;
      Apply(latched.source, latched.count, old, outcome);
      next.patch   := latched.patch;
      next.entry   := old;
      next.outcome := outcome;

      assert outcome.failed = latched.expect.failed "error flag differs from the reference";
      assert outcome.freed = latched.expect.freed "freed flag differs from the reference";
      if !IsCreate(latched.source) & !outcome.failed then
        assert outcome.entry.tag = latched.expect.entry.tag "fetch returned another record";
        assert outcome.entry.count = latched.expect.entry.count "fetch saw another count";
      end;
      if outcome.freed then
        assert !freed[latched.patch] "patch freed twice";
        freed[latched.patch] := true;
      end;
    end;
    result := next;

    -- latch the granted operation and step the reference in table order
    undefine latched;
    latched.valid := false;
    if g < 4 then
      latched.valid  := true;
      latched.source := g;
      latched.patch  := request[g].patch;
      latched.count  := request[g].count;
      latched.data   := sram[request[g].patch];
      if IsCreate(g) & !reference[request[g].patch].valid & request[g].count > 0 then
        freed[request[g].patch] := false;
      end;
      Apply(g, request[g].count, reference[request[g].patch], latched.expect);
      undefine request[g];
      request[g].valid := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for s : Source do
    undefine request[s];
    request[s].valid := false;
  end;
  undefine latched;
  latched.valid := false;
  undefine result;
  result.valid := false;
  for p : Patch do
    ClearEntry(sram[p]);
    ClearEntry(reference[p]);
    freed[p] := false;
  end;
  creates_left := CREATES;
  fetches_left := FETCHES;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "table equals the reference when no operation is in flight"
  forall p : Patch do
    (!(latched.valid & latched.patch = p) & !(result.valid & result.patch = p))
    -> (sram[p].valid = reference[p].valid
        & (sram[p].valid -> (sram[p].count = reference[p].count & sram[p].tag = reference[p].tag)))
  endforall;

invariant "every live count was created and not yet fetched away"
  forall p : Patch do
    reference[p].valid -> !freed[p]
  endforall;
