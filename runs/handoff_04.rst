============================================================
Run record handoff_04: hand-off of the release 1.2 layouts
============================================================

``make handoff THREADS=8`` ran at commit ``e3d875b`` in the build of run
record signoff_clean_04, on the layouts of release 1.2 (runs nmc_bank-13
and nmc_top_eco_05, commit ``f1fabac``). Commit ``e3d875b`` changes only the
hand-off summary and adds its self-test to CI, so the layouts are those
that were signed off and released (release_03). Run handoff_03 was made on
the release 1.1 layouts, and release 1.2 had no hand-off before this run.

The target ran from 15:02:19 to 15:06:31, 4 min 11 s in all, and ended with
75 items passed and none failed. Both levels' sign-off runs were found to
hold (50 of 50 and 54 of 54 recorded inputs unchanged).

1 Views built
=============

``make`` found the inputs of the top's three timing views changed and
wrote them again from the ``9_eco`` database, one session a corner, each
with the bank's view of the same corner. It then wrote the hand-off
netlists of both levels again:

.. code-block:: text

   netlists: nmc_bank, 49619 fill, decap and tap cells in nmc_bank.phys.v only
   netlists: nmc_top, 119006 fill, decap and tap cells in nmc_top.phys.v only
   handoff: 75 passed, 0 failed

Nothing else was rebuilt. Both GDS, the bank's timing views and its
``insertion.txt`` are those of signoff_clean_04, and the SPEF of each corner
is the sign-off run's.

2 Read-back
===========

The read-back items are the 73 of handoff_02, and each level adds one item
for its summary. The 174 report items of handoff_02 and handoff_03, each a
figure judged against its limit by the collector, are gone, because the
summary now judges no figure (section 3). Some lines of
``build/handoff/handoff.txt``:

.. code-block:: text

   [nmc_bank.collect]
   PASS signed_off               run verdict PASS, 50 of 50 recorded inputs unchanged
   PASS routed_against           nmc_bank.lef equals nmc_bank.route.lef; the top's floorplan stamp records it
   [nmc_bank.timing_slow_func]
   PASS report_checks            slow func: worst setup slack 52.0 ps, hold 38.9 ps (judged by sign-off, not here)
   [nmc_top.collect]
   PASS signed_off               run verdict PASS, 54 of 54 recorded inputs unchanged
   PASS gds                      nmc_top.gds: top cell nmc_top, 407 cells, 53 layers drawn
   [nmc_top.layout]
   PASS abstract                 nmc_top.lef: 4089 signal pins, 4089 shapes, 7 blocked layers, 0 pins under an obstruction
   PASS pin_table                nmc_top_pins.csv: 4089 rows, 0 off their pin, 0 ports missing, 0 twice
   [nmc_top.timing_slow_func]
   PASS spef                     nmc_top_slow.spef: 37426 nets, 123 drivers without parasitics, 123 of them on nets without a load, 0 unannotated
   PASS report_checks            slow func: worst setup slack 23.6 ps, hold 22.9 ps (judged by sign-off, not here)
   [nmc_top.timing_fast_func]
   PASS report_checks            fast func: worst setup slack 213.3 ps, hold 9.4 ps (judged by sign-off, not here)
   [nmc_top.model_slow]
   PASS liberty                  nmc_top_slow.lib: 37 ports of the netlist in the model, 0 missing
   PASS report_checks            slow model: paths through u_nmc_top found, setup -2083.2 ps, hold 89.0 ps at a 1000 ps clock with no port budgets
   [nmc_top.reports]
   note signoff                  report.json of nmc_top: verdict PASS as the sign-off wrote it
   note ir_shift                 nmc_top.log: 3 PASS, 0 FAIL as the check wrote them
   PASS summary                  build/handoff/nmc_top/reports/summary.txt: 50 sign-off figures, 66 own-check figures, 12 read-backs

The timing sessions read the sign-off's parasitics and the mode SDCs. A
session's worst slack covers every path group, the output paths included,
and in every session it lies within 2.6 ps of the lower of the sign-off's
register and output slacks. The largest gaps are the bank's shift setup
(+310.9 ps against +308.3 ps on an output) and the top's shift hold
(+25.2 ps against +22.9 ps). The model sessions only show that paths pass
through each view. Their slacks are taken at a 1 ns clock without port
budgets and are not figures of the design.

3 Summary
=========

Since commit ``e3d875b`` each level's ``reports/summary.txt`` lists every
figure with the specification's limit and its source, and judges none. The
sign-off's figures are taken from its ``report.json``, whose verdict is
quoted, and the own checks' lines are quoted as the checks wrote them.
Beside the sign-off's setup and hold stands the worst slack of the
hand-off's timing session, as a read-back without a limit. The top's
summary, in part:

