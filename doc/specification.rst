=========================
Ifrane-NMC specification
=========================

1 Overview
==========

Ifrane-NMC is the BVH node memory cluster of one ray-tracing cluster. An
accelerator contains 48 of them. The block stores 1,024 nodes of 64 bytes in
four banks, answers the node requests of 16 traversal units by broadcast,
holds a ray-stack spill area for each unit and accepts one fill line per
cycle from the L1. It is built in ASAP7 for a 1.0 GHz main clock, with about
113,000 placed cells (an estimate) and 24 SRAM macros.

Every port and register is defined in the Ifrane-NMC interface and register
map, which this specification does not repeat. This document gives the
structure, sizes, timing, clocking, floorplan, power and targets of the
implementation.

This document describes release 1.5. Release 1.4 added the BIST of the
spill SRAMs alone (section 5.3). Release 1.5 loads the hash of a
whole-block start only after the drain, keeps the ring copy of
``ERR_INJECT`` equal to the value in force when a ring reset cuts its
write, and has each level's power-up reset decided in the clk domain and
followed by the ring side (sections 4 and 11). Both levels of release 1.5
are synthesized and laid out from the patched sources by the flow,
constraints and scripts of release 1.3. Everything else is as in release
1.3.

1.1 Block diagram
-----------------

Node requests enter on the south edge. Each of the 16 request ports hashes
the node index to a bank number and registers the request in a skid
buffer. A crossbar grants up to four requests per bank and cycle onto
that bank's four lanes, which run along the south strip to the bank. Each
bank registers its lanes, merges them into its pending table, reads one node
per cycle from its SRAMs, corrects it and drives the result on its own
broadcast bus, which goes straight down to the top's south pins.

Fill lines enter on the north edge. The top registers a line, hashes its
index and drives it on one 512-bit fill bus that runs along the north strip
to the north edge of every bank. The bank addressed by the hash encodes and
writes the line.

The spill store sits in a column on the west edge, next to the spill pins.
The east column holds the top's ring node, the test logic and the thermal
sensor keep-out. The register ring on ``ring_clk`` passes the top's node and
then the nodes of bank 3, 2, 1 and 0.

1.2 Levels
----------

The design has two levels, listed in the following table. The module names
are also the names of the design files and of the sign-off configurations.

============  ==============================  =====================================================  ==========
Level         Instances                       Contents                                               Cells
============  ==============================  =====================================================  ==========
``nmc_bank``  ``u_bank0`` to ``u_bank3``      Lane registers, pending table, read scheduler, five    24,000
                                              SRAMs, SEC-DED, broadcast register, ring node, BIST
``nmc_top``   one                             Request ports and hash, crossbar and credits, fill     17,000
                                              distributor, spill store with four SRAMs, top ring
                                              node, spill BIST, clock and test logic
============  ==============================  =====================================================  ==========

The cell counts are estimates.

2 Function and pipeline
=======================

2.1 Request path
----------------

The stages of an uncontested request are given in section 4.2 of the
interface document. The hash is computed between the request pins and the
skid buffer, inside the 400 ps input budget, and the bank number is stored
with the request. The grant is registered at edge 1, the lane multiplexer
output at edge 2 and the bank's lane register at edge 3. The broadcast is
registered at edge 8 and drives the ports without further logic.

The request registers, the grant logic and the credit counters are placed
together at the middle of the south strip. The lane register of each bank is
placed in the south strip directly below that bank's lane pins, so the long
route from the middle of the strip falls into the edge 1 to edge 2 stage,
which has the most slack.

2.2 Stage timing at SS
----------------------

Each stage is budgeted at the SS corner (0.63 V, 100 C) with a flop
clock-to-Q of 105 ps, a setup of 35 ps and 30 ps of setup uncertainty. The
SRAM figures carry the 10% derate of section 5.1. If the hash, the grant
and the lane multiplexer were in one stage after the port register, that
stage would hold 105 + 235 + 400 + 155 + 35 = 930 ps of cell delay, which
exceeds the period once the uncertainty and 5% OCV are added, before any
wire. The path is therefore split over edges 0 to 2 as shown in the
following table. The remainder is the time left for wire,
buffering and OCV.

=====  ===========================================  =====================================  ===========================================  =========
Edge   Path                                         Fixed delays (ps)                      Logic                                        Remainder
=====  ===========================================  =====================================  ===========================================  =========
0      request pins to skid buffer                  400 input, 35 setup, 30 uncertainty    235 hash                                     300
1      skid buffer to grant register                105 clock-to-Q, 35, 30                 about 400, 4-of-16 round robin with credits  430
2      grant to lane register                       105, 35, 30                            155, select and 16:1 multiplexer             675
3      top lane register to bank lane register      200 bank input budget, 35, 30          none                                         735
4      lane register to pending table               105, 35, 30                            compare, mask OR, allocation select          830
5      read scheduler to SRAM address register      105, 35, 30                            oldest waiting entry, address select         830
6      address register to SRAM                     105, 55 SRAM setup, 30                 none                                         810
7      SRAM to syndrome register                    240 SRAM clock-to-output, 35, 30       syndrome trees of 27 inputs                  695
8      correction to broadcast register             105, 35, 30                            correction, mask read                        830
out    broadcast register to bank pins              105, 490 bank output budget, 30        none                                         375
=====  ===========================================  =====================================  ===========================================  =========

The remainder of stage 2 carries the route from the middle of the south strip
to the bank. In stages 4, 5, 7 and 8 it covers logic and wire together.

