=====================================
Ifrane-NMC interface and register map
=====================================

Ifrane-NMC is the BVH node memory of one ray-tracing cluster. It holds 1,024
nodes of 64 bytes in four banks, answers node requests from 16 traversal units
with broadcasts, and keeps a ray-stack spill area for each unit. This document
gives every port and register of the two levels, ``nmc_top`` and ``nmc_bank``,
and the outcome wherever two requests can meet on one node, entry, stack or
SRAM. Sizes, budgets and the floorplan are in the specification.

This document describes release 1.5. Release 1.4 added the BIST of the
spill SRAMs alone (``BIST_CTRL`` = 3, section 8.2). Release 1.5 loads the
hash of a whole-block start after the drain (section 7.2), keeps
``ERR_INJECT`` reading the value in force when a ring reset cuts its write
(section 7.4) and defines resets that overlap (section 9). No port changed
in either release.

1 Conventions
=============

Every functional port is synchronous to ``clk`` unless the tables say
otherwise. A transfer takes place at a rising edge of ``clk`` at which both
``valid`` and ``ready`` are high. A valid may fall before its transfer, and
nothing is then taken. Vectors pack units or banks with unit or
bank 0 in the low bits, so unit ``u`` of ``req_node`` is
``req_node[10*u+9:10*u]``.

Latencies are counted in clock edges. Edge 0 is the edge at which the port
transfers. An answer launched from its output register at edge n is visible
on the ports during the cycle after edge n and is sampled by the unit at
edge n+1. The latency of that answer is n.

2 Top-level ports
=================

The ports of ``nmc_top`` are listed in the following table. The side is the
edge of the die on which the pins are placed.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset of the clk domain, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     - east
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - east
     - Reset of the ring domain, active low, asynchronous
   * - ``req_valid``
     - in
     - 16
     - south
     - Node request valid, one bit per unit
   * - ``req_ready``
     - out
     - 16
     - south
     - Node request ready, one bit per unit
   * - ``req_node``
     - in
     - 160
     - south
     - Node index, 10 bits per unit
   * - ``req_unit``
     - in
     - 64
     - south
     - Requesting unit ID, 4 bits per unit; selects the mask bit of the answer
   * - ``bc_valid``
     - out
     - 4
     - south
     - Broadcast valid, one bit per bank
   * - ``bc_node``
     - out
     - 40
     - south
     - Node index of the broadcast, 10 bits per bank
   * - ``bc_mask``
     - out
     - 64
     - south
     - Destination unit mask, 16 bits per bank
   * - ``bc_data``
     - out
     - 2048
     - south
     - Node data, 512 bits per bank
   * - ``bc_error``
     - out
     - 4
     - south
     - Uncorrectable ECC error in the broadcast node
   * - ``spill_valid``
     - in
     - 16
     - west
     - Spill command valid, one bit per unit
   * - ``spill_ready``
     - out
     - 16
     - west
     - Spill command ready
   * - ``spill_pop``
     - in
     - 16
     - west
     - Command is a pop (1) or a push (0)
   * - ``spill_wdata``
     - in
     - 512
     - west
     - Push data, 32 bits per unit
   * - ``spill_rvalid``
     - out
     - 16
     - west
     - Spill response valid
   * - ``spill_rdata``
     - out
     - 512
     - west
     - Pop data, 32 bits per unit; zero for a push or an error
   * - ``spill_rerror``
     - out
     - 16
     - west
     - Push to a full stack or pop from an empty stack
   * - ``fill_valid``
     - in
     - 1
     - north
     - Fill line valid
   * - ``fill_ready``
     - out
     - 1
     - north
     - Fill line ready
   * - ``fill_node``
     - in
     - 10
     - north
     - Node index of the fill line
   * - ``fill_data``
     - in
     - 512
     - north
     - Fill line data
   * - ``ring_in_valid``
     - in
     - 1
     - east
     - Ring byte valid, on ``ring_clk``
   * - ``ring_in_data``
     - in
     - 8
     - east
     - Ring byte, on ``ring_clk``
   * - ``ring_out_valid``
     - out
     - 1
     - east
     - Ring byte valid, on ``ring_clk``
   * - ``ring_out_data``
     - out
     - 8
     - east
     - Ring byte, on ``ring_clk``
   * - ``test_mode``
     - in
     - 1
     - east
     - Test mode, static
   * - ``scan_en``
     - in
     - 1
     - east
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - east
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - Scan chain outputs
   * - ``shift_clk_top``
     - in
     - 1
     - east
     - Shift clock of the top, rising at 2.0 ns of 5 ns
   * - ``shift_clk_b0`` .. ``shift_clk_b3``
     - in
     - 1 each
     - east
     - Shift clocks of banks 0 to 3, rising at 0.0, 0.5, 1.0 and 1.5 ns

