=====================================================================
Run record nmc_top_clock_04: chains by clock arrival, flat-read trim
=====================================================================

Run nmc_top_eco_06 showed that a hold floor of 15 ps or more at FF is
bought mostly with hold cells on scan inputs, because the chains are
ordered by place and cross clock leaves at random. This run orders each of
the top's chain segments by clock arrival once the tree is built, sets the
clk trim behind the top's multiplexer from a flat reading of both levels,
and lets the ECO stage size and add hold cells on three extracted rounds.
Its layouts are those that release 1.3 is built from.

1 Changes
=========

- ``flow/nmc_top/scan_order.tcl``, sourced at the end of the clock stage,
  walks each segment from bank 0's scan output, keeps the flops of each
  clock leaf or gate together (latest arrival at FF first) and orders the
  leaves latest first within windows of eight along the placed order. The
  ring-clock part stays ahead of the ``clk`` part, a synchronizer's second
  stage stays behind its first, and repair buffers left without a load are
  taken out. 4,506 of the 4,964 scan inputs moved.
- ``mk/targets.mk`` reads the routed ``8_final`` top flat with the bank,
  with the top extracted afresh, before the ECO stage
  (``build/nmc_top/arrivals/arrivals.txt``). ``flow/nmc_top/clock_trim.tcl``
  takes the count of delay buffers behind the ``clk`` multiplexer for which
  the larger offset of the top's mean arrival from the banks', at SS or FF,
  is smallest. The count had been set by hand to 3 from one flat run.
- ``flow/nmc_top/eco.tcl`` sizes every hold cell (run nmc_top_eco_06) at
  19 ps, repairs setup, and puts a hold cell on each endpoint under 19 ps,
  then repeats only the last step on two more extractions. Endpoints on the
  ``clk`` tree fed from the ring-clock tree keep 12 ps more, for shift: on
  the first trial of run nmc_top_clock_05 the sign-off read +6.6 ps on such
  a path (``u_ring.u_command.held_data[6]`` into ``u_ring.mask[6]``) where
  the ECO's extraction read +16.7 ps. Elsewhere the sign-off read up to
  3.5 ps below the ECO's extraction, hence the 19 ps floor.

The trim's reading on the routed top:

.. code-block:: text

   clock trim: slow step 29.7 ps a buffer, top less banks -66.3 ps flat before any
   clock trim: fast step 15.1 ps a buffer, top less banks -52.3 ps flat before any
   clock trim: 2 buffers, -6.9 ps SS -22.1 ps FF
   clock trim: 3 buffers, +22.7 ps SS -7.1 ps FF
   clock trim: 2 buffers behind u_clk_mux, top less banks 1.4 ps SS, -18.3 ps FF

The last line is this session's own reading, which puts the banks 15 to 20
ps earlier than the flat one because a bank's insertion is measured alone
with an ideal edge at its pin.

The flat reading takes the bank's parasitics from its sign-off run where
that run exists, and its own extraction otherwise. In the clean ``make
signoff`` of release 1.3 the bank's sign-off came first, read the banks'
registers 7 ps later at both corners, and the rule chose 3 buffers (+15.8
ps at SS, -14.3 ps at FF) where the trials above, without it, chose 2. The
released layouts therefore have 3 buffers, as the trial in the middle
column of section 2 had.

To see the count follow its input, the flat reading was edited once by
hand, every bank's mean 45 ps later at both corners, and the ECO stage run
again on it. It chose 4 buffers, and the unedited reading was put back:

.. code-block:: text

   clock trim: fast step 15.1 ps a buffer, top less banks -97.3 ps flat before any
   clock trim: 4 buffers, +7.4 ps SS -37.0 ps FF
   clock trim: 5 buffers, +37.1 ps SS -21.9 ps FF
   clock trim: 4 buffers behind u_clk_mux, top less banks 64.3 ps SS, 14.3 ps FF

2 Results
=========

The trials in the following table were run in turn on the same synthesis
and bank. Sign-off figures come from ``signoff run signoff/nmc_top.toml
--only slack``, the hold-cell share from ``scripts/target_hold.tcl``.

=================================  ===========  ===============  ===============
Figure                             Release 1.2  Order, floor 19,  Order, floor 19,
                                                trim count 3     flat-read trim
=================================  ===========  ===============  ===============
Setup at SS, func (sign-off)       +24.4 ps     +30.8 ps         +35.3 ps
Hold at SS, every mode             +22.9 ps     +37.9 ps         +37.5 ps
Hold at FF, every mode             +9.4 ps      +15.5 ps         +15.7 ps
Hold cells, share of cell area     9.77%        9.59%            9.36%
Endpoints under the floor, first   205 (10 ps)  827 (19 ps)      779 (19 ps)
ECO round
Scan shift simulation              passed       not run          passed, 5,748
                                                                 cycles
=================================  ===========  ===============  ===============

.. code-block:: text

   eco: round 1, 779 endpoints under 19 ps of hold
   eco: round 1, 2 endpoints on the clk tree under 31 ps of hold from the ring-clock tree
   eco: round 2, 56 endpoints under 19 ps of hold
   eco: round 3, 10 endpoints under 19 ps of hold
   eco: hold cells 391.8 um2 after the routed edits

The worst setup paths are now the fill control (``fill_valid`` into the
fill skid buffer's count) at +35.3 ps and the request heads at +39.0 ps.
The worst hold at FF is an SRAM's write enable at +15.7 ps, on a path that
the sign-off times with the SRAM's typical view only. The worst paths per
mode and corner, as the sign-off lists them, are in
``runs/paths/nmc_top_clock_04.txt`` and, for release 1.2, in
``runs/paths/release_1_2.txt``.

With the order, hold at FF meets 15 ps in every mode and hold cells take
less area than in release 1.2. The hold-cell share stays above the 7.5%
aimed at for this release. The input cones hold 371 of the 392 um2, sized
by the 77 ps that a fill input needs at FF (specification, section 3.4),
and the trim at 19 ps leaves them a few picoseconds above the floor where
the quantized cell sizes fall.

On the same layouts flat timing of the hierarchy passed in every mode (64
of 64 items, with the top and bank extracted by the flow, not the
sign-off): setup at SS +27.7 ps, hold at SS +35.5 ps and at FF +11.9 ps.
The scan link proof passed on the new netlists (22 of 22 items).

3 Not checked here
==================

The whole sign-off, the clocks check with its port-register window, power
and drop of these layouts are those of the clean ``make signoff`` that made
release 1.3 (run record signoff_clean_05).
