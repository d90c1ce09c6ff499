======================================
Run record: first routing of the top
======================================

The top was taken from the clock stage of run record ``nmc_top_clock_02``
through global routing, repair on the global routes, detailed routing and
row fill (``make route-nmc_top final-nmc_top gds-nmc_top``). Signal routing
uses M2 to M7, with an adjustment of 0.25 on each layer for global routing.
The first detailed route stopped at once, and three changes to the
floorplan and the bank's abstract were needed before it closed.

1 No access to the bank pins
============================

Detailed routing stopped before its first pass.

.. code-block:: none

   [ERROR DRT-0073] No access point for u_bank0/fill_ready (nmc_bank).
   4496 pins have none (nmc_bank/bc_data[0] N: 4, ...)

The bank's abstract, written with ``-bloat_occupied_layers``, covers M1 to
M6 with one obstruction that takes in its edge pins and reaches 23 nm
beyond the outline. The top now routes to a copy written by
``scripts/nmc_top_bank_route_lef.py``, in which each signal pin and a
clearance around it are cut out of the obstruction on its layer, out to
the obstruction's edge. Where the bank's routed DEF shows no metal in the
layer above a pin, the pin gets a hole there too, so that a via can land
on it. The sign-off configuration names the same copy.

With the pins cut out, 156 pins were still without access: the M4 pins on
the east and west edges of each bank. The banks stood at y = 22.140 um,
which lies on the 0.036 um grid of M3 but not on the 0.048 um grid of M4
and M5. The bank origin is now rounded up to 0.144 um in y as well as x, so
the banks stand at y = 22.176 um.

2 Markers at the die edge
=========================

The next route left 16,949 markers after four passes, 99% of them along the
die edges at the top's own pins.

.. code-block:: none

   Violations left: 5971 Lef58EolKeepOut on M4, 2144 Width Table on M3,
   1976 Short on M4, 1682 Lef58SpacingEndOfLine on M4, 1177 RightWayOnGridOnly on M4, ...

The broadcast pins on M3 were 24 nm wide, which the width table of M3 does
not allow, so the router reached each of them by a via to M4, and these
stubs collided along the edge. The request, fill and spill pins were not on
their layer's tracks. Pins now sit on a track at the least width of their
layer (18 nm on M3, 24 nm on M4 and M5).

3 Markers at the bank pins
==========================

The remaining 24 markers lay at the ends of the bank's M4 pin columns and
at two M5 pins of each bank (``lane_unit[5]`` and ``bc_data[259]``), which
the router reached from M6. The clearance of a hole is now 72 nm on M4
and 100 nm on M6, and the holes in the layer above a pin were added. The
route then closed.

4 Results
=========

The markers and the global route of each run are given in the following
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Gcell edges over the adjusted capacity
     - Markers after detailed routing
   * - 1
     - bank abstract as written
     - 877 (all with free tracks)
     - not started (DRT-0073)
   * - 2
     - pins cut out of the obstruction
     - 713
     - not started, 156 pins off track
   * - 3
     - banks on a 0.144 um grid in y
     - 713
     - 16,949
   * - 4
     - top pins on tracks at table widths
     - 585
     - 24
   * - 5
     - wider holes, holes above the pins
     - 360, 449 after repair
     - 0

The flow's timing of the last run on global routes is given in the
following table, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - -89.1 (``u_bank3/scan_in``); -48.7 at ``u_fill.u_skid.count[1]``
   * - Hold WNS
     - -202.0 (``u_bank3/scan_in`` in shift); -10.5 at ``req_ready[10]``
   * - Hold cells, clock stage and global routes together
     - 4,785 (2,742 from the clock stage)
   * - Rows covered by cells, taps and fill
     - 31,766 um2 of 31,766 um2

5 Sign-off groups
=================

The final DEF was given to ``signoff run signoff/nmc_top.toml --only
timing,routing``. Routing passed (no router marker, open or short, and every
wire inside the die). Electrical limits and the corner views passed. Slack
failed only at the chain entry of bank 3 and at held inputs in shift.

.. code-block:: none

   fail setup/func/SS: -0.022556 ns, scan_in[0] to u_bank3/scan_in[0]; 6 of 12587 endpoints miss
   fail hold/shift/SS: -0.20226 ns, scan_in[5] to u_bank3/scan_in[5]; 6 of 12575 endpoints miss
   fail hold/shift/FF: -0.13744 ns, scan_in[6] to u_bank3/scan_in[6]; 47 of 12575 endpoints miss

The parasitics check found 22 nets of the bank clock branches without
parasitics. Each of them had the name of the buffer that drives it, which
the extraction did not tell apart. The branch nets are now named apart from
their buffers in ``clock_tree.tcl``, and the final database of this run had
its 28 such nets renamed in place, without other change, before its DEF and
GDS were written again. The groups were not run again on the renamed DEF.

6 Not checked
=============

The hold cells that the clock stage put in front of ``u_bank3/scan_in``
were partly taken out again by the setup repair on the global routes, since
the same pins carry the crossing bound outside shift (run record
``nmc_top_clock_02``). The setup miss in the fill skid counter and the
output hold misses at ``req_ready`` and ``spill_rdata`` appeared only on the
global routes and were not repaired. The timing of the routed layout is
that of the sign-off groups, in the top's section of ``runs/README.rst``.

The whole sign-off run of the top was started once the bank's whole run had
passed. When this record was written it had passed placement, size,
structure, design, grid, equiv, lvs, macros, power and rtl, and failed
crossings (scan links between the clk and ring_clk stages of the banks and
``ring_rst_n`` into the bank pins, with no ``[[crossing]]`` entry). Its
timing, drop, DRC and simulation groups had not reported, and its verdict
is not part of this record.