3 Bank ports
============

``nmc_bank`` is hardened once and placed four times as ``u_bank0`` to
``u_bank3``. Its ports are listed in the following table. Every signal that
passes between a bank and the top is launched from a register and captured in
a register, except the broadcast, whose bank register drives the top's pins
directly, and the static ``bank_id`` strap.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - south
     - Main clock and its reset (asynchronous, synchronized inside)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - east
     - Ring clock and its reset
   * - ``bank_id``
     - in
     - 2
     - south
     - Strap, the bank number; the ring node number is ``bank_id + 1``
   * - ``lane_valid``
     - in
     - 4
     - south
     - Lane valid, one bit per lane
   * - ``lane_node``
     - in
     - 40
     - south
     - Node index, 10 bits per lane
   * - ``lane_unit``
     - in
     - 16
     - south
     - Unit ID, 4 bits per lane
   * - ``lane_credit``
     - out
     - 3
     - south
     - Credits returned in this cycle, 0 to 5
   * - ``bc_valid``, ``bc_node``, ``bc_mask``, ``bc_data``, ``bc_error``
     - out
     - 1, 10, 16, 512, 1
     - south
     - Broadcast, driven straight to the top's ports
   * - ``fill_valid``
     - in
     - 1
     - north
     - Fill write for this bank
   * - ``fill_ready``
     - out
     - 1
     - north
     - Bank is out of reset and not in BIST
   * - ``fill_addr``
     - in
     - 8
     - north
     - Local node address, ``node[9:2]``
   * - ``fill_data``
     - in
     - 512
     - north
     - Fill line data
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - east
     - Ring input, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - west
     - Ring output, on ``ring_clk``
   * - ``bist_start``
     - in
     - 1
     - south
     - One-cycle pulse that starts the bank's memory BIST
   * - ``bist_busy``
     - out
     - 1
     - south
     - BIST in progress
   * - ``shift_clk``
     - in
     - 1
     - east
     - Shift clock of this bank
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - east
     - Test controls
   * - ``scan_in``
     - in
     - 8
     - east
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - Scan chain outputs, each after a lockup latch

4 Node requests and broadcasts
==============================

4.1 Bank selection
------------------

The bank of a node index ``n`` is given by two programmable 8-bit masks,
``mask0`` and ``mask1`` of the register ``HASH_MASK``. The local address in
the bank is ``n[9:2]``.

.. code-block:: text

   bank[1] = n[1] ^ parity(n[9:2] & mask1)
   bank[0] = n[0] ^ parity(n[9:2] & mask0)

Both masks are cleared by the power-up reset (section 9), which gives
``bank = n[1:0]``. The masks may be
changed only while the block is idle (no request, fill or spill in flight),
and every node must then be filled again.

4.2 Request pipeline
--------------------

An uncontested request passes the stages in the following table. It is
broadcast at edge 8.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - 0
     - top
     - Request and its bank number registered in the port's skid buffer
   * - 1
     - top
     - Lane grant registered (up to 4 of 16 units per bank, round robin, one credit per lane)
   * - 2
     - top
     - Lane multiplexer and lane register, driving ``lane_*``
   * - 3
     - bank
     - Lane register at the bank's south edge
   * - 4
     - bank
     - Compare with every pending entry; join or allocate; credits registered on ``lane_credit``
   * - 5
     - bank
     - Read scheduler loads the SRAM address
   * - 6
     - bank
     - SRAM read
   * - 7
     - bank
     - Syndrome and raw data registered
   * - 8
     - bank
     - Correction, mask read and broadcast register

