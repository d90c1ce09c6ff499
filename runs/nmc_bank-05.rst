==============================================
Run record nmc_bank-05: sign-off timing groups
==============================================

The routed bank of run nmc_bank-04 was given to the sign-off timing groups
(``signoff run signoff/nmc_bank.toml --only timing``), which extract the
layout afresh and time each mode at the SS, TT and FF corners.

1 Failing run
=============

Functional setup passed at every register but one. The items that failed
are given below, from the run's summary.

.. code-block:: none

   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        fill_valid, lane_valid[0], lane_valid[2], lane_valid[3]
   fail setup/func/SS: -0.10056 ns, scan_in[1] to
        u_registers.g_fail_sync[2].u_fail_sync.stage1$_DFF_P_/SI
   fail output_setup/func/SS: -0.065499 ns, g_lockup[2].u_lockup.u_latch/Q
        to scan_out[2]; 8 of 562 endpoints miss
   fail hold/shift/FF: -0.007654 ns, ring_rst_n to
        u_resets.u_ring_rst_clk.stage1$_DFF_P_/D

2 Diagnosis and fix
===================

The scan ports were held outside shift to 40% of the clk period against
clk, but the flow constraints timed them against shift_clk alone, so the
flow never repaired them. The lockup latches open in the low phase of clk,
so ``scan_out`` leaves half a cycle late, and 400 ps of output delay left
70 ps for the latch and the wire to the west edge. The scan budgets outside
shift are now 20% of the period each way, and the flow constraints carry
them too (``-add_delay`` against clk).

The asynchronous resets had their ``set_max_delay`` and hold exception only
in the modes with clk, so in shift a hold check remained on ``ring_rst_n``.
The exceptions now hold in every mode. A second run then missed setup in
shift by 1.47 ns, from ``rst_n`` to ``u_resets.u_clk_rst.stage1``, since the
2 ns shift budget of the resets counted into their 1 ns bound; in shift the
resets now have no input delay beyond the mean clock arrival, as in the other
modes.

Four inputs reached logic without a buffer. ``place_detail.tcl`` now runs
``buffer_ports -inputs`` ahead of the repair.

3 Results
=========

The flow figures before and after the fix are given in the following
table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placed worst setup slack (ps)
     - +80.0
     - +45.2
   * - Clock tree worst setup and hold slack (ps)
     - +26.5, +10.0
     - +4.5, +10.1
   * - Routed worst setup and hold slack (ps)
     - +19.7, +11.4
     - +20.1, +12.2
   * - Router markers
     - 0
     - 0
   * - Hold buffers after routing
     - 4,277 (8.6% of cell area)
     - 3,656 (7.2%)
   * - Cells and SRAMs (um2)
     - 10,764 (57%)
     - 10,783 (57%)

After the fix the timing groups passed (parasitics, electrical, corners, and
slack with 72 of 72 items). The worst slacks by sign-off's own extraction are
given in the following table.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - func, capture, mbist
     - +36.6
     - +196.9
     - +38.7
     - +11.4
   * - shift
     - +312.6
     - +399.3
     - +38.7
     - +11.4

The closest setup path runs inside the pending table, from
``u_table.slot[144]`` to ``u_table.slot[143]``, with ``fill_addr[5]`` to the
``close`` flags next (+38.1 ps).

4 What failed or went unchecked
===============================

The run's further timing checks (clocks, sdc, constrained, exceptions) had
not ended when this record was written, and a whole sign-off run was not
started. The SRAM paths rest on typical views with a 10% derate.
