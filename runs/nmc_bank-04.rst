=============================================
Run record nmc_bank-04: first routed bank
=============================================

The bank was routed on M2 to M6 with a global-routing adjustment of 0.25,
setup and hold repair at global route, and detailed routing with a second
pass where markers remained.

1 Markers
=========

The first route (104.976 um outline, each edge's pins in one group) ended
with 157 markers after six rounds. All lay within 5 um of the north and
south edges, between signal pins and the supply rails and their via stacks,
as the marker summary shows.

.. code-block:: none

   Violations left: 31 Lef58EolKeepOut on M5, 31 Short on M5, 29 Metal
   Spacing on M5, 22 Lef58EolKeepOut on M4, 11 Lef58SpacingEndOfLine on M4,
   9 Min Area on M4, 9 Short on M6, 6 Corner Spacing on M4.

Placing the pins after the grid, so that no slot meets a strap, was tried
and failed: the rails and via stacks along the edges leave too few slots for
a group of 256 pins on one layer (PPL-0093). The pins therefore stay ahead
of the grid, and routing gets a second pass. Parting each long edge in three
groups left 38 markers, all between edge pins and the strap via stacks.
The fix left out the pin slots from 0.3 um west to 0.6 um east of each M5
strap pair; since a group fills adjacent slots, each edge's ordered list is
cut into one group for each gap between straps. That left 2 spacing markers
on M4 at the seam of the stacked SRAMs, which a 0.48 um gap between them
removed.

2 Results
=========

The results before and after are given in the following table. The second
run also had the grown RTL and the 108.972 um outline, so the change is not
the pin groups' alone.

.. list-table::
   :header-rows: 1

   * - Layout
     - Markers
     - Wire (um)
     - Setup slack (ps)
     - Hold slack (ps)
   * - one pin group an edge, SRAMs abutted
     - 157
     - 263,006
     - not recorded
     - not recorded
   * - three pin groups an edge
     - 38
     - 258,134
     - +32.6
     - +11.4
   * - a group for each gap between straps
     - 2
     - 266,140
     - +10.3
     - +10.3
   * - the same, SRAMs 0.48 um apart
     - 0
     - 266,410
     - +19.7
     - +11.4

The closest setup paths after routing run from ``u_table.node_q[22]`` to
``u_table.entry_mask`` bits of the pending table (+19.7 ps).

3 What failed or went unchecked
===============================

The slacks are from global-route estimates; no extraction and no sign-off
timing ran. The marker count is the router's own; no GDS was written, so
the kit's DRC, LVS and a whole sign-off run were not tried.