The compare stage at edge 4 is the hardest path of the bank and sets the
upper limit of ``PENDING_DEPTH``. Figures that rest on the SRAM's typical
view are estimates until the placed timing replaces them.

2.3 Pending table and credits
-----------------------------

``PENDING_DEPTH`` is 48. The plan was 32, with 16 to 48 accepted after trial
synthesis, because the depth moves the bank's size more than any other
parameter and the compare at edge 4 grows with it. The trial synthesis gave
about 20,400 cells per bank at 32, 22,200 at 40 and 24,400 at 48, and 48
comes nearest the estimate of 24,000 cells. The entry states, the
join rules and the credit rules are given in sections 4.3 and 4.4 of the
interface document.

The four free entries for the next cycle are picked one cycle ahead, so
allocation is a select and not a search. Those four entries are held by the
pick and cannot be promised to the top, so the top starts with
``PENDING_DEPTH - 4`` = 44 credits per bank. With 48 credits, four lanes
granted while 43 entries are valid would find only one picked entry. A lane
that joins an entry, or shares a new entry with a lower-numbered lane,
returns its credit at once, so several units asking for one node do not
drain the credits.

A credit taken at the grant (edge 1) for a lane that joins is registered on
``lane_credit`` at edge 4 and is back in the top's counter about two cycles
later, so a loop of about five cycles (an estimate) needs about 20 credits
to keep four lanes busy. The remaining 24 credits cover entries that wait
for their read. At a depth of 16 (12 credits) a bank would accept fewer than
four lanes per cycle under joins, while one broadcast per cycle is still
reached.

The pending table, the credits and the fill order are model-checked by the
protocol models (``make model``) at the smallest size at which requests
collide.

2.4 Fill and spill
------------------

A fill line is registered at the north port, hashed and registered again at
the fill-bus register in the middle of the north strip. The bank captures it
at its north edge, encodes it into eight 72-bit words and writes it with
priority over reads. The outcome of every order between a fill and a request
is given in section 5 of the interface document.

Units 4s to 4s+3 share spill SRAM s. The four units of one SRAM share one
access per cycle in round robin. The command rules and outcomes are given in
section 6 of the interface document.

2.5 Throughput and latency
--------------------------

The rates and latency bounds of the block are given in the following table.
Latency is counted as in section 1 of the interface document.

=============================  ====================  ======================  ===================================
Figure                         Specification         Pipeline                Measured by
=============================  ====================  ======================  ===================================
Broadcasts                     four nodes per cycle  one per bank and cycle  run workload, 4,000 per 1,000 cycles
Fill lines                     one per cycle         one per cycle           run fill_rate, 1,000 per 1,000 cycles
Request latency, uncontested   at most 9             8                       run latency
Pop latency, uncontested       at most 5             3                       run latency
=============================  ====================  ======================  ===================================

A bank reads one line per cycle, and a fill written to a bank takes that
bank's read slot for one cycle. The rate of four nodes per cycle applies
while no fill is written. The one cycle between the pipeline's 8 and the
bound of 9 is kept as margin and is not used by design.

2.6 Operating rules
-------------------

The block relies on three rules that the traversal units and the driver
software must keep:

- A unit has at most one outstanding request per node index. Rays of that
  unit that need the node wait for its broadcast, whose mask bit answers all
  of them.
- ``HASH_MASK`` is changed only while the block is idle, and every node is
  filled again afterwards.
- After a memory BIST of the whole block every node must be filled again.
  Every spill stack is empty after a BIST of either kind, so a spill BIST
  is started only while no unit holds a spill entry that it still needs.
- A BIST is started only while ``STATUS`` bit 1 of the top is low.

The testbench's traffic generator asserts the first rule, and the reference
model follows it.

3 Clocks and modes
==================

3.1 Clocks
----------

The block has two functional clocks and five shift clocks, listed in the
following table.

==========================================  ======  ======================  ========================================
Clock                                       Period  Rising edge             Domain
==========================================  ======  ======================  ========================================
``clk``                                     1 ns    0                       request path, pending tables, fill,
                                                                            spill, BIST
``ring_clk``                                10 ns   0                       register ring nodes
``shift_clk_b0`` .. ``shift_clk_b3``        5 ns    0.0, 0.5, 1.0, 1.5 ns   bank 0 to 3 in shift
``shift_clk_top``                           5 ns    2.0 ns                  top in shift
==========================================  ======  ======================  ========================================

``clk`` and ``ring_clk`` are asynchronous to each other and to the shift
clocks. The five shift clocks are copies of one 200 MHz tester clock with a
50% duty cycle, staggered by 0.5 ns to spread the shift current. They are
related and are timed together. At the bank level the shift clock port is
``shift_clk``.

Each level has one clock multiplexer for ``clk`` and one for ``ring_clk``,
behind the wrapper ``nmc_clock_mux``. Both select the level's shift clock
when ``test_mode & scan_en`` is high. The multiplexer is a plain AND-OR cell,
so the test program must change ``scan_en`` only while every clock is
stopped low. Clock gates are ICG cells behind ``nmc_clock_gate`` with their
test enable on ``scan_en``, so every register is clocked in shift.

3.2 Modes
---------

Four timing modes are signed off. Their names are fixed, because the limits
bind periods and port budgets by mode. The case analysis of each mode is
given in the following table. The BIST select is the select of the
multiplexers in front of the SRAM wrappers.

=======  =============  ===========  ============  ========================================
Mode     ``test_mode``  ``scan_en``  BIST select   Clocks
=======  =============  ===========  ============  ========================================
func     0              0            0             ``clk``, ``ring_clk``
capture  1              0            not set       ``clk``, ``ring_clk``, capture at speed
shift    1              1            not set       five shift clocks
mbist    0              0            1             ``clk``, ``ring_clk``
=======  =============  ===========  ============  ========================================

