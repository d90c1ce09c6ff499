=====================================================================
Run record spill_eco_01: spill BIST patched into the routed top
=====================================================================

``make eco-nmc_top gds-nmc_top_eco THREADS=8`` ran from an empty build
folder at commit ``de333bd``. It built the release 1.3 bank and top, the
patched sources, their synthesis and the ECO stages, and the first whole
sign-off run of ``signoff/nmc_top_eco.toml`` followed with ``--record``.
The repair of this run read the router's extraction with the kit's via
resistance.

1 Patch
=======

The equivalence run of the patched against the frozen synthesis left 45
changed points. The cone step read them as follows.

.. code-block:: text

   eco cones: 1086 endpoints alike in function but not in structure (layout restructuring)
   eco cones: 43 endpoints differ in function, 45 are changed, 2 new registers
   eco cones: 119 cells added (2 registers), 86 endpoints reconnected, 12 cells swept
   eco: u_bist.spill_q$_SDFFE_PP0P_ stitched after u_bist.state\[0\]$_SDFF_PP0_, ahead of u_bist.bank_busy_q\[0\]$_SDFF_PP0_
   eco: u_ring.u_command.held_data\[17\]$_DFFE_PP_ stitched after u_ring.u_command.held_data\[0\]$_DFFE_PP_, ahead of u_ring.u_command.held_data\[10\]$_DFFE_PP_

Before repair the patched endpoints stood at -608 ps of setup, since the
new cells came at their smallest size. Repair took them to the floors in
two rounds, and put back one start cell (``hold19322``) that the resizer
had shifted by a site.

.. code-block:: text

   eco: round 1, 80 patched endpoints, 28 under 27 ps of setup, 0 under the hold floors
   eco: round 2, 994 patched endpoints, 0 under 27 ps of setup, 0 under the hold floors
   eco: cells added 230, removed 12, resized 0, moved 0

Earlier trials of the cone step in the previous session, whose builds
were not kept, had copied every cone from the patched netlist at minimum
size and placed it at its fan-in's centroid. They came to about 390
changed cells and -687 ps before repair, until matched nets of the routed
top were reused (proved equal by an SMT solver), gates were mended in
place where an AND or OR pair or an inverted input group allowed it, and
the new cells were placed off the macros.

2 Sign-off
==========

The frozen check first failed on the two new registers (clock tree) and
the twelve swept gates (placement), which ``[frozen].except`` now lists
with their reason. The whole run then gave the following verdict.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail nmc_bank: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        17 of 17 items passed
   SIGNOFF FAIL nmc_top_eco (not signed off): 29 passed; failed: levels

The levels check fails because the bank's own sign-off run did not exist
yet in this build. Every other check passed, the goals among them:
setup +30.1 ps at SS in func, capture and mbist, hold +15.6 ps at FF
outside shift and +13.7 ps in shift, +37.9 ps at SS, 242 cells changed and
none moved. The worst ten paths per mode and corner are in
``runs/paths/spill_eco_01.txt``.

3 Findings
==========

The worst hold endpoints read 3 to 7 ps more hold on the repair's
extraction than at sign-off. Run record eco_extraction_01 traces this to
the router's extraction engine, not to the via resistance, and the repair
now reads OpenROAD's extraction (run record spill_eco_02). The shift path
from ``u_bist.fail_mask[2]`` into its ring-clock synchronizer is not a
patched endpoint and stands at +13.7 ps, above the 12 ps target and below
the repair's floor of 14 ps, which binds patched endpoints only.
