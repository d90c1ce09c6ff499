======================================================
Run record scan_shift_01: shift of the layout netlists
======================================================

The scan chains of both levels were traced on the layout and shifted through
the whole hierarchy, ``nmc_top`` with the bank netlist in all four bank
places, in a four-state zero-delay simulation with the five staggered shift
clocks. Every chain of both levels passed. The run is repeated with
``make scan-sim`` (hierarchy) and ``make scan-sim-bank`` (bank alone), and
``make scan-chains`` writes the netlists and chain tables to
``build/scan/LEVEL``.

1 Netlists
==========

The netlists were written from the DEFs in the following table. The top has
no routed stage yet, so its latest stage after the scan stitch was taken.

=========  ================================  ================  ============  ======  =====
Level      DEF                               Stage             SHA-256       Cells   Flops
=========  ================================  ================  ============  ======  =====
nmc_bank   ``build/nmc_bank/7_route.def``    detailed routing  60ae94855e21  30,572  4,373
nmc_top    ``build/nmc_top/6_cts.def``       clock tree        c95f0eede045  30,614  4,972
=========  ================================  ================  ============  ======  =====

The cell counts leave out fill, tap and decap cells, which the netlists do
not contain. The top's DEF was read with the provisional bank abstract
(``build/nmc_top/nmc_bank.provisional.lef``), which only supplies the bank's
pin names here. The kit's cell models cover the R cells only, so the
simulation copies (``LEVEL.sim.v``) take the R cell of the same function for
every L and SL cell.

2 Chains
========

The chains of the top are given in the following table. The bank segment is
the same in all four banks. The inverting stages count the flops and every
inverter between them, and the polarity is that of ``scan_out`` against
``scan_in``.

=====  ============  ===========  ======  =========  ========  ==============
Chain  Bank segment  Top segment  Length  Inverting  Polarity  Latency
=====  ============  ===========  ======  =========  ========  ==============
0      547           621          2,809   2,839      inverted  2,809 cycles
1      546           622          2,806   2,852      true      2,806 cycles
2      547           621          2,809   2,851      inverted  2,809 cycles
3      547           622          2,810   2,836      true      2,810 cycles
4      546           621          2,805   2,853      inverted  2,805 cycles
5      547           622          2,810   2,820      true      2,810 cycles
6      546           621          2,805   2,835      inverted  2,805 cycles
7      547           622          2,810   2,826      true      2,810 cycles
=====  ============  ===========  ======  =========  ========  ==============

Every bank chain ends in its lockup latch on ``shift_clk``, and the top
segment ends in a flop. The inverters beyond the flops are pairs left by
repair, among them a pair after each lockup latch of the routed bank. All
4,373 bank flops and 4,972 top flops lie on a chain, and the chains of each
level differ by 0.2%.

.. code-block:: none

   scan chains: nmc_bank 0:547/549L 1:546/550L 2:547/551L 3:547/551L 4:546/556L 5:547/549L
   6:546/548L 7:547/547L, 4373 of 4373 flops on chains

3 Shift timing
==============

The testbench derives the latency of each chain from the chain table and
the clock edges. A bit on ``scan_in`` changes 2.0 ns after the edge of bank 3
(the input budget), is taken by each segment's first flop at that clock's
next rising edge, and leaves a segment with a lockup latch at the falling
edge that opens the latch. ``scan_out`` is strobed 2.0 ns before the top's
next edge (the output budget). The crossings of the run are the following.

.. code-block:: none

   TIMING scan_in -> u_bank3: data at 3.500 ns, setup 3.000 ns, hold 2.000 ns
   TIMING u_bank3 -> u_bank2: data at 4.000 ns, setup 2.000 ns, hold 3.000 ns
   TIMING u_bank2 -> u_bank1: data at 3.500 ns, setup 2.000 ns, hold 3.000 ns
   TIMING u_bank1 -> u_bank0: data at 3.000 ns, setup 2.000 ns, hold 3.000 ns
   TIMING u_bank0 -> nmc_top: data at 2.500 ns, setup 4.500 ns, hold 0.500 ns
   TIMING nmc_top -> scan_out: data at 2.000 ns, strobe 3.000 ns later

Each bank rises 0.5 ns before the bank that feeds it, so it takes the
latched bit at its next edge. Bank 0's latch opens at 2.5 ns, after the top's
edge at 2.0 ns, so the top also takes the bit one period later. Every flop
therefore costs one cycle and the latches none, and the latency equals the
length. Without the latch of bank 0 the top would take the bit at 2.0 ns of
the same period, one cycle early. The testbench also fails a bank whose
``scan_out`` changes while its latch is closed, because at the crossings
between banks such a latch would not change the latency.

4 Result
========

