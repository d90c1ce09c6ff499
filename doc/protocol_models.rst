========================================
Ifrane-NMC pending table protocol models
========================================

The pending table of a bank joins node requests, allocates entries, schedules
SRAM reads and answers every request with one broadcast, while fills close
entries whose read was already issued. Two Murphi models of this protocol are
checked exhaustively with Rumur at a reduced size. The protocol itself is
given in the Ifrane-NMC interface and register map, sections 4 and 5.

1 Models
========

The two models are listed in the following table. Both are run by
``make model``, which builds the verifiers in ``$(BUILD)/model`` and fails on
any error, on a missing result and on a run longer than five minutes.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - One transition
   * - ``model/murphi/pending_messages.m``
     - Messages between units, top, table, SRAM and fill port
     - One action (request, lane grant, compare, read issue, SRAM read, broadcast, credit return, fill accept, fill write)
   * - ``model/murphi/pending_pipeline.m``
     - Registers of the top lanes and of one bank
     - One rising edge of ``clk`` with all its inputs

2 Sizes
=======

Each model is reduced to the smallest size at which requests collide on a
node, on a lane and on the table. The credits keep the ratio of the design,
``CREDITS = DEPTH - LANES``, which is 28 = 32 - 4 at full size. The sizes are
given in the following table.

.. list-table::
   :header-rows: 1

   * - Size
     - Design
     - Message model
     - Pipeline model
   * - Units
     - 16
     - 3
     - 2
   * - Nodes (all in one bank)
     - 1,024
     - 2
     - 2
   * - Lanes, picked entries
     - 4
     - 2
     - 2
   * - ``PENDING_DEPTH``
     - 32
     - 4
     - 4
   * - Credits
     - 28
     - 2
     - 2
   * - Fills
     - unbounded
     - 2 per node, 2 in flight
     - 2 in all

3 Message model
===============

The message model has no clock. Units, lanes, entries and node indices are
scalarsets, so symmetric states are stored once. A unit may request a node
only while it has no request of its own outstanding for that node, and the
request stays outstanding until a broadcast with the unit's bit arrives.

The compare action takes every lane that has reached the bank and handles
them in lane order, so a lane that finds an entry made by a lower lane in the
same action shares it and returns a credit. Read issue, SRAM read and
broadcast are separate actions, so a fill can be written at any point between
them. Every action checks that the entry is in a state that expects it, and
an unexpected message is reported as an error (for example read data for an
entry that is not issued, a broadcast to a unit without a request, a fill
that overtakes an older fill of its node, or a credit that would take the top
above its reset value).

The model has one timing rule that the clock would otherwise give. A lane is
compared only after every fill accepted before its request has been written,
because the fill path to the SRAM is shorter than the request path to the
compare stage (section 9).

4 Pipeline model
================

The pipeline model advances every register of one bank and of the top's lane
path at each edge. Its registers are placed at the edges of the request
pipeline as in the following table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register in the model
   * - 0
     - ``skid`` per unit, ``fillPort``
   * - 1
     - ``grantReg`` (round robin, one credit per lane), ``fillBank``
   * - 2
     - ``topLane``, ``sramIn`` loaded with the fill (closing of issued entries)
   * - 3
     - ``bankLane``, SRAM array written with the fill
   * - 4
     - Entry table, ``pick`` slots, ``laneCredit``
   * - 5
     - ``sramIn`` loaded with a read (entry issued)
   * - 6
     - ``sramOut`` (SRAM read)
   * - 7
     - ``syndrome``
   * - 8
     - Broadcast delivered, entry freed, retirement credit in ``laneCredit``

The fill rows are the second column's edges counted from the fill's own
acceptance. The only bypass is the join in the broadcast cycle. A lane that
joins the entry held in ``syndrome`` sets its bit before the broadcast mask is
read at the same edge. A fill in ``fillBank`` takes ``sramIn`` at the next
edge, so no read is issued at that edge. The read scheduler takes any waiting
entry, chosen freely at each edge, so every scheduling order is covered.
Registers that hold nothing are undefined to keep the state count down.

