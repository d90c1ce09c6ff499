=============================================
Run record: top placement across the bank row
=============================================

The top was taken through floorplan, power grid, scan swap, global
placement, scan stitch and detailed placement with the common flow stages
and the top's own floorplan, grid and stitch. The bank was the provisional
abstract written from the bank's floorplan (104.976 x 174.150 um), with no
timing view, so every path into or out of a bank was unconstrained. Timing
is the flow's own, at the slow corner with 5% derates and 30 ps of setup
uncertainty, by placement estimates and ideal clocks.

1 Failing run
=============

With the current constraints the first complete run ended at a worst setup
slack of -147.7 ps. The failing paths all ended in the BIST controller. The
worst one is given below, from the detailed placement report.

.. code-block:: none

   Startpoint: g_spill[0].u_spill.read_valid_q$_SDFF_PP0_
   Endpoint: u_bist.busy$_SDFF_PP0_
    1   34.2  372.7  155.2  446.7 ^ _24420_/Y (AND5x1_ASAP7_75t_SL)
    1   31.7  359.9  320.9  767.6 ^ _24427_/Y (AND4x1_ASAP7_75t_SL)
                               -147.7   slack (VIOLATED)

Global placement stopped at its target overflow of 0.1 with 214 cells over
the banks and 33 in the channels, where there are no rows. ``_24427_`` sat
in the channel between banks 0 and 1 at (155.7, 108.6) um. Legalization
moved it into the south strip and its driver ``_24420_`` into the north
strip, so the path crossed the bank row twice. The idle and drain signals
of the BIST controller come from every strip and column, so these cells sit
near the middle of the die, where the banks are.

2 Fix
=====

A tighter overflow (0.02) in a trial copy of the global placement stage
left 101 cells over the banks and gave -180.9 ps, and target densities of
0.4, 0.8 and 0.95 left 232 to 276 cells between the strips. Fences per unit
were tried as well, but the scan swap re-creates every flop and drops its
group, so the fenced units lost their flops.

The top's stitch stage, which runs between global and detailed placement,
now first moves each cell that lies over a bank or a channel to the edge of
the strip that holds most of its neighbours. Legalization then moves these
cells only a short way, and the chains are ordered by the places that stay.
The gaps beside the outer banks were also cut free of rows, so that they are
plain like the channels. A later run added a buffer at every switching port
(1,318 inputs and 2,754 outputs), which the electrical check of the sign-off
asks for. These are added in the same stage, because unplaced cells fail the
grid check of the floorplan stage.

3 Results
=========

The figures of the failing run, the run with the fix and the final run are
given in the following table. The final run has the port buffers, the power
grid of the grid run record without the rows along the die edges, a newer
netlist (18,301 cells and 4,972 registers, against 17,040 and 4,775) and the
bank's newer outline of 108.972 x 174.150 um, which makes the die 555.984 x
218.430 um with 11.988 um channels.

=================================  ============  ============  ============
Figure                             Failing       Fixed         Final
=================================  ============  ============  ============
Setup WNS, slow corner (ps)        -147.7        +40.7         +37.0
Setup TNS (ps)                     -562.8        0.0           0.0
Hold WNS, fast corner (ps)         -5.4          -5.8          +4.3
Cells between the strips           247           231           265
Of these, moved before legalizing  0             231           265
Scan flops in 8 chains             4,775         4,775         4,972
Slew misses                        not counted   110           66
=================================  ============  ============  ============

The final run was timed again with each sign-off mode's constraints. The
setup WNS is +37.0 ps in func, capture and mbist and +489.4 ps in shift, and
the hold WNS is +4.3 ps in every mode. In the fixed run the hold misses were
input ports wired straight to their skid registers with a minimum delay of
0, which the port buffers cover.

The utilization of the strips and columns, cells and taps over their rows,
is given in the following table.

============  ==========  ===========  ===========
Region        Rows (um2)  Cells (um2)  Utilization
============  ==========  ===========  ===========
South strip   9,300       1,579        17.2%
North strip   9,300       923          10.1%
West column   6,962       1,190        18.0%
East column   6,203       6            0.9%
============  ==========  ===========  ===========

The strips are sized by their buses, not by their cells. The ring node and
test logic are pulled to the logic they serve, so the east column holds
little more than its taps. It cannot be narrowed below 30 um, because the
keep-out lies in it.

4 Global route trial
====================

The final placement was routed globally once, with the flow's adjustment of
0.25 on M2 to M7, to test the strip heights. The usage is given in the
following table.

=====  ===========  ======
Layer  Direction    Usage
=====  ===========  ======
M2     horizontal   15.6%
M3     vertical     11.4%
M4     horizontal   20.9%
M5     vertical     7.0%
M6     horizontal   20.7%
M7     vertical     3.6%
=====  ===========  ======

At the end 74 gcell edges stayed over the adjusted capacity by 75 tracks in
all, every one with free tracks, and none of the die was above 100%. The
tightest place is at the request pins on the south edge, at (309, 0) um,
where 102% of what detailed routing can fill is asked. The clock nets had
no tree yet.

5 Not checked
=============

The run has no bank timing view and no clock tree, so the broadcast, lane,
fill and ring paths into and out of the banks are unchecked. 66 slew
misses remain after detailed placement. The largest are on nets driven by
a bank pin without a Liberty model (the ring outputs of bank 0 and the
first flop of each chain). 19 are on fill-bus registers, which drive
all four banks: the placement stage removes buffers in its timing repair
after the design repair, and no design repair follows. Detailed routing
was not run.
