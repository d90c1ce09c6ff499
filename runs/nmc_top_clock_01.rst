=============================================
Run record: first clock tree trial of the top
=============================================

The clock stage of the top was tried on the detailed placement before the
bank has a timing view or a measured insertion delay. The aim was to see
what the tree builder does with the top's clocks and what the
specification's trunk must mend.

1 Tree builder alone
====================

With the clock multiplexers where global placement left them, in the north
strip at (383, 199) um, the tree builder gave the following.

.. code-block:: none

   Clock net "clk" has 4678 sinks.
   Max level of the clock tree: 20.
   Latency 915.8 - 932.0 ps, skew 16.2 ps, largest slew at a register 37.8 ps
   Clock net "ring_clk" has 101 sinks.
   Latency 811.7 - 814.5 ps, skew 2.8 ps

Neither a skew bound of 30 ps, nor a single buffer size with a buffer
distance of 60 um, nor larger sink clusters brought the clk latency below
900 ps. With each multiplexer moved next to the pin of its functional
clock, the clk latency fell to 618 to 634 ps and the ring_clk latency to
555 to 569 ps. The top's clock settings now make that move before the tree
is built.

2 Trunk of taps
===============

A trunk of BUFx12f buffers 60 um apart was tried next, from the clk pin to
one tap in the middle and in the west of the south strip, in the middle of
the north strip (through the channel between banks 1 and 2, which has no
rows) and in the west column. The tree builder then worked below the taps.
The mean register latency of each tap at the slow corner was 239 ps (south
middle), 299 ps (south west), 549 ps (north middle) and 591 ps (west).
Delay buffers ahead of the early taps brought all four to 582 to 593 ps at
the slow corner, but they spread from 306 to 343 ps at the fast corner,
because the branches differ in wire. The trunk gained nothing over the
tree builder and was not kept.

3 Hold after the tree
=====================

The common clock stage was then run with the top's settings: multiplexers
at their pins and the spill SRAMs on the register tree 50 ps ahead of the
register next to them. The banks stayed on the clk port net. The figures
are given in the following table, on the final placement.

===============================  ====================
Figure                           Value
===============================  ====================
clk latency, slow corner         744 to 764 ps
clk setup skew (reported)        172 ps
ring_clk latency                 613 to 618 ps
Hold endpoints before repair     2,939
Hold buffers                     6,041
Setup WNS after repair           +1.5 ps
Hold WNS after repair            -89.3 ps
Hold WNS in shift                +18.3 ps
===============================  ====================

The hold repair stopped at its buffer limit. The worst hold misses are
inputs to registers that the tree clocks late against the register the
port budgets count from (``spill_wdata[258]``, -52.2 ps) and paths inside
the ring node (-50.3 ps). In an earlier run the shift paths missed hold by
593 ps, where chains passed back and forth between the flops of the
ring_clk tree and those of the clk tree. The top's stitch now orders each
chain so that it crosses between the two trees once.

4 Next steps
============

The clock stage needs the specification's trunk with branches matched in
wire and buffers at both corners, the bank clock pins on taps earlier by
the bank's measured insertion delay, and port registers within 30 ps of the
mean at every corner, which the sign-off checks. None of these figures was
judged by the sign-off.
