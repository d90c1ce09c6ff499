=====================================================================
Run record spill_eco_02: ECO repair on the sign-off's extraction
=====================================================================

After run record eco_extraction_01 the repair of ``make eco-nmc_top``
reads OpenROAD's extraction of its DEF, which writes the sign-off's SPEF.
The patch stage was unchanged and gave the same 119 cells, 2 registers
and 12 swept gates as spill_eco_01. The repair, sign-off run
(``signoff run signoff/nmc_top_eco.toml -j 8 --record``, after the bank's
own run) and own checks ran at commit ``a622ed4`` with 8 threads.

1 Repair
========

With parasitics that agree with the sign-off, fewer patched endpoints
fall under the floors, and the repair adds 28 cells where it added 111.

.. code-block:: text

   eco: round 1, 80 patched endpoints, 28 under 27 ps of setup, 0 under the hold floors
   eco: round 1, 57 cells added or changed
   eco: round 2, 93 patched endpoints, 1 under 27 ps of setup, 0 under the hold floors
   eco: round 3, 93 patched endpoints, 0 under 27 ps of setup, 0 under the hold floors
   eco: cells added 147, removed 12, resized 0, moved 0

2 Sign-off
==========

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        17 of 17 items passed
   SIGNOFF PASS nmc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of the release 1.3 top (run record signoff_clean_05) and of
the ECO top are compared in the following table.

=========================================  ===============  ===============  ==============
Figure                                     Release 1.3      ECO top          Release 1.4
                                                                             target
=========================================  ===============  ===============  ==============
Setup at SS, func, capture and mbist       +30.4 ps         +29.2 ps         +25 ps
Setup at SS, shift                         +206.3 ps        +211.2 ps        0 ps
Hold at FF, func, capture and mbist        +15.6 ps         +15.6 ps         +12 ps
Hold at FF, shift                          +15.6 ps         +14.4 ps         +12 ps
Hold at SS, every mode                     +37.8 ps         +38.1 ps         +20 ps
Cells added, removed, resized, moved       none             147, 12, 0, 0    315 changed,
                                                                             20 moved
Placed cells of the top                    31,470           31,605
Cell area of the top                       4,305.3 um2      4,317.6 um2
Wire length                                525,684 um       534,006 um
Synthesized cells                          18,376           18,264
Power at the workload                      149.8 mW         149.8 mW
Static drop, functional                    0.741%           0.741%           2.0%
=========================================  ===============  ===============  ==============

The worst setup path at SS is now a patched one, from
``u_fill.bus_valid[3]`` into the BIST state register (+29.2 ps), followed
by the release's fill inputs (+30.2 ps). The worst hold at FF in shift is
the release path from ``u_bist.fail_mask[2]`` into its ring-clock
synchronizer (+14.4 ps). In the release 1.3 run of signoff_clean_06 that
path is not among the worst ten of shift at FF, whose last reads +20.9 ps.
Its data cells and nets are those of release 1.3. Its capture flop shares
the ``ring_clk`` leaf ``clkbuf_leaf_5__05190_`` with the new
``u_ring.u_command.held_data[17]``, whose load delays that leaf. It is no
patched endpoint, so the repair's floors did not bind it, and it meets the
release 1.4 target of +12 ps. The worst ten paths per mode and corner are
in ``runs/paths/spill_eco_02.txt``.

3 Readings
==========

``make eco-readings`` read hold at FF on the ten worst endpoints of each
mode with the three extractions of run record eco_extraction_01. The
repair's extraction (rcx) differs from the sign-off by 0.9 ps at most.

.. code-block:: text

   mode     endpoint                                           signoff   router      via      rcx
   shift    u_ring.g_fail_mask_sync[2].u_sync.stage1/D            14.4     14.8     21.4     14.9
   shift    g_spill[3].u_spill.u_sram.u_macro/we_in               15.6     19.4     19.4     16.4
   shift    u_bank3/scan_in[1]                                    18.6     20.4     20.9     18.6
   func     g_spill[1].u_spill.u_sram.u_macro/wd_in[11]           16.4     19.6     19.3     17.3
   func     u_ring.u_command.held_data[10]/SI                     17.8     18.4     18.2     17.8
   difference router   from sign-off: +0.1 to +4.3 ps
   difference via      from sign-off: +0.2 to +7.0 ps
   difference rcx      from sign-off: -0.0 to +0.9 ps

The capture and mbist rows equal the func rows.

4 Own checks and netlist runs
=============================

``make own-checks-eco THREADS=8`` then ran every own check on the ECO top,
the patched sources and this run's parasitics. All passed, as the
following table gives.

==========================================  ===============  ===============  ============
Check                                       Release 1.3      ECO top          Limit
==========================================  ===============  ===============  ============
Floorplan, chains per top segment           621 to 622       621 to 623       5%
                                            (0.2%)           (0.3%)
Hold-cell area of the top                   9.60%            9.58%            10%
SLVT share, top and whole design            8.87%, 2.10%     8.91%, 2.11%     32%
Flat skew clk, SS and FF                    48.8, 55.7 ps    49.1, 56.8 ps    100 ps
Flat skew ring_clk, SS and FF               65.1, 83.5 ps    64.6, 83.2 ps    100 ps
Flat timing, setup at SS                    +23.0 ps         +23.3 ps         0 ps
Flat timing, hold at FF                     +12.1 ps         +12.1 ps         0 ps
Shift drop of the top, 1.25 times power     0.255%           0.255%           2.5%
Scan shift simulation                       pass             pass, 5,750
                                                             cycles
Four-state check, scan link proof           pass             pass
ECO netlist against patched synthesis       n/a              equivalent
Patched testbench on the ECO netlist        n/a              8 of 8 runs
==========================================  ===============  ===============  ============

The release 1.3 column is that of run record signoff_clean_05. The flat
hold of +12.1 ps lies inside the banks, as in release 1.3. The netlist
runs of ``make eco-gatesim`` were the four spill runs, mbist, workload and
both reset runs. On the release 1.3 top netlist the spill runs fail, as
they must (``fill_ready low during a spill BIST``).

5 Not checked here
==================

The whole sign-off's gate simulation runs only the twelve runs of the
design's bench, so the four spill runs on the netlist rest on
``make eco-gatesim``, which uses no cell delays. The hand-off views of the
ECO top are made by ``make handoff``.
