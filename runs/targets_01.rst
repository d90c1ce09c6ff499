==============================================
Run record: first measurement of the targets
==============================================

The targets that the sign-off does not measure (SLVT share, hold-buffer
area, clock skew across both levels and timing across both levels) were
measured for the first time with the project's own scripts. The bank was
measured at its routed stage and the top at its clock tree stage, because
the top was not yet routed. Both flows were being run again during the
measurement, so one copy of each DEF was taken and every figure below comes
from these copies, through ``make targets-nmc_bank``, ``make
targets-nmc_top`` and ``make flat-timing`` with the DEF and abstract
variables pointed at them.

1 Inputs
========

The stage, netlist and parasitics of each level are given in the following
table. The top was read with the provisional bank abstract, because the
bank's own abstract did not exist when the copies were taken.

============  ========  ==========================  ======================================
Level         Stage     Netlist                     Parasitics
============  ========  ==========================  ======================================
``nmc_bank``  7_route   written from the DEF        ``extract_parasitics``, kit RC rules
``nmc_top``   6_cts     written from the DEF        ``estimate_parasitics -placement``
============  ========  ==========================  ======================================

No sign-off parasitics exist yet, so the one extraction of each level serves
both SS and FF. Every flat run found a parasitic for every driver that has
a load, both across the instance paths ``u_bank0`` to ``u_bank3`` and in the
top.

2 Cell mix
==========

The cell mix of each level is given in the following table. Fill, decap and
tap cells (LEF classes CORE SPACER and CORE WELLTAP) and the macros are left
out. Every logic and clock cell counts, tie cells included. Hold buffers are
the instances named ``hold<N>`` by the hold repair, together with any
``HB*`` delay cell, of which there were none.

========================  ==========  ==========  ========================
Figure                    nmc_bank    nmc_top     Whole (top + 4 x bank)
========================  ==========  ==========  ========================
Standard cells            30,636      30,956      153,500
SLVT cells                64          342         598
SLVT share (limit 32%)    0.21%       1.10%       0.39%
Hold buffers              3,656       6,041
Hold-buffer area (um2)    317.8       502.0
Cell area (um2)           4,395.5     4,293.7
Hold-buffer share (<10%)  7.23%       11.69%
========================  ==========  ==========  ========================

The top fails the hold-buffer target. The skew of section 3 is the likely
cause, and the figure should be taken again once the banks hang on their
early tap. Earlier copies of the bank taken during the same
hour gave 0.56% to 0.86% SLVT and 7.6% to 8.6% hold buffers, so the bank's
figures move by about one point from one run to the next. The bank's
8_final DEF, written after the measurement, gives the same figures as the
routed copy.

3 Clock skew
============

The skew is the spread of clock latency over every register and SRAM clock
pin of a clock, with the latency taken midway between early and late. The
figures are given in the following table.

=================  =========  =========  =========================================
Clock              SS (ps)    FF (ps)    Latest and earliest sinks at SS
=================  =========  =========  =========================================
``clk``            393.0      216.8      top BIST 873.7, bank 0 lockup 480.6
``ring_clk``       264.8      165.4      top ring 654.7, bank 3 389.8
``shift_clk_b0``   33.4       27.3       inside bank 0
``shift_clk_b1``   33.4       27.3       inside bank 1
``shift_clk_b2``   33.4       27.3       inside bank 2
``shift_clk_b3``   33.4       27.3       inside bank 3
``shift_clk_top``  107.1      88.3       top BIST 1048.2, spill SRAM 0 941.1
=================  =========  =========  =========================================

The top's ``clk`` registers lie between 777 and 874 ps at SS and the bank
registers between 481 and 543 ps. The banks still hang on the clk port net
instead of on a tap that is early by their insertion delay, as the clock
run record of the top says, so ``clk`` and ``ring_clk`` fail by 150 to 300
ps. Within one bank the spread is 33 ps. ``shift_clk_top`` clocks both of
the top's trees, and their difference puts it 7 ps over the limit at SS.

The clock gates of the bank pass only the falling source edge of the shift
clock in the timer, because ``scan_en`` is held at 1. The first skew run
therefore found no rising-edge latency at 2,664 of the 4,386 sinks of each
bank shift clock. Rise and fall latencies differ by some 25 ps, so a clock
is now measured on its falling edge at every sink whenever any sink lacks
the rising edge. The change is given in the following table.

=====================================  ===================  ===================
Figure, ``shift_clk_b0`` at SS         Rising edge only     One edge, all sinks
=====================================  ===================  ===================
Sinks measured                         1,722                4,386
Sinks without a latency                2,664                0
Spread (ps)                            27.2                 33.4
=====================================  ===================  ===================

4 Flat timing
=============

The top's netlist was timed with the four bank netlists by instance path,
with the top's SDC of each mode and a 10% derate on every SRAM. The figures
are given in the following table.

=======  ====================  ====================  ====================
Mode     Setup SS, WNS / TNS   Hold SS, WNS / TNS    Hold FF, WNS / TNS
         (ps)                  (ps)                  (ps)
=======  ====================  ====================  ====================
func     -294.4 / -62,607      -354.9 / -642,135     -198.0 / -401,823
capture  -294.4 / -62,607      -354.9 / -642,135     -198.0 / -401,823
mbist    -294.4 / -62,607      -354.9 / -642,135     -198.0 / -401,823
shift    +187.1 / 0            -94.7 / -31,189       -67.1 / -28,509
=======  ====================  ====================  ====================

The largest failures come from the skew of section 3. The worst setup path
runs from the top's ``u_bist.bank_start`` (the top's registers are clocked
at 777 to 874 ps) to the BIST address registers of bank 3 (510 to 543 ps). The worst hold paths run from
``spill_wdata`` and ``spill_pop`` to the spill skid registers of the top.
Their budgets count from the mean register arrival, which read flat
includes the four banks' early registers. In shift the worst hold paths run
from ``req_node`` to the request skid registers, against the mean arrival
of ``shift_clk_top``. Func, capture and mbist differ only in the case
analysis of ``test_mode``, which does not change the timed paths, so their
figures agree.

The worst hold slack from register to register inside a bank, read flat
and read alone with the bank's own SDC, is given in the following table
(flat / alone). The four banks give the same figure. Flat and alone are
equal to 0.1 ps in every mode and corner, so a bank read flat was not found
to be worse than alone.

=======  ===============  ===============
Mode     SS (ps)          FF (ps)
=======  ===============  ===============
func     39.4 / 39.4      11.7 / 11.7
capture  39.4 / 39.4      11.7 / 11.7
mbist    39.4 / 39.4      11.7 / 11.7
shift    44.0 / 44.0      13.1 / 13.1
=======  ===============  ===============

5 Not measured
==============

The top is not routed, so its parasitics are placement estimates, and the
bank abstract is provisional. FF was timed on the same parasitics as SS.
The sign-off's own parasitics were not available. The shift-mode drop is
left for the shift simulation's activity, and utilization and channel
widths belong to the floorplan check. The figures of this record were not
judged by the sign-off.
