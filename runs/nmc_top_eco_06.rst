=====================================================================
Run record nmc_top_eco_06: every hold cell sized to the routed hold
=====================================================================

Release 1.2 left the top with hold cells on 9.77% of its cell area and
+9.4 ps of hold at FF, both resting on the ECO stage's 10 ps floor. Run
nmc_top_eco_05 had stepped down only the hold cells on paths short of
40 ps of setup. This run sized every hold cell to the routed, extracted
hold at both corners, on the ``8_final`` database of release 1.2, and then
raised the floor to 16 ps.

1 Change
========

``flow/nmc_top/hold_trim.tcl`` now takes every hold cell, the most hold
first, steps it down one size at a time (HB4 to HB3 to HB2 to HB1) while
every path through it keeps ``trim_hold`` at both corners, and takes out an
HB1 whose own delay at FF is less than its spare hold, its loads joined to
its input net. A first version judged the removal after the edit and read
the joined net by estimate. It refused and put back most removals, so the
removal is now judged before the edit from the cell's arrival times. The
setup repair and the floor of nmc_top_eco_05 follow as before.

2 Results
=========

The two settings run are compared with release 1.2 in the following table.
Sign-off figures come from ``signoff run signoff/nmc_top.toml --only
slack``, the hold-cell share from ``scripts/target_hold.tcl``.

===============================  ===========  ===================  ====================
Figure                           Release 1.2  Trim 18 ps, floor 10  Trim 18 ps, floor 16
===============================  ===========  ===================  ====================
Setup at SS, sign-off            +24.4 ps     +30.1 ps             not run
Hold at FF, sign-off             +9.4 ps      +9.4 ps              not run
Hold cells, share of cell area   9.77%        8.29%                about 10.3%
Hold cells, ECO stage's count    431.2 um2    358.8 um2            447.4 um2
Endpoints under the floor        205 (10 ps)  226 (10 ps)          2,003 (16 ps)
===============================  ===========  ===================  ====================

.. code-block:: text

   hold trim: 1675 steps taken, 559 cells removed, 2312 refused, 3460 nets to route again
   eco: round 1, 2003 endpoints under 16 ps of hold
   eco: hold cells 447.4 um2 after the routed edits

The trim alone took the share from 9.77% to 8.29% and setup at SS from
+24.4 to +30.1 ps. The input cones still hold 317 um2 of the 360 um2,
because the shared cells on a cone keep the hold of its tightest branch.

3 Cause of the miss
===================

A floor of 16 ps put hold cells on 2,003 endpoints, and the share rose past
10%. Of the 4,964 scan inputs of the top, 1,298 had less than 16 ps at FF,
805 of them fed from a flop on another clock leaf and 493 from one on the
same leaf. A scan input fed straight from QN on the same leaf keeps 12 to
16 ps (32 ps clock-to-output less 8 ps of uncertainty, 8 ps of library
hold time and the leaf wire's derate), and the order of the chains by place
crosses leaves at random. The fix is in the order of the chains (run
nmc_top_clock_04), not in the floor.

4 Not checked
=============

The floor-16 setting was judged by the ECO stage's own extraction only.
Flat timing, the scan shift simulation and the whole sign-off were not run
on either setting. The worst paths of the floor-10 setting, as the sign-off
lists them per mode and corner, are in ``runs/paths/nmc_top_eco_06.txt``.
