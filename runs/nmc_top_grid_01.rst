====================================
Run record: top power grid and drop
====================================

The top's grid has M1 and M2 rails, M5 and M6 straps over the strips and
columns, M7 pairs over the whole die that join the banks' M6 supply pins,
and M8 and M9 at half coverage for the bumps. The drop was computed by the
flow's own analysis on the detailed placement, at the slow corner, from the
same bump points as the sign-off configuration (580 points under 40 bumps).
M8 and M9 were given 8.4 and 8.9 mohm per square, since the kit gives them
none.

The power was 15.6 mW at the slow corner with an input activity of 0.5 and
no workload: the top's cells and the four spill SRAMs. The banks had no
Liberty view and drew no current, so their share of the current in M7, M8
and M9 is missing.

1 Rails on the die edge
=======================

The first analysis read a drop of 4.75% on VDD and 2.26% on VSS. The 113
worst pins were all in the row at the north edge of the die.

.. code-block:: none

   input2559  VDD  M1  276.5610  218.4300  0.600100
   Worstcase IR drop: 2.99e-02 V
   Percentage drop  : 4.75 %

The flow's floorplan makes the core equal to the die, so the outer rails of
the first and last rows lie on the die edge, where the straps above reach
them with no via. The top's floorplan now leaves out the row along the
south edge and the row along the north edge.

2 Strap pitch in the strips
===========================

With the edge rows gone the drop was 0.81% and 0.86%, and the worst pins
were in the dense middle of both strips. The M6 straps were brought from a
pitch of 8.64 to 4.32 um, and the M5 straps from 4.32 to 2.16 um, the kit's
own pitch. With M6 at 4.32 um and M5 left at 4.32 um the drop was 1.10%,
on a newer bank floorplan.

3 Results
=========

The drop of each step is given in the following table.

==============================  =======  =======  ====================
Grid                            VDD      VSS      Worst pins
==============================  =======  =======  ====================
Edge rows, M5 4.32, M6 8.64     4.75%    2.26%    north edge row
No edge rows, M5 4.32, M6 8.64  0.81%    0.86%    middle of the strips
No edge rows, M5 4.32, M6 4.32  1.10%    1.10%    middle of the strips
No edge rows, M5 2.16, M6 4.32  0.58%    0.55%    middle of the strips
==============================  =======  =======  ====================

On the final placement, with the newer netlist and the bank's newer outline
(a die of 555.984 um, 44 bumps and 630 source points), the last grid read
0.51% on VDD and 0.56% on VSS.

The M6 straps take 16% of the M6 tracks in the strips. The fill bus then
uses 70% of the M4 and M6 tracks of the north strip, within the 75% that
sized it. The M5 straps take 14% of the M5 tracks, where the broadcast
wires of the south strip run, and routing has not been tried yet.

4 Not checked
=============

The limit of 2.0% applies at the peak workload with the banks drawing their
current through the top's M7 pairs, and the sign-off analysis uses its own
resistances. Neither was run, so these figures only compare grids.
