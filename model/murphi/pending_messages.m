-- =============================================================================
-- pending_messages.m : pending table protocol as messages
-- =============================================================================

-- sizes
const
  UNITS      : 3;
  NODES      : 2;
  LANES      : 2;
  DEPTH      : 4;
  CREDITS    : DEPTH - LANES;
  FILLS      : 2;
  FILL_QUEUE : 2;

type
  unit_t    : scalarset(UNITS);
  node_t    : scalarset(NODES);
  entry_t   : scalarset(DEPTH);
  lane_t    : 0 .. LANES - 1;
  slot_t    : 0 .. FILL_QUEUE - 1;
  version_t : 0 .. FILLS;
  credit_t  : 0 .. CREDITS;

  entry_state : enum { Free, Waiting, Issued, Closed };
  read_msg    : enum { NoRead, ReadIssue, ReadData };

  entry_rec : record
    state : entry_state;
    node  : node_t;
    mask  : array [unit_t] of boolean;
    read  : read_msg;
    data  : version_t;
  end;

  lane_rec : record
    valid : boolean;
    unit  : unit_t;
    node  : node_t;
  end;

  skid_rec : record
    valid : boolean;
    node  : node_t;
  end;

  fill_rec : record
    valid   : boolean;
    node    : node_t;
    version : version_t;
  end;

var
  -- units
  outstanding : array [unit_t] of array [node_t] of boolean;
  since       : array [unit_t] of array [node_t] of version_t;

  -- top
  skid        : array [unit_t] of skid_rec;
  credits     : credit_t;
  lanes       : array [lane_t] of lane_rec;

  -- bank
  table       : array [entry_t] of entry_rec;
  creditsBack : credit_t;

  -- fills
  portVersion : array [node_t] of version_t;
  sramVersion : array [node_t] of version_t;
  fills       : array [slot_t] of fill_rec;

-- =============================================================================
-- shared functions
-- =============================================================================

function holders (u : unit_t; n : node_t) : 0 .. UNITS * DEPTH;
var count : 0 .. UNITS * DEPTH;
begin
  count := 0;
  if skid[u].valid & skid[u].node = n then count := count + 1; end;
  for l : lane_t do
    if lanes[l].valid & lanes[l].unit = u & lanes[l].node = n then
      count := count + 1;
    end;
  end;
  for e : entry_t do
    if table[e].state != Free & table[e].node = n & table[e].mask[u] then
      count := count + 1;
    end;
  end;
  return count;
end;

function validEntries () : 0 .. DEPTH;
var count : 0 .. DEPTH;
begin
  count := 0;
  for e : entry_t do
    if table[e].state != Free then count := count + 1; end;
  end;
  return count;
end;

function lanesInFlight () : 0 .. LANES;
var count : 0 .. LANES;
begin
  count := 0;
  for l : lane_t do
    if lanes[l].valid then count := count + 1; end;
  end;
  return count;
end;

function joinable (e : entry_t; n : node_t) : boolean;
begin
  return (table[e].state = Waiting | table[e].state = Issued) & table[e].node = n;
end;

procedure returnCredit ();
begin
  assert "credit overflow" credits + creditsBack < CREDITS;
  creditsBack := creditsBack + 1;
end;

procedure freeEntry (e : entry_t);
begin
  table[e].state := Free;
  table[e].read := NoRead;
  undefine table[e].node;
  undefine table[e].data;
  for u : unit_t do table[e].mask[u] := false; end;
end;

-- =============================================================================
-- reset
-- =============================================================================

startstate "reset"
begin
  for u : unit_t do
    skid[u].valid := false;
    undefine skid[u].node;
    for n : node_t do
      outstanding[u][n] := false;
      undefine since[u][n];
    end;
  end;

  credits := CREDITS;
  creditsBack := 0;
  for l : lane_t do
    lanes[l].valid := false;
    undefine lanes[l].unit;
    undefine lanes[l].node;
  end;

  for e : entry_t do freeEntry(e); end;

  for n : node_t do
    portVersion[n] := 0;
    sramVersion[n] := 0;
  end;
  for s : slot_t do
    fills[s].valid := false;
    undefine fills[s].node;
    undefine fills[s].version;
  end;
end;

-- =============================================================================
-- top side
-- =============================================================================

-- One outstanding request per unit and node is the unit rule, so it is a guard.
ruleset u : unit_t; n : node_t do
  rule "request"
    !outstanding[u][n] & !skid[u].valid
  ==>
  begin
    skid[u].valid := true;
    skid[u].node := n;
    outstanding[u][n] := true;
    since[u][n] := portVersion[n];
  end;
end;

-- The top fills the lowest free lane, so lane numbers carry no extra states.
ruleset u : unit_t do
  rule "lane grant"
    skid[u].valid & credits > 0 &
    exists l : lane_t do !lanes[l].valid endexists
  ==>
  var placed : boolean;
  begin
    placed := false;
    for l : lane_t do
      if !placed & !lanes[l].valid then
        lanes[l].valid := true;
        lanes[l].unit := u;
        lanes[l].node := skid[u].node;
        placed := true;
      end;
    end;
    credits := credits - 1;
    skid[u].valid := false;
    undefine skid[u].node;
  end;
