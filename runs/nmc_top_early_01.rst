=======================================
Run record: early sign-off of the top
=======================================

The early sign-off run judges the constraints of every mode and the tap
rule on a placed layout, with ideal clocks and no parasitics. It was run on
the top's detailed placement. The design record of the top did not exist
yet, so the run used a copy of the sign-off configuration under
``build/nmc_top/early`` whose design record was written for the run, with
the RTL list of the synthesis, ``clk`` at 1.0 ns and ``ring_clk`` at 10 ns.

1 First runs
============

The first run stopped before any check, because the bank's RTL names its
own SRAMs:

.. code-block:: none

   error run: the model cannot be read: %Error-MODMISSING:
   rtl/common/nmc_sram_256x64.sv:13:3: Cannot find file containing module: 'fakeram_256x64'

A memory inside a hardened block needs its macro entry at both levels, so
``fakeram_256x128`` and ``fakeram_256x64`` were added to the top's
configuration with their models. The second run then failed three checks.

.. code-block:: none

   FAIL  exceptions   2 of 3 items passed
         8 of 14 exceptions have no reason (a comment of three words or more right above or after it)
   FAIL  constrained  14 of 20 items passed
         fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
         fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...
   FAIL  sdc          33 of 43 items passed
         fail driver/func: clk, ring_clk, ring_rst_n and 14 more: driven by BUFx2_ASAP7_75t_R,
              and no [[timing.port]] gives its driver
         fail input_delay/shift: fill_data[0], ... no [[timing.port]] gives input_ns

2 Causes and fixes
==================

The case analysis of each mode stood under a two-word label. Each
``set_case_analysis`` now has a comment of its own that says what it holds.

The scan ports had budgets only in shift, which left them unconstrained in
func, capture and mbist. Outside shift the tester holds ``scan_in`` and
ignores ``scan_out``, so both now keep 40% of the clk period (400 ps), as
they keep 40% of the shift period in shift. The shift budgets are added to
these with ``-add_delay``, so that the flow's constraints carry both.

Every port with a driver, load or delay in some mode needs an entry that
gives it. The specification's budgets cover the functional ports in func,
capture and mbist and the scan ports in shift. The top's configuration adds
three entries: the BUFx2 driver for the clocks, resets and test controls,
the 400 ps scan port budgets outside shift, and the 2 ns scan budget for
the functional ports in shift, where the tester holds them.

3 Results
=========

The checks of the second and the last run are given in the following
table. The last run was on the final placement.

===========  ==========  ==========
Check        Second run  Last run
===========  ==========  ==========
lock         2 of 2      2 of 2
placement    2 of 2      2 of 2
exceptions   2 of 3      3 of 3
constrained  14 of 20    20 of 20
sdc          33 of 43    43 of 43
Verdict      FAIL        PARTIAL
===========  ==========  ==========

The project's design record appeared later, and the committed configuration
then gave the same result on the final placement, with 48 of 48 items in
sdc, since that record also lists the five shift clocks.

The last run counts 14 exceptions, which cover 282 endpoints, with 1 ns as the
longest maximum delay. The verdict PARTIAL is the best an early run gives.
The bank had no Liberty view, so its paths, unconstrained endpoints and
unclocked registers were not judged, and every other check of a whole run
was left out.

4 Crossings
===========

The crossings check needs a timing view of every macro, so it was run alone
on the final placement from a copy of the configuration that points the
bank at its provisional abstract and at a pin-only view, which
``scripts/nmc_top_bank_abstract.py`` writes with ``--liberty``. The first
such run listed one crossing of the top's own:

.. code-block:: none

   scheme = "?"; from = ["u_resets.u_ring_rst.stage2", "u_resets.u_rst_ring.stage2",
                         "u_ring.u_done_sync.stage2"]; to = ["scan_out"]

The scan stitch had ended some chains on ring_clk flops, while ``scan_out``
is timed on clk outside shift. Each chain now takes its ring_clk flops
first and ends on a clk flop, and the crossing is gone. The 8 items of the
listed crossings (resets, the command handshake, its held data and the BIST
status) passed in func, capture and mbist. The check still fails on 2,189
unlisted crossings, all from bank outputs (``bc_*``, ``lane_credit``,
``fill_ready``, ``bist_busy`` and the ring output of bank 0), which a view
without arcs makes asynchronous. The bank's own timing views will clock
them.