Setup is signed off at SS (0.63 V, 100 C). Hold is signed off at SS and FF
in all four modes. Shift hold across the staggered domains competes with
functional hold for the same paths, so hold is repaired with all modes
loaded together.

3.3 Clock structure
-------------------

The top's ``clk`` tree has its own trunk from the south pin. The clock pin
of each bank hangs on a tap that is earlier than the top's register taps by
the bank's measured insertion delay. The clock pins of the SRAMs join the
register tree instead of a separate macro tree. Skew is held to 100 ps per
clock, measured flat across both levels. The same rule applies to
``ring_clk`` from its east pin. In shift each level's registers are clocked
through its multiplexer from its own shift clock pin, and the skew limit
applies to each shift clock.

The bank branches leave the clock ports ahead of the top's multiplexers,
so delay behind a multiplexer moves the top's registers against the banks'.
The clock stage aims the bank branches from placement estimates. After
routing, the mean register arrivals of the top and of each bank are read
flat at SS and FF, with the routed top extracted afresh and the bank's
parasitics, exactly as the flat skew check reads them. The ECO stage then
trims the bank branches against each other, and puts behind the top's
``clk`` multiplexer the number of delay buffers for which the larger of the
two offsets between the top's mean and the banks' mean, at SS and at FF, is
smallest. A bank's own insertion delay, read alone with an ideal edge at
its pin, is 15 to 20 ps shorter than in the top, where the top's tap and
wire slow the edge (runs nmc_top_eco_02 and nmc_top_clock_04). The count
therefore follows the flat reading and is set again by every rebuild of
either level.

The clock stage delays the top's ring-clock registers behind their
multiplexer in the same way, until they meet the banks' ring-clock
registers. In shift that multiplexer passes ``shift_clk_top``, so the
delay would also put the top's ring-clock registers behind its ``clk``
registers. The ECO stage therefore moves buffers of that chain to the
multiplexer's functional input, where they keep their delay in func and
drop it in shift, for as long as each move brings the two register groups
nearer in shift (run nmc_top_eco_09).

3.4 Port registers
------------------

The port budgets count from the mean clock arrival of the port registers,
which capture an input port or launch an output port. The top has 3,421 of
them on ``clk``. Sign-off holds each one within 50 ps (5% of the period) of
that mean at every corner.

An input's minimum delay of 0 ns counts from the mean on an early-derated
clock path, while its port register captures on a late-derated one, with no
common-path credit. At FF, with about 300 ps of insertion, the two 5%
derates open 30 ps. The register's own offset from the mean, the hold
uncertainty (8 ps) and the library hold time (5 to 8 ps) come on top. A
fill register clocked 12 ps after the mean thus needs 77 ps of cone delay
at FF (run signoff_clean_04). A register clocked x ps before the mean needs
x ps less, and one clocked after it x ps more.

The port registers stay on the register tree, for two reasons:

- Input port registers clocked early pass the need one stage on. Their
  outputs reach the next registers with 13 to 15 ps of hold at FF in the
  tenth percentile (skid buffers of the request, fill and spill interfaces,
  run signoff_clean_04), so every picosecond taken from a cone is owed
  there.
- Output port registers clocked late move the mean, and every input cone
  with it, at the rate of a hold cell. The 512 spill read-data registers,
  which have the most room (62 ps of hold at FF from the SRAMs, 415 ps of
  setup at SS to their ports), moved the mean by 512 x 30 / 3,416 = 4.5 ps
  at SS and about 2 ps at FF when delayed by 30 ps at SS. The input cones
  gained 2 ps of hold at FF and gave 4.5 ps of setup at SS, and their
  padding did not shrink (run nmc_top_clock_05).

The following table gives the port registers' offsets from the mean.

==========================  =========  =====================
Registers                   Count      Offset at SS
==========================  =========  =====================
Request skid buffers        768        -22 to +12 ps
Fill skid buffer            1,048      +4 to +11 ps
Spill skid buffers          1,120      -16 to +3 ps
Spill read data             512        -12 to +2 ps
Other output registers      65         -15 to +11 ps
==========================  =========  =====================

The offsets are those of run signoff_clean_04, and a register on both kinds
of path counts in each of its rows. The clk trim moves every register of the
top alike and leaves them. The skew report of the flat skew check gives
each interface's range.

4 Resets
========

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the ports. Each level synchronizes ``rst_n``
into its clk domain and ``ring_rst_n`` into both domains, each with a
two-stage synchronizer behind ``nmc_reset_sync``, and registers are reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. Both
clocks must run during a reset.

The minimum lengths and the effect of each reset are given in section 9 of
the interface document. They are derived as follows.

``rst_n`` alone, 16 ``clk`` cycles. The reset reaches the registers after at
most three edges (two synchronizer stages and the edge at which the
asynchronous assertion is first sampled). The top and the banks synchronize
separately and can enter reset one edge apart while lanes, credits and
broadcasts still move between them. Holding the reset for the depth of the
request pipeline (8 edges) after both levels are in reset clears everything
that was launched before. 3 + 8 edges are rounded up to 16.

``ring_rst_n`` alone, 8 ``ring_clk`` cycles. The ring synchronizer takes up
to three edges. The ring is five register stages long, so a further five
edges clear every byte that was on the ring when the reset was asserted.

