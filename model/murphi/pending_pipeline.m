-- =============================================================================
-- pending_pipeline.m : bank request pipeline, cycle by cycle
-- =============================================================================

-- sizes
const
  UNITS       : 2;
  NODES       : 2;
  LANES       : 2;
  DEPTH       : 4;
  CREDITS     : DEPTH - LANES;
  FILLS       : 2;
  REQ_CHOICES : 9;

type
  unit_t    : 0 .. UNITS - 1;
  node_t    : 0 .. NODES - 1;
  entry_t   : 0 .. DEPTH - 1;
  slot_t    : 0 .. DEPTH;
  lane_t    : 0 .. LANES - 1;
  version_t : 0 .. FILLS;
  credit_t  : 0 .. CREDITS;
  return_t  : 0 .. LANES + 1;

  entry_state : enum { Free, Waiting, Issued, Closed };
  sram_op     : enum { Idle, Read, Write };

  entry_rec : record
    state : entry_state;
    node  : node_t;
    mask  : array [unit_t] of boolean;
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

  sram_in_rec : record
    op      : sram_op;
    entry   : entry_t;
    node    : node_t;
    version : version_t;
  end;

  data_rec : record
    valid : boolean;
    entry : entry_t;
    data  : version_t;
  end;

var
  -- units
  outstanding : array [unit_t] of array [node_t] of boolean;
  since       : array [unit_t] of array [node_t] of version_t;

  -- top, edges 0 to 2
  skid        : array [unit_t] of skid_rec;
  roundRobin  : unit_t;
  credits     : credit_t;
  grantReg    : array [lane_t] of lane_rec;
  topLane     : array [lane_t] of lane_rec;

  -- bank, edges 3 and 4
  bankLane    : array [lane_t] of lane_rec;
  table       : array [entry_t] of entry_rec;
  pick        : array [lane_t] of slot_t;
  laneCredit  : return_t;

  -- bank, edges 5 to 7
  sramIn      : sram_in_rec;
  sramOut     : data_rec;
  syndrome    : data_rec;

  -- fills
  fillPort    : fill_rec;
  fillBank    : fill_rec;
  portVersion : array [node_t] of version_t;
  sramVersion : array [node_t] of version_t;

-- =============================================================================
-- shared functions
-- =============================================================================

-- Request choice c holds one digit per unit, NODES meaning no request.
function choiceOf (c : 0 .. REQ_CHOICES - 1; u : unit_t) : 0 .. NODES;
var rest : 0 .. REQ_CHOICES - 1;
begin
  rest := c;
  for k : unit_t do
    if k < u then rest := rest / (NODES + 1); end;
  end;
  return rest % (NODES + 1);
end;

function fillsAccepted () : 0 .. NODES * FILLS;
var count : 0 .. NODES * FILLS;
begin
  count := 0;
  for n : node_t do count := count + portVersion[n]; end;
  return count;
end;

function joinable (e : entry_t; n : node_t) : boolean;
begin
  return (table[e].state = Waiting | table[e].state = Issued) & table[e].node = n;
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

function lanesInFlight () : 0 .. 3 * LANES;
var count : 0 .. 3 * LANES;
begin
  count := 0;
  for l : lane_t do
    if grantReg[l].valid then count := count + 1; end;
    if topLane[l].valid then count := count + 1; end;
    if bankLane[l].valid then count := count + 1; end;
  end;
  return count;
end;

function holds (lane : lane_rec; u : unit_t; n : node_t) : boolean;
begin
  return lane.valid & lane.unit = u & lane.node = n;
end;

function holders (u : unit_t; n : node_t) : 0 .. 4 * LANES + DEPTH + 1;
var count : 0 .. 4 * LANES + DEPTH + 1;
begin
  count := 0;
  if skid[u].valid & skid[u].node = n then count := count + 1; end;
  for l : lane_t do
    if holds(grantReg[l], u, n) then count := count + 1; end;
    if holds(topLane[l], u, n) then count := count + 1; end;
    if holds(bankLane[l], u, n) then count := count + 1; end;
  end;
  for e : entry_t do
    if table[e].state != Free & table[e].node = n & table[e].mask[u] then
      count := count + 1;
    end;
  end;
  return count;
end;

function inSramPipe (e : entry_t) : 0 .. 3;
var count : 0 .. 3;
begin
  count := 0;
  if sramIn.op = Read & sramIn.entry = e then count := count + 1; end;
  if sramOut.valid & sramOut.entry = e then count := count + 1; end;
  if syndrome.valid & syndrome.entry = e then count := count + 1; end;
  return count;
