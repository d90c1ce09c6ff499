=====================================================================
Run record nmc_top_eco_05: input cones sized to the routed hold
=====================================================================

The top of release 1.1 met setup at SS by 4.0 ps, with 191 endpoints under
30 ps, nearly all of them input paths into the request, fill and spill skid
buffers. Hold at FF was +9.4 ps everywhere. This run found the cause in the
hold cells of those input cones and in the scan links between banks, and
fixed both at the routed top.

1 Cause
=======

A session on the routed ``9_eco`` database with the sign-off's parasitics
read each input cone at both corners. The fill input below carries five
hold cells, 315 ps at SS, and still keeps 39 to 55 ps of hold at FF, while
its setup at SS is 16 ps.

.. code-block:: text

   fill_data[124] -> u_fill.u_skid.g_slot[1].data_q[134]  (SS, max)
     hold12135/Y (HB3xp67)  77.4   hold12136/Y (HB3xp67)  84.8   hold17371/Y (HB1xp67)  39.2
     input4747/Y (HB2xp67)  68.3   hold18324/Y (HB1xp67)  45.2   slack 16.4 (MET)
   same endpoint at FF, min: slack 55.6; g_slot[0].data_q[134]: slack 39.7

Over all input ports at FF, 1,047 of the 1,120 spill skid inputs and 639 of
the 1,048 fill skid inputs kept 40 ps of hold or more. The layout stages
pad these cones from global-route estimates, and the hold cells cost about
two and a half times at SS what they give at FF. A single-corner session at
FF read the same hold as the two-corner session of the flow (within 1.3
ps), so the flow's reference pin is not the cause.

The three scan links between banks (``u_bankN/scan_out[k]`` to
``u_bankN-1/scan_in[k]``) came next at +9.1, +17.2 and +18.3 ps. They start
at a bank's falling-edge lockup latch and end at the next bank's first scan
input half a cycle later. Outside shift ``scan_en`` is low and the link
carries no data, but the banks' timing views keep the scan input's setup
without that condition. Flat timing of the hierarchy, where the banks'
flops carry the condition, never listed them.

2 Fix
=====

``flow/nmc_top/eco.tcl`` (commit ``84abd4c``) runs two rounds on the
extracted top after the first detailed route, each routed incrementally:

1. ``flow/nmc_top/hold_trim.tcl`` steps each hold cell on a path short of
   40 ps of setup down one size (HB4 to HB3 to HB2 to HB1) as long as every
   path through it keeps 15 ps of hold at both corners, and takes back a
   step that leaves less. The smaller cell fits where the larger one stood.
2. ``repair_timing -setup`` with a margin of 30 ps (and
   ``set_opt_config -area_per_period 20``) sizes and buffers on the paths
   that remain, with every hold cell held by ``set_dont_touch``.
3. The 10 ps hold floor of run nmc_top_eco_04 follows.

The constraints of func, capture and mbist (``scan_held.sdc``, commit
``ba73946``) bound the scan links between banks with ``set_max_delay 1000
-ignore_clock_latency`` and no hold check, as the held ``scan_in`` ports
are bounded, and the ECO session applies the same bound for ``clk`` so that
the repair does not stall on them. ``scripts/scan_link_proof.py`` proves
the exception on the netlists of both levels (``make scan-link-proof``):
each bank ``scan_in`` reaches only SI pins of scan flops whose SE follows
``scan_en``, and each bank's ``scan_en`` follows the top's port. It was
seen to fail on netlist copies with a scan input feeding a gate, an
inverted select and a bank select tied to ``test_mode``, and its six
self-test cases run in CI.

The ECO stage took 286 steps in the first round and 13 in the second,
refused 116 and 90, resized 20 cells in the repair (6 up, 1 down, 13
threshold swaps) and placed 133 floor buffers (131 before). The last
detailed route ended with no violation. A full rebuild of the top from
synthesis gave the same ``8_final`` DEF and the same ``9_eco`` DEF as the
stage run alone.

3 Result
========

A partial sign-off of the new top (``--only slack,constrained,exceptions,
sdc``) passed every item. The whole run of the top with ``--record`` then
gave SIGNOFF PASS in 42 min and renewed ``runs/signoff.csv`` (commit
``bf2df7a``); drop (0.736% against 2.0%), power (149.9 mW), DRC, LVS,
mutants (30 of 30, 20 of 20) and coverage are as before.

.. code-block:: text

   SIGNOFF PASS nmc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=4413.7 power_mw=149.89 setup_slack_ns=0.024427 hold_slack_ns=0.009404
            ... exceptions=24 excepted_endpoints=6474

The worst slacks per mode and corner are given in the
following table (ps), before and after.

==========================  ==============  ============  ============  ============
Mode                        Setup SS        Hold SS       Hold TT       Hold FF
==========================  ==============  ============  ============  ============
func, capture, mbist        +4.0, +24.4     +22.9, +22.9  +15.3, +15.3  +9.4, +9.4
shift                       +252.2, +252.2  +22.9, +22.9  +15.3, +15.3  +9.4, +9.4
==========================  ==============  ============  ============  ============

The endpoints of the functional mode at SS under each setup slack are
counted in the following table.

==============  ======  ======  ======  ======  =======
Layout          <10 ps  <20 ps  <30 ps  <50 ps  <100 ps
==============  ======  ======  ======  ======  =======
release 1.1     6       43      191     791     1,234
this run        0       0       5       295     1,202
==============  ======  ======  ======  ======  =======

.. code-block:: text

   0.024427  u_request.g_port[4].u_skid.out_head[2]$_SDFFE_PP0P_/D   req_node[45]
   0.024505  u_request.g_port[9].u_skid.out_head[0]$_SDFFE_PP0P_/D   req_node[94]
   0.027453  u_request.g_port[2].u_skid.out_head[0]$_SDFFE_PP0P_/D   req_node[20]
   0.027578  u_fill.u_skid.g_slot[1].data_q[50]$_DFF_P_/D            fill_data[40]
   0.027960  u_fill.u_skid.in_ready$_SDFF_PP0_/D                     fill_valid
   PASS  constrained  33 of 33 items passed
   note: not proved here, and so in need of the project's proof or assertion: ... scan_held.sdc:26

The request heads that lead now pass a hash of full adders behind a hold
cell shared with the skid's data inputs, which need that cell, so the trim
stops there. Flat timing of the hierarchy (with the layouts' own
extraction) gave setup +27.8 ps at SS (was +18.8) and hold +9.7 ps at FF
in every mode, 64 of 64 items. The hold cells take 9.77% of the top's cell
area (was 9.86%), 376.8 um2 of them on input cones (was 381.0), the SLVT
share is 8.16%, and flat skew stays under 55 ps for ``clk`` and under 71
ps for ``ring_clk`` at either corner. The scan link proof passed on the
new netlists.

4 Trials and what is open
=========================

Three orderings were tried on the same database before the one above. The
trim followed by a repair at a 20 ps margin, with the scan links still
timed on ``clk``, gave +9.1 ps on the link from bank 2 to bank 1 and +16.6
ps on the request heads. The repair ahead of the trim gave +11.0 ps on the
heads, and so did a 30 ps margin: in both the links held the repair's worst
slack, and it took its buffering back as too costly. With the links bounded
in the session the repair sized 20 cells and the heads reached +24.4 ps.

The hold cells' area fell by 4.2 um2 only, since the trim keeps 15 ps of
hold on most cones and the floor added two buffers. The hold floor of 10 ps
at FF is unchanged, so the hold margin of the top still rests on it.
