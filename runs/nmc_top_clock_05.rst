=====================================================================
Run record nmc_top_clock_05: spill read-data registers clocked late
=====================================================================

The input cones of the top need 50 to 80 ps of hold padding at FF because
their budgets count from the mean arrival of the port registers
(specification, section 3.4). Clocking the input port registers early
only passes that need to the next stage, whose hold at FF is 13 to 15 ps in
the tenth percentile, so this trial clocked output port registers late
instead, which moves the mean later. It was not taken.

1 Change tried
==============

A script sourced by the clock stage found the top's port registers (3,416
on ``clk``, against the sign-off's count of 3,421) and put BUFx2 delay
buffers ahead of each of the 16 clock gates of the spill read-data
registers until their mean arrival lay 30 ps after the port-register mean
at SS. These 512 registers are fed from the SRAMs with at least 62 ps of
hold at FF and drive their ports with at least 415 ps of setup at SS.

.. code-block:: text

   port clock: 3416 port registers, 16 read-data gates
   port clock: slow port mean 469.3 ps, read data +20.3 to +50.4 ps after it
   port clock: fast port mean 276.3 ps, read data -1.7 to +37.3 ps after it

2 Results
=========

The trial ran twice, first with the chain order and a floor of 16 ps, then
with every setting of run nmc_top_clock_04. The second is the clean
comparison, given in the following table.

=====================================  =====================  ========================
Figure                                 nmc_top_clock_04       Same, read data late
=====================================  =====================  ========================
clk trim count (flat reading)          2                      3
Worst setup at SS, ECO extraction      +36.1 ps (round 2)     -1.8 ps (round 3)
Hold cells after the ECO stage         391.8 um2              392.4 um2
Endpoints under 19 ps, first round     779                    873
=====================================  =====================  ========================

The first trial gave +35.8 ps of setup and +13.4 ps of hold at FF in func
in sign-off, and +6.6 ps in shift on a path from the ring-clock tree into
the ``clk`` tree. Its worst paths per mode and corner are in
``runs/paths/nmc_top_clock_05.txt``.

3 Cause
=======

The delayed registers moved the mean by 512 x 30 / 3,416 = 4.5 ps at SS
but by only about 2 ps at FF, since a delay buffer scales with the corner
like a hold cell does. The input cones gained about 2 ps of hold at FF and
gave 4.5 ps of setup at SS, the rate of the hold cells they were meant to
save, and the delayed gates' enables and the scan links into the delayed
registers needed hold cells of their own. The read-data registers spread
over 30 ps at SS on the placement estimate, so an aim of 40 ps could have
left the sign-off's window of 50 ps. The review of the plan (rows DR17 and
DR18) predicted all three. The port registers stay on the register tree.

4 Not checked
=============

The second trial was judged by the ECO stage's extraction only. Neither
trial had flat timing, the port-register window check or a whole sign-off
run.
