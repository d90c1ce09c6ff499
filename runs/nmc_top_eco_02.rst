=======================================================================
Run record nmc_top_eco_02: clk trim against the banks on the routed top
=======================================================================

On the top of run ``nmc_top_signoff_04`` the banks' registers were clocked
50 to 100 ps after the top's (flat clk arrivals at SS: top 391.1 to 427.2 ps,
banks 461.8 to 510.2 ps). Flat timing missed setup on input port paths by
44.5 ps, whose budgets count from the mean over the whole hierarchy, and
hold on ``spill_rdata`` outputs by 7.7 ps at FF. Flat clk skew was
119.1 ps at SS and 107.1 ps at FF. Banks 1 and 2, nearer the clk port,
came 21 to 25 ps before banks 0 and 3, and the half-cycle scan link from
bank 3's lockup latch to bank 2 missed setup by 4.3 ps.

The clock stage aims the bank branches from the placement estimate, which
moves by 40 to 90 ps with each rebuild of the bank (run record
``nmc_top_clock_03``). The balance is therefore trimmed on the routed
database, in the ECO stage (``flow/nmc_top/clock_trim.tcl``, sourced by
``flow/nmc_top/eco.tcl``):

1. The clk arrivals of the top's registers and of the bank clock pins are
   read from the kit's extraction rules, with the functional mode's case
   analysis. A bank's register arrival is its pin arrival plus the bank's
   own mean insertion delay.
2. Banks 1 and 2 each got one BUFx2 in front of their tap.
3. The top's register tree got three BUFx4 behind ``u_clk_mux``. The count
   comes from flat timing: with two, flat timing read the top 21 ps (SS)
   and 34 ps (FF) before the banks, while the session's own reading gave
   0.3 ps and 18.8 ps. Each buffer adds 30 ps at SS and 16 ps at FF.
4. After the detailed route, each endpoint that extraction leaves under
   5 ps of hold gets an HB1xp67, and its net is routed again. With three
   buffers the sign-off's slack group had found one miss of 0.6 ps in
   shift at FF, from ``u_ring.u_command.held_data[10]`` to
   ``u_ring.mask[10]``: in shift the clk tree and the ring tree share
   ``shift_clk_top``, and the trim brought the first nearer the second.
   The step placed 16 buffers (ring mask bits, two spill skid SI pins,
   four request skid inputs and the ring's request synchronizer).

The stage takes under a minute. The three layouts were judged by
``signoff run signoff/nmc_top.toml --only slack``, ``make targets-nmc_top``
and ``make flat-timing``.

.. code-block:: text

   clock trim: before  slow top  426.6  u_bank0  485.2  u_bank1  467.1  u_bank2  466.8  u_bank3  483.9
   clock trim: banks   slow top  426.6  u_bank0  485.2  u_bank1  489.7  u_bank2  489.4  u_bank3  483.9
   clock trim: 3 buffers behind u_clk_mux, top less banks 32.1 ps SS, -2.2 ps FF
   eco: 18 endpoints under 5 ps of hold on the routed layout

   range_top              488.8 to 524.9, mean 509.2      (SS)
   range_u_bank0          485.7 to 510.2, mean 499.2
   range_top              259.2 to 305.2, mean 286.2      (FF)
   range_u_bank0          301.0 to 316.4, mean 308.2

1 Results
=========

The layouts are compared in the following table. Sign-off slack is the
top's own run with the bank's timing views, flat timing the hierarchy with
both netlists and their parasitics, hold cells the share of the top's cell
area.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off setup / hold (ps)
     - Flat setup SS / hold FF (ps)
     - Flat clk skew SS / FF (ps)
     - shift_clk_top skew SS / FF (ps)
     - Hold cells
   * - nmc_top_signoff_04 (before)
     - -4.3 / +3.9
     - -44.5 / -7.7
     - 119.1 / 107.1
     - 146.0 / not recorded
     - 9.69%
   * - two buffers
     - +8.8 / +4.1
     - -4.9 / +4.9
     - 53.3 / 73.6
     - 66.4 / 52.9
     - 9.70%
   * - three buffers
     - +4.0 / -0.6 (shift, FF)
     - +17.2 / not run
     - not run
     - not run
     - not run
   * - three buffers and routed hold
     - +4.0 / +5.6
     - +17.9 / +5.9
     - 42.0 / 57.1
     - 42.0 / 52.5
     - 9.72%

Every flat timing session (64 items) and every skew, Vt and hold-area
target of the top (17 items) passed on the last layout. ring_clk skew
stayed at 57.7 ps (SS) and 71.3 ps (FF), since its branches were not
trimmed.

2 Weaknesses
============

The sign-off's worst setup, 4.0 ps at SS in func, capture and mbist, is now
on the fill bus into bank 3 (``u_fill.bus_addr[1]`` to
``u_bank3/fill_addr[1]``, six BUFx2 repeaters across the north strip),
which the later top clock took 30 ps from. The input paths from
``req_node[94]`` and ``fill_valid`` keep 5.2 ps and 5.3 ps. Hold at FF
keeps 5.6 ps on spill skid SI pins. These margins rest on a few ps. The
trim's count of three is set from one flat timing run; after a rebuild of
either level it must be checked again against flat timing.