Each request port holds up to two requests, in the two slots of its skid
buffer, and ``req_ready`` of a unit is low while both are full. A unit's
requests are granted in order, at most one per cycle. A unit is stalled when more than four units
address one bank in a cycle, or when that bank has no credit.

4.3 Pending table
-----------------

Each bank has ``PENDING_DEPTH`` = 48 entries. An entry holds the node index,
a 16-bit unit mask and a state, as in the following table.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Joinable
   * - free
     - Not in use
     - no
   * - waiting
     - Allocated, read not issued
     - yes
   * - issued
     - Read issued, broadcast not yet registered
     - yes, up to and including the broadcast cycle
   * - closed
     - Read issued before a fill of the same address
     - no

At most one waiting or issued entry exists for an address. In the cycle a lane
reaches the compare stage, its index is compared with every joinable entry
and with the lanes of the same cycle:

- A lane that matches a joinable entry ORs its unit bit into that entry's
  mask. If the entry's broadcast is registered in that same cycle, the unit
  bit is part of that broadcast's ``bc_mask``.
- Lanes of one cycle for one node that matches no joinable entry share one
  new entry, in the waiting state, whose mask has all their unit bits.
- A lane that arrives in the cycle after a broadcast of its node finds no
  entry and allocates a new one, which is read again.

Four free entries are picked one cycle ahead, so allocation is a select.

4.4 Credits
-----------

The top holds ``PENDING_DEPTH - 4`` = 44 credits per bank, and sends a lane
only with a credit. The bank returns, on ``lane_credit``, one credit for every
lane that takes no new entry (a join, or a lane that shares a new entry with a
lower-numbered lane) and one for every entry that is retired by its broadcast.
The sum of the top's credits, the lanes in flight, the credits in flight on
``lane_credit`` and the valid entries is always 44, so four free entries are
always available to the pick.

4.5 Broadcast
-------------

A broadcast carries the node index, the mask of every unit that joined the
entry, the corrected data and ``bc_error``. Each bank broadcasts at most one
node per cycle, so the block delivers four nodes per cycle while no fill is
written. A fill takes its bank's read slot for one cycle. On an
uncorrectable error, ``bc_error`` is 1 and ``bc_data`` holds the stored data
bits uncorrected.

4.6 Rules for the units
-----------------------

A unit has at most one outstanding request per node index. Rays of one unit
that need a node already requested by that unit wait for its broadcast, whose
mask bit answers all of them. With this rule every request gets exactly one
broadcast with its mask bit set. ``req_unit`` may differ from the port number;
the rule applies to the unit ID.

5 Fills
=======

A fill line enters at the north port, is registered there, hashed and sent on
one 512-bit bus to the four banks. A bank encodes it into eight 72-bit
SEC-DED words and writes it with priority over reads, so one line is accepted
every cycle. ``fill_ready`` is low during reset and during a BIST of the
whole block. It stays high during a spill BIST.

A fill is written three edges after its port transfer: the fill register
at edge 1, the bank's fill register at edge 2 and the SRAM input register at
edge 3. A fill takes its bank's SRAM in that cycle whatever its address, so
while fills for one bank arrive every cycle the reads of that bank wait. The
latency bound of section 4.2 applies with no fill for the bank in flight.