end;

procedure clearLane (var lane : lane_rec);
begin
  lane.valid := false;
  undefine lane.unit;
  undefine lane.node;
end;

procedure clearData (var stage : data_rec);
begin
  stage.valid := false;
  undefine stage.entry;
  undefine stage.data;
end;

procedure clearFill (var fill : fill_rec);
begin
  fill.valid := false;
  undefine fill.node;
  undefine fill.version;
end;

procedure clearSramIn ();
begin
  sramIn.op := Idle;
  undefine sramIn.entry;
  undefine sramIn.node;
  undefine sramIn.version;
end;

procedure freeEntry (e : entry_t);
begin
  table[e].state := Free;
  undefine table[e].node;
  for u : unit_t do table[e].mask[u] := false; end;
end;

-- =============================================================================
-- reset
-- =============================================================================

startstate "reset"
begin
  assert "REQ_CHOICES must be (NODES + 1) ^ UNITS"
    choiceOf(REQ_CHOICES - 1, UNITS - 1) = NODES;

  for u : unit_t do
    skid[u].valid := false;
    undefine skid[u].node;
    for n : node_t do
      outstanding[u][n] := false;
      undefine since[u][n];
    end;
  end;
  roundRobin := 0;
  credits := CREDITS;
  for l : lane_t do
    clearLane(grantReg[l]);
    clearLane(topLane[l]);
    clearLane(bankLane[l]);
  end;

  for e : entry_t do freeEntry(e); end;
  for l : lane_t do pick[l] := l; end;
  laneCredit := 0;

  clearSramIn();
  clearData(sramOut);
  clearData(syndrome);

  clearFill(fillPort);
  clearFill(fillBank);
  for n : node_t do
    portVersion[n] := 0;
    sramVersion[n] := 0;
  end;
end;

-- =============================================================================
-- clock edge
-- =============================================================================

