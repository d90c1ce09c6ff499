==================================================
Run record nmc_bank-03: SRAM clocks and hold repair
==================================================

The clock tree stage first took the SRAM clock pins off the tree, built the
tree for the registers, and put each SRAM on the tree net of the register
next to it whose edge came closest to 70 ps ahead of that register. The aim
was to cover the 50 ps hold of the SRAM inputs and to lengthen the read
paths. The second try left the SRAMs to the tree builder, which gives them a
tree of their own.

1 Results
=========

Both tries ran on the same placed netlist (19,366-cell RTL, 104.976 um
outline). The results are given in the following table.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Hold buffers
     - Setup slack (ps)
     - Hold slack (ps)
     - Cell and SRAM area (um2)
   * - on the register tree, 70 ps ahead
     - 5,523
     - +20.0
     - +10.1
     - 10,861
   * - on a tree of their own
     - 3,447
     - +49.1
     - +10.0
     - 10,656

The register tree did not give the SRAMs an early edge: the nets that the
search picked lay behind the clock gates, and the three SRAMs on one such
net delayed it, so that every input pin of the SRAMs needed up to eight hold
buffers (``hold5555`` to ``hold5562`` before ``wd_in[21]`` of
``u_array.g_data[1]``). With a tree of their own the SRAMs are clocked about
as early as the registers, and the hold buffers fall by a third.

2 Decision
==========

``flow/nmc_bank/clock.tcl`` leaves the list of SRAMs for the register tree
empty. The tree is built with LVT buffers (BUFx4 to BUFx12), a skew bound of
25 ps and clock wires estimated on M5.

3 Result on the current netlist
===============================

On the 24,429-cell netlist and the 108.972 um outline the clk tree reached
its sinks at 359 to 384 ps (24.3 ps of skew, 38 ps of slew at most), and
ring_clk its 91 sinks at 207 to 209 ps. Setup kept +26.5 ps and hold +10.0
ps with 3,218 hold buffers. After routing, 4,277 hold buffers take 8.6% of
the cell area, inside the 10% target but close to it; most sit on the 512
fill inputs, whose budget has no hold margin (``-min 0`` against the mean
clock arrival), and on the SRAM inputs.

4 What failed or went unchecked
===============================

The register-tree placement of the SRAM clocks was not tried with a net
chosen ahead of the clock gates. Clock slew and port skew were not judged
against the sign-off limits (60 ps, 30 ps), since the tree is timed by
placement estimates only.
