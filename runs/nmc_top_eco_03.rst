====================================================================
Run record nmc_top_eco_03: setup repair on the routed top, a trial
====================================================================

The released top (run nmc_top_eco_02) meets setup at SS by 4.0 ps and hold
at FF by 5.6 ps in the sign-off. This trial asked whether a timing repair
on the routed database, as one more step of the ECO stage, could lift the
setup margin without new hold cells. It ran in a scratch session on the
``9_eco`` database of this build, with the kit's extraction rules and the
functional mode's case analysis, and did not change the flow.

1 Paths below 25 ps
===================

The session's reading before the repair is given in the following table
(ps). It reads the fill bus path 6.8 ps lower than the sign-off does.

=====================================================  ========  =========
Endpoint at SS, setup                                  Session   Sign-off
=====================================================  ========  =========
``u_bank3/fill_addr[1]`` from ``u_fill.bus_addr[1]``   -2.8      +4.0
``u_bank1/scan_in[2]`` from bank 2's lockup latch      +2.4      +9.1
``u_request.g_port[9].u_skid.out_head[3]``             +3.2      +5.2
``u_bank0/scan_in[2]``                                 +3.4      not listed
``u_fill.u_skid.in_ready`` from ``fill_valid``         +9.0      +5.3
=====================================================  ========  =========

Below these come about 90 endpoints between 10 and 25 ps, nearly all in
the fill skid (``u_fill.u_skid.g_slot[*].data_q``) and the request skids'
heads. Each of them starts at an input port and passes two or three hold
cells (HB1xp67, HB2xp67) before the first gate, because the same cones must
meet hold against the registers' clock. Hold at FF is led by the scan-in
pins of the spill skids (+6.1 ps), and every endpoint under 9.8 ps is such
a pin.

2 Repair
========

``repair_timing -setup -setup_margin 15 -skip_last_gasp
-skip_buffer_removal`` (cells may move, buffers may be added, no hold cell
is taken out) changed five cells: one driver on the fill bus path sized up
and four threshold swaps. Further steps were refused as costing more than
they gained. The changed nets were routed again incrementally and the
top extracted once more. The fill bus path left the list of endpoints under
20.8 ps, the request skid's head rose to +11.1 ps, and the worst endpoints
became the two scan links into banks 0 and 1 (+2.4 and +3.4 ps, unchanged)
and the ``fill_valid`` cone (+8.9 ps). Hold did not change.

3 Outcome
=========

The repair was not taken into the flow. Of the sign-off's worst paths it
would lift only the fill bus path, so the sign-off's worst setup would move
from +4.0 ps to the input cones at about +5.2 ps, while the layouts of
release 1.0 would change. What bounds the margin is the input budgets of
``req_node`` and ``fill_valid`` (400 and 550 ps of the 1,000 ps period) with
the hold cells that those cones carry, and the half-cycle scan links
between banks in the functional mode. Neither yields to sizing. Raising
the routed hold threshold of ``flow/nmc_top/eco.tcl`` from 5 to 10 ps would
pad about 60 scan-in pins, and would bring the top's hold-cell share from
9.72% nearer its limit of 10%.

Not run: no sign-off check ran on the trial's database.
