=================================================
Run record nmc_top_route_02: held inputs and skew
=================================================

The top was rebuilt from synthesis to GDS five times
(``make gds-nmc_top THREADS=8``, about four minutes a run) after the
partial sign-off of ``nmc_top_signoff_01``, and each result was timed by
the sign-off's timing group
(``signoff run signoff/nmc_top.toml --only lock,slack`` and more). The
flat skew, hold-buffer and SLVT figures come from ``make targets-nmc_top``
on the same layouts.

1 Shift hold into bank 3
========================

``scan_in`` missed hold into bank 3 by 202 ps in shift. Its clk budget
outside shift (400 ps against the mean arrival, then the 1 ns crossing
bound into bank 3's ``ring_clk`` stages) left no room for the delay, and
setup repair took out the delay cells that the clock stage had put in.

.. code-block:: text

   0 | ... | -681.545 | -4896.3 | 11 | u_bank3/scan_in[7]
   RSZ-0059 Removed 78 buffers.

Outside shift the tester holds ``scan_in``, and ``scan_en`` deselects
the scan input of every flop, so ``scan_held.sdc`` now bounds the ports as
static inputs in func, capture and mbist. The clock stage's delay cells
(three or four HB4 per bit) then stay, and shift hold into bank 3 passes
with 0.6 ns to spare at SS.

2 Held functional inputs
========================

The first rebuild also put the shift budgets of the held functional inputs
into ``flow.sdc``, so that the flow would repair their shift hold. The
route stage then inserted 4,402 hold buffers, the hold-buffer share rose
from 7.7% to 14.4%, and func setup missed by 27 ps on 53 endpoints behind
those buffers. Since the tester holds these inputs during shift and
``scan_en`` deselects every functional flop input, they are now static
inputs in shift as well, with no hold check, and the flow no longer sees
them.

3 SRAM lead and port slack
==========================

With both changes, sign-off timing passed, but flat skew did not. The
spill SRAMs joined the register tree 50 ps ahead of their neighbours, and
they made the clk spread.

.. code-block:: text

   range_top              470.9 to 535.6
   range_top_srams        424.1 to 439.8
   range_u_bank1          513.9 to 546.9

Their read and write paths have over 530 ps of slack at SS, so the lead
was set to zero. Skew then passed, but setup missed by 5.8 ps on 11 port
paths from ``req_node`` into the request skid buffers, which carry up to
240 ps of hold buffers. The cause is the spread of the port registers'
clock arrivals around the mean that the port budgets count from: a skid
register at 458 ps against a reference at 531 ps loses 73 ps of setup,
while the same input cone feeds registers later than the mean, which need
the hold padding. A setup margin of 15 ps in the flow moved the placement
and missed by 9.4 ps on 100 endpoints. An extracted-parasitics repair of
that layout in a scratch session changed no cell, since every violating
path was hold-padded.

4 Results
=========

The results of the runs are given in the following table. Setup and hold
are sign-off's worst at SS and FF over all modes, skew the flat spread of
clk.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - clk skew SS / FF (ps)
     - Hold-buffer share
   * - 02
     - scan_in static outside shift, held inputs repaired in shift
     - -27.2 (53 endpoints)
     - met
     - 141.5 / 113.7
     - 14.4%
   * - 03
     - held inputs static in shift
     - +10.0
     - +2.8
     - 123.5 / 104.5
     - 7.7%
   * - 04
     - SRAM lead 0 ps
     - -5.8 (11 endpoints)
     - met
     - 75.8 / 95.6
     - 9.8%
   * - 05
     - as 04, setup margin 15 ps
     - -9.4 (100 endpoints)
     - met
     - not measured
     - not measured
   * - 06
     - as 03, rebuilt
     - as 03
     - as 03
     - as 03
     - as 03

Run 06 repeats run 03 exactly (same report figures and 1,249 hold
buffers at routing), and is the layout of the whole sign-off run
``nmc_top_signoff_02``. The flat skew of clk stays over the limit there
(123.5 ps at SS, 104.5 ps at FF, and 110.3 ps for ``shift_clk_top`` at SS),
all of it from the SRAM lead.
