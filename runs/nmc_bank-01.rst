=====================================================
Run record nmc_bank-01: first synthesis and placement
=====================================================

Both levels were synthesized as soon as the RTL compiled, and the bank was
taken through floorplan, scan swap, global placement, scan stitching and
detailed placement on an outline of 104.976 x 174.150 um.

1 Synthesis
===========

The results of the first synthesis are given in the following table. The
top holds the four banks as black boxes, which count as cells of no area.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Estimate of synthesis
   * - ``nmc_bank``
     - 19,366
     - 3,766
     - 8,985.7, of which 6,191.7 SRAM
     - met, 2 ps spare
   * - ``nmc_top``
     - 17,040
     - 4,775
     - 4,001.7, of which 1,375.9 SRAM
     - missed by 21 ps

2 Outline
=========

The outline followed the first netlist. Its standard cells took 2,794 um2,
and the scan swap adds 0.0729 um2 for each of the 3,759 flops (SDFHx1 over
DFFHQNx1), 274 um2. The SRAMs take 6,320 um2 by their LEF. With 15% more
cell area for repair and the clock tree (3,528 um2), the planned utilization
of 54% needs a core of 18,240 um2. The height
is fixed by two stacked 256x128 SRAMs (168 um) and a 6 um strip above them
for the east and west pins, 645 rows of 0.27 um (174.150 um), which gives a
width of 104.976 um (1944 sites).

3 Placement
===========

The placed bank met setup with ideal clocks, as the report lines show.

.. code-block:: none

   tns max 0.0
   wns max 0.0
   worst slack max 68.1
   worst slack min -8.7
   Design area 9623 um^2 53% utilization.

The hold misses are the 50 ps hold of the SRAM inputs against ideal clocks,
which the clock tree stage repairs. The eight scan chains held 469 or 470
flops each (0.2% apart).

4 What failed or went unchecked
===============================

The first stitch ran before global placement had settled the chain order,
and a stitch that left the SI pins open was caught by ``check-nmc_bank``
(7,597 unconstrained SI pins), which is why the CI target checks the
stitched database. The mode files first left ``scan_in`` and ``scan_out``
without a budget outside shift (16 unconstrained endpoints); they now keep
40% of the clk period there. The RTL changed after this run, so its figures
are superseded by run nmc_bank-02.
