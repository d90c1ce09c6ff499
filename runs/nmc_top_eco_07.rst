=====================================================================
Run record nmc_top_eco_07: hold cells merged in pairs
=====================================================================

After run nmc_top_clock_04 the input cones still carry chains of small
hold cells, such as HB4, HB2, HB1 and HB1 on a fill input. A larger cell
gives more delay for its area (at FF about 15, 23, 32 and 40 ps for 0.058,
0.073, 0.087 and 0.102 um2 from HB1 to HB4), so this trial merged pairs in
series after the trim: HB1 and HB1 into one HB3, HB1 and HB2 into one HB4,
while the paths kept 19 ps of hold. It was not taken.

1 Results
=========

The trial ran twice on the layout of nmc_top_clock_04, first on every pair,
then only on pairs whose paths had at least 50 ps of setup at SS. The
figures are compared in the following table.

=====================================  =================  ===============  ===============
Figure                                 nmc_top_clock_04   All pairs        Pairs with
                                                                           50 ps of setup
=====================================  =================  ===============  ===============
Pairs merged                           none               922              543
Hold cells after the ECO stage         391.8 um2          363.7 um2        374.7 um2
Hold cells, share of cell area         9.36%              not measured     9.06%
Setup at SS, ECO extraction            +36.1 ps           +14.5 ps         +29.2 ps
Setup at SS, sign-off                  +35.3 ps           not run          +23.3 ps
Hold at FF, sign-off                   +15.7 ps           not run          +12.2 ps
=====================================  =================  ===============  ===============

2 Cause
=======

A merged pair is slower at SS than the two cells it replaces, and the setup
repair that follows cannot touch hold cells. With every pair merged the
request heads lost 20 ps. With the setup bound, sign-off still read 6 ps
less setup than the ECO's extraction on a request head
(``req_node[106]`` into ``out_head[0]`` of port 10) and 5 ps less hold on a
scan input of the fill skid buffer. The 0.3% of cell area saved does not
pay for either. The worst paths of the bounded trial per mode and corner
are in ``runs/paths/nmc_top_eco_07.txt``.