The fill and the request pipeline meet at the SRAM input register. The
outcome of each order is given in the following table, for banks out of
reset and BIST. A fill held in its port register while a bank is not ready
can be overtaken by a later request.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Request accepted after the fill at the ports
     - The broadcast holds the new line
   * - Request accepted before the fill
     - The broadcast holds the old or the new line
   * - Entry of the address waiting when the fill is written
     - Read after the write, so it gets the new line
   * - Entry of the address issued when the fill is written
     - Closed; it is broadcast with the old line and takes no more lanes, and a later lane allocates a new entry
   * - Lane that reaches the compare stage in the cycle at whose end the fill enters the SRAM input register, while an entry of the address is issued
     - The issued entry is already closed to lanes in that cycle, so the lane allocates a new entry, which is read after the write and gets the new line. The node is broadcast twice, first with the old line.
   * - Two fills of one node
     - Written in port order; the later one stays
   * - Fill and read of one address in one cycle
     - The write goes first; the read issues in a later cycle

6 Spill
=======

Each unit has a stack of 64 entries of 32 bits. Units ``4s`` to ``4s+3``
share spill SRAM ``s``, at address ``{unit[1:0], pointer[5:0]}``. A push
writes at the stack pointer and increments it, and a pop decrements it and
reads there.

Every command gets exactly one response, in command order. A push is answered
with ``spill_rdata`` zero. A push to a full stack and a pop from an empty
stack are answered with ``spill_rerror`` high and change nothing. An
uncontested command, push or pop, is answered at edge 3, with or without
``spill_rerror``. The four units of one SRAM share one access
per cycle in round robin, so each SRAM serves one command per cycle.

The outcome where spill commands meet is given in the following table.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Push then pop of one unit in consecutive cycles
     - The pop returns the pushed word
   * - Commands of two units of one SRAM in one cycle
     - Both are executed, one cycle apart, in round-robin order; each unit's order is kept
   * - Memory BIST, whole block or spill only
     - Every stack is empty afterwards
   * - Command accepted in the last cycle before a BIST closes the spill ports
     - Executed and answered before the test starts; a pushed word is then lost with the stack
   * - Command accepted in the first cycle after a BIST opens the spill ports
     - Executed on an empty stack, so a pop is answered with ``spill_rerror``

7 Register ring
===============

7.1 Frames
----------

The ring is an 8-bit byte stream on ``ring_clk``, qualified by its valid. It
enters at ``ring_in_*``, passes the top's node, then ``u_bank3``, ``u_bank2``,
``u_bank1`` and ``u_bank0``, and leaves at ``ring_out_*``. Each node adds one
register stage, so a byte leaves five ``ring_clk`` cycles after it enters.

A frame is three bytes on consecutive cycles with valid high. Frames are
separated by at least one cycle with valid low. The bytes of a frame are given
in the following table.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - 1 for a write, 0 for a read
   * - 0
     - 6:4
     - Node: 0 for the top, ``k+1`` for bank ``k``
   * - 0
     - 3:0
     - Register
   * - 1
     - 7:0
     - Data bits 7:0
   * - 2
     - 7:0
     - Data bits 15:8

The addressed node writes the register at the end of a write frame and passes
the frame on unchanged. For a read frame it replaces bytes 1 and 2 with the
register's value. A frame for another node, or for node 5 to 7, passes
unchanged. Bytes after the third byte of a frame pass unchanged and are
ignored. A register number that a node does not have reads zero and ignores
writes. Write-only registers (``BIST_CTRL``, ``CONTROL``) read zero. Bits
that a register does not define read zero and ignore writes.

A node drops every byte while it is in reset (section 9) and afterwards until
it has seen a cycle with valid low, and drives valid low during that time. A
frame that meets a node in reset therefore never leaves the ring, and gets no
answer.

7.2 Top registers (node 0)
--------------------------

The top's registers are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Reg
     - Name
     - Access
     - Bits
   * - 0x0
     - ``ID``
     - RO
     - 0x4E00
   * - 0x1
     - ``HASH_MASK``
     - RW
     - 7:0 ``mask0``, 15:8 ``mask1``
   * - 0x2
     - ``BIST_CTRL``
     - WO
     - 1:0 start and kind (below), 15:2 ignored
   * - 0x3
     - ``STATUS``
     - RO
     - 0 transfer pending, 1 BIST busy, 2 BIST done, 3 BIST failed, 7:4 failing spill SRAMs