.. code-block:: text

   Sign-off run      build/signoff/nmc_top/report.json
   Sign-off verdict  PASS

   item                     figure      limit                                  read-back  source
   setup/func/SS            +24.4 ps    >= 0 at clk 1.0 GHz, ring_clk 100 MHz  +23.6 ps   report.json slack/setup/func/SS
   hold/func/SS             +22.9 ps    >= 0                                   +22.9 ps   report.json slack/hold/func/SS
   output_setup/func/SS     +102.4 ps   >= 0 with the budgets of section 9.1   -          report.json slack/output_setup/func/SS
   hold/func/FF             +9.4 ps     >= 0                                   +9.4 ps    report.json slack/hold/func/FF
   setup/shift/SS           +252.2 ps   >= 0 at shift_clk_* 200 MHz            +252.2 ps  report.json slack/setup/shift/SS
   hold/shift/SS            +22.9 ps    >= 0                                   +25.2 ps   report.json slack/hold/shift/SS
   drop/VDD/workload        0.736 %     <= 2.0 % at peak power                 -          report.json ir/drop/VDD
   drop/VSS/workload        0.691 %     <= 2.0 % at peak power                 -          report.json ir/drop/VSS

   item                            figure         limit                                  source                                    result as written
   setup_wns_SS_func               23.6ps         >= 0 at clk 1.0 GHz, ring_clk 100 MHz  make flat-timing, flat_SS_func.result     PASS setup_wns_SS_func 23.6ps >=0ps
   hold_wns_FF_func                9.4ps          >= 0                                   make flat-timing, flat_FF_func.result     PASS hold_wns_FF_func 9.4ps >=0ps
   hold_wns_FF_shift               9.5ps          >= 0                                   make flat-timing, flat_FF_shift.result    PASS hold_wns_FF_shift 9.5ps >=0ps
   drop/VSS/shift                  0.219 %        <= 2.0 % at shift power                make ir-shift, nmc_top.log                PASS ir_shift_nmc_top_VSS 0.274 2.500

The shift check scales its currents and its limit by 1.25, so the summary
gives its drop at the shift power against 2.0% and quotes the scaled line
(0.274% against 2.5%). The bank's summary gives +53.4 ps setup at SS and
+12.1 ps hold at FF in every mode, a drop of 0.287% on VDD and 0.260% on
VSS at the workload, and in shift at most 0.159% at the shift power
(0.198% scaled) in every bank place.

The figures of this run and of handoff_03 are compared in the following
table.

===============================  ===============  ===============
Figure                           handoff_03       handoff_04
===============================  ===============  ===============
Layouts                          release 1.1      release 1.2
Items passed                     247 of 247       75 of 75
Figures judged by the summary    174              none
Top setup at SS, sign-off        +4.0 ps          +24.4 ps
Top hold at FF, sign-off         +9.4 ps          +9.4 ps
Top setup at SS, flat            18.8 ps          23.6 ps
Top hold at FF, flat, func       9.4 ps           9.4 ps
Top drop on VDD, workload        0.736%           0.736%
Top drop on VDD, shift, scaled   0.269%           0.265%
Time                             about 5 min      4 min 11 s
===============================  ===============  ===============

4 Not read back or not checked
==============================

- The typical and fast parasitics are read back in the functional mode
  only. ``insertion.txt`` is not read back, and the sign-off's SDC helper,
  which the mode SDCs source by its path, is neither copied nor read.
- The port paths of the timing sessions are no longer copied into
  ``reports/``. They stay in ``build/handoff/results`` as
  ``LEVEL.ports_CORNER_MODE.rpt`` and were not looked at for this record.
- The top's view sessions also wrote its own insertion files
  (``build/nmc_top/insertion_CORNER.txt``), which are not handed off. They
  give the mean arrival of ``clk`` at the top's registers as 485.4, 353.3
  and 277.8 ps at SS, TT and FF, where the sign-off reads 519.0, 377.4 and
  296.4 ps. The clock tree paths of the top's Liberty views read early in
  the same way (Ifrane-NMC integration, section 3.2). The views use the
  layout's own extraction and no driving cell, and the difference was not
  broken down further.
- The top's drop runs, in the sign-off and in the shift check, read the
  bump file of the earlier outline (Ifrane-NMC integration, section 6.2),
  so the top's drop figures in the summary belong to bumps at the earlier
  places.
- CI at commit ``e3d875b``, with the summary's new self-test, is not part
  of this record.
