============================================================
Run record handoff_03: hand-off of the release 1.1 layouts
============================================================

``make handoff THREADS=8`` ran again at commit ``a2ce1f6``, after the
top's whole run on the layout of run nmc_top_eco_04, in the build of
signoff_clean_02. It took about 5 minutes, and all 247 items passed, as in
run handoff_02. Both levels' sign-off runs were found to hold (50 of 50
and 54 of 54 recorded inputs unchanged).

The top's summary differs from handoff_02 only in hold and in flat setup:

.. code-block:: text

   item                                  figure  limit      verdict source
   setup_func_SS                        +4.0 ps  >= 0       PASS    sign-off, worst of 15 paths listed
   hold_func_SS                        +22.9 ps  >= 0       PASS    sign-off, worst of 10 paths listed
   hold_func_FF                         +9.4 ps  >= 0       PASS    sign-off, worst of 10 paths listed
   hold_shift_FF                        +9.4 ps  >= 0       PASS    sign-off, worst of 25 paths listed
   ports_inputs_setup_slow_func         +4.3 ps  >= 0       PASS    hand-off session
   ports_inputs_hold_fast_func         +18.0 ps  >= 0       PASS    hand-off session
   flat_setup_wns_SS_func                18.8ps  >=0ps      PASS    own check, flat
   flat_hold_wns_FF_func                  9.4ps  >=0ps      PASS    own check, flat
   ir_VDD_workload                       0.736%  <= 2.000%  PASS    sign-off, workload power
   ir_VDD_shift                          0.269%  <= 2.500%  PASS    own check, shift power

The bank's reports are those of handoff_02, since the bank did not change.
The weaknesses of handoff_02 apply.