The values of ``BIST_CTRL`` bits 1:0 are given in the following table.
Every write starts a transfer (section 7.4).

.. list-table::
   :header-rows: 1

   * - Bits 1:0
     - Effect in the clk domain
   * - 0 or 2
     - None
   * - 1
     - Starts the BIST of the whole block (section 8.1). At the bank start,
       after the drain, the working copy of ``HASH_MASK`` is loaded from the
       ring copy that the start carries, or from a later ``HASH_MASK``
       transfer, which applies at once.
   * - 3
     - Starts the spill BIST (section 8.2). The working copy of
       ``HASH_MASK`` is left as it is.

The clk domain decides whether a start is taken. A start that arrives there
while a BIST of either kind is in progress is ignored and has no effect at
all, so software writes a start only while ``STATUS`` bit 1 is low. The
working copy of ``HASH_MASK`` therefore changes only at a ``HASH_MASK``
transfer and at the bank start of a whole-block start that is taken. The
ports accept requests and fills for one cycle after the clk domain takes
the start, because their readies are registered, and everything accepted
before they close is steered and answered under the hash in force when it
was accepted. A reset of the clk domain during the
drain abandons the start and its load. The working copy then keeps the hash
in force, and ``HASH_MASK`` goes on reading the ring copy, so the two stay
apart where they differed, as after a dropped transfer (section 7.4). A
spill BIST runs under request traffic, and no write to ``BIST_CTRL`` during
it changes the bank hash in force, even where the ring copy differs from
the working copy.

``STATUS`` bits 1, 2, 3 and 7:4 show the last BIST of either kind. In the
clk domain, busy rises and done falls at the edge that takes a start. The
failed bit and the failing SRAMs are loaded one ``clk`` cycle before done
rises, and busy falls at the edge at which done rises. Each bit reaches ``STATUS`` through
its own two-stage synchronizer, so bits that change at one ``clk`` edge can
appear one ``ring_clk`` cycle apart. ``STATUS`` bit 1 is therefore high at
most one ``ring_clk`` cycle after bit 0 has cleared for a taken start, and
bit 2 is high at most one cycle after bit 1 has fallen. The result bits are
stable whenever bit 2 reads high. Bits 3 and 7:4 cover the top's spill SRAMs.
Each bank's result is read from its own node, and a spill BIST leaves the
banks' registers as they are.

7.3 Bank registers (node k+1)
-----------------------------

The registers of bank ``k`` are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Reg
     - Name
     - Access
     - Bits
   * - 0x0
     - ``ID``
     - RO
     - 0x4E01 + k
   * - 0x1
     - ``CONTROL``
     - WO
     - 0: 1 captures and clears both ECC counters
   * - 0x2
     - ``ERR_INJECT``
     - RW
     - 1:0, see below
   * - 0x3
     - ``STATUS``
     - RO
     - 0 transfer pending, 1 BIST busy, 2 BIST done, 3 BIST failed, 8:4 failing SRAMs (bits 4 to 7 data SRAMs 0 to 3, bit 8 check-bit SRAM)
   * - 0x4
     - ``ECC_CORRECTED``
     - RO
     - 15:0, corrected reads at the last capture
   * - 0x5
     - ``ECC_UNCORRECTABLE``
     - RO
     - 15:0, uncorrectable reads at the last capture

A write to ``CONTROL`` starts a transfer whatever its data, and raises
``STATUS`` bit 0 until it completes. ``STATUS`` bits 3 and 8:4 read zero
until BIST is done, and bit 3 is the OR of bits 8:4.

Word ``w`` of a line is bits 64w+63 to 64w of ``fill_data`` and of a bank's
512 bits of ``bc_data``. ``ERR_INJECT`` bit 0 inverts data bit 0 and bit 1
inverts data bit 1 of word 0 (bits 63:0) of every line that the bank writes
while it is set. The value 3 gives an uncorrectable word.

