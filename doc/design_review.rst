========================
Ifrane-NMC design review
========================

Before design work started, the architecture of Ifrane-NMC (levels, clocks
and modes, ports and budgets, pipeline, floorplan and power) was reviewed by
engineers who had no part in writing it. They received only the
requirements and the architecture. They worked concrete cases through it
step by step (area and pin counts against the floorplan, timing budgets
across the level boundary and the corners, the clock and power plans, and
the design's own hazards), recomputed its budgets and reported only faults
that they could show with a failing case. Rows DR1 to DR10 are the result.
A second review of the same kind over the fixed architecture gave rows DR11
to DR14. A third, by one engineer given only the requirements and the
changed sections of the specification (clock structure, port registers,
chain order and hold plan), worked budgets at SS and FF, the sign-off's
window for port registers and shift hold across the stagger through the
plan for release 1.3 before its clock stage was changed, and gave rows DR15
to DR20. A fourth review, with only the requirements, the change request for the
spill BIST of release 1.4 and the changed sections of the
specification and the interface document, worked the spill BIST under full
traffic, its drain, ``HASH_MASK``, each reset alone in mid-BIST, the start
rules and the new flops in shift and capture through the plan before the
RTL patch was written, and gave rows DR21 to DR30. A fifth, with only the
requirements, the change request of release 1.5 and its changed sections of
the specification and the interface document, worked each reset alone at
every phase of each transfer, overlaps of the two resets from 1 to 100 ns,
whole-block starts with resets during the drain, early ring frames and scan
through the plan, and gave rows DR31 to DR35. Every fix is part of the
specification and the interface document.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16 6

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR1
     - With the free entries picked one cycle ahead and 32 credits per bank,
       four lanes granted while 27 of the 32 entries are valid find only one
       picked entry, and three requests are lost. Two units asking for one
       new node in one cycle take two credits and get one back, so the bank
       stops accepting lanes after 32 such cycles.
     - high
     - The top starts with ``PENDING_DEPTH - 4`` credits per bank (28 at the planned depth of 32, 44 at the chosen 48). The
       bank returns one credit for every lane that takes no new entry (a
       join, or a lane that shares a new entry) and one for every retired
       entry.
     - protocol models (make model), credits
     - passed: models and credits run
   * - DR2
     - The fill bus of about 525 wires must run horizontally through the
       north strip, because over the banks the top has only the vertical M7.
       A 12 um strip gives 437 M4 and M6 tracks even at full use.
     - high
     - The north strip is about 22 um tall, derived from the M4 and M6
       pitches at 75% use plus a row band. The south strip is sized the same
       way, and the top grows to about 556 x 218 um.
     - top global route and the floorplan check
     - passed: floorplan check, and the top routes with no marker, DRC and LVS clean (nmc_top_signoff_03)
   * - DR3
     - With the hash, the grant and the lane multiplexer in one stage after
       the port register, the path at SS holds 105 clock-to-Q, 235 hash,
       about 400 grant, 155 multiplexer and 35 setup, 930 ps of cells, which
       is over the period with uncertainty and OCV before any wire.
     - high
     - The hash sits before the port register, the grant is registered at
       edge 1 and the lane multiplexer at edge 2, the bank's lane register
       at edge 3 and the broadcast at edge 8, against the bound of 9. The
       grant logic is placed at the middle of the south strip.
     - placed timing of nmc_top at SS, latency
     - passed: placed slack +37 ps, latency 8
   * - DR4
     - The ring writes ``HASH_MASK`` = 0x0035 once, and ``ring_rst_n`` is
       then pulsed alone. The ring side's toggle returns to 0, the clk side
       sees a change and loads mask 0, and node 0x006 is read from bank 2's
       word for node 0x007 without an error flag. A pulse on ``rst_n`` alone
       replays the last command, such as a BIST start, in the same way.
     - high
     - A reset of one domain alone clears no transfer and no held value. The
       toggles, the held values and both copies of each register are cleared
       only by the power-up reset, which each level's clk domain decides and
       its ring side follows through a request and acknowledge, so both
       domains clear on one decision (specification 4). The answering side
       follows the other side's toggle while in reset (see DR11).
     - reset_ring, reset_clk, reset_overlap
     - passed: reset_overlap on the RTL (sign-off bench) and the final netlists (make gatesim-extra), run signoff_clean_07
   * - DR5
     - A fill of node X is accepted at cycle 100 and written at 103. A
       request for X accepted at 101 joins an entry whose read issued at 101
       and gets the old line, while a request accepted 40 cycles before the
       fill can get the new one.
     - medium
     - A fill closes every entry of its address whose read has issued, and a
       later lane for that node allocates a new entry that is read after the
       write. A request accepted after the fill sees the new line, and an
       earlier one either line.
     - protocol models (make model), fill_order
     - passed: models and fill_order run
   * - DR6
     - BIST is started in bank 2 under traffic. Lanes registered up to two
       cycles later either allocate entries that are read after the March
       test, returning all-zero nodes that are valid codewords without an
       error flag, or are dropped together with their credits.
     - medium
     - BIST is started for the whole block by the top. The top closes every
       port, waits for all credits and an empty fill and spill path, and
       then raises ``bist_start``. Every node is filled again after BIST.
     - mbist
     - passed: mbist run
   * - DR7
     - Lockup latches clocked from the shift clock have no clock in func,
       capture and mbist, so their outputs drive scan inputs that are not
       constrained, and check_setup fails in the first CI placement.
     - medium
     - Each lockup latch is clocked from the output of its level's ``clk``
       multiplexer, so it has a clock in every mode.
     - check_setup in every mode (CI flow and signoff --early)
     - passed: CI flow and early sign-off
   * - DR8
     - The fakeram Liberty gives about the same access energy for every
       size, so a bank's SRAMs are analysed at about 14 mW instead of the
       specification's 23 mW, and a drop computed as 0.60% is nearer 0.83%.
       The drop limit was also divided between the levels without an
       estimate of peak power.
     - medium
     - Each sign-off configuration adds ``power.macro_mw`` until every SRAM
       reaches its specified power. Peak power is estimated at 150 to 200 mW
       and the limit is divided as 2.0% for the top and 0.4% for a bank. The
       20 um bump pads are modelled as source points on the M9 straps.
     - signoff ir at each level and the shift-mode drop script
     - passed: drop 0.293% of 0.4% in the bank, 0.727% of 2.0% at the top; in shift 0.174% and 0.285% (nmc_bank-10, nmc_top_signoff_03)
   * - DR9
     - If the tree builder puts the bank and SRAM clock pins on a separate
       macro tree, an SRAM can be clocked about 150 ps early and a bank's
       flops about 85 ps late. A bank register at +110 ps against a top
       register at -25 ps gives 135 ps of skew, and the broadcast budget
       loses 85 to 110 ps.
     - medium
     - The top's clock has its own trunk. The bank clock pins hang on taps
       that are earlier by the bank's insertion delay, and the SRAM clock
       pins join the register tree.
     - flat timing and skew script
     - passed: flat clk skew 76.8 ps at SS and 97.0 ps at FF after the SRAM clock delay (nmc_top_eco_01)
   * - DR10
     - A word with a stuck bit that is read every cycle gives one corrected
       read per ``clk`` cycle. A counter that is sampled through a handshake
       of 20 to 30 cycles and cleared later loses about 20 events per read.
     - low
     - The counters count at ``clk``, and a capture copies and clears both
       in the same ``clk`` cycle.
     - ecc
     - passed: ecc run
   * - DR11
     - A ring reset arrives in the middle of a transfer to ``clk``. Both
       toggles are 0, a counter capture sets the request to 1, and the clk
       side copies, clears and acknowledges. The ring reset then makes the
       request follow the acknowledge, which is not yet synchronized (0).
       The clk side sees a new request and captures again, losing the
       counts, and the pulse repeats every three ring cycles while the reset
       lasts. A BIST start is replayed in the same way.
     - high
     - While the requesting ring side is in its own reset it holds its
       toggle, and afterwards it stays pending until the acknowledge
       matches. Only the answering clk side follows the other side's toggle
       while in reset.
     - reset_ring
     - passed: reset_ring
   * - DR12
     - A unit that sends two requests of its own for one node cannot tell
       how many broadcasts will answer them. If the second joins the first
       entry there is one broadcast, and if it arrives after the broadcast
       there are two.
     - medium
     - A unit has at most one outstanding request per node index and merges
       its own rays until the broadcast arrives. The testbench's traffic
       generator asserts the rule, and the reference model follows it.
     - merge, workload
     - passed: merge and workload runs
   * - DR13
     - BIST can start while an accepted request still waits in a port
       register for its grant. Its credit is only taken at the grant, so the
       drain condition of all credits home and no fill or spill in flight
       already holds.
     - high
     - The drain condition also requires every request port register and
       skid buffer to be empty and no grant to be made. It is checked in the
       same cycle as the credits, after every ready is low.
     - mbist
     - passed: mbist run
   * - DR14
     - The ring has no ready, so a node leaving reset can start parsing in
       the middle of a frame and take a data byte for a header, which could
       write a hash mask or start BIST.
     - medium
     - Frames are separated by at least one idle cycle. After reset a node
       drops every byte, and forwards none, until it has seen an idle cycle.
       Such frames get no answer.
     - reset_ring
     - passed: reset_ring
   * - DR15
     - Chain order latest first puts the first leaf of each window after the
       previous window's earliest leaf. A scan input there, or one into a
       read-data register behind a delayed gate, has 12 to 16 ps less the
       skew between the leaves, -24 to -1 ps at FF.
     - medium
     - Such links get hold cells from the ECO stage's floor, and the gates
       are not delayed (DR17). The order leaves 196 endpoints under 16 ps,
       against 2,003 with the order by place.
     - runs nmc_top_clock_04, nmc_top_eco_06; scan shift simulation
     - passed: sign-off hold at FF +15.7 ps in shift
   * - DR16
     - A floor of 16 ps on every endpoint puts a hold cell on nearly every
       scan input, since links on one leaf have 12 to 16 ps, and threatens
       the limit of 10% of hold cells.
     - medium
     - The order by clock arrival within a leaf (latest first) raises those
       links, and the floor stays on every endpoint, since sign-off judges
       every one. Measured on the routed top, not assumed.
     - runs nmc_top_eco_06 (2,003 endpoints, 10.3% by the ECO's count),
       nmc_top_clock_04
     - passed: 9.36% of the top's cell area
   * - DR17
     - Delaying the 512 read-data registers by 40 ps at SS moves the mean by
       6.0 ps at SS but only about 2.4 ps at FF, which is a hold cell's
       rate, so the input cones gain nothing; output hold and the gates'
       enables lose 16 ps at FF.
     - medium
     - The port registers stay on the register tree. The delay was tried
       at 30 ps and gave no fewer hold cells and worse setup.
     - run nmc_top_clock_05
     - fixed: idea dropped
   * - DR18
     - With 40 ps aimed at SS, a 20 ps buffer step, the spread of a gate's
       registers and estimate errors, a read-data register can land past
       the 50 ps window.
     - medium
     - Dropped with DR17. The trial at 30 ps spread the read-data registers
       over +20 to +50 ps at SS on placement estimates, which confirms it.
     - run nmc_top_clock_05
     - fixed: idea dropped
   * - DR19
     - The clk trim rule gives no objective, does not say that the bank taps
       lie ahead of the multiplexer, and changes the ring-to-clk skew in
       shift without a check.
     - medium
     - The count is the one whose larger offset between the top's and the
       banks' mean arrival, at SS or FF, is smallest, on the flat reading.
       The bank taps branch from the ports ahead of the multiplexers. Shift
       endpoints on the clk tree fed from the ring-clock tree keep 12 ps
       more hold, and the flat skew check reads shift_clk_top.
     - run nmc_top_clock_04, flat skew check
     - passed: 2 buffers chosen, hold in shift +15.7 ps
   * - DR20
     - A floor of 16 ps against 15 ps kept in sign-off leaves no margin, and
       cells added in the last round are routed without a new reading.
     - low
     - Floor and trim at 19 ps, three rounds with a new extraction each,
       the last adding only hold cells. Sign-off read up to 3.5 ps below
       the ECO's extraction.
     - runs nmc_top_clock_04, nmc_top_eco_07
     - passed: sign-off hold at FF +15.7 ps
   * - DR21
     - A reset of the clk domain alone drops a ``HASH_MASK`` transfer, so the
       ring copy differs from the working copy. During a spill BIST under
       traffic, a ``BIST_CTRL`` write of 0, 2 or an ignored 1 reloads the
       ring copy, and requests go to the wrong bank, which broadcasts
       another node's data without an error flag.
     - high
     - The transfer carries a two-bit code. The working copy loads only on a
       ``HASH_MASK`` transfer and on a whole-block start that the sequencer
       takes, at the bank start after the drain (interface document 7.2,
       specification 11.1).
     - patched testbench runs spill_hash and block_start_hash
     - passed: block_start_hash and spill_hash on the RTL (sign-off bench) and the final netlists (make gatesim-extra), run signoff_clean_07
   * - DR22
     - Three rules decide whether a start is ignored (written while busy,
       arriving while busy, ``STATUS`` bit 1 set), and they disagree near
       the end of a BIST because bit 1 lags the clk domain.
     - medium
     - One rule, decided in the clk domain. Software writes a start only while
       bit 1 is low (interface document 7.2, specification 2.6).
     - patched testbench run spill_start
     - passed: spill_start on the patched RTL and the ECO netlist, run spill_eco_02; on the release 1.5 RTL and final netlists, run signoff_clean_07
   * - DR23
     - ``STATUS`` bits have no stated set and clear points, and busy, done
       and the acknowledge cross on separate synchronizers, so software can
       read the old done after bit 0 clears.
     - medium
     - The edges of busy, done and the result are stated, with the skew of
       one ``ring_clk`` cycle between bits and when the result is stable
       (interface document 7.2).
     - patched testbench runs spill_bist and spill_start
     - passed: spill_bist and spill_start on the patched RTL and the ECO netlist, run spill_eco_02; on the release 1.5 RTL and final netlists, run signoff_clean_07
   * - DR24
     - No rule protects a live ray's spill entries, which a spill BIST
       empties, and the time the spill ports stay closed is not given.
     - medium
     - Operating rule added, the pushed word's loss and the later pop's error
       stated, and the closed time given as about 5,130 cycles plus the drain
       (interface document 8.2, specification 2.6).
     - patched testbench run spill_bist
     - passed: spill_bist on the patched RTL and the ECO netlist, run spill_eco_02; on the release 1.5 RTL and final netlists, run signoff_clean_07
   * - DR25
     - The reset table keeps node data across ``rst_n`` alone, which is false
       after an abandoned whole-block BIST.
     - medium
     - The row says that an abandoned whole-block BIST leaves nodes to be
       filled again and an abandoned spill BIST leaves them as they were.
     - patched testbench run spill_reset
     - passed: spill_reset on the patched RTL and the ECO netlist, run spill_eco_02; on the release 1.5 RTL and final netlists, run signoff_clean_07
   * - DR26
     - A new flop stitched next to any flop of its clock can split a
       synchronizer's stages or a ring-to-clk link, and it changes the chain
       lengths.
     - medium
     - New flops join the chain ahead of the successor of a flop of the same
       register or module on the same ungated leaf, never inside a
       synchronizer or at a ring-to-clk link. The chain tables are read from
       the ECO database and the balance is checked again (specification
       11.2).
     - scan shift simulation and floorplan check on the ECO top
     - passed: scan shift simulation of the ECO netlists, and the floorplan check with 621 to 623 flops a top segment (0.3%), run spill_eco_02; release 1.5 lays the top out anew and stitches its chains by the flow, and the same checks pass with 624 to 625 flops a segment (0.2%), run signoff_clean_07
   * - DR27
     - The plan does not say how the new flops are clocked, whether an added
       clock load moves port registers, or which hold floors the ECO's
       repair keeps.
     - medium
     - New flops take an ungated leaf of a flop beside them. The repair works
       on a database extracted as the sign-off extracts it, to +12 ps at FF
       and +20 ps at SS (specification 11.2). Port registers are not moved.
     - ECO sign-off configuration (timing, clocks), flat skew check
     - passed: ECO sign-off slack and clocks, hold +14.4 ps at FF and +38.1 ps at SS, flat skew check, run spill_eco_02; release 1.5 has no ECO of a routed database, and its top passes the sign-off's slack and clocks and the flat skew check, run signoff_clean_07
   * - DR28
     - The new held bit from ``ring_clk`` to ``clk`` has no stated bound; a
       late bit read as 0 would turn a spill start into a whole-block one.
     - low
     - The bit is one more held bit of the command transfer, read only after the
       synchronized toggle and under the same 1 ns bound (specification
       11.1).
     - ECO sign-off configuration (crossings, timing)
     - passed: ECO sign-off crossings and slack, run spill_eco_02; release 1.5 sign-off crossings and slack, run signoff_clean_07
   * - DR29
     - The targets table has no row for the spill BIST under traffic or on
       the final netlists.
     - medium
     - Row added (specification 10).
     - patched testbench on the ECO netlist (gate simulation)
     - passed: the patched testbench on the ECO netlist (make eco-gatesim), run spill_eco_02; the extra runs on the release 1.5 final netlists (make gatesim-extra), run signoff_clean_07
   * - DR30
     - ``BIST_CTRL`` bits 15:2 and the values 0 to 3 are not all defined, and
       the effect of a write of 2 on the hash is only implied.
     - low
     - Bits 15:2 are ignored, and a table gives each value of bits 1:0 with its
       effect (interface document 7.2).
     - patched testbench run spill_hash
     - passed: spill_hash on the patched RTL and the ECO netlist, run spill_eco_02; on the release 1.5 RTL and final netlists, run signoff_clean_07
   * - DR31
     - ``rst_n`` alone drops a ``HASH_MASK`` transfer and ``ring_rst_n``
       follows 1 ns after ``rst_n`` rises. The clk domain sees no overlap, so
       each reset acts alone and ``HASH_MASK`` reads a mask that is not in
       force, while the reset table said that both copies agree after any
       overlap.
     - medium
     - The reset rules say that both copies agree afterwards except where
       ``rst_n`` alone dropped a ``HASH_MASK`` transfer (interface document
       7.4 and 9).
     - testbench run reset_overlap
     - passed: reset_overlap, run signoff_clean_07
   * - DR32
     - ``rst_n`` drops an ``ERR_INJECT`` write of 3 over 0. ``STATUS`` bit 0
       clears when the acknowledge returns, two ``ring_clk`` cycles before
       the ring copy takes the answered 0, and a ``CONTROL`` write in that
       gap carries the stale 3, which then comes into force.
     - low
     - A bank's ``STATUS`` bit 0 stays high until the ring copy holds the
       answered value, and writes while it is high are ignored (interface
       document 7.4, specification 11.3).
     - testbench run inject_ring_reset
     - passed: inject_ring_reset, which fails on the RTL before the change, run signoff_clean_07
   * - DR33
     - ``ring_rst_n`` for 150 ns and a short ``rst_n`` inside it: the top
       takes the power-up reset and clears ``HASH_MASK`` while the banks keep
       lines filled under the old masks, and requests are answered with
       other nodes' lines.
     - low
     - After any overlap of the two resets, requests and fills wait until
       software has read ``HASH_MASK`` and, where it changed, written it
       while idle and filled every node again (interface document 9).
     - testbench run reset_overlap, which refills after each point
     - passed: reset_overlap, run signoff_clean_07
   * - DR34
     - After a short overlap one bank's ring node is held in reset while the
       top's is not: a frame sent at once takes effect at the top and gets
       no answer.
     - low
     - Every node is out of reset 10 ``ring_clk`` cycles after both resets
       have risen, and software sends its first frame no earlier; an earlier
       frame can take effect ahead of a node in reset (interface document 9).
     - none: a rule for software, which the testbench keeps
     - open: stated, not tested
   * - DR35
     - A ``HASH_MASK`` write that lands during the drain of a whole-block
       start is loaded at once, and the bank start then loads it, not the
       copy that the start carried, which the register table did not say.
     - low
     - The ``BIST_CTRL`` table says that the bank start loads the carried
       copy or a later ``HASH_MASK`` transfer (interface document 7.2).
     - none: documentation
     - closed: interface document 7.2
