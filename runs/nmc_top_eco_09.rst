=============================================================================
Run record nmc_top_eco_09: ring-clock register delay ahead of the multiplexer
=============================================================================

The first whole sign-off of the release 1.5 top passed (run record
nmc_top_eco_08), but the project's flat skew check failed on the shift
clock of the top::

    FAIL skew_shift_clk_top_SS      179.0ps                <=100.0ps
    note shift_clk_top fall edge, worst pair g_spill[3].u_spill.u_sram.u_macro/clk
         (747.0 ps) and u_ring.u_node.out_data[2]$_DFF_P_/CLK (925.9 ps)
    PASS skew_shift_clk_top_FF      88.5ps                 <=100.0ps

In shift the top's clk registers sat at 753.9 to 793.9 ps at SS and its
ring-clock registers (the ring node and the synchronizers of the ring side)
at 920.7 to 925.9 ps.

1 Cause
=======

The clock stage delays the top's ring-clock registers behind their
multiplexer until they meet the banks' ring-clock registers in func. The
top's own ring-clock tree of release 1.5 came out short: its registers
at 274.0 ps at SS before the delay, against 408.0 ps in release 1.3, so
the stage put seven BUFx4 cells behind the multiplexer, against two in
release 1.3 (``clock tree: ring_clk registers delayed by 7 buffers to
494.2 ps``). In shift the same multiplexer passes ``shift_clk_top``, and
the seven buffers delay the ring-clock registers behind the clk registers
by about 140 ps. The release 1.3 layout, rebuilt to its clock stage in a
scratch copy at commit 6430948 to read these figures, had the same
structure with two buffers, which shift tolerated.

2 Fix
=====

The ECO stage now moves buffers of that chain from the multiplexer's
output to its functional input (``flow/nmc_top/ring_trim.tcl``), one at a
time from the multiplexer outward, for as long as each move brings the
shift arrival of the ring-clock registers nearer the mean of the clk
registers, at the middle of SS and FF on placement estimates. A moved
buffer keeps its delay in func and drops it in shift. On this layout three
of the seven moved::

    ring trim: 7 buffers behind the multiplexer, ring-clock registers 79.5 ps after the clk registers in shift
    ring trim: 3 buffers moved ahead of the multiplexer, ring-clock registers 7.9 ps after the clk registers in shift

The earlier ring-clock edge in shift shortens hold from the ring-clock tree
into the clk tree, which the stage's hold floor covers: 28 such endpoints
came under 31 ps in the first round and 2 in the later ones.

3 Results
=========

The figures before and after the step are given in the following table.
Skews come from ``make targets-nmc_top`` with the top extracted by
OpenROAD's extraction, which equals the sign-off's, and the slacks from
the sign-off (the whole run for the new layout).

=====================================  ===============  ===============
Figure                                 nmc_top_eco_08   nmc_top_eco_09
=====================================  ===============  ===============
shift_clk_top skew, SS and FF          179.0, 88.5 ps   65.6, 41.3 ps
clk skew, SS and FF                    65.6, 37.1 ps    57.2, 44.1 ps
ring_clk skew, SS and FF               76.5, 85.5 ps    71.1, 81.0 ps
Setup at SS, func                      +12.3 ps         +11.5 ps
Hold at FF, every mode                 +15.5 ps         +15.5 ps
Hold at SS, func                       +24.4 ps         +24.7 ps
Hold cells, share of cell area         not measured     8.18%
SLVT share of the top's cells          not measured     11.61%
=====================================  ===============  ===============

The whole sign-off run of the new layout gave SIGNOFF PASS (run record
signoff_clean_07), and a fresh clone at commit ``f3dde70`` built the same
bank and top, byte for byte.
