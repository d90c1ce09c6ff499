====================================================
Run record nmc_bank-02: outline for the grown RTL
====================================================

The bank RTL grew after run nmc_bank-01, to the size that the plan gave. The
outline was derived anew and the bank was placed again.

1 Synthesis
===========

The results of the second synthesis are given in the following table.
Logic cells leave out buffers, ties and the SRAM or bank instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Registers
     - Area (um2)
     - SLVT share
     - Estimate of synthesis
   * - ``nmc_bank``
     - 24,429
     - 24,424
     - 4,381
     - 9,662.6 (3,470.9 cells, 6,191.7 SRAM)
     - 2.9%
     - met, 1 ps spare
   * - ``nmc_top``
     - 18,384
     - 18,374
     - 4,972
     - 4,151.9 (2,776.0 cells, 1,375.9 SRAM)
     - 1.5%
     - missed by 13 ps

The top's estimate misses on one path, from
``u_ring.u_command.held_data[16]`` (ring_clk) to ``u_bist.state[0]`` (clk),
which its constraints bound by a 1 ns ``set_max_delay``.

2 Outline
=========

The standard cells take 3,471 um2, and the scan swap adds 0.0729 um2 for
each of 4,373 flops, 319 um2. Taps and row ends take about 50 um2 and the
SRAMs 6,320 um2 by their LEF. At 54% the core must hold 18,810 um2. The
15% allowance of run nmc_bank-01 was dropped, since the plan's 54% is that
of the placed bank, and the clock tree and hold repair then add about two
points (run nmc_bank-03). With the
height of 174.150 um (645 rows) that the SRAM columns fix, the width is
108.0 um, which was rounded to 108.972 um (2018 sites). The check-bit SRAM
moved to x = 46.116 um to stay in the middle of the spine, and the M5 straps
(offset 1.0 um, pitch 5.4 um) still cross no SRAM edge.

3 Port budgets
==============

The budgets come from the top's floorplan: 556 x 218 um, the four banks in
a row on its south edge, lanes from registers in the south strip beside the
banks, the fill bus from a register in the north strip, and broadcasts
straight to the top's south pins, where the top has 450 ps of output delay.
The budgets are given in the following table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Reason
   * - ``lane_*``, ``bist_start``
     - 520 in
     - top register, lane multiplexer and some 50 um of wire
   * - ``fill_*``
     - 550 in
     - fill register and a buffered bus across four banks (up to 450 um)
   * - ``bc_*``
     - 500 out
     - 1,000 less 30 uncertainty and the top's 450, less a short top wire
   * - ``lane_credit``, ``bist_busy``, ``fill_ready``
     - 500 out
     - top registers in the strips beside the bank
   * - ``ring_*``, ``bank_id``
     - 4,000 in and out
     - 40% of the 10 ns ring_clk period
   * - ``scan_in``, ``scan_out``
     - 2,000 in and out (shift), 400 (other modes)
     - 40% of the 5 ns shift period, 40% of clk elsewhere

4 Placement
===========

The placed bank met setup with ideal clocks, as the report lines show.

.. code-block:: none

   tns max 0.0
   wns max 0.0
   worst slack max 80.0
   worst slack min -8.9
   Design area 10338 um^2 54% utilization.

The closest paths run from ``fill_addr[2]`` (550 ps input delay) to the
``close`` flags of the pending table (``u_table.close[41]``, eight gates)
and from ``bist_start`` to ``u_bist.u_march.address[7]`` (twelve gates, 82.5
ps). No register-to-register path of clk comes within 80 ps. The eight
chains hold 546 or 547 flops (0.2% apart). Of the 26,285 cells, 2.1% are
SLVT and 6.7% LVT. The picture ``build/nmc_bank/place.png``, made from the placement of
run nmc_bank-04 (the same flow with the SRAM gap and the pin gaps), shows
the pending table and the decode in the south half of the spine and the fill
encoders under the north edge.

5 Equivalence
=============

``make equiv-nmc_bank`` proved the placed netlist equal to the RTL (exit 0,
``EQUIVALENT``, mode replace, scan_en held at 0, scan outputs removed from
both sides).

6 What failed or went unchecked
===============================

The abstract that the top's placement used was written from the outline of
run nmc_bank-01 (104.976 um wide) and must be written again. The top's
11 ps miss rests on the synthesis estimate only.