5 Properties
============

The properties of the two models are listed in the following table.
Assertions inside the actions are not repeated here.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
     - Message
     - Pipeline
   * - Every accepted request is held in exactly one place (skid, lane, entry mask)
     - Invariant
     - yes
     - yes
   * - A broadcast goes only to units with a request for its node
     - Assertion
     - yes
     - yes
   * - From every state, every outstanding request can still be answered
     - Liveness
     - yes
     - yes
   * - A broadcast is no older than the last fill accepted before the request
     - Assertion
     - yes
     - yes
   * - Fills of one node are written in port order
     - Assertion
     - yes
     - yes
   * - Top credits, lanes in flight, credits in flight and valid entries sum to the credits
     - Invariant
     - yes
     - yes
   * - Valid entries never exceed ``DEPTH - LANES``
     - Invariant
     - yes
     - yes
   * - At most one joinable entry per node
     - Invariant
     - yes
     - yes
   * - Pick slots always hold free, distinct entries
     - Invariant
     - no
     - yes
   * - Every issued or closed entry is in exactly one SRAM stage, so a closed entry carries the old line
     - Invariant
     - no
     - yes
   * - No state without a successor
     - Deadlock check
     - yes
     - yes

6 Results
=========

Both models pass. The runs of ``make model`` with four threads are given in
the following table. The search itself takes 27 s and 9 s, and the rest of each
run goes to the liveness pass.

.. list-table::
   :header-rows: 1

   * - Model
     - State bits
     - States
     - Rules fired
     - Time
     - Result
   * - ``pending_messages``
     - 132
     - 897,622
     - 3,474,163
     - 75 s
     - No error found
   * - ``pending_pipeline``
     - 152
     - 144,728
     - 410,056
     - 48 s
     - No error found

The pipeline model was also run with three units. It had passed 410,000 states
after 66 s with its queue still growing, which would take it past five
minutes, so it was stopped and the model was left at two units.

7 Broken rules
==============

Each model was run once with a rule broken on purpose, to show that its
checks fail. Two more runs measure the decisions of section 8. The broken
variants are not kept. The runs are summarized in the following table.

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Failed check
     - Trace
   * - Message
     - A fill write leaves issued entries issued
     - Broadcast older than the request
     - 12 actions
   * - Pipeline
     - Credits start at ``DEPTH`` (4) instead of ``DEPTH - LANES``
     - Pick slots free and distinct
     - 14 edges
   * - Pipeline
     - Pick taken from the registered free vector only
     - Pick slots free and distinct
     - 5 edges
   * - Pipeline
     - Three more registers on the fill path (closing at edge 5)
     - Broadcast older than the request
     - 16 edges
   * - Pipeline
     - Two more registers on the fill path (closing at edge 4)
     - none
     - passes (280,660 states)

The message model without closing fails as follows.

1. Unit 1 requests node 1.
2. A fill of node 1 is accepted, and then unit 0 requests node 1.
3. Unit 1 gets a lane and allocates entry 0. Unit 0 gets a lane.
4. Entry 0 issues its read, and the SRAM returns the old line.
5. The fill is written. Entry 0 stays issued.
6. Unit 0's lane joins entry 0.
7. Entry 0 is broadcast with the old line to units 0 and 1. Unit 0 was
   accepted after the fill, so the data check fails.

The pipeline model with credits equal to the depth fails as follows.

1. Edges 1 to 9. Units 0 and 1 share entry 0 for node 0, which is broadcast
   at edge 9. Unit 1 requests node 1 at edge 6 and unit 0 at edge 9.
2. Edge 10. Unit 1's lane allocates entry 1 for node 1, and a fill of node 1
   is accepted. Entry 1 issues at edge 11.
3. Edge 12. The fill takes the SRAM input register and closes entry 1.
4. Edge 13. Unit 0's lane for node 1 finds entry 1 closed and allocates
   entry 0.
5. Edge 14. Unit 1's lane allocates entry 2 while entry 1 is broadcast.
   Entry 1 is freed at this edge and cannot be picked yet, so the pick finds
   only entry 3 and slot 1 is left empty.

