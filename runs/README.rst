=================
Ifrane-NMC runs
=================

Each level is laid out by the stages of ``flow/lib`` with the settings of
``flow/LEVEL``. Each run below changed a decision of the flow; its record
gives what was run, the report lines, the diagnosis and the result.

1 Bank runs
===========

The runs of ``nmc_bank`` are listed in the following table. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates on cells and wires, 10% on the SRAMs and
30 ps of setup uncertainty; hold is the worst of the slow and fast corners
with 8 ps of uncertainty. Before the clock tree the clocks are ideal. Area is
the cell area with the SRAMs, and the share is that of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Placement overflow
     - DRC markers
     - Area (um2)
   * - `nmc_bank-01 <nmc_bank-01.rst>`_
     - detailed placement
     - 0.0
     - 0.0
     - -8.7 (ideal clocks)
     - 0.0995
     - not routed
     - 9,623 (53%)
   * - `nmc_bank-02 <nmc_bank-02.rst>`_
     - detailed placement
     - 0.0
     - 0.0
     - -8.9 (ideal clocks)
     - 0.0984
     - not routed
     - 10,338 (54%)
   * - `nmc_bank-03 <nmc_bank-03.rst>`_
     - clock tree
     - 0.0
     - 0.0
     - +10.0
     - 0.0984
     - not routed
     - 10,664 (56%)
   * - `nmc_bank-04 <nmc_bank-04.rst>`_
     - detailed routing
     - 0.0 (global-route estimate)
     - 0.0
     - +11.4
     - 0.0984
     - 0
     - 10,764 (57%)
   * - `nmc_bank-05 <nmc_bank-05.rst>`_
     - detailed routing, sign-off timing
     - 0.0 (sign-off, worst +36.6)
     - 0.0
     - +11.4 (sign-off)
     - 0.0999
     - 0
     - 10,783 (57%)
   * - `nmc_bank-06 <nmc_bank-06.rst>`_
     - final fill, GDS, abstract and views
     - 0.0 (global-route estimate)
     - 0.0
     - +12.2
     - 0.0999
     - 0
     - 10,783 (57%)
   * - `nmc_bank-07 <nmc_bank-07.rst>`_
     - sign-off power at the workload
     - as nmc_bank-06
     - as nmc_bank-06
     - as nmc_bank-06
     - as nmc_bank-06
     - as nmc_bank-06
     - 10,783 (57%)
   * - `nmc_bank-08 <nmc_bank-08.rst>`_
     - whole sign-off, OPEN
     - 0.0 (sign-off, worst +36.6)
     - 0.0
     - +11.4 (sign-off)
     - 0.0999
     - 0
     - 10,783 (57%)
   * - `nmc_bank-09 <nmc_bank-09.rst>`_
     - whole sign-off, PASS
     - 0.0 (sign-off, worst +36.6)
     - 0.0
     - +11.4 (sign-off)
     - 0.0999
     - 0
     - 10,783 (57%)
   * - `nmc_bank-10 <nmc_bank-10.rst>`_
     - whole sign-off with the new bench, PASS
     - 0.0 (sign-off, worst +36.6)
     - 0.0
     - +11.4 (sign-off)
     - 0.0999
     - 0
     - 10,783 (57%)
   * - `nmc_bank-11 <nmc_bank-11.rst>`_
     - whole sign-off at the 54% outline, FAIL (drop, bench, record)
     - 0.0 (sign-off, worst +23.0)
     - 0.0
     - +2.9 (sign-off)
     - not recorded
     - 0
     - 10,780 (54%)
   * - `nmc_bank-12 <nmc_bank-12.rst>`_
     - drop and slack groups, west edge strap
     - 0.0 (sign-off, worst +55.6)
     - 0.0
     - +4.3 (sign-off)
     - not recorded
     - 0
     - not recorded
   * - `nmc_bank-13 <nmc_bank-13.rst>`_
     - whole sign-off with edge straps and a 15 ps hold margin
     - 0.0 (sign-off, worst +53.4)
     - 0.0
     - +12.1 (sign-off)
     - not recorded
     - 0
     - 10,782 (54%)

2 Reproduction
==============

Every bank figure comes from ``make pnr-nmc_bank`` with 8 threads, which runs
every stage up to ``8_final`` and writes the reports to
``build/nmc_bank/reports``. ``make gds-nmc_bank`` streams the GDS, and
``make views-nmc_bank`` writes the timing views, the SPEF of each corner and
``insertion.txt``. The picture of a run's placement
is ``build/nmc_bank/place.png`` (``make picture-nmc_bank``), and the
equivalence check of its placed netlist is ``make equiv-nmc_bank``.

3 Top runs
==========

