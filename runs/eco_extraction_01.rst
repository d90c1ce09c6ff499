===================================================================
Run record eco_extraction_01: ECO hold readings against sign-off
===================================================================

The release 1.3 ECO stage judged hold on the router's own extraction,
which read up to 3.5 ps more hold than the sign-off and up to 10 ps more
on shift paths between the ring-clock and clk trees. Its floor of 19 ps
and the extra 12 ps on those paths were margins for that difference. The
first release 1.4 repair gave the cut layers the kit's via resistance,
because the technology LEF leaves them at 0 ohm and the sign-off's
extraction sets the kit's values. That was not the cause.

1 Cause
=======

The sign-off extracts the DEF in OpenROAD with the kit's rules and via
resistance, and writes one SPEF for every corner. The router's extraction
is an engine of its own. On the ECO top of the first release 1.4 sign-off
run it wrote the same 35,407 nets, but 100.4 pF in total against the
sign-off's 92.3 pF (8% more) and 1.3% less resistance. No net was equal
in the two files.

Two tests separate the extraction from the timer. The router's timer,
given the sign-off's SPEF, read the worst shift endpoints within 0.9 ps
of the sign-off (14.2 against 13.7 ps, 16.4 against 15.6 ps). OpenROAD's
extraction of the same DEF (``flow/lib/extract_rcx.tcl``) wrote a SPEF
equal to the sign-off's FF.spef in every line but the header.

2 Fix
=====

The repair of ``make eco-nmc_top`` (``flow/nmc_top_eco/repair.tcl``) now
writes its DEF at each round, extracts it in OpenROAD with
``flow/lib/extract_rcx.tcl`` and reads that SPEF at both corners. The
floors stay at 14 ps at FF and 22 ps at SS, 2 ps above the release 1.4
targets, which now cover only the 0.9 ps that the two timers differ by.

3 Readings
==========

``scripts/eco_readings.tcl`` reads hold at FF on chosen endpoints with
three extractions of one database. The following table gives the ten
worst endpoints of shift and func at FF of the first sign-off run of the
ECO top (run record spill_eco_01, the repair on the router's extraction
with via resistance), in ps.

.. code-block:: text

   mode     endpoint                                           signoff   router      via      rcx
   shift    u_ring.g_fail_mask_sync[2].u_sync.stage1/D            13.7     13.9     20.4     14.2
   shift    g_spill[3].u_spill.u_sram.u_macro/we_in               15.6     19.4     19.4     16.4
   shift    g_spill[1].u_spill.u_sram.u_macro/wd_in[13]           15.7     19.3     19.2     16.6
   shift    g_spill[1].u_spill.u_sram.u_macro/wd_in[0]            15.8     20.0     19.6     16.6
   shift    g_spill[2].u_spill.u_sram.u_macro/wd_in[8]            16.0     20.3     19.9     16.9
   shift    u_bank3/scan_in[1]                                    18.6     20.4     20.9     18.6
   shift    u_bank3/scan_in[7]                                    18.7     20.3     20.7     18.8
   shift    u_bank3/scan_in[4]                                    20.1     21.8     22.2     20.1
   shift    u_bank3/scan_in[0]                                    20.3     21.6     22.0     20.3
   shift    u_bank3/scan_in[6]                                    20.9     22.3     22.8     20.9
   func     g_spill[3].u_spill.u_sram.u_macro/we_in               15.6     19.4     19.4     16.4
   func     g_spill[1].u_spill.u_sram.u_macro/wd_in[13]           15.7     19.3     19.2     16.6
   func     g_spill[1].u_spill.u_sram.u_macro/wd_in[0]            15.8     20.0     19.6     16.6
   func     g_spill[2].u_spill.u_sram.u_macro/wd_in[8]            16.0     20.3     19.9     16.9
   func     g_spill[1].u_spill.u_sram.u_macro/wd_in[11]           16.4     19.6     19.3     17.3
   func     u_ring.u_command.held_data[10]/SI                     17.8     18.4     18.2     17.8
   func     u_ring.u_node.write_low[1]/SI                         21.2     21.3     21.4     21.2
   func     u_ring.ring_mask_q[10]/SI                             21.3     22.0     22.1     21.3
   func     u_ring.u_command.held_data[2]/SI                      21.3     22.0     22.2     21.3
   func     u_ring.u_command.held_data[5]/SI                      21.3     21.7     22.0     21.3
   difference router   from sign-off: +0.1 to +4.3 ps
   difference via      from sign-off: +0.2 to +6.7 ps
   difference rcx      from sign-off: -0.0 to +0.9 ps

The ``router`` column is the release 1.3 reading (cuts at 0 ohm), ``via``
the first release 1.4 repair's, ``rcx`` the present one's. The via
resistance moved the path from the clk tree into the ring-clock
synchronizer by 6.5 ps, and the spill SRAM inputs not at all, so neither
router reading follows the sign-off. The ring-clock shift paths on which
release 1.3 read 10 ps more are not among these ten endpoints and were
not read again. The readings of the final ECO top, with all four modes, are in run record
spill_eco_02.

4 Not checked here
==================

The SS corner was not read, since hold at SS keeps over 37 ps at the top.
The remaining 0.9 ps at the SRAM inputs lies between the two timers on
the same SPEF; it was not traced further.