end;

rule "credit return"
  creditsBack > 0
==>
begin
  assert "credits above reset value" credits + creditsBack <= CREDITS;
  credits := credits + creditsBack;
  creditsBack := 0;
end;

-- =============================================================================
-- compare, join and allocate
-- =============================================================================

-- A fill reaches the SRAM in fewer edges than a request reaches the compare
-- stage. The guard keeps that order: no lane compares before every fill
-- accepted ahead of its request has been written.
rule "compare"
  (exists l : lane_t do lanes[l].valid endexists) &
  (forall l : lane_t do
     !lanes[l].valid |
     since[lanes[l].unit][lanes[l].node] <= sramVersion[lanes[l].node]
   endforall)
==>
var matches : 0 .. DEPTH;
var placed  : boolean;
var u       : unit_t;
var n       : node_t;
begin
  for l : lane_t do
    if lanes[l].valid then
      u := lanes[l].unit;
      n := lanes[l].node;
      assert "lane without a request" outstanding[u][n];

      matches := 0;
      for e : entry_t do
        if joinable(e, n) then matches := matches + 1; end;
      end;
      assert "two joinable entries for one node" matches <= 1;

      -- join, or share an entry made by a lower lane
      if matches = 1 then
        for e : entry_t do
          if joinable(e, n) then
            assert "unit joined twice" !table[e].mask[u];
            table[e].mask[u] := true;
          end;
        end;
        returnCredit();

      -- allocate
      else
        placed := false;
        for e : entry_t do
          if !placed & table[e].state = Free then
            table[e].state := Waiting;
            table[e].node := n;
            table[e].mask[u] := true;
            table[e].read := NoRead;
            placed := true;
          end;
        end;
        assert "no free entry" placed;
      end;

      lanes[l].valid := false;
      undefine lanes[l].unit;
      undefine lanes[l].node;
    end;
  end;
end;

-- =============================================================================
-- read, data and broadcast
-- =============================================================================

ruleset e : entry_t do
  rule "read issue"
    table[e].state = Waiting
  ==>
  begin
    assert "read already in flight" table[e].read = NoRead;
    table[e].state := Issued;
    table[e].read := ReadIssue;
  end;

  rule "sram read"
    table[e].read = ReadIssue
  ==>
  begin
    assert "read for an entry not issued"
      table[e].state = Issued | table[e].state = Closed;
    table[e].read := ReadData;
    table[e].data := sramVersion[table[e].node];
  end;

  rule "broadcast"
    table[e].read = ReadData
  ==>
  var n     : node_t;
  var empty : boolean;
  begin
    assert "read data for an entry not issued"
      table[e].state = Issued | table[e].state = Closed;
    n := table[e].node;
    empty := true;
    for u : unit_t do
      if table[e].mask[u] then
        empty := false;
        assert "broadcast to a unit with no request" outstanding[u][n];
        assert "broadcast older than the request" table[e].data >= since[u][n];
        outstanding[u][n] := false;
        undefine since[u][n];
      end;
    end;
    assert "broadcast with an empty mask" !empty;
    freeEntry(e);
    returnCredit();
  end;
end;

-- =============================================================================
-- fills
-- =============================================================================

ruleset n : node_t do
  rule "fill accept"
    portVersion[n] < FILLS & !fills[FILL_QUEUE - 1].valid
  ==>
  var placed : boolean;
  begin
    portVersion[n] := portVersion[n] + 1;
    placed := false;
    for s : slot_t do
      if !placed & !fills[s].valid then
        fills[s].valid := true;
        fills[s].node := n;
        fills[s].version := portVersion[n];
        placed := true;
      end;
    end;
  end;
end;

rule "fill write"
  fills[0].valid
==>
var n : node_t;
begin
  n := fills[0].node;
  assert "fill written out of port order" fills[0].version = sramVersion[n] + 1;
  sramVersion[n] := fills[0].version;

  -- close issued entries
  for e : entry_t do
    if table[e].state = Issued & table[e].node = n then
      table[e].state := Closed;
    end;
  end;

  for s : slot_t do
    if s < FILL_QUEUE - 1 then
      fills[s] := fills[s + 1];
    end;
  end;
  fills[FILL_QUEUE - 1].valid := false;
  undefine fills[FILL_QUEUE - 1].node;
  undefine fills[FILL_QUEUE - 1].version;
end;

-- =============================================================================
-- properties
-- =============================================================================

invariant "one holder per outstanding request"
  forall u : unit_t do forall n : node_t do
    holders(u, n) = (outstanding[u][n] ? 1 : 0)
  endforall endforall;

invariant "credits conserved"
  credits + creditsBack + lanesInFlight() + validEntries() = CREDITS;

invariant "table bound"
  validEntries() <= DEPTH - LANES;

invariant "one joinable entry per node"
  forall n : node_t do
    forall e : entry_t do forall f : entry_t do
      e = f | !joinable(e, n) | !joinable(f, n)
    endforall endforall
  endforall;

invariant "sram never ahead of the port"
  forall n : node_t do sramVersion[n] <= portVersion[n] endforall;

liveness "every request answered"
  forall u : unit_t do forall n : node_t do
    !outstanding[u][n]
  endforall endforall;