A read of a line counts as corrected when a word was corrected and none was
uncorrectable, and as uncorrectable when any word was. The counters count at
``clk`` and saturate at 0xFFFF. A capture copies both counters into the held
registers and clears them in the same ``clk`` cycle, and an error in that
cycle is counted in the cleared counter, so no event is lost.

7.4 Transfers between ``ring_clk`` and ``clk``
----------------------------------------------

``HASH_MASK``, ``BIST_CTRL``, ``CONTROL`` and ``ERR_INJECT`` act in the clk
domain. A write to one of them starts a transfer: the ring side holds the
value, changes its request toggle, and the clk side takes the value when the
synchronized toggle differs from its acknowledge, then answers with its own
toggle. ``STATUS`` bit 0 is high from the write until the acknowledge has
returned, about four ``ring_clk`` cycles, and in a bank until the answered
values are in place, two ``ring_clk`` cycles more. A write to any of these
registers while bit 0 is high is ignored. A read of ``HASH_MASK`` returns the ring
side's copy. It differs from the clk side's working copy only after a reset
of the clk domain alone has dropped a ``HASH_MASK`` transfer, and until a
``HASH_MASK`` write, a whole-block start that completes its load or the
power-up reset brings the two together again. A reset of the clk domain
that abandons a whole-block start's load keeps them apart (section 7.2). A
read of ``ERR_INJECT`` returns the written value while the transfer is
pending and then the value that the clk side returns with its acknowledge,
so after a write dropped by a reset of the clk domain it reads the value in
force, which is the old one. A write that a ring reset cuts before its
transfer starts changes neither copy, so ``ERR_INJECT`` then reads the
value in force as well. Every ``CONTROL`` write carries the ring copy of
``ERR_INJECT`` to the clk side, and bit 0 stays high until that copy holds
the answered value, so a ``CONTROL`` write never brings back a value that a
reset of the clk domain dropped. The BIST and capture results return
through synchronizers and are stable while they are read.

8 Memory BIST
=============

8.1 Whole block
---------------

A write of 1 to the top's ``BIST_CTRL`` starts the BIST of the whole block.
The top then closes every request, fill and spill port, waits until its port
registers are empty, no grant is being made, it holds all 44 credits of every
bank and no fill or spill command is in flight, and then raises
``bist_start`` to the four banks, starts its own engine and loads the
working copy of ``HASH_MASK`` (section 7.2). Each engine runs
a March C- test with a solid and a checkerboard background on each of its
SRAMs. The check-bit SRAM is tested raw. The ports open again when every
engine has finished. ``STATUS`` of each node then shows done and the result.
Every node must be filled again after BIST, and every spill stack is empty.

8.2 Spill SRAMs only
--------------------

The spill stacks hold nothing that outlives a ray, so their SRAMs can be
tested while the banks go on serving. A write of 3 to the top's
``BIST_CTRL`` starts the spill BIST, which came in release 1.4. Its sequence
is:

#. The top closes the 16 spill ports (every ``spill_ready`` low). The
   request and fill ports stay open.
#. In one cycle, after every ``spill_ready`` is low, the top checks that no
   spill command is in flight: every spill port register and skid buffer is
   empty, and no SRAM access or response is pending. It waits until this
   holds.
#. The top starts its own engine, which runs the March test of section 8.1
   on the four spill SRAMs. ``bist_start`` to the banks stays low.
#. When the engine has finished, the top empties every spill stack, loads
   the result into ``STATUS`` and opens the spill ports again.

The March test takes 5,120 ``clk`` cycles, and the start and finish about
ten more, so the spill ports stay closed for about 5,130 cycles plus the
drain. Requests, broadcasts and fills go on at full rate throughout. The
banks keep their nodes, pending tables, credits and registers, and the bank
hash in force does not change (section 7.2). Every spill stack is empty
afterwards, so a spill BIST is started only while no unit holds a spill
entry that it still needs. A pushed word that waits in a stack when the
ports close is lost, and a later pop of that unit is answered with
``spill_rerror``.