With the pick taken from the registered free vector only, units 0 and 1
request node 0 at edge 1, their lanes allocate entry 0 from slot 0 at edge 5,
and the pick for edge 6 takes entry 0 again because it was free before the
edge.

With the fill closing at edge 5 after its acceptance, unit 1's entry for
node 1 reads version 1 of the line. A second fill of node 1 is accepted at
edge 10 and unit 0 requests node 1 at edge 11. Unit 0's lane reaches compare
at the edge at which the fill takes ``sramIn``, still sees the entry issued
and joins it in its broadcast cycle, so unit 0 receives version 1.

8 Decisions
===========

The models fix the following points as given in the table below. Where the
RTL differs from a model, the table says so.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - Pick-ahead
     - The slots for the next edge are the lowest entries that are free before the edge and not allocated at it. Entries freed by a broadcast at the edge are picked one edge later.
   * - Lane to slot
     - Lane ``i`` allocates from slot ``i``. A lane that shares a new entry joins the entry of the lowest lane.
   * - Fill path
     - Port register, bank register after hash and bus, SRAM input register after encoding, array write one edge later. Issued entries of the address are closed when the fill enters the SRAM input register.
   * - Fill priority
     - No read is issued at an edge at which a fill enters the SRAM input register, whatever its address.
   * - Same-edge close and join
     - A lane compared at the edge that closes an entry still sees it issued, joins it and gets the old line. The RTL closes the entry to lanes one edge earlier, so that lane allocates a new entry and gets the new line. Its request was accepted before the fill, so the interface and register map, section 5, allows either line.
   * - Read scheduler
     - Any waiting entry, chosen freely.
   * - Credits at the top
     - ``lane_credit`` is added to the top's count at the edge after it is registered. A grant uses the count before the edge.
   * - Unit rule
     - A unit may request a node again from the edge after its broadcast, one edge earlier than the unit can sample it.
   * - Top path
     - One skid register per unit, which holds one request, while the RTL holds two per port (interface and register map, section 4.2). A unit's requests are granted in order. Edges 0 to 3 are plain registers.

9 Findings
==========

No counterexample to the documented protocol was found at these sizes. The
points below follow from the runs and should become testbench cases.

The credit argument of section 4.4 guarantees four free entries in the
registered table, but those include the entries that the current edge
allocates. A pick that reads only the registered table hands out an entry
twice (section 7). The pick must leave out the entries allocated at the same
edge. The testbench case is four lanes to four new nodes on consecutive edges
with the table as full as the credits allow.

The data rule of section 5 ("request accepted after the fill at the ports")
holds only while a fill closes the issued entries of its address at most four
edges after its acceptance, because a request reaches compare at edge 4 at the
earliest. The document gives no fill latency. The testbench case is a fill of
node ``n`` followed one cycle later by a request for ``n`` from another unit,
while an entry of ``n`` is issued.

Because a fill always wins the SRAM, a fill on every cycle keeps every read
from issuing and the broadcast latency has no bound. Both models can always
stop filling, so their liveness check does not see this. The testbench case
is a long fill stream with requests pending.

The broadcast-cycle join and the same-edge close were both reached and
passed. The testbench cases are a lane compared at edge 8 of its node's entry
(its bit must appear in ``bc_mask``), the next lane compared one edge later (a
new entry and a second read), and a lane compared at the edge a fill closes
its entry. The model gives that lane the old line. The RTL closes the entry
to lanes one edge earlier and gives it the new line (section 8).

10 Not covered
==============

The models leave out the following:

- the full sizes (16 units, 4 lanes, 32 entries) and three or more units in
  the pipeline model,
- the bank hash, since every node lies in the modelled bank,
- ECC, ``bc_error`` and the corrected data, since data is only a version
  number,
- spill, the register ring, memory BIST and resets,
- more than two fills, and liveness under fairness (the check is that every
  request can still be answered, not that it will be),
- two ports carrying one unit ID.
