================================================================
Run record nmc_top_eco_04: routed hold floor of 10 ps at the top
================================================================

The released top met hold at FF by 5.6 ps in every mode. Its ECO stage
padded each endpoint that the routed extraction left under 5 ps of hold,
and the endpoints between 5 and 10 ps stayed as they were. Of those under
10 ps in the functional mode at FF, every one was a scan input fed straight
from the neighbouring flop of a spill skid, request skid or fill bus
register (run record nmc_top_eco_03), a path with hundreds of ps of setup
in every mode.

``flow/nmc_top/eco.tcl`` (commit ``a2ce1f6``) now pads every endpoint under 10 ps
(``hold_floor``). Only the ECO stage of the top and its GDS were made
again, in about 50 s. The stage placed 131 hold buffers (HB1xp67) where it
had placed 16:

=========================================================  =======
Endpoint                                                   Buffers
=========================================================  =======
Scan inputs (``SI``) of skid and bus registers             74
``u_request.g_port[*].u_skid`` data, count and valid       38
``u_ring.mask[*]``                                         16
``u_ring.u_command.u_request_sync.stage1``                 1
Clock gate enables in the spill skids (``ENA``)            2
=========================================================  =======

The detailed route of the changed nets ended with no violation. The
whole sign-off run of the top (``signoff run signoff/nmc_top.toml -j 8
--record``, 33 min) gave SIGNOFF PASS and wrote the new figures to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS nmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=4417.8 power_mw=149.9 setup_slack_ns=0.004004 hold_slack_ns=0.009401

The sign-off's worst slacks per mode and corner are given in the following
table (ps), before and after.

==========================  ==========  ==========  ==========  ==========
Mode                        Setup SS    Hold SS     Hold TT     Hold FF
==========================  ==========  ==========  ==========  ==========
func, capture, mbist        +4.0, +4.0  +20.8,      +13.3,      +5.6, +9.4
                                        +22.9       +15.3
shift                       +252.2,     +20.8,      +13.3,      +5.6, +9.4
                            +252.2      +22.9       +15.3
==========================  ==========  ==========  ==========  ==========

The worst setup path is unchanged (``u_fill.bus_addr[1]`` to
``u_bank3/fill_addr[1]``, +4.0 ps), and the request skid input from
``req_node[94]`` moved from +5.2 to +5.1 ps. Hold at FF is now led by
spill skid and request skid scan and data inputs at +9.4 to +9.5 ps. Drop
(0.736% on VDD, 0.691% on VSS against 2.0%), electrical limits, DRC, LVS
and the mutation check (30 of 30, 20 of 20) passed as before.

1 Own checks
============

The own checks that read the top ran again on this layout, after its
whole run and with its parasitics. The bank's own checks were not
repeated, since the bank did not change.

.. code-block:: text

   check-floorplan-nmc_top  passed (channels 11.880 um, keep-out empty, chains 621 to 622 flops)
   scan-sim                 FIGURE scan_shift_cycles 5748; SCAN PASS
   ir-shift                 PASS ir_shift_nmc_top_VDD 0.269 (2.500); PASS ir_shift_nmc_top_VSS 0.270 (2.500)
   xcheck                   xcheck: pass (an unknown req_valid is caught)
   targets nmc_top          PASS slvt_share 8.13%; PASS hold_area 9.86% (<10.0%); skews as before
                            targets nmc_top: 17 passed, 0 failed
   flat timing              PASS setup_wns_SS_func 18.8ps; PASS hold_wns_FF_func 9.4ps; hold_wns_FF_shift 9.5ps
                            flat timing: 64 passed, 0 failed

The flat clk skew stays at 46.4 ps (SS) and 52.6 ps (FF), since no clock
net changed. The hold cells in the input cones grew from 379 to 381 um2.

2 Not done
==========

The setup margin is not improved by this change; run record
nmc_top_eco_03 gives the reason. The checks above were run one by one in
the build of signoff_clean_02; one ``make signoff`` from a clean checkout
on the same layout followed (run record signoff_clean_03).