A start of either kind that arrives while a spill BIST is in progress is
ignored (section 7.2). A whole-block start taken after a spill BIST runs as
in section 8.1, from closing every port.

9 Resets
========

The minimum lengths and the effect of each reset are given in the following
table. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - Clears the clk domain: pending tables, port registers, credits, spill pointers, ECC counters, BIST. Requests and spill commands in flight are dropped without an answer. Fills transferred from the last ``clk`` edge before ``rst_n`` falls until ``fill_ready`` falls are dropped, and earlier fills are written. The fill of that last edge is written instead where the bank's reset synchronizer samples the fall one edge late. Node data in the SRAMs and the hash masks are kept. A BIST of either kind in progress is abandoned: ``STATUS`` bits 1 and 2 read zero afterwards, every spill stack is empty and the spill SRAMs hold no defined data. An abandoned whole-block BIST has overwritten part of the nodes, which must be filled again. An abandoned spill BIST leaves the nodes as they were. ``rst_n`` also clears the result of a finished BIST, so ``STATUS`` bits 2 and up of every node read zero afterwards.
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles
     - Clears the ring nodes. Register values that act in the clk domain (``HASH_MASK``, ``ERR_INJECT``) and the captured ECC counts are kept. A BIST of either kind in progress goes on to its end, and ``STATUS`` shows its result afterwards.
   * - Both together
     - both asserted for 8 ``ring_clk`` cycles at once
     - This is the power-up reset. It also clears the transfers between the domains, their held values, both copies of the hash masks and of ``ERR_INJECT``, and the captured counts. Resets that overlap for less than 8 ``ring_clk`` cycles act at each level either as the power-up reset or as each reset alone, the same in both domains of that level, and the top and each bank can differ.

No port accepts a transfer while the logic behind it is in reset or in BIST.
During a spill BIST only the spill ports are closed.
Every ready output is low during reset and for at least six ``clk`` cycles
after ``rst_n`` rises, so that every level is out of reset first. A ready
that no BIST holds low rises at the seventh ``clk`` edge after ``rst_n``
rises, counting the first edge after the rise as the first, or at the eighth
where the reset synchronizer samples the rise one edge late.

A reset of one domain alone clears neither a transfer between the domains nor
the value it carries. While the ring side is in reset it keeps its request
toggle, and after reset it stays pending until the acknowledge matches. While
the clk side is in reset it follows the ring side's synchronized toggle, so a
write whose transfer is pending when ``rst_n`` is asserted has no effect in
the clk domain. No transfer is replayed or invented when either side leaves
reset.

Each level decides the power-up reset once, in its clk domain, at a ``clk``
edge at which both resets are seen asserted there, and its ring side follows
that decision through a request and acknowledge. The ring side clears its
request toggle, its held value and its register copies while it sees the
request. The clk side takes no command and follows the ring side's toggle
until the request has been withdrawn and its acknowledge has fallen again.
Whether resets act as the power-up reset or as each reset alone, no command
is carried out that was not written and none is carried out twice. Both
copies of each register agree afterwards, except that the two copies of
``HASH_MASK`` differ where ``rst_n`` alone dropped a ``HASH_MASK`` transfer,
as section 7.4 gives.

A level that takes the power-up reset clears its hash masks, while the
banks keep the lines that were filled under the old masks. After any
overlap of the two resets, requests and fills are therefore held back until
software has read ``HASH_MASK`` and, where it changed, written it again
while the block is idle and filled every node again.

After a short overlap the ring side of a level can see the decision only
once its own reset has ended. Its ring node is then held in reset for three
or four more ``ring_clk`` cycles, and a frame that meets it is dropped
without an answer (section 7.1). When both resets are asserted together for
8 ``ring_clk`` cycles and released together, a ring node leaves reset at
most one ``ring_clk`` edge later than after a ring reset alone. Every node
is out of reset 10 ``ring_clk`` cycles after both resets have risen, and
software sends its first frame no earlier. A frame sent before can take
effect at a node ahead of one that is still in reset and yet get no
answer.