-- Inputs of the edge are c (requests), f (fill node, NODES for none) and
-- s (entry the read scheduler takes, DEPTH for none). The scheduler may take
-- any waiting entry, so every scheduling order is covered.
ruleset c : 0 .. REQ_CHOICES - 1; f : 0 .. NODES; s : 0 .. DEPTH do
  rule "edge"
    (forall u : unit_t do
       choiceOf(c, u) = NODES |
       (!skid[u].valid & !outstanding[u][choiceOf(c, u)])
     endforall) &
    (f = NODES | fillsAccepted() < FILLS) &
    (fillBank.valid
       ? s = DEPTH
       : (s = DEPTH
            ? !(exists e : entry_t do table[e].state = Waiting endexists)
            : table[s].state = Waiting))
  ==>
  var wasFree   : array [entry_t] of boolean;
  var allocated : array [entry_t] of boolean;
  var returned  : return_t;
  var matches   : 0 .. DEPTH;
  var u         : unit_t;
  var n         : node_t;
  var e         : entry_t;
  var grants    : 0 .. LANES;
  var last      : unit_t;
  var found     : 0 .. LANES;
  var choice    : 0 .. NODES;
  begin
    for x : entry_t do
      wasFree[x] := table[x].state = Free;
      allocated[x] := false;
    end;
    returned := 0;

    -- compare, join, allocate
    for l : lane_t do
      if bankLane[l].valid then
        u := bankLane[l].unit;
        n := bankLane[l].node;
        assert "lane without a request" outstanding[u][n];

        matches := 0;
        for x : entry_t do
          if joinable(x, n) then matches := matches + 1; end;
        end;
        assert "two joinable entries for one node" matches <= 1;

        if matches = 1 then
          for x : entry_t do
            if joinable(x, n) then
              assert "unit joined twice" !table[x].mask[u];
              table[x].mask[u] := true;
            end;
          end;
          returned := returned + 1;
        else
          assert "pick slot empty" pick[l] < DEPTH;
          e := pick[l];
          assert "pick slot not free" table[e].state = Free;
          table[e].state := Waiting;
          table[e].node := n;
          table[e].mask[u] := true;
          allocated[e] := true;
        end;
      end;
    end;

    -- broadcast register, including joins of this edge
    if syndrome.valid then
      e := syndrome.entry;
      assert "broadcast of an idle entry"
        table[e].state = Issued | table[e].state = Closed;
      n := table[e].node;
      for x : unit_t do
        if table[e].mask[x] then
          assert "broadcast to a unit with no request" outstanding[x][n];
          assert "broadcast older than the request" syndrome.data >= since[x][n];
          outstanding[x][n] := false;
          undefine since[x][n];
        end;
      end;
      freeEntry(e);
      returned := returned + 1;
    end;

    -- syndrome and SRAM stages
    syndrome := sramOut;
    if sramIn.op = Read then
      sramOut.valid := true;
      sramOut.entry := sramIn.entry;
      sramOut.data := sramVersion[sramIn.node];
    else
      clearData(sramOut);
    end;
    if sramIn.op = Write then
      assert "fill written out of port order"
        sramIn.version = sramVersion[sramIn.node] + 1;
      sramVersion[sramIn.node] := sramIn.version;
    end;

    -- SRAM input register, fill before read
    if fillBank.valid then
      sramIn.op := Write;
      undefine sramIn.entry;
      sramIn.node := fillBank.node;
      sramIn.version := fillBank.version;
      for x : entry_t do
        if table[x].state = Issued & table[x].node = fillBank.node then
          table[x].state := Closed;
        end;
      end;
    elsif s < DEPTH then
      sramIn.op := Read;
      sramIn.entry := s;
      sramIn.node := table[s].node;
      undefine sramIn.version;
      table[s].state := Issued;
    else
      clearSramIn();
    end;

    -- pick ahead
    -- Entries taken at this edge are left out, so the pick follows the
    -- allocation select. Entries freed at this edge wait one more cycle.
    found := 0;
    for l : lane_t do pick[l] := DEPTH; end;
    for x : entry_t do
      if wasFree[x] & !allocated[x] & found < LANES then
        pick[found] := x;
        found := found + 1;
      end;
    end;

    -- top grant and credits
    grants := 0;
    last := roundRobin;
    for l : lane_t do
      bankLane[l] := topLane[l];
      topLane[l] := grantReg[l];
      clearLane(grantReg[l]);
    end;
    for k : unit_t do
      u := (roundRobin + k) % UNITS;
      if skid[u].valid & grants < LANES & grants < credits then
        grantReg[grants].valid := true;
        grantReg[grants].unit := u;
        grantReg[grants].node := skid[u].node;
        skid[u].valid := false;
        undefine skid[u].node;
        grants := grants + 1;
        last := u;
      end;
    end;
    if grants > 0 then roundRobin := (last + 1) % UNITS; end;
    assert "credits above reset value" credits + laneCredit - grants <= CREDITS;
    credits := credits + laneCredit - grants;
    laneCredit := returned;

    -- request ports
    for x : unit_t do
      choice := choiceOf(c, x);
      if choice < NODES then
        skid[x].valid := true;
        skid[x].node := choice;
        outstanding[x][choice] := true;
        since[x][choice] := portVersion[choice];
      end;
    end;

    -- fill port and fill bus
    fillBank := fillPort;
    if f < NODES then
      portVersion[f] := portVersion[f] + 1;
      fillPort.valid := true;
      fillPort.node := f;
      fillPort.version := portVersion[f];
    else
      clearFill(fillPort);
    end;
  end;
end;

-- =============================================================================
-- properties
-- =============================================================================

invariant "one holder per outstanding request"
  forall u : unit_t do forall n : node_t do
    holders(u, n) = (outstanding[u][n] ? 1 : 0)
  endforall endforall;

invariant "credits conserved"
  credits + laneCredit + lanesInFlight() + validEntries() = CREDITS;

invariant "table bound"
  validEntries() <= DEPTH - LANES;

invariant "pick slots free and distinct"
  forall l : lane_t do
    pick[l] < DEPTH & table[pick[l]].state = Free &
    forall k : lane_t do k = l | pick[k] != pick[l] endforall
  endforall;

invariant "one joinable entry per node"
  forall n : node_t do
    forall e : entry_t do forall x : entry_t do
      e = x | !joinable(e, n) | !joinable(x, n)
    endforall endforall
  endforall;

-- A closed entry is still in the SRAM pipeline, so it carries the old line.
invariant "issued entries in the SRAM pipeline"
  forall e : entry_t do
    inSramPipe(e) = ((table[e].state = Issued | table[e].state = Closed) ? 1 : 0)
  endforall;

invariant "sram never ahead of the port"
  forall n : node_t do sramVersion[n] <= portVersion[n] endforall;

liveness "every request answered"
  forall u : unit_t do forall n : node_t do
    !outstanding[u][n]
  endforall endforall;
