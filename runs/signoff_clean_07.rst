=====================================================
Run record signoff_clean_07: sign-off of release 1.5
=====================================================

Release 1.5 was built from an empty ``build/`` on a new machine and signed
off in two builds: the working build, in which the layouts were made and
their whole runs recorded, and a fresh clone with its own empty
``build/``, which rebuilt the same layouts and ran ``make signoff`` with
the release bars.

1 Working build
===============

The build started empty and reached its final layouts at commit
``f3dde70``. Every stage is redone only when the content of its inputs
changes, so the final databases are those that this commit gives. The
whole runs with ``SIGNOFF_FLAGS=--record`` gave the following verdicts, the
bank's on its unchanged layout, the top's after the ring-clock trim of run
record nmc_top_eco_09.

.. code-block:: text

   SIGNOFF PASS nmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make own-checks THREADS=4`` then ran every own check on this build.
Each passed but flat timing, whose sessions of func, capture and mbist
failed at SS on the scan links between the banks::

    FAIL setup_wns_SS_func          -21.9ps                >=0ps
    Startpoint: u_bank2/g_lockup[2].u_lockup.u_latch (clk, fall edge)
    Endpoint:   u_bank1/u_table.entry_mask[622]$_DFF_P_ (SI pin)
    Warning 1551: constraints/nmc_top/scan_held.sdc line 25,
                  'u_bank1/scan_in[2]' is not a valid endpoint.

Read flat, the banks' ``scan_in`` pins are hierarchical, and the timer
dropped the bound that ``scan_held.sdc`` sets with ``-to`` on them, which
the sign-off applies while it reads the banks as blocks. The links carry
no data outside shift (``make scan-link-proof``). In release 1.3 they kept
positive slack without the bound; the release 1.5 bank puts two hold
inverters, about 200 ps, on ``scan_in[2]``. Commit ``9372993`` gives the
bound in its flat form (``constraints/nmc_top/scan_held_flat.sdc``, through
the pins) to the flat sessions outside shift. With it the hierarchy has
+38.6 ps of setup at SS, and +6.7 ps and +13.9 ps of hold at SS and FF
(``make flat-timing``: 64 of 64).

The results of the own checks are given in the following table.

========================================  ==================================================
Check                                     Result
========================================  ==================================================
Floorplan, bank                           7 of 7, utilization 54.1%, chains 547 to 548 (0.2%)
Floorplan, top                            8 of 8, channels 11.880 um, segments 624 to 625
Targets, bank                             SLVT 0.26%, hold cells 7.30%
Targets, top                              17 of 17: SLVT 11.61% (2.53% whole), hold cells
                                          8.18%, flat skew within 100 ps on every clock
Scan shift simulation                     SCAN PASS, 5,760 cycles, eight chains
Shift-mode drop                           top 0.267% at 28.6 mW scaled, banks 0.209% at most
Four-state check                          pass, and an unknown ``req_valid`` is caught
Scan link proof                           pass on both netlists
Bump file                                 pass
Extra runs on the final netlists          11 of 11 (``make gatesim-extra``)
Flat timing                               64 of 64 with commit ``9372993``: setup +38.6 ps at
                                          SS, hold +6.7 ps (SS) and +13.9 ps (FF)
========================================  ==================================================

2 Fresh clone
=============

A fresh clone at commit ``f3dde70`` with an empty ``build/`` ran ``make
gds-nmc_top views-nmc_bank``. Its outputs equal the working build's, as
the following table shows by their SHA-256 digests (first twelve digits).

==========================================  ==============
File                                        Digest, both builds
==========================================  ==============
``build/synth/nmc_bank/synth.v``            38ed165734ae
``build/synth/nmc_top/synth.v``             274bbe3bf504
``build/nmc_bank/8_final.def``              8c3ad7028548
``build/nmc_bank/nmc_bank.gds``             b89830a7c02a
``build/nmc_top/9_eco.def``                 1c79dc833311
``build/nmc_top/nmc_top.gds``               7c104df02337
==========================================  ==============

The clone then moved to commit ``ea8035a``, which adds only the recorded
figures of ``runs/signoff.csv``, and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on those layouts.

Both whole runs gave SIGNOFF PASS with the release bars, and the record
check found every main figure equal to ``runs/signoff.csv``::

    SIGNOFF PASS nmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nmc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

At the release bars the mutation and coverage checks count the design's
own bench alone: the bank 28 of 30 and 16 of 20 mutants (one more proved
equivalent) with 100% of lines and branches, the top 30 of 30 and 20 of 20
with 100% of lines and 259 of 260 branches. The branch left is the spill
BIST's drain select, which only the extra runs take. The lock check is not
applicable in a clone outside the project's own tree.

The clone's own checks followed at commit ``ea8035a``, which comes before
the flat bound of commit ``9372993``. When this record was written the
floorplan checks of both levels and the bank's targets had passed there,
and the rest were still running; their results are not part of this
record, and its flat timing reads the links without their bound.

3 New runs on release 1.4
=========================

The three release 1.5 runs of the final testbench patch fail on the
release 1.4 RTL (rtl with ``eco/rtl.patch`` alone), as the first lines show::

    block_start_hash:  ERROR @2019000 clk 2019: node 30 broadcast by bank 0, hash gives bank 2
    inject_ring_reset: ERROR @17308000 clk 17308: node 357 data to unit 12 (accepted at 17299)
                       matches no allowed line: error 1, ...
    reset_overlap:     ERROR @9083000 clk 9083: ports closed 300 clk cycles after rst_n 18.00 ns
                       long at 76.13 ns of ring_rst_n (overlap 18.00 ns)

Each passes on release 1.5 in both simulators, in the sign-off's bench and
on the final netlists.