Both together, 8 ``ring_clk`` cycles at once. This is the power-up reset,
and each level decides it once, in its clk domain, at a ``clk`` edge at
which the clk domain's synchronizers show both resets asserted. That edge
falls inside the clk domain's own reset, so the clk side clears the working
copies of ``HASH_MASK`` and ``ERR_INJECT``, the captured ECC counts and its
held answer while every port is closed. The decision sets a request flop,
which crosses to ``ring_clk`` through a two-stage synchronizer. While the
ring side sees the request, it clears its request toggle, its held command
and its ring copies of ``HASH_MASK``, ``ERR_INJECT`` and the captured
counts, and its ring node is held in reset. A register on ``ring_clk``
returns the synchronized request to the clk domain through a second
two-stage synchronizer as the acknowledge. The clk side withdraws the
request once the acknowledge has arrived and both resets are no longer seen
together there. From the decision until the acknowledge has fallen again,
the clk side of the level's transfer takes no command, and its acknowledge
toggle follows the synchronized request toggle instead of being cleared. The
cleared request is therefore neither taken as a new command nor leaves the
two toggles apart. Both domains clear on one decision, and no command is
replayed or invented.

The length follows from the handshake. From the start of the overlap the clk
domain's synchronizers take up to three ``clk`` edges and the request flop
one more. The request crosses in up to three ``ring_clk`` edges, and the
next edge clears the ring side, about 44 ns in all. The acknowledge is back
one ``ring_clk`` edge and three ``clk`` edges later, about 57 ns after the
start. The overlap of 8 ``ring_clk`` cycles (80 ``clk`` cycles) covers this
with margin, and it also meets the length of each reset alone. The request
has then been acknowledged before both resets are released, and when they
are released together the request falls within four ``clk`` edges. A ring
node therefore leaves reset at most one ``ring_clk`` edge later than after a
ring reset alone.

Resets that overlap for less than 8 ``ring_clk`` cycles act at each level
either as the power-up reset or as each reset alone, the same in both
domains of that level. Which of the two a level takes depends on whether its
clk domain saw both resets at one edge, so the top and the banks can differ.
Only an overlap of 8 ``ring_clk`` cycles makes sure that every level clears
its registers. After a short overlap the ring side can see the request only
once its own reset has ended. Its ring node is then held in reset for three
or four more ``ring_clk`` cycles, and a frame that meets it is dropped
without an answer, as at any node in reset.

A reset of one domain alone clears neither a transfer between the domains
nor its value. While the ring side, which requests, is in reset it holds its
toggle, and afterwards it stays pending until the acknowledge matches. Only
the clk side, which answers, follows the other side's synchronized toggle
while in reset, so a command whose transfer is pending when ``rst_n`` is
asserted is dropped. A register write that a ring reset cuts before its
transfer starts changes neither copy of the register, so a read returns the
value in force. A ring node that leaves reset passes no byte until it has
seen a cycle with valid low, so it never starts parsing in the middle of a
frame.

5 Memories
==========

5.1 Macros
----------

The 24 SRAMs are the kit's fakeram macros, used behind the wrappers
``nmc_sram_256x128``, ``nmc_sram_256x64`` and ``nmc_sram_256x32``. Their use
is given in the following table.

===================  =============  ===========  ===================================
Macro                Size (um)      Count        Use
===================  =============  ===========  ===================================
``fakeram_256x128``  16.72 x 84.0   4 per bank   node data, two 64-bit words per row
``fakeram_256x64``   16.72 x 42.0   1 per bank   check bits, 8 per 64-bit word
``fakeram7_256x32``  8.36 x 42.0    4 in top     spill, four units each
===================  =============  ===========  ===================================

All are single-port macros with their pins on the left edge on M4. The
clock-to-output is 218 ps, and setup and hold are 50 ps. Only a typical
view exists, so the timing of every macro carries a 10% derate (240 ps and
55 ps), and every figure that rests on it is an estimate. The project uses
its own simulation model of each macro, written from its pin list, because
the kit's model ORs each write into the old word.

5.2 Error correction
--------------------

Each 64-bit word is protected by a (72,64) SEC-DED code in Hsiao form, with
odd-weight columns and 26 data bits per check bit. A line is eight words,
stored as 512 data bits across the four data SRAMs and 64 check bits in the
check-bit SRAM at the same address. The counters, their capture and the
error injection are described in section 7.3 of the interface document. The
counters count at ``clk`` and are copied and cleared in one ``clk`` cycle,
so a continuous stream of corrected reads loses no event.

5.3 Memory BIST
---------------

Each level has its own BIST engine. An engine runs March C- on each of its
SRAMs at ``clk``, once with a solid background and once with a checkerboard
that alternates by bit and by address. The check-bit SRAM is tested raw,
not through the encoder. Every read is compared with its expected word in
the engine, and a failure sets a sticky bit per SRAM.

A write of 1 to the top's ``BIST_CTRL`` starts the BIST of the whole block.
The start sequence is:

#. The top closes every request, fill and spill port (every ready low).
#. In one cycle, after every ready is low, the top checks that every request
   port register and skid buffer is empty, no grant is being made, all 44
   credits of every bank are home and no fill or spill command is in flight.
   It waits until this holds.
#. The top raises ``bist_start`` to the four banks for one cycle, starts its
   own engine and loads the working copy of ``HASH_MASK`` from the ring copy
   that the start carried. Requests and fills taken before the ports closed
   are thus steered and answered under the hash in force when they were
   taken.
#. The ports open again when every engine has finished.

The result of each level is read from its own ring node. The March test
overwrites every node, and a background such as all zeros is a valid
codeword that reads back without an error flag. Every node must therefore be
filled again after BIST. Every spill stack is empty afterwards.

