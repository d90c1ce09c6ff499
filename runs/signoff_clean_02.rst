=======================================================================
Run record signoff_clean_02: rebuild from committed files, bank bench
=======================================================================

The build was made again on a new machine, from a fresh checkout at
commit ``47fbd62`` with an empty ``build/``, by ``make gds-nmc_top
views-nmc_bank THREADS=8``, then ``make signoff-nmc_top`` and ``make
own-checks`` side by side. The layouts of both levels are the released
ones: both whole runs gave SIGNOFF PASS and their ``record`` check found
every figure equal to ``runs/signoff.csv``. The bank testbench and the
six-cycle ready check then changed the benches (commit ``820c466``), and
``make signoff-nmc_top`` ran both whole runs again at commit ``04cd0ad``.

1 Stage times
=============

The stage times are given in the following table, from the files' times
and the run logs.

=================================================  ===============
Step                                               Time
=================================================  ===============
Synthesis of both levels                           under 10 s
Bank layout, ``1_floorplan`` to ``8_final``        37 s
Bank timing views and GDS                          2 min 24 s
Top layout, ``1_floorplan`` to ``9_eco``           1 min 30 s
Top GDS                                            under 1 min
Bank whole run, first and second                   18 min, 14 min
Top whole run, first and second                    36 min, 31 min
Own checks, beside the first whole runs            47 min
=================================================  ===============

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS nmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... die_area_um2=19960 cell_area_um2=4398 power_mw=31.696 setup_slack_ns=0.053383 hold_slack_ns=0.012107
   figures: ... die_area_um2=1.2633e+05 cell_area_um2=4411.1 power_mw=149.89 setup_slack_ns=0.004035 hold_slack_ns=0.005612

Both pairs of whole runs gave these lines. ``lock`` and ``record`` passed
in each, since the runs were made in the project's own folder.

3 Bank testbench
================

``tb/nmc_bank_tb.sv`` drives ``nmc_bank`` at its ports in four runs
(reset, traffic, ecc, mbist) and is an extra bench of the bank's sign-off.
The mutation check of the second bank run gave the following result.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 738 s
     all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
     control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
     all: 96.7% by the design's own bench alone, which is what binds at a release
     control: 80.0% by the design's own bench alone, which is what binds at a release

The new catch is mutant 103, the reset value of ``fill_ready`` held at 1,
which the reset run sees as ``fill_ready`` high while ``rst_n`` is
asserted. The survivors are mutant 20 (``u_table.read_enable`` stuck at 1)
and mutants 93, 99 and 108 (a lane's valid bit stuck at 1 in the node
write enable of the pending table). The read enable only holds back reads
while BIST runs, and BIST starts only when every credit is home and the
table is empty, so no waiting entry exists then. A lane's slot always
names a free entry while the credit rule holds, and an entry's node field
is written again when it is allocated, so the extra write is never read.
Both follow from the interface document (sections 4.4 and 8), and a bench
that broke those rules would test behaviour that the document leaves
open. The sign-off left all four undecided, not proved equivalent. Line
and branch coverage stay at 100%.

The top's bench checked its ready outputs for two cycles after ``rst_n``
rises, where the interface document (section 9) asks for six. With six it
passes every run. On an RTL copy whose reset synchronizer was bypassed,
the reset_clk run fails with ``req_ready ffff in reset``, which the
two-cycle check did not report.

4 Own checks
============

Every own check passed, with the figures of signoff_clean_01: the
floorplan and scan targets of both levels, SLVT share (8.16% top, 0.37%
bank), hold-cell share (9.72% top, 7.72% bank), flat timing in every mode
(64 items; setup +19.5 ps at SS, hold +5.6 ps at FF), the scan shift
simulation (5,748 cycles), the shift-mode drop (top 0.270%, banks at most
0.198%) and the four-state check. The own checks ran beside the first
whole runs, so the flat skew of the top was read with OpenROAD's
extraction of the top (clk 42.0 ps at SS and 57.1 ps at FF, ring_clk
57.7 and 71.3 ps); flat timing already read the sign-off's parasitics of
both levels. ``make targets-nmc_top`` after the second whole runs, with
the sign-off's parasitics, read the figures of signoff_clean_01: clk
46.4 ps at SS and 52.6 ps at FF, ring_clk 59.2 and 77.7 ps,
shift_clk_top 42.3 and 55.3 ps, all 17 items passed.

``make ci`` (``.ci/run`` with an empty HOME) passed all 8 steps in a fresh
clone at commit ``8015ce8`` in 9 min 11 s.

5 Not run, and weaknesses
=========================

- The release runs were not repeated. The layouts are those of release
  1.0, and an extra bench does not count at a release.
- The first ``make`` built the provisional abstract of the bank from the
  interface document, the second from the bank's floorplan, so the second
  repeated the top's floorplan stage once. Its output was unchanged and no
  later stage ran again.
- A ``make handoff`` and a ``make targets-nmc_top`` started together both
  checked the bank's synthesis stamp, and one of them synthesized the bank
  again. The netlist came out identical, so no run was affected, but two
  make invocations must not share one build at the same time.
