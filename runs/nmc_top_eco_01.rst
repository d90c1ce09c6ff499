===================================================
Run record nmc_top_eco_01: spill SRAM clock delay
===================================================

The whole run ``nmc_top_signoff_02`` passed, but the flat skew of clk
stayed at 113.0 ps at SS against 100 ps, and that of ``shift_clk_top`` at
113.3 ps, with the sign-off's parasitics (``make targets-nmc_top``). All
of it came from the four spill SRAMs, which the clock stage hangs about
50 ps ahead of their nearest register.

.. code-block:: text

   range_top              480.1 to 546.0
   range_top_srams        433.0 to 449.5
   range_u_bank0          512.7 to 544.8

Taking the lead out in the clock stage (``nmc_top_route_02``, run 04)
passed skew but moved the whole tree and lost 5.8 ps of setup on port
paths, so the fix was made on the routed database instead, as stage
``9_eco`` (``flow/nmc_top/eco.tcl``). It puts a BUFx4 ahead of each spill
SRAM's clock pin, with every other cell locked, and routes the touched nets
again.

1 SRAM input hold
=================

The first round put the SRAM clocks 36 ps later at FF, and hold at three
address inputs of ``g_spill[0]`` missed by up to 0.4 ps, which had kept
36 ps before.

.. code-block:: text

   fail hold/func/FF: -0.000439 ns (at least 0), g_spill[0].u_spill.sram_addr_q[6]$_DFF_P_/QN
        to g_spill[0].u_spill.u_sram.u_macro/addr_in[6]; 3 of 12541 endpoints miss

The stage now also gives each SRAM input that the placement estimate puts
under 20 ps of hold one HB1 delay cell (36 inputs). The router left no
marker after either round, and the stage takes 20 seconds.

2 Results
=========

The figures before and after the stage are given in the following table.
Slacks are sign-off's (``--only lock,slack,electrical``), skew and the
cell shares come from ``make targets-nmc_top``.

============================  ===============  ===============
Figure                        8_final          9_eco
============================  ===============  ===============
Setup, worst (SS)             +10.8 ps         +13.2 ps
Hold, worst (FF)              +3.4 ps          +4.6 ps
clk skew, SS and FF           113.0, 91.1 ps   76.8, 97.0 ps
shift_clk_top skew, SS, FF    113.3, 63.5 ps   50.1, 37.1 ps
Hold-buffer share             7.66%            7.71%
SLVT share, top and whole     12.7%, 2.7%      12.7%, 2.7%
============================  ===============  ===============

At FF the banks now set the spread of clk (97.0 ps between the top's
earliest register and bank 0), with 3 ps to spare. The whole sign-off run
of this layout is ``nmc_top_signoff_03``.