A write of 3 to ``BIST_CTRL`` starts the spill BIST, which tests the four
spill SRAMs alone while the banks go on serving requests and fills. Only the
spill ports close, and the drain waits for the spill commands in flight
alone. The banks are not started, and the transfer of such a start leaves
the clk side's copy of ``HASH_MASK`` unchanged. Its sequence, result and
resets are given in sections 7.2, 8.2 and 9 of the interface document.

The spill BIST came in release 1.4 and changes only the top (section 11.1).

6 Scan and test
===============

The design has full scan. Every flop is an SDFH scan flop, whose QN output
inverts the data at each stage, so the shift simulation expects the
inversion of every chain. Each level has eight chains. A bank's chains enter
on its east edge and leave on its west edge.

Top-level chain ``i`` runs from ``scan_in[i]`` through chain ``i`` of bank
3, 2, 1 and 0, then through the top's own segment ``i`` to ``scan_out[i]``.
Every bank segment ends in a lockup latch (DLLx1, transparent while its
clock is low) before ``scan_out``, so every crossing between shift domains
has one. The latch is clocked from the output of the level's ``clk``
multiplexer. It is therefore on ``clk`` in func, capture and mbist and on
the level's shift clock in shift, and is timed in every mode.

With the latch, a bank segment's output changes only while its shift clock
is low. In the stagger of section 3.1 this gives at least 2.0 ns of setup
to the next bank and 0.5 ns of hold margin from bank 0 to the top.

The tester drives ``scan_in`` against ``shift_clk_b3`` and samples
``scan_out`` against ``shift_clk_top``, with 2 ns each way. Bank 3's first
stages sit behind the bank's own clock tree and need about 0.2 ns of hold
after the edge at its ``shift_clk`` pin, so the top adds that delay between
each ``scan_in`` port and bank 3. Outside shift the tester holds
``scan_in`` and the five shift clocks low. During shift it stops ``clk``
and ``ring_clk`` and holds the functional inputs. Since
``scan_en`` selects exactly one of each flop's two inputs, these held
inputs carry no data in those modes and are timed as static inputs, with a
1 ns bound and no hold check.

For the same reason the scan links between banks carry no data outside
shift. The banks' timing views keep the scan input's setup without the
``scan_en`` condition, and a link from a bank's lockup latch to the next
bank's first scan input would be timed at half a ``clk`` cycle. In func,
capture and mbist each link therefore carries the 1 ns bound of a crossing
and no hold check. The netlists of both levels show that each bank
``scan_in`` reaches only scan inputs whose select follows ``scan_en``
(``make scan-link-proof``).

Within the top's segment a scan input is fed straight from the QN output
of the previous flop. Between two flops on one clock leaf this leaves 12 to
16 ps of hold at FF: 32 ps of clock-to-output, less 8 ps of uncertainty,
8 ps of library hold time and the leaf wire's derate. A link into a flop on
a later leaf has less, and a link into an earlier one more. The segments
are therefore stitched twice. After global placement they are ordered by
place, and after the clock tree each segment is ordered again by clock
arrival. The flops of each clock leaf or gate stay together, latest first,
and the leaves follow each other latest first within windows of eight
leaves along the placed order, which bounds the added wire. The ring-clock
flops still come first, every segment ends on a ``clk`` flop and a
synchronizer's second stage follows its first. The links that still pass
to a later leaf, at window boundaries and between leaves of close
arrival, get hold cells from the floor of section 9.1. With this order
196 endpoints of the routed top were under 16 ps of hold at FF, against
2,003 with the order by place (runs nmc_top_eco_06 and nmc_top_clock_04).
The chain entries into and out of the banks keep their order (bank 3, 2,
1, 0, then the top), since each crossing has its lockup latch and the
stagger of section 3.1. Every chain keeps its length, so the balance of
each level is that of the placed order.

The chains of each level are balanced within 5% of each other. The shift
simulation shifts patterns through every chain of the final netlists with
the staggered clocks, and the BIST runs on the final netlists as well. A
four-state simulation checks that no control output is unknown after reset.

7 Floorplan
===========

7.1 Bank
--------

The bank holds 6,320 um2 of SRAM (4 x 16.72 x 84.0 + 16.72 x 42.0). The
frozen RTL, routed, adds 4,460 um2 of cells, so cells and SRAMs take
10,780 um2 (run nmc_bank-10). At 54% utilization this spreads over
19,960 um2, which at an aspect ratio of 1.6:1 gives 111.7 um wide and
178.7 um tall. On the placement grid (0.054 um sites, 0.27 um rows) the
outline is 2,068 sites by 662 rows, 111.672 x 178.740 um. The die-area goal
allows 53% to 55% (19,560 to 20,360 um2), and the floorplan check holds the
routed bank to that band. The
regions of the bank are given in the following table.

============  ==========================================  ==================================================
Region        Place                                       Contents
============  ==========================================  ==================================================
West column   x 0 to 16.72, two macros stacked            ``fakeram_256x128``, mirrored so its pins face east
East column   flush with the east edge, two stacked       ``fakeram_256x128``, pins facing west
Spine         between the columns, 75.6 um wide           fill encoder (north), pending table (middle),
                                                          ECC and broadcast register (south)
Check bits    north end of the spine                      ``fakeram_256x64``
============  ==========================================  ==================================================

The stacked data macros are 168.5 um tall, which leaves a 10.3 um strip
above each column for the ring, scan and test pins. The check-bit macro
stands at the middle of the spine with 10 um free above it for the fill
pins and encoders. The bank's pins follow its data flow. Fill is on the north edge.
Lanes, credits, broadcast, BIST, ``clk`` and ``rst_n`` are on the south
edge. Ring input, scan inputs and the test controls are on the east edge,
and the ring and scan outputs on the west edge.

