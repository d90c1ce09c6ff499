===========================================================
Run record handoff_02: hand-off views with timing and drop
===========================================================

``make handoff THREADS=8`` ran in the build of run record signoff_clean_02,
after the second pair of whole runs, at commit ``04cd0ad`` with the
changes of this record. It wrote and read back every view as in run
handoff_01, and now also gathers the timing and drop reports of each level
into ``build/handoff/LEVEL/reports/`` (``scripts/handoff_reports.py``).
Every figure there is judged against its limit in ``reports/summary.txt``.
The target took about 5 minutes. All 247 items passed: 73 read-back items
(the 61 of handoff_01 and one port report in each of the 12 timing
sessions) and 174 report items.

.. code-block:: text

   PASS signed_off   run verdict PASS, 50 of 50 recorded inputs unchanged    (nmc_bank)
   handoff: 247 passed, 0 failed

1 Reports
=========

The reports of each level come from four sources:

- the sign-off run's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``
  for func, capture, mbist and shift at SS, TT and FF,
- the port paths of the hand-off timing sessions, which read the sign-off's
  parasitics and the mode SDCs (the five worst paths from the inputs and to
  the outputs, setup and hold),
- flat timing of the hierarchy (``make flat-timing``) at the top,
- the sign-off's static drop at the workload's power, and the shift-mode
  drop check at the scan shift simulation's power.

The top's summary, in part:

.. code-block:: text

   item                                  figure  limit      verdict source
   setup_func_SS                        +4.0 ps  >= 0       PASS    sign-off, worst of 15 paths listed
   hold_func_FF                         +5.6 ps  >= 0       PASS    sign-off, worst of 10 paths listed
   setup_shift_SS                     +252.2 ps  >= 0       PASS    sign-off, worst of 30 paths listed
   hold_shift_FF                        +5.6 ps  >= 0       PASS    sign-off, worst of 25 paths listed
   ports_inputs_setup_slow_func         +4.3 ps  >= 0       PASS    hand-off session
   ports_inputs_hold_fast_func         +14.8 ps  >= 0       PASS    hand-off session
   ports_outputs_setup_slow_func       +74.1 ps  >= 0       PASS    hand-off session
   ports_outputs_hold_fast_func        +34.2 ps  >= 0       PASS    hand-off session
   flat_setup_wns_SS_func                19.5ps  >=0ps      PASS    own check, flat
   flat_hold_wns_FF_shift                 5.7ps  >=0ps      PASS    own check, flat
   ir_VDD_workload                       0.736%  <= 2.000%  PASS    sign-off, workload power
   ir_VSS_workload                       0.690%  <= 2.000%  PASS    sign-off, workload power
   ir_VDD_shift                          0.268%  <= 2.500%  PASS    own check, shift power
   ir_VSS_shift                          0.270%  <= 2.500%  PASS    own check, shift power

The worst input paths of the top at SS in the functional mode:

.. code-block:: text

   req_node[94]    -> u_request.g_port[9].u_skid.out_head[0]    4.3 slack (MET)
   fill_valid      -> u_fill.u_skid.in_ready                    4.5 slack (MET)
   req_node[94]    -> u_request.g_port[9].u_skid.out_head[3]    6.7 slack (MET)
   fill_data[124]  -> u_fill.u_skid.g_slot[1].data_q[134]       8.9 slack (MET)

The bank's summary gives +53.4 ps setup at SS and +12.1 ps hold at FF in
every mode, ports at +52.0 ps (inputs, setup, SS) and +15.4 ps (inputs,
hold, FF), a drop of 0.287% on VDD and 0.260% on VSS against 0.4%, and in
shift at most 0.198% against 0.5% in every bank place.

2 Checks of the collector
=========================

The collector was seen to fail on bad inputs in a copy of the top's
reports: a setup report whose worst slack was made -1.2 ps gave ``FAIL
setup_func_SS -1.2 ps``, a drop log without its worst-drop line gave
``FAIL ir_VSS_workload unparsed``, and a missing report folder gave
``FAIL ports missing``. The ground net's drop is counted against the VDD
supply, since the sign-off's VSS log gives a supply of 0 V.

3 Weaknesses
============

- The hand-off session's timer reads the worst input path 0.9 ps lower
  than the sign-off (+4.3 against +5.2 ps on ``req_node[94]``); both are
  listed, and only the sign-off's slack is judged as sign-off.
- The port reports cover the test modes at SS only, as the hand-off's
  timing sessions do. The sign-off's own reports cover every corner.
- The sign-off's timing reports list only the worst paths of each group,
  so the port summary is taken from the hand-off sessions and not from
  them.
