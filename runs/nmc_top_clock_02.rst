=================================================
Run record: top clock tree with bank branches
=================================================

The clock stage of the top was run again on the current netlist, now with
the bank's own abstract, its timing views of the slow, typical and fast
corners and its measured insertion delay (``build/nmc_bank/insertion.txt``:
clk 332.9 ps slow and 209.3 ps fast, ring_clk 156.4 ps and 96.3 ps). Slacks
are the flow's own, on placement estimates, with 5% derates.

1 Cause of the hold misses
==========================

With the clock stage of the first trial the tree builder gave a clk latency
of 680 to 712 ps, and hold repair stopped at its buffer limit.

.. code-block:: none

   [INFO CTS-0901]  Latency 680.3 - 712.0 ps, skew 31.7 ps
   [INFO RSZ-0046] Found 2970 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6051 hold buffers.

Nine in ten of the failing endpoints were input ports: 1,044 fill inputs,
1,024 spill write data inputs and 450 request inputs. Their budgets have a
minimum of 0 ps against the register at the mean arrival, so the check
compares that register's early arrival with the capture register's late
one, and no common path is credited. Three things widened that gap.

- The latency itself. Each 100 ps of tree costs about 10 ps of hold at
  every port, from the 5% derates on both sides.
- The gated branches. The fill and spill skid registers sit behind clock
  gates whose leaf buffers drove long wires, and they arrived 50 to 60 ps
  after the mean at the slow corner.
- The muxed clock. The flow times all modes at once, and the shift clock
  reached the clock multiplexers over a long wire. Its slow edge set the
  slew of the whole tree below each multiplexer for the late arrival. With
  ``test_mode`` held low, the early to late gap at one skid register fell
  from 95 to 74 ps, and the total hold miss from 139 to 87 ns.

The bank clock pins were on the port nets, which the tree builder buffered
without regard to the bank's insertion delay.

2 Fix
=====

The tree builder aims at a register slew of 70 ps at the slow corner
(``-max_slew 70``), which gives a register tree of 445 to 470 ps in place of
590 to 620 ps. The bank clock pins are taken off the port nets before the
tree is built. Afterwards ``flow/nmc_top/clock_tree.tcl`` gives each clock
a branch of its own from the port: a root buffer at the port, a spine of
buffers along the strip with one at each bank pin, and a tap buffer that
drives the pin. Delay buffers go in front of each tap until the pin arrives
at the mean register arrival less the bank's insertion delay. Where the
farthest bank cannot be reached that early, buffers behind the multiplexer
delay the top's own registers instead (two for clk, three for ring_clk).

The shift clock input of each multiplexer gets a buffer next to it, so that
its edge is as sharp as that of the functional clock. Hold repair at the
top may use the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which give
two to three times the delay of a ``BUFx2`` in the same area, and the hold
margin is 5 ps in place of 10 ps.

3 Results
=========

The figures before and after the fix are given in the following table.
Arrivals are the mean of the early and late arrival, in ps. A bank's
register arrival is its pin arrival plus its insertion delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - First trial
     - This run
   * - Top clk registers, slow (ps)
     - 680 to 712 (tree builder)
     - 435 to 612, mean 518
   * - Top clk registers, fast (ps)
     - not measured
     - 260 to 375, mean 302
   * - Bank clk registers, slow / fast (ps)
     - not balanced
     - 531 to 534 / 317 to 328
   * - Top ring_clk registers, slow / fast (ps)
     - 555 to 563 (tree builder)
     - mean 463 / 264
   * - Bank ring_clk registers, slow / fast (ps)
     - not balanced
     - 466 to 481 / 257 to 292
   * - Hold endpoints before repair
     - 2,970
     - 2,647
   * - Hold cells after repair
     - 6,051 (limit reached)
     - 2,742 (239 um2, 5.7% of cell area)
   * - Hold WNS after repair (ps)
     - -72.8
     - -200.1 (only ``u_bank3/scan_in``)
   * - Setup WNS (ps)
     - +0.2 (bank untimed)
     - -97.7 (only ``u_bank3/scan_in``)

4 Open
======

Every failing path after the clock stage ends at ``u_bank3/scan_in``. In
shift these pins need about 200 ps of hold after ``shift_clk_b3``, since no
register of the top lies between them and their ports. Outside shift the
same pins carry the clk budget of 400 ps from the mean arrival (518 ps) into
the bank's first scan stages, some of which are on ring_clk under the 1 ns
crossing bound, and ``-ignore_clock_latency`` does not remove the mean
arrival that the budget counts from. Both cannot hold at once. Delay cells
are added for shift in the clock stage, and the later setup repair takes
some of them out again.

The far banks (0 and 3) come about 60 ps late on the clk spine, which is
why the top's registers were delayed behind the multiplexer. A spine with
repeaters on M7 would save that latency. The spread of the top's clk
registers (177 ps at the slow corner) was not traced to its branches, and
flat skew across both levels was not measured with the flat timing script.