7.2 Top
-------

The top is 566.5 um wide and 223.0 um tall. The four banks stand in one
row on the south side, in the order 0 to 3 from west to east, with channels
of at most 12 um between them, so each broadcast bus goes straight down to
its pins. Bank origins lie on a 0.144 um grid, common to the tracks of M3 to
M5, which makes the bank pitch 123.552 um and each channel 11.88 um. The
width is 46.08 + 3 x 123.552 + 111.672 + 6 + 32 = 566.4 um, rounded up to
the site grid (566.460 um), where 46.08 um holds the 40 um west column and
a 6 um gap, and the east column is 32 um wide behind its own 6 um gap. The
height is 22.14 + 178.74 + 22.14 = 223.02 um. The top is sized by its wires
rather than its cells, so its utilization is not bound to the bank's 54%.
Its regions are given in the following table.

============  =================  ==========================================================
Region        Size               Contents
============  =================  ==========================================================
South strip   about 22 um tall   request ports and hash, grant, credit counters and BIST
                                 control at the middle, lane registers below each bank
North strip   about 22 um tall   fill port register, hash, fill-bus register at the
                                 middle, fill bus
West column   about 40 um wide   spill logic along the west edge, then four spill SRAMs
                                 stacked, pins facing west
East column   about 32 um wide   ring node and test logic, thermal keep-out at the north end
============  =================  ==========================================================

The 30 x 30 um keep-out for the thermal sensor sits at the north-east
corner, inside the east column. It holds no metal below M8, and the fill bus
passes west and south of it. The strips hold logic, so the 12 um limit
applies only to the plain channels between banks and beside the columns.

7.3 Strip heights
-----------------

Over a bank the top owns only M7, which is vertical, so every horizontal bus
of the top runs in a strip on M4 and M6. The ASAP7 technology LEF gives a
pitch of 48 nm for M4 and 64 nm for M6, which is 20.8 + 15.6 = 36.5
horizontal tracks per um of strip height. At 75% use a strip carries 27.3
wires per um.

The fill bus is about 525 wires (512 data bits, the local address and the
valids and readies of the banks). It needs 525 / 27.3 = 19.2 um of tracks,
and a band of ten rows (2.7 um) for the fill registers brings the north
strip to about 22 um. A 12 um strip would give only 437 tracks at full use.

The busiest section of the south strip carries the lanes, credits and BIST
handshake of two banks (about 130 wires) and up to half of the 256 request
wires where they fan in from the pins, about 260 wires in all. These need
about 9.5 um of tracks, and the remaining 12.5 um of the strip is a row band
for the 16 skid buffers, the grant, the credit counters and the lane
registers.

7.4 Pins and routing layers
---------------------------

The pin sides of the top are given in section 2 of the interface document.
Requests, broadcasts, ``clk`` and ``rst_n`` are on the south edge, spill on
the west, fill on the north, and ring and test on the east. The request pins
are grouped near the middle of the south edge below the grant logic, and the
broadcast pins of each bank lie directly below that bank. The fill pins sit
at the middle of the north edge, clear of the keep-out.

The routing layers of each level are given in the following table.

============  =============  ========================================================
Level         Signal layers  Power
============  =============  ========================================================
``nmc_bank``  M1 to M6       M1 and M2 rails, M5 and M6 straps, power pins on M6
``nmc_top``   M1 to M7       adds M7, M8 and M9, with M8 and M9 for power only
============  =============  ========================================================

8 Power
=======

Power bumps sit on a 50 um grid over the die, VDD and VSS in a checkerboard,
which gives about 44 bump sites over the top's outline. Each bump is a 20 um
pad, modelled as source points on the M9 straps under it. These are the
top's sources in the drop analysis. The bank grid is M1 and M2 rails with M5
and M6 straps, and the top adds M7, M8 and M9.

The peak functional workload reads every bank in every cycle and runs spill
at full rate. The specification's SRAM figures are 5 mW per 256x128, 3 mW
per 256x64 and 2 mW per 256x32, so a bank draws 23 mW of SRAM power and the
block 100 mW. With the logic, peak power is estimated at 150 to 200 mW, or
about 1.2 to 1.6 W/mm2 over 0.126 mm2. The M8 and M9 straps are sized from
this estimate.

Static drop is linear in current, so the specification's 3% at 1.25 times
the peak is 2.4% at the peak. A cell in a bank sees the top's drop at the
bank's pins plus the bank's own drop, so the limit is divided between the
levels as 2.0% for the top and 0.4% for a bank. A bank is fed from the top's
M7 straps over its whole M6 pin grid, so its own drop is small. The sign-off
analysis runs at the peak workload against these two figures.

The fakeram Liberty gives the same energy per access for every macro size,
below the specification's figures (about 14 mW for the five SRAMs of a bank
instead of 23 mW). Each sign-off configuration therefore adds the difference
under ``power.macro_mw`` until every SRAM reaches 5, 3 or 2 mW at the
workload. Drop figures that rest on this correction are estimates.

Shift-mode drop uses the activity of the shift simulation and is checked by
the project's own script against the same split of 2.0% and 0.4%.

9 Port budgets
==============

9.1 Top
-------

The port budgets of the top are given in the following table. They count
from the mean clock arrival at the registers. Every budget has a minimum of
0 ns, so input hold is met inside the block.