The runs of ``nmc_top`` are listed in the following table. Slacks are the
flow's own at the slow corner with 5% derates, on placement estimates up to
the clock tree and on global routes after it, unless the sign-off groups
are named. Hold is the worst of the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Hold cells
     - Overflow at global route
     - DRC markers
   * - `nmc_top_place_01 <nmc_top_place_01.rst>`_
     - detailed placement
     - +37.0
     - +4.3 (ideal clocks)
     - none
     - 74 edges over 75% of the tracks, none full
     - not routed
   * - `nmc_top_clock_01 <nmc_top_clock_01.rst>`_
     - clock tree
     - +1.5
     - -89.3
     - 6,041 (limit reached)
     - not routed
     - not routed
   * - `nmc_top_clock_02 <nmc_top_clock_02.rst>`_
     - clock tree
     - -97.7 (``u_bank3/scan_in``)
     - -200.1 (``u_bank3/scan_in``)
     - 2,742
     - not routed
     - not routed
   * - `nmc_top_route_01 <nmc_top_route_01.rst>`_
     - detailed routing, fill, GDS
     - -89.1 (``u_bank3/scan_in``)
     - -202.0 (``u_bank3/scan_in``)
     - 4,785
     - 449 edges over 75% of the tracks, none full
     - 0
   * - `nmc_top_signoff_01 <nmc_top_signoff_01.rst>`_
     - layout, timing and crossing groups of sign-off
     - +6.7 (sign-off)
     - -202.3 (sign-off, shift into ``u_bank3/scan_in``)
     - as nmc_top_route_01
     - as nmc_top_route_01
     - 0
   * - `nmc_top_route_02 <nmc_top_route_02.rst>`_
     - five rebuilds to GDS, sign-off timing of each
     - +10.0 (sign-off, run 06)
     - +2.8 (sign-off, run 06)
     - 4,141 (run 06)
     - 431 edges over the adjusted capacity, all with free tracks
     - 0
   * - `nmc_top_signoff_02 <nmc_top_signoff_02.rst>`_
     - whole sign-off, PASS
     - +10.8 (sign-off)
     - +3.4 (sign-off)
     - as nmc_top_route_02 run 06
     - as nmc_top_route_02 run 06
     - 0
   * - `nmc_top_eco_01 <nmc_top_eco_01.rst>`_
     - ECO stage on the routed top
     - +13.2 (sign-off)
     - +4.6 (sign-off)
     - 4,141 and 36 at the SRAM inputs
     - incremental
     - 0
   * - `nmc_top_clock_03 <nmc_top_clock_03.rst>`_
     - three rebuilds balancing the bank branches at SS and FF
     - +2.3 (flat, attempt A)
     - +7.7 (flat, attempt A)
     - 10.6% of cell area (attempt A)
     - not recorded
     - 0
   * - `nmc_top_signoff_04 <nmc_top_signoff_04.rst>`_
     - whole sign-off around the bank at 54%, FAIL (one scan link)
     - -4.3 (sign-off)
     - +3.9 (sign-off)
     - 9.7% of cell area
     - not recorded
     - 0
   * - `nmc_top_eco_02 <nmc_top_eco_02.rst>`_
     - clk trim and routed hold in the ECO stage
     - +4.0 (sign-off), +17.9 (flat)
     - +5.6 (sign-off), +5.9 (flat)
     - 9.7% of cell area
     - incremental
     - 0
   * - `nmc_top_eco_03 <nmc_top_eco_03.rst>`_
     - setup repair on the routed top, scratch session, not taken
     - -2.8 to +2.4 (OpenROAD extraction)
     - unchanged
     - unchanged
     - incremental
     - not checked
   * - `nmc_top_eco_04 <nmc_top_eco_04.rst>`_
     - routed hold floor of 10 ps in the ECO stage
     - +4.0 (sign-off), +18.8 (flat)
     - +9.4 (sign-off), +9.4 (flat)
     - 9.86% of cell area
     - incremental
     - 0
   * - `nmc_top_eco_05 <nmc_top_eco_05.rst>`_
     - input cones' hold cells sized to the routed hold, setup repair, scan links between banks bounded outside shift
     - +24.4 (sign-off), +23.6 (flat)
     - +9.4 (sign-off), +9.4 (flat)
     - 9.77% of cell area
     - incremental
     - 0
   * - `nmc_top_eco_06 <nmc_top_eco_06.rst>`_
     - every hold cell sized to the routed hold, floors of 10 and 16 ps
     - +30.1 (sign-off, floor 10)
     - +9.4 (sign-off, floor 10)
     - 8.29% (floor 10), about 10.3% (floor 16)
     - incremental
     - 0
   * - `nmc_top_clock_04 <nmc_top_clock_04.rst>`_
     - chains ordered by clock arrival, clk trim from the flat reading, floor 19 ps
     - +35.3 (sign-off)
     - +15.7 (sign-off)
     - 9.36% of cell area
     - incremental
     - 0
   * - `nmc_top_clock_05 <nmc_top_clock_05.rst>`_
     - spill read-data registers clocked late, not taken
     - -1.8 (ECO extraction)
     - +13.4 (sign-off, first trial)
     - 392.4 um2 against 391.8
     - incremental
     - not checked
   * - `nmc_top_eco_07 <nmc_top_eco_07.rst>`_
     - hold cells merged in pairs, not taken
     - +23.3 (sign-off)
     - +12.2 (sign-off)
     - 9.06% of cell area
     - incremental
     - not checked

   * - `spill_eco_01 <spill_eco_01.rst>`_
     - release 1.4 ECO, repair on the router's extraction; levels failed
       without the bank's run
     - +30.1 (sign-off)
     - +13.7 (sign-off)
     - 230 cells added, 12 removed
     - incremental
     - 0 (sign-off DRC)
   * - `spill_eco_02 <spill_eco_02.rst>`_
     - release 1.4 ECO, repair on OpenROAD's extraction, SIGNOFF PASS
     - +29.2 (sign-off)
     - +14.4 (sign-off)
     - 147 cells added, 12 removed
     - incremental
     - 0 (sign-off DRC)
   * - `nmc_top_eco_08 <nmc_top_eco_08.rst>`_
     - release 1.5 layouts; setup repair in every round of the ECO stage,
       and an HB1 that buffers a port kept by the hold trim
     - +12.3 (sign-off)
     - +15.5 (sign-off)
     - 319.7 um2 of hold cells
     - 1,627 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router)
   * - `nmc_top_eco_09 <nmc_top_eco_09.rst>`_
     - ring-clock register delay moved ahead of the multiplexer in the ECO
       stage; flat skew of shift_clk_top 65.6 ps at SS
     - +11.5 (sign-off)
     - +15.5 (sign-off)
     - 8.18% of cell area
     - 1,627 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router)