The runs are listed in the following table. Each shifts two pseudo-random
patterns back to back, each 64 bits longer than the longest chain, and
compares every bit that leaves the chain once it is filled.

==========================  ===============  ============  =========  =========
Run                         Netlists         Cycles        Result     Wall time
==========================  ===============  ============  =========  =========
``make scan-sim``, seed 1   top and banks    5,748         SCAN PASS  260 s
seed 2, no activity dump    top and banks    5,748         SCAN PASS  6 s
``make scan-sim-bank``      bank             1,222         SCAN PASS  1 s
==========================  ===============  ============  =========  =========

The activity dump takes nearly all of the time of the first run. The bank
bench was also built with Verilator (``--binary --timing``) and passed
there, and the hierarchy bench passes Verilator's lint.

5 Bad inputs
============

Each check was shown to fail on a bad input, as listed in the following
table. The netlist edits were one-line changes to copies of the bank
netlist.

=========================================================  =====  ==================================================
Input                                                      Bench  Outcome
=========================================================  =====  ==================================================
``+flip_polarity=5``                                       bank   SCAN FAIL chain 5 bit 0, 675 mismatches
``+flip_polarity=6``                                       top    SCAN FAIL chain 6 bit 0, 2,943 mismatches
SI of ``u_table.entry_mask[278]$_DFF_P_`` tied to 0        bank   SCAN FAIL chain 2 bit 0, 331 mismatches
The same bank netlist                                      top    SCAN FAIL chain 2 bit 1, 1,434 mismatches
CLK of ``g_lockup[1].u_lockup.u_latch`` tied to 0          bank   SCAN FAIL chain 1 lockup nmc_bank, 331 changes
The same bank netlist                                      top    SCAN FAIL chain 1 bit 1, 8,736 latch changes
A chain table row without its clock                        bank   SCAN FAIL chain table
=========================================================  =====  ==================================================

The broken SI is that of flop 281 of bank chain 2. On a failure the
testbench prints the offset and polarity that fit the first pattern best.
With the open latch, the top's chain 1 fits all 2,874 bits one cycle early,
as section 3 predicts.

.. code-block:: none

   ERROR u_bank3 scan_out[1] changed at 2736.500 ns while its lockup latch was closed, 8736 such changes
   chain 1 bit 1: expected 0, seen 1 at cycle 2807
   chain 1: best fit is 2874 of 2874 bits after 2805 cycles with true polarity
   SCAN FAIL chain 1 bit 1

6 Table fix during the run
==========================

The bank was routed again during the run, and repair then put an inverter
pair after each lockup latch. The first chain table opened a segment of no
flops for them and wrote an empty clock field, and the testbench skipped
that row without a word. The polarity was still right because the pair is
even. The table now counts such inverters in the segment they follow, and
the testbench fails on any row that it cannot read. The figures of bank
chain 0 before and after the fix are given in the following table.

=======================  ===================  ===================
Figure                   Before               After
=======================  ===================  ===================
Rows in the table        2 (547 + 0 flops)    1 (547 flops)
Inverting stages, table  549                  549
Inverting stages, bench  547                  549
Ends in                  a flop (reported)    a lockup latch
=======================  ===================  ===================

7 Activity
==========

The hierarchy run writes ``build/scan/activity/nmc_top_shift.vcd`` (65 MB,
never committed). Its window is the last 200 shift cycles, 27,750 ns to
28,750 ns (cycles 5,548 to 5,747), when every flop has held pattern data for
more than 2,700 cycles. It holds the nets of ``nmc_scan_tb.dut`` and of each
of ``nmc_scan_tb.dut.u_bank0`` to ``u_bank3``, one level deep, in 1 ps
units. No net is unknown at the end of the window. The toggle rates are
given in the following table.

===================  ======  ==============================
Scope                Bits    Toggles per bit and cycle
===================  ======  ==============================
``dut`` (top)        34,812  0.32
``dut.u_bank0``      32,605  0.38
``dut.u_bank1``      32,605  0.38
``dut.u_bank2``      32,605  0.38
``dut.u_bank3``      32,605  0.39
===================  ======  ==============================

8 Not checked
=============

- Timing. The simulation has no delays, so setup and hold of the shift
  paths, the latch's hold at its closing edge and the skew of each shift
  clock are left to static timing in the shift mode.
- The routed top. The top was taken at its clock tree stage, and the run
  must be repeated once the top is routed (``make scan-sim`` takes the
  latest stage by itself).
- The final bank abstract, which the top's layout does not yet use.
- Capture (``scan_en`` low), changes of ``scan_en`` or ``test_mode``, and
  reset. Both are held high for the whole run.
- The L and SL cells, which were simulated with the R models.
- The hierarchy bench in Verilator beyond lint.
- The activity is zero-delay, so it holds no glitches, and the SRAMs'
  power is not taken from it.
