=====================================================
Run record nmc_bank-06: final stage, GDS and views
=====================================================

The routed bank of run nmc_bank-05 was taken through three new steps: a
final stage that fills the rows and writes the database that sign-off reads,
a GDS stream, and the views that the top level uses. The constraints gained
``views.sdc``, and ``interface.sdc`` now leaves its driving cell out when
that file asks, so every stage ran again from synthesis. The reports of
every stage repeated those of run nmc_bank-05 exactly, and the routed DEF
was unchanged.

1 Final stage
=============

``make final-nmc_bank`` (``flow/lib/final.tcl``) reads ``7_route``, fills
the rows again and checks the placement, then writes ``8_final.odb`` and
``8_final.def``. The routing stage already leaves no gap, so the fill placed
no cell. Rows, cells, taps and fill cover 11,622.7 um2 each. The fill holds
the kit's decap cells, which the layout decks passed (run nmc_bank-08). The
same stage writes the abstract ``nmc_bank.lef`` and the netlist
``nmc_bank.v`` without taps and fill.

The abstract covers M1 to M6 with obstructions (``-bloat_occupied_layers``).
Its supply pins lie on the M6 straps, 99 shapes for each net, and its 1,170
signal pins on M3 to M6 at the die edge.

2 GDS
=====

``make gds-nmc_bank`` runs ``flow/lib/gds.py`` in KLayout. The DEF is read
with the layer map of the platform's ``asap7.lyt`` and the LEF files given
with full paths, since the paths in the ``.lyt`` count from the DEF's
folder. Each standard cell is then replaced by its layout from the three
cell GDS files of the kit. The SRAMs have no layout and stay empty cells,
which sign-off takes as black boxes with their LEF pins.

The ASAP7 layer map puts pin shapes on datatype 251 and drawn metal on 0
(the datatypes 16 and 20 belong to sky130). The script copies the bank's
1,430 pin shapes to the drawn layer of their metal, so that a wire of the
top that ends on a pin meets drawn metal. The GDS holds 173 cells and
443,645 instances in the top cell, vias included. It is written without
timestamps, so that the same DEF gives the same file.

3 Views
=======

``make views-nmc_bank`` runs ``flow/lib/views.tcl`` once for each corner, in
a session of its own with that corner's libraries alone. Each session
extracts the routed layout with the platform's ``rcx_patterns.rules``,
writes ``nmc_bank_CORNER.spef``, reads it back and writes
``nmc_bank_CORNER.lib``. The SRAMs have typical views only and keep their
10% derate at every corner.

The views are timed from ``views.sdc``, which reads the flow constraints
with every clock and the test controls free. It sets no driving cell,
because the model would count it into every arc, and no clock uncertainty,
because the top level applies its own to paths through the bank. The timing
model leaves out exceptions with ``-through`` or ``-to`` (a warning of the
layout tool), which can only make it tighter.

The clock-to-output arc from ``clk`` to ``bc_valid`` shows that each view
holds its own corner. Its values for the smallest load are given in the
following table.

.. list-table::
   :header-rows: 1

   * - View
     - clk to bc_valid, rise (ps)
   * - ``nmc_bank_slow.lib``
     - 441.3
   * - ``nmc_bank_fast.lib``
     - 259.5

4 Clock insertion
=================

Each session also writes the mean arrival of the clock at the bank's
registers, midway between early and late, which the top level needs to
hang the bank's clock pins on earlier taps. The SRAMs and clock gates are
not counted. The results in ``build/nmc_bank/insertion.txt`` are given in
the following table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - clk
     - 332.9
     - 254.2
     - 209.3
   * - ring_clk
     - 156.4
     - 118.0
     - 96.3

5 What failed or went unchecked
===============================

The mean arrival of ``shift_clk`` read 1,955 ps at the slow corner. With
the test controls free, ``scan_en`` carries a 2 ns input delay against
``shift_clk`` into the clock network as data, and that late arrival spoils
the mean. The clock is left out of ``insertion.txt``, and its arcs in the
views should be read with that in mind. Sign-off's own extraction gives the
SPEF that it times with, so the flow's SPEF files are not checked against
it.