The top's figures come from ``make route-nmc_top final-nmc_top
gds-nmc_top`` with 8 threads, which runs every stage up to ``9_eco`` and
writes the reports to ``build/nmc_top/reports``. The bank's views are read from its build folder
and must exist first (``make views-nmc_bank gds-nmc_bank``).

4 Other records
===============

The records of single checks and trials are listed in the following table.

==================================================  ============================================
Record                                              Contents
==================================================  ============================================
`nmc_bank_depth_trial <nmc_bank_depth_trial.rst>`_  Pending-table depth against cells and slack
`nmc_top_early_01 <nmc_top_early_01.rst>`_          Early sign-off of the top
`nmc_top_grid_01 <nmc_top_grid_01.rst>`_            The top's power grid and its drop
`scan_shift_01 <scan_shift_01.rst>`_                Scan shift simulation of the layout netlists
`targets_01 <targets_01.rst>`_                      First measurement of the targets
`ir_shift_01 <ir_shift_01.rst>`_                    Static drop in scan shift
`signoff_clean_01 <signoff_clean_01.rst>`_          make signoff from a clean checkout
`handoff_01 <handoff_01.rst>`_                      make handoff on the clean build
`release_01 <release_01.rst>`_                      Release bars of both levels
`nmc_top_eco_03 <nmc_top_eco_03.rst>`_              Setup repair on the routed top, a trial
`signoff_clean_02 <signoff_clean_02.rst>`_          Rebuild from committed files, bank testbench
`handoff_02 <handoff_02.rst>`_                      make handoff with the timing and drop reports
`handoff_03 <handoff_03.rst>`_                      make handoff of the release 1.1 layouts
`release_02 <release_02.rst>`_                      Release bars of both levels, release 1.1
`signoff_clean_03 <signoff_clean_03.rst>`_          make signoff from a clean checkout, release 1.1
`signoff_clean_04 <signoff_clean_04.rst>`_          make signoff from a clean checkout, release 1.2
`release_03 <release_03.rst>`_                      Release bars of both levels, release 1.2
`handoff_04 <handoff_04.rst>`_                      make handoff of the release 1.2 layouts
`signoff_clean_05 <signoff_clean_05.rst>`_          make signoff from a clean checkout, release 1.3
`handoff_05 <handoff_05.rst>`_                      make handoff of the release 1.3 layouts
`release_04 <release_04.rst>`_                      Release bars of both levels, release 1.3
`nmc_top_arrivals_01 <nmc_top_arrivals_01.rst>`_    One clk trim whatever was built first
`eco_extraction_01 <eco_extraction_01.rst>`_        ECO hold readings against sign-off
`handoff_06 <handoff_06.rst>`_                      make handoff of release 1.4
`signoff_clean_06 <signoff_clean_06.rst>`_          make signoff from a clean checkout, release 1.4
`release_05 <release_05.rst>`_                      Release bars of the three configurations, 1.4
`signoff_clean_07 <signoff_clean_07.rst>`_          Sign-off of release 1.5, clean rebuild
`handoff_07 <handoff_07.rst>`_                      make handoff of release 1.5
==================================================  ============================================