=========================  ======================  ============  ======================
Interface                  Input delay             Output delay  Modes
=========================  ======================  ============  ======================
Requests                   400 ps                  400 ps        func, capture, mbist
Broadcasts                 none                    450 ps        func, capture, mbist
Spill                      400 ps                  400 ps        func, capture, mbist
Fill                       550 ps                  550 ps        func, capture, mbist
Ring (on ``ring_clk``)     4 ns                    4 ns          func, capture, mbist
Scan                       2 ns (40% of 5 ns)      2 ns          shift
=========================  ======================  ============  ======================

The fill budget is the largest because the L1 sits across the cluster.

With a minimum of 0 ns and derates on both clock paths, every input cone
needs hold cells (section 3.4), and a hold cell costs about two and a half
times as much at SS as it gives at FF. The layout stages size them from
placement and global-route estimates, which on the routed top leave 30 to
60 ps of hold at FF on many cones. The top's ECO stage therefore sizes
every hold cell to the routed, extracted hold at both corners: each steps
down, and an HB1 is taken out, while its paths keep 19 ps of hold. Each
endpoint under 19 ps then gets a hold cell, in three rounds on a new
extraction each. Sign-off's own extraction read the hold of some endpoints
up to 3.5 ps below this one, so the floor lies 4 ps above the 15 ps that
the top is to keep at FF. In shift the ring-clock tree launches into the
``clk`` tree, which starts behind its own multiplexer. Over such long
clock paths sign-off read up to 10 ps less hold than the
ECO's extraction (run nmc_top_clock_05), so those endpoints keep 12 ps more
(run nmc_top_clock_04).

9.2 Bank
--------

The bank's budgets are derived from the top's floorplan and are not part of
the limits. Every signal between a bank and the top is launched from a
register and captured in a register, except the broadcast, which the bank
drives straight to the top's pins. A bank output budget is the period less
the far side's needs. For the broadcast this is
1000 - 450 (top output budget) - 30 (uncertainty) - 40 (top route through
the south strip) = 480 ps inside the bank, which is an output delay of
490 ps at the bank. The route allowances in the following table are
estimates and are replaced by the figures of the placed top.

=================================  ====================================  ============  ==========================================
Ports                              Other end in the top                  Budget        Derivation (ps)
=================================  ====================================  ============  ==========================================
``lane_valid``, ``lane_node``,     lane register below the bank          200 ps in     105 clock-to-Q, 95 route across the strip
``lane_unit``
``lane_credit``                    credit counters, middle of south      350 ps out    about 300 route from bank 0 or 3, 35 setup
``bc_*``                           top's pins                            490 ps out    450 top budget, 40 route
``fill_valid``, ``fill_addr``,     fill-bus register, middle of north    400 ps in     105 clock-to-Q, about 295 route
``fill_data``
``fill_ready``                     fill control in the north strip       400 ps out    as the fill inputs
``bist_start``, ``bist_busy``      BIST control, middle of south         400 ps        as the credits
Ring                               neighbouring ring node                4 ns          as the top
Scan                               neighbouring segment or pin           2 ns          as the top
``bank_id``                        tie cells                             constant      static strap
=================================  ====================================  ============  ==========================================

10 Targets
==========

The targets of the block and the check that measures each one are given in
the following table. ``signoff run`` is the sign-off command. The other
checks are the testbench's runs and the project's own scripts.

=========================================  ===============================================  ==========================================
Target                                     Value                                            Check
=========================================  ===============================================  ==========================================
Setup at SS (0.63 V, 100 C)                ``clk`` 1.0 GHz, ``ring_clk`` 100 MHz,           ``signoff run`` timing, extracted
                                           shift 200 MHz                                    parasitics, 5% OCV
Hold at SS and FF                          func, capture, shift and mbist                   ``signoff run`` timing
Uncertainty                                30 ps setup, 8 ps hold                           constraints, ``signoff run``
Port budgets                               section 9.1, minimum 0                           ``signoff run`` timing
Clock skew                                 100 ps per clock, flat                           flat timing and skew script
Node throughput                            four nodes per cycle                             testbench run workload
Fill throughput                            one line per cycle                               testbench run fill_rate
Request latency, uncontested               at most 9 cycles                                 testbench run latency
Pop latency, uncontested                   at most 5 cycles                                 testbench run latency
Static drop, peak functional power         3% at 1.25 times peak, so 2.0% top and           ``signoff run`` ir at each level
                                           0.4% bank at peak
Static drop, shift                         same split, shift simulation activity            shift-mode drop script
SRAM power in the drop analysis            5, 3 and 2 mW                                    ``power.macro_mw`` per configuration
DRC and LVS                                no class of error beyond a stock block's         ``signoff run``
SLVT share                                 at most 32% of cells                             cell-mix script
Hold buffers                               under 10% of cell area                           cell-mix script
Bank utilization and aspect                54%, about 1.6:1                                 floorplan check
Channel width                              at most 12 um                                    floorplan check
Thermal keep-out                           30 x 30 um, north-east, no metal below M8        floorplan check
Pin sides                                  section 7.4                                      floorplan check
Routing layers                             bank M6, top M7, M8 and M9 power only            floorplan check
Bump pitch                                 50 um                                            floorplan check
Chain balance                              5% per level, lockup latch at every crossing     floorplan check
Scan shift                                 every chain, final netlists                      shift simulation
Memory BIST                                passes on the final netlists                     testbench run mbist on the netlists
Spill BIST                                 under full request and fill traffic, banks       testbench runs spill_bist, spill_hash,
                                           untouched, on the RTL and the final netlists     spill_start and spill_reset on the RTL,
                                                                                            ``make gatesim-extra`` on the netlists
Resets and register transfers              no command replayed or invented, both copies     testbench runs block_start_hash,
                                           of each register agree, a whole-block start      inject_ring_reset and reset_overlap on
                                           keeps the hash of what was taken before it,      the RTL, ``make gatesim-extra`` on the
                                           on the RTL and the final netlists                netlists
Known state after reset                    no control output unknown                        four-state simulation
=========================================  ===============================================  ==========================================

11 Releases 1.4 and 1.5
=======================

Release 1.3 is the frozen design. Its RTL and testbench stay as they are,
and the patches in ``eco/`` apply to a copy of them. Release 1.4 added the
spill BIST to the routed release 1.3 top as a functional ECO and kept the
bank of release 1.3. Release 1.5 changes the top and the bank, and both
levels are synthesized and laid out anew from the patched copy.

11.1 Logic change of release 1.4
--------------------------------

The change lies in the top's ring node and BIST sequencer.

- The command transfer from ``ring_clk`` to ``clk`` carries a two-bit code
  beside the ring copy of ``HASH_MASK``: 0 for a ``HASH_MASK`` write, 1 and
  3 for a whole-block and a spill start, 2 for a ``BIST_CTRL`` write that
  starts nothing. The code's second bit is one more held bit of the
  transfer, which crosses as the others do, under the same 1 ns bound and
  read only after the synchronized toggle.
- The clk side loads the working copy of ``HASH_MASK`` at once on code 0. On
  code 1 it loads it only when the sequencer takes the start, and from
  release 1.5 on it does so at the bank start, after the drain (section
  11.3). A reset of the clk domain during the drain abandons the start and
  its load. The working copy then keeps the hash in force, and ``HASH_MASK``
  goes on reading the ring copy, so the two stay apart where they differed,
  as after a dropped transfer.
- The sequencer holds the kind of the BIST that it runs. A spill BIST
  closes the spill ports alone, drains on the spill commands alone, starts
  the top's engine without ``bist_start`` and finishes on the engine's done.
- The spill ports take their own open signal. The request and fill ports
  stay open during a spill BIST.

No port is added or changed. The new flops are the code's second held bit
on ``ring_clk`` and the sequencer's kind bit on ``clk``.

11.2 ECO method of release 1.4
------------------------------

The patches in ``eco/`` apply to a copy of the release 1.3 RTL and
testbench. The patched RTL is synthesized as the release was. The registers
whose next state differs from the frozen synthesis are found by an
equivalence check, and their fan-in cones are copied from the patched
netlist into the routed release 1.3 top, down to nets that the routed top
already drives with the same function. Gates left without a load are swept.
New flops become scan flops on the ungated clock leaf of a flop of the same
register (another bit of it) or module, and join the scan chain right ahead
of that flop's successor. Neither a synchronizer's two stages nor a link
from the ring-clock tree into the clk tree is split, so the chain rules of
section 6 hold, and the balance of 5% is checked again on the ECO top. Only
the new cells are placed, with every other cell locked, and only their nets
are routed again. Timing is repaired on a database extracted as the
sign-off extracts it, with via resistance, to the release 1.4 targets of
+12 ps of hold at FF and +20 ps at SS, and the stage fills and writes the
GDS. The wires of M8 and M9, the ports, pins, outline, placement and clock
tree of the release 1.3 top are kept, apart from the new flops' leaves.

The scripts and configuration of this method stay in the tree outside the
build and CI, and they run at commit 6430948.

11.3 Release 1.5
----------------

Release 1.5 changes the logic of the top and of every bank in three places.

- Whole-block start. The ports take requests and fills for one more cycle
  after the clk domain takes a start, because each port's ready is
  registered from the sequencer's open signal. The clk side therefore
  stores the ring copy of ``HASH_MASK`` that a taken start carries and
  loads the working copy from it at the bank start, when the drain has
  ended. A ``HASH_MASK`` transfer loads the working copy and the stored
  copy at once. A reset of the clk domain during the drain abandons the
  load (section 11.1), and a ring reset alone does not stop it.
- ``ERR_INJECT``. The bank's ring copy takes a written value only at the
  edge at which its transfer starts, which a ring reset blocks, so a write
  cut by a ring reset changes neither copy. The bank's ``STATUS`` bit 0
  stays high until the ring copy holds the answered value, two
  ``ring_clk`` cycles after the acknowledge returns, because every
  ``CONTROL`` write carries the ring copy and would otherwise bring back a
  value that a reset of the clk domain had dropped.
- Power-up reset. Each level decides it in its clk domain, and the ring
  side follows through a request and acknowledge (section 4). The ring
  domain's synchronizer of ``rst_n`` is removed. In the power-up reset the
  clk side's acknowledge follows the request toggle instead of being
  cleared.

No port of either level is added or changed. The flops added and removed
are given in the following table.

============  ======================================  ================================  =====
Level         Added                                   Removed                           Net
============  ======================================  ================================  =====
``nmc_top``   Power-up request and acknowledge (2),   Ring-domain synchronizer of       +20
              their synchronizers (4), stored copy    ``rst_n`` (2)
              of ``HASH_MASK`` (16)
``nmc_bank``  Power-up request and acknowledge (2),   Ring-domain synchronizer of       +5
              their synchronizers (4), delayed        ``rst_n`` (2)
              transfer busy (1)
============  ======================================  ================================  =====

With four banks the block gains 50 flops and loses 10. Both levels of
release 1.5 are synthesized from the patched copy and laid out by the flow,
constraints and scripts of release 1.3, as release 1.3 was. No routed
database of an earlier release is patched.
