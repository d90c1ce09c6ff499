======================
Ifrane-NMC integration
======================

Ifrane-NMC is hardened in ASAP7 at 1.0 GHz as two levels. The partition
``nmc_bank`` is laid out once and placed four times, as ``u_bank0`` to
``u_bank3``, in a row along the south edge of the top level ``nmc_top``. An
accelerator places one ``nmc_top`` in each of its 48 ray-tracing clusters.
The function of every port and register is given in the Ifrane-NMC interface
and register map and is not repeated here.

This document describes release 1.5. Both levels are synthesized from the
release 1.3 sources with the patches of releases 1.4 and 1.5 applied, and
laid out by the flow, constraints and scripts of release 1.3, which set the
floorplans, outlines and pin rules given below. No port changed from release
1.3. The figures below that were measured on a layout come from the layouts
of release 1.3 (run records signoff_clean_05 and handoff_05) unless they say
otherwise, and each names the run record it comes from. The layouts of
release 1.5 are a rebuild of both levels, after which these figures are
measured again (section 10). Section 11 lists what releases 1.4 and 1.5
changed. The corners are those of the kit's libraries: SS (0.63 V, 100 C),
TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

1 Outlines
==========

1.1 Bank
--------

The bank outline is 111.672 x 178.740 um, which is 2,068 sites of 0.054 um
by 662 rows of 0.27 um, 19,960 um2 and an aspect ratio of 1.60:1. The core
equals the die, as in the final DEF and the abstract of run handoff_05. The
routed cells and SRAMs fill 54.0% of it (floorplan check of run
signoff_clean_04), against 56.8% of the earlier outline of 108.972 x
174.150 um (2,018 sites by 645 rows). The regions of the bank, with the
origin at its south-west corner, are given in the following table.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - West column
     - x 0 to 16.720, SRAMs at y 0 and 84.480, mirrored (MY)
     - Data SRAMs 0 and 1 (``fakeram_256x128``), pins facing east
   * - East column
     - x 94.952 to 111.672, SRAMs at y 0 and 84.480 (R0)
     - Data SRAMs 2 and 3, pins facing west
   * - Spine
     - x 16.720 to 94.952
     - Fill encoders (north), pending table (middle), ECC and broadcast
       register (south)
   * - Check bits
     - (47.466, 126.720), R0, top edge at 168.720
     - ``fakeram_256x64``, 10.02 um free above it for the fill pins
   * - Pin strip
     - y 168.980 to 178.240, above both columns
     - East and west pins

The upper SRAM of each column stands 0.48 um above the lower one, since the
router left spacing markers on M4 where the two abutted.

1.2 Top
-------

The top outline follows from the bank outline by the rules of the top's
setup script (``flow/nmc_top/setup.tcl``). The derivation is given in the
following table for the earlier and the present bank.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Bank 108.972 x 174.150
     - Bank 111.672 x 178.740
   * - Strip height
     - 19.2 um of M4 and M6 tracks for the 525-wire fill bus at 75% use,
       rounded up to 72 rows, and ten rows more (82 rows of 0.27 um)
     - 22.140
     - 22.140
   * - Bank row, y
     - strip height rounded up to 0.144 um
     - 22.176
     - 22.176
   * - ``u_bank0``, x
     - 40 um west column and 6 um gap, rounded up to 0.144 um
     - 46.080
     - 46.080
   * - Bank pitch
     - bank width and 12 um, rounded down to 0.144 um
     - 120.960
     - 123.552
   * - Channel between banks
     - pitch less bank width
     - 11.988
     - 11.880
   * - Die width
     - ``u_bank0`` x, three pitches, one bank width, 6 um gap and 32 um east
       column, rounded up to a site
     - 555.984
     - 566.460
   * - Die height
     - two strips and one bank height
     - 218.430
     - 223.020
   * - Area (um2)
     -
     - 121,444
     - 126,332

The top outline is therefore 566.460 x 223.020 um, which the final DEF of
run signoff_clean_05 and the abstract of run handoff_05 confirm. The places
of the banks, the spill SRAMs and the keep-out below are those of the final
DEF. The regions of the top are given in the following table.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - Banks
     - y 22.176 to 200.916, ``u_bank0`` to ``u_bank3`` at x 46.080, 169.632,
       293.184 and 416.736 (R0)
     - Four banks, bank 0 in the west
   * - South strip
     - y 0 to 22.176
     - Request ports and hash, grant, credits and BIST control in the
       middle, lane registers below each bank
   * - North strip
     - y 200.916 to 223.020
     - Fill port register, hash and fill-bus register in the middle
   * - West column
     - x 0 to 40.0, spill SRAMs at x 31.640 and y 6.864, 62.592, 118.368
       and 174.096
     - Spill logic along the edge, four ``fakeram7_256x32`` with pins facing
       west
   * - East column
     - x 534.408 to 566.460
     - Ring node, test logic, thermal keep-out
   * - Keep-out
     - (536.460, 193.020) to (566.460, 223.020)
     - Thermal sensor (section 6.4)

Spill SRAM ``s`` is centred on y = (s + 0.5) x H / 4 for a die height H,
with its bottom edge rounded down to the M4 pitch of 0.048 um. The channels
between banks and the two gaps beside the bank row hold no rows and carry
placement blockages, so they stay plain.

2 Pins and layers
=================

2.1 Layers
----------

The layers of each level are given in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clocks
     - Pins
     - Supply
   * - ``nmc_bank``
     - M2 to M6
     - M4 to M6
     - South and north on M3 or M5, east and west on M4 or M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - ``nmc_top``
     - M2 to M7
     - M4 to M7
     - South on M5 and on the layer of each bank pin, north on M5, east and
       west on M4
     - Adds M7, M8 and M9. M8 and M9 carry supply only.

The bank abstract obstructs M1 to M6 over the whole bank. Over a bank the
top routes only on M7, which runs vertically, so every horizontal bus of the
top runs in a strip.

Every pin of the top is 0.084 um deep from the die edge, as wide as its
layer's least width (0.018 um on M3, 0.024 um on M4 and M5), and centred on a
track.

2.2 Bank pins
-------------

The bank has 1,170 signal pins: 609 on the south edge, 522 on the north, 22
on the east and 17 on the west. Each edge holds one ordered list. The south
and north lists run from west to east and the east and west lists from south
to north, so a bus lies in ascending bit order from west to east or from
south to north. The lists are given in the following table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins in order
     - Count
   * - South
     - ``bc_data[0]`` to ``bc_data[255]``, ``bc_valid``, ``bc_node[0]`` to
       ``[9]``, ``bc_mask[0]`` to ``[15]``, ``bc_error``, then for lane 0 to
       3 ``lane_valid[l]``, ``lane_node[10l]`` to ``[10l+9]``,
       ``lane_unit[4l]`` to ``[4l+3]``, then ``lane_credit[0]`` to ``[2]``,
       ``bist_start``, ``bist_busy``, ``bank_id[0]``, ``bank_id[1]``,
       ``rst_n``, ``clk``, ``bc_data[256]`` to ``bc_data[511]``
     - 609
   * - North
     - ``fill_data[0]`` to ``[255]``, ``fill_valid``, ``fill_addr[0]`` to
       ``[7]``, ``fill_ready``, ``fill_data[256]`` to ``[511]``
     - 522
   * - East
     - ``scan_in[0]`` to ``[7]``, ``shift_clk``, ``test_mode``, ``scan_en``,
       ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]``
       to ``[7]``
     - 22
   * - West
     - ``scan_out[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]``
       to ``[7]``
     - 17

The south and north pins lie over the spine, from x = 18.720 um (2 um east of
the west column) to x = 92.952 um (2 um west of the east column). Pin slots
from 0.3 um west to 0.6 um east of each M5 supply strap (x = 1.0 + 5.4 n um)
are left out, because the straps' via stacks crowd the pins' first vias.
This leaves 14 gaps, 3.58 um wide for the first and 4.5 um for the others.
Each list is cut into one group per gap in proportion to the gap widths,
and a group fills adjacent slots on one layer, every second track of M3
(0.072 um) or M5 (0.096 um).
The layer of each group is chosen by the pin placer, so the exact place of
every bit is taken from the placed pin table of the hand-off (section 9). In
releases 1.2 and 1.3 every south and north pin is on M3, from x = 20.421 to
92.493 um on the south edge and 19.629 to 91.845 um on the north
(``nmc_bank_pins.csv`` of runs handoff_04 and handoff_05).

The east and west pins lie on M4 or M6, on every second track, in the pin
strip above the SRAM columns (y 168.980 to 178.240 um). In releases 1.2
and 1.3 they are all on M4, the east pins from y = 169.020 to 171.036 um and
the west pins from 169.596 to 171.132 um. The ring and the scan chains
therefore enter a bank on its east edge and leave on its west edge.

2.3 Top pins
------------

The top has 4,089 signal pins: 2,418 on the south edge, 524 on the north,
1,104 on the west and 43 on the east. Their rows are given in the following
table. The places are those of the placed pin table of release 1.3
(``nmc_top_pins.csv`` of run handoff_05, 4,089 rows), which agree with the rules of the
floorplan script. Every pin of the final DEF of run signoff_clean_05 stands
at the place and on the layer that this table gives.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins in order
     - Layer, pitch
     - Place
   * - South, broadcast
     - Every ``bc_*`` bit of bank ``k`` directly below the bank pin that
       drives it, so ``bc_data[512k+i]`` lies below the bank's
       ``bc_data[i]``, and likewise ``bc_node[10k+i]``, ``bc_mask[16k+i]``,
       ``bc_valid[k]`` and ``bc_error[k]``
     - Layer of the bank pin, M3 in releases 1.2 and 1.3
     - x of the bank pin plus 46.080 + 123.552 k um
   * - South, requests
     - For unit 0 to 15 ``req_valid[u]``, ``req_ready[u]``,
       ``req_unit[4u]`` to ``[4u+3]``, ``req_node[10u]`` to ``[10u+9]``,
       with ``clk`` and ``rst_n`` between units 7 and 8
     - M5, 0.096 um, 258 pins over 24.672 um
     - Centred midway between the last broadcast pin of bank 1 and the first
       of bank 2, x 275.532 to 300.204 um
   * - North, fill
     - ``fill_valid``, ``fill_ready``, ``fill_node[0]`` to ``[9]``,
       ``fill_data[0]`` to ``[511]``
     - M5, 0.096 um
     - Centred over the bank row, x 262.140 to 312.348 um
   * - West, spill
     - For unit 0 (south) to 15 ``spill_valid[u]``, ``spill_pop[u]``,
       ``spill_wdata[32u]`` to ``[32u+31]``, ``spill_ready[u]``,
       ``spill_rvalid[u]``, ``spill_rerror[u]``, ``spill_rdata[32u]`` to
       ``[32u+31]``
     - M4, 0.144 um, 69 pins a unit
     - Unit ``u`` centred within 0.03 um of y = (u + 0.5) x 13.939 um,
       which puts units 4s to 4s+3 level with spill SRAM ``s``
   * - East, ring and test
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]``
       to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``,
       ``test_mode``, ``scan_en``, ``shift_clk_top``, ``shift_clk_b0`` to
       ``shift_clk_b3``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to
       ``[7]``
     - M4, 0.576 um
     - y 166.524 to 190.716 um, ending 2.3 um below the keep-out

The floorplan stops with an error if the request row does not fit between
the broadcasts of banks 1 and 2. The east row is centred on the lower of
bank 3's ``scan_in[0]`` and a point 14.384 um below the keep-out, and the
keep-out sets it. In releases 1.2 and 1.3 the fill and east rows stand
exactly at the script's places. The pin placer can move a pin by a track or
two from the script's place, as it did on the west edge of an earlier
layout, so the placed pin table of the hand-off is the reference.

3 Clocks
========

3.1 Clock ports
---------------

The clocks of both levels are given in the following table. The bank's
``shift_clk`` of ``u_bank<k>`` is the top's ``shift_clk_b<k>``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Rising edge
     - Top pin
     - Bank pin
   * - ``clk``
     - 1 ns
     - 0
     - South, in the request row
     - South, middle of the spine
   * - ``ring_clk``
     - 10 ns
     - 0
     - East
     - East
   * - ``shift_clk_b0`` to ``shift_clk_b3``
     - 5 ns
     - 0.0, 0.5, 1.0, 1.5 ns
     - East
     - East (``shift_clk``)
   * - ``shift_clk_top``
     - 5 ns
     - 2.0 ns
     - East
     -

``clk`` and ``ring_clk`` are asynchronous to each other and to the shift
clocks. Every crossing between ``clk`` and ``ring_clk`` is a toggle handshake
with two-stage synchronizers, bounded to 1 ns with no hold check. Each level
passes its clocks through one multiplexer for ``clk`` and one for
``ring_clk``, which select the level's shift clock while ``test_mode`` and
``scan_en`` are both high.

The bank clock pins do not hang on the top's register tree. The top's clock
stage gives each bank pin a branch of its own from the port and adds delay
buffers until the bank's registers, behind the bank's own insertion delay,
are clocked together with the top's registers, as far as the placement
estimate tells. The ECO stage then trims the balance on the routed top.

The trim is made in two steps. First the bank branches are trimmed against
each other with extracted parasitics, and in release 1.3 banks 1 and 2,
nearer the port, get one BUFx2 each in front of their taps. Then BUFx4
delay buffers are put behind the top's ``clk`` multiplexer. Their count is
the one for which the larger offset between the top's mean register
arrival and the banks' mean, at SS or at FF, is smallest. The means are
read flat at SS and FF on the routed top before the ECO stage, with the top
extracted afresh and the bank's parasitics, and are written to
``build/nmc_top/arrivals/arrivals.txt``. In release 1.3 the count is three,
which on the flat reading puts the top's mean 15.8 ps after the banks' at
SS and 14.3 ps before it at FF (run record signoff_clean_05):

.. code-block:: text

   clock trim: 2 buffers, -13.9 ps SS -29.4 ps FF
   clock trim: 3 buffers, +15.8 ps SS -14.3 ps FF
   clock trim: 4 buffers, +45.5 ps SS +0.7 ps FF
   clock trim: 3 buffers behind u_clk_mux, top less banks 32.8 ps SS, -2.0 ps FF

The last line is the ECO session's own estimate, in which a bank's
insertion is read alone with an ideal edge at its pin and comes out 15 to
20 ps short. The count follows the flat reading only, so it is set again
by every rebuild of either level. Note that the flat reading takes the
bank's parasitics from the bank's sign-off where that has run, and from
the bank's own extraction otherwise. The two put the banks' registers
about 7 ps apart, which moved the count from two to three between the
trials and the clean build (run record nmc_top_clock_04).

Whoever rebuilds the top must first write the bank's views (``make
views-nmc_bank``), because the clock and ECO stages stop when the bank's
insertion file is missing.

3.2 Insertion delays
--------------------

The insertion delays are given in the following table. A bank figure is the
mean arrival at the bank's registers from its own clock pin, midway between
early and late, without the SRAMs and clock gates, as the bank's views write
it to ``insertion.txt``. A top figure counts from the top's port, over the
registers of the top or of one bank, with the sign-off's parasitics of both
levels, as the flat skew check measures it. The skew check does not run at
TT, so at that corner only the sign-off's mean arrival at the top's own
registers is given.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - ``clk``, bank registers from the bank pin
     - 289.7
     - 223.1
     - 185.6
     - nmc_bank-13, handoff_04, handoff_05
   * - ``ring_clk``, bank registers from the bank pin
     - 157.6
     - 118.3
     - 96.2
     - nmc_bank-13, handoff_04, handoff_05
   * - ``clk``, top registers from the port
     - 500.0 to 536.0 (mean 522.3)
     - mean 379.9
     - 270.0 to 313.7 (mean 298.3)
     - signoff_clean_05
   * - ``clk``, bank 0 registers from the top port
     - 496.7 to 521.1 (mean 510.2)
     - not measured
     - 310.4 to 325.8 (mean 317.6)
     - signoff_clean_05
   * - ``clk``, bank 1 and 2 registers from the top port
     - 487.2 to 512.2 (means 500.6 and 501.2)
     - not measured
     - 291.1 to 306.7 (means 298.6 and 298.3)
     - signoff_clean_05
   * - ``clk``, bank 3 registers from the top port
     - 488.1 to 512.6 (mean 501.6)
     - not measured
     - 304.1 to 319.4 (mean 311.3)
     - signoff_clean_05
   * - ``ring_clk``, top registers from the port
     - 461.8 to 501.4 (mean 487.8)
     - mean 352.5
     - 272.6 to 289.8 (mean 275.8)
     - signoff_clean_05
   * - ``ring_clk``, bank registers from the top port
     - 459.7 to 524.8
     - not measured
     - 251.5 to 335.0
     - signoff_clean_05

The flat skew of ``clk`` over both levels is 48.8 ps at SS and 55.7 ps at
FF, that of ``ring_clk`` 65.1 ps and 83.5 ps, and that of ``shift_clk_top``
43.1 ps and 49.0 ps (signoff_clean_05). Inside one bank each bank shift
clock spreads 40.7 ps at SS and 17.6 ps at FF. The insertion delay of
``shift_clk`` in the bank is not measured, because ``scan_en`` reaches the
clock network as data in the views' constraints and spoils its late
arrival (nmc_bank-06).

Each timing view carries the insertion of its clock pins as an earliest and
a latest clock tree path. The rise values at an input transition of 0 ps
are given in the following table, from the views of run handoff_05. The
bank's rows equal those of release 1.2 (run handoff_04), since its views
are written from the same layout.

.. list-table::
   :header-rows: 1

   * - View and clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``nmc_bank``, ``clk``
     - 267.6 to 309.4
     - 207.4 to 237.4
     - 172.8 to 199.5
   * - ``nmc_bank``, ``ring_clk``
     - 153.1 to 167.6
     - 114.6 to 128.4
     - 93.0 to 106.3
   * - ``nmc_top``, ``clk``
     - 437.1 to 510.3
     - 329.6 to 375.6
     - 252.5 to 304.9
   * - ``nmc_top``, ``ring_clk``
     - 417.3 to 487.9
     - 301.9 to 378.7
     - 233.0 to 312.8

The bank's ranges hold the means of its ``insertion.txt``. The top's view
reads earlier than the skew check of signoff_clean_05 (``clk`` at SS from
437.1 ps against 487.2 ps at the earliest bank register), as it did in
release 1.2 (435.7 ps against 487.5 ps). The view is timed on the layout's own
extraction with no driving cell at the ports, while the skew check uses the
sign-off's parasitics and the driving cells of the mode constraints. The
difference has not been broken down further, so a level above that times
the top by its view should allow for it.

The arcs of the bank's timing views are written with propagated clocks, so
they already hold the bank's insertion delay (``clk`` to ``bc_valid`` is
401.9 ps at SS and 237.0 ps at FF for the smallest transition and load, in
the views of run handoff_05 as in those of handoff_04), and it must not be
added again.

3.3 Shift clocks
----------------

The five shift clocks are copies of one 200 MHz tester clock with a 50% duty
cycle, staggered by 0.5 ns to spread the shift current. They are related and
are timed together. Their edges and what each clocks are given in the
following table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Rises (ns)
     - Falls (ns)
     - Clocks in shift
   * - ``shift_clk_b0``
     - 0.0
     - 2.5
     - Every register and lockup latch of ``u_bank0``
   * - ``shift_clk_b1``
     - 0.5
     - 3.0
     - ``u_bank1``
   * - ``shift_clk_b2``
     - 1.0
     - 3.5
     - ``u_bank2``
   * - ``shift_clk_b3``
     - 1.5
     - 4.0
     - ``u_bank3``
   * - ``shift_clk_top``
     - 2.0
     - 4.5
     - Every register and SRAM clock of the top

Each bank rises 0.5 ns before the bank that feeds it, and its lockup latch
passes the last bit only while its clock is low. The ideal windows of one
shift period are given in the following table (scan shift simulation of
run signoff_clean_05, zero delay, as in scan_shift_01).

.. list-table::
   :header-rows: 1

   * - Crossing
     - Data changes at (ns)
     - Setup (ns)
     - Hold (ns)
   * - ``scan_in`` to ``u_bank3``
     - 3.5
     - 3.0
     - 2.0
   * - ``u_bank3`` to ``u_bank2``
     - 4.0
     - 2.0
     - 3.0
   * - ``u_bank2`` to ``u_bank1``
     - 3.5
     - 2.0
     - 3.0
   * - ``u_bank1`` to ``u_bank0``
     - 3.0
     - 2.0
     - 3.0
   * - ``u_bank0`` to the top
     - 2.5
     - 4.5
     - 0.5
   * - Top to ``scan_out``
     - 2.0
     - strobed 3.0 later
     -

Bank 3's first stages need about 0.2 ns of hold after the edge at its
``shift_clk`` pin, so the top puts delay cells between each ``scan_in``
port and bank 3 (nmc_top_route_02). After the ECO stage has sized them,
each input has three or four hold cells, two or three of them HB4
(chain table of run signoff_clean_05). The shift slacks with
parasitics are given in section 5.3.

4 Resets
========

Both resets are active low and asynchronous at the ports. Each level
synchronizes ``rst_n`` into its clk domain and ``ring_rst_n`` into both
domains with two-stage synchronizers, and registers are reset synchronously,
so both clocks must run during a reset. The top passes both resets straight
to the banks. The resets are given in the following table.

.. list-table::
   :header-rows: 1

   * - Reset
     - Top pin
     - Bank pin
     - Minimum length
   * - ``rst_n`` alone
     - South, in the request row
     - South
     - 16 ``clk`` cycles
   * - ``ring_rst_n`` alone
     - East
     - East
     - 8 ``ring_clk`` cycles
   * - Both together (power-up reset)
     - South and east
     - South and east
     - Both asserted together for 8 ``ring_clk`` cycles (80 ``clk`` cycles)

Every ready output of the top is low during a reset and for at least six
``clk`` cycles after ``rst_n`` rises. A ready that no BIST holds low rises at
the seventh ``clk`` edge after ``rst_n`` rises, counting the first edge after
the rise as the first, or at the eighth where the reset synchronizer samples
the rise one edge late. Each bank takes ``rst_n`` at its own
pin and synchronizes it as the top does, so a bank's ``fill_ready`` rises
on the third ``clk`` edge after ``rst_n`` rises, when the top's fill
distributor leaves reset as well. Only the power-up reset clears the hash
masks, ``ERR_INJECT``, the captured ECC counts and the transfers between
the domains. Each level decides it in its own clk domain, so resets that
overlap for less than 8 ``ring_clk`` cycles act at each level either as the
power-up reset or as each reset alone, the same in both domains, and the
top and the banks can differ. The effect of each reset is given in the
interface and register map, section 9, and the derivation of the lengths in
the specification, section 4.

5 Port budgets
==============

5.1 Top
-------

The budgets of the top are given in the following table. Each counts from the
mean clock arrival at the top's own registers and has a minimum of 0 ns, so
input hold is met inside the block. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs carry 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input delay
     - Output delay
   * - ``req_*``
     - func, capture, mbist
     - 400 ps
     - 400 ps
   * - ``bc_*``
     - func, capture, mbist
     -
     - 450 ps
   * - ``spill_*``
     - func, capture, mbist
     - 400 ps
     - 400 ps
   * - ``fill_*``
     - func, capture, mbist
     - 550 ps
     - 550 ps
   * - ``ring_in_*``, ``ring_out_*`` (on ``ring_clk``)
     - func, capture, mbist
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - shift
     - 2 ns against ``shift_clk_b3``
     - 2 ns against ``shift_clk_top``
   * - ``scan_out``
     - func, capture, mbist
     -
     - 400 ps
   * - ``scan_in``
     - func, capture, mbist
     - static, 1 ns bound
     -
   * - Functional inputs
     - shift
     - static, 1 ns bound
     -
   * - Functional outputs
     - shift
     -
     - 2 ns against the shift clock of the level that drives them
   * - ``rst_n``, ``ring_rst_n``
     - all
     - 1 ns bound
     -

In shift the tester holds the functional inputs and ``scan_en`` deselects
every functional flop input, so they carry no data and have no hold check.
The functional outputs of bank ``k`` (its ``bc_*`` bits) are timed against
``shift_clk_b<k>``, ``ring_out_*`` against ``shift_clk_b0``, and the others
against ``shift_clk_top``. ``test_mode`` is static and ``scan_en`` changes
only while every clock is stopped (section 7.2).

Outside shift the scan links between banks (from ``u_bank<k>/scan_out``
to ``u_bank<k-1>/scan_in``) carry no data, since ``scan_en`` deselects
every scan input. They keep a 1 ns bound without hold check in func,
capture and mbist, and are timed against the shift clocks in shift. A level
above that times the banks by their views must apply the same exception.

The port registers lie within 25.7 ps of the mean arrival, against a
limit of 50 ps. Timed flat, with the banks' registers counted into the
mean, the whole hierarchy meets setup by 23.0 ps at SS and hold by 12.1 ps
at FF (run record signoff_clean_05), so a level above may take its
reference from either mean. Neither worst path is an input path. The setup
path is a scan link from the lockup latch of ``u_bank2`` into ``u_bank1``,
which flat timing times at half a ``clk`` cycle in func, and the hold path
is the bank's own SRAM address path.

5.2 Bank
--------

The budgets of the bank are derived from the top's floorplan and are those
of the bank's sign-off configuration (``signoff/nmc_bank.toml``). They
supersede the first estimates of the specification, section 9.2. Each counts
from the mean clock arrival at the bank's registers and has a minimum of
0 ns. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 10 fF.
The budgets are given in the following table, with the derivation of run
record nmc_bank-02.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Budget
     - Derivation
   * - ``lane_valid``, ``lane_node``, ``lane_unit``, ``bist_start``
     - func, capture, mbist
     - 520 ps in
     - Top lane register, lane multiplexer and about 50 um of wire
   * - ``fill_valid``, ``fill_addr``, ``fill_data``
     - func, capture, mbist
     - 550 ps in
     - Fill-bus register and a buffered bus across the four banks
   * - ``bc_*``
     - func, capture, mbist
     - 500 ps out
     - 1,000 less 30 uncertainty and the top's 450, less a short wire to the
       top's pins
   * - ``lane_credit``, ``bist_busy``, ``fill_ready``
     - func, capture, mbist
     - 500 ps out
     - Top registers in the strips beside the bank
   * - ``ring_in_*``, ``ring_out_*``, ``bank_id``
     - func, capture, mbist
     - 4 ns in and out
     - 40% of the ``ring_clk`` period
   * - ``scan_in``, ``scan_out``
     - func, capture, mbist
     - 200 ps in and out
     - 20% of the ``clk`` period, since the lockup latches pass ``scan_out``
       half a cycle late
   * - ``scan_in``, ``scan_out``
     - shift
     - 2 ns in and out
     - 40% of the shift period
   * - ``lane_*``, ``bc_*``, ``fill_*``, ``ring_*``, ``bank_id``, ``bist_*``
     - shift
     - 2 ns in and out
     - Held by the tester, scan budget
   * - ``rst_n``, ``ring_rst_n``
     - all
     - 1 ns bound
     - Asynchronous, synchronized inside

The present outline leaves the south strip as it was on the earlier one, so
the lane and broadcast derivations stand. It lengthens the fill bus by
5.2 um on each side of the middle of the north strip, as half the growth of
the bank row. The budgets are kept, and the top's sign-off, which times the
banks by their views, passes with them (signoff_clean_05).

5.3 Timing results
------------------

The sign-off slacks of the release 1.5 layouts are given in the following
table, as the worst over the modes named, beside those of the release 1.3
top. They are estimates, because the SRAM paths are timed on the SRAMs'
typical-only views with a 10% derate. Section 9 lists the full reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nmc_bank``
     - ``nmc_top``
     - ``nmc_top``, release 1.3
   * - Setup at SS, func, capture and mbist
     - +64.4 ps
     - +11.5 ps
     - +30.4 ps
   * - Setup at SS, shift
     - +602.4 ps
     - +211.9 ps
     - +206.3 ps
   * - Hold at SS, every mode
     - +26.6 ps
     - +24.7 ps
     - +37.8 ps
   * - Hold at FF, every mode
     - +8.0 ps
     - +15.5 ps
     - +15.6 ps
   * - Flat setup at SS and hold at FF
     - part of the top's figures
     - +38.6 ps and +13.9 ps (+6.7 ps at SS)
     - +23.0 ps and +12.1 ps

The release 1.5 figures come from the whole runs of run record
signoff_clean_07, and the release 1.3 ones from signoff_clean_05. The
worst setup path of the top runs from ``fill_valid`` into the enable of a
clock gate of the fill skid buffer, and the bank's worst hold at FF from
``lane_node[4]`` into the pending table's node register.

6 Power grid, bumps and keep-out
================================

6.1 Grid
--------

The straps of both levels are given in the following table. Width, spacing
and pitch are in um, and the offset is from the die origin.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width
     - Spacing
     - Pitch
     - Offset
     - Extent
   * - both
     - M1, M2
     - 0.018
     -
     - 0.54
     - 0
     - Rails along the rows
   * - ``nmc_bank``
     - M5
     - 0.12
     - 0.072
     - 5.4
     - 1.0
     - Whole bank
   * - ``nmc_bank``
     - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - Whole bank, the bank's supply pins
   * - ``nmc_top``
     - M5
     - 0.12
     - 0.072
     - 2.16
     - 1.0
     - Strips and columns
   * - ``nmc_top``
     - M6
     - 0.288
     - 0.096
     - 4.32
     - 0.513
     - Strips and columns
   * - ``nmc_top``
     - M7
     - 0.544
     - 0.544
     - 10.8
     - 2.0
     - Whole die, over the banks as well
   * - ``nmc_top``
     - M8, M9
     - 1.6
     - 1.6
     - 6.4
     - 1.2
     - Whole die, half coverage, supply only

The SRAMs' supply pins run on M4 across each macro. In the bank the core's M5
straps pick them up, and in the top the spill SRAMs have M5 straps of their
own (0.12 um at 2.16 um, offset 0.6 um) under the core's M6. Each bank's M6
supply pins join the top's M7 straps at every crossing. The via arrays
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9
0.114 um, since the default arrays break the kit's cut spacing. The top
leaves out the rows along its south and north edges, whose outer rails lie
on the die edge where no via reaches them (nmc_top_grid_01).

6.2 Bumps
---------

Supply bumps of 20 um sit on a 50 um grid centred on the die, VDD and VSS in
a checkerboard with VDD at the south-west corner. The grid has floor(W / 50)
columns and floor(H / 50) rows for a die of W x H, which gives 11 x 4 bumps
with the first at (33.230, 36.510) um. In the drop analysis each bump feeds
every M9 strap of its net that lies wholly under it, at five points 4 um
apart, and the rule gives 310 VDD and 320 VSS points on this die. The
source file ``flow/nmc_top/bumps.toml`` is generated from the floorplan by
``flow/nmc_top/bumps.tcl`` (``make bumps-nmc_top``).

The file of release 1.3 is written for the present outline. Both drop runs
of section 6.3 read it, the sign-off's drop analysis and the shift-mode
drop check, with VDD fed at 310 points and VSS at 320 (run record
signoff_clean_05). The sign-off's own checks write the file again from the
floorplan and compare it with the committed one (``bumps-check-nmc_top``),
so a file left from an earlier outline fails the sign-off. Release 1.2 was
analysed with the file of the earlier outline of 555.984 x 218.430 um,
whose first bump lay at (27.992, 34.215) um.

6.3 Drop and power
------------------

The static drop is limited to 3% at 1.25 times the peak power, which is 2.4%
at the peak, split as 2.0% for the top and 0.4% for a bank. The results of
release 1.3 are given in the following table, as a share of 0.7 V, from
the sign-off and the shift-mode drop check of run record signoff_clean_05.
They are estimates, because the SRAMs' power comes from their typical-only
view with a correction up to the specified 5, 3 and 2 mW per macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nmc_bank``
     - ``nmc_top``
     - Run
   * - Power at the workload (TT)
     - 31.7 mW
     - 149.8 mW, 138.1 mW of it in the banks and SRAMs
     - signoff_clean_05
   * - Static drop, functional
     - 0.287% on VDD, 0.260% on VSS (limit 0.4%)
     - 0.709% on VDD, 0.741% on VSS (limit 2.0%)
     - signoff_clean_05
   * - Static drop in shift, 1.25 times the power
     - 0.196% at most, on VSS in ``u_bank3`` (limit 0.5%)
     - 0.255% on VDD and on VSS, at 28.6 mW (limit 2.5%)
     - signoff_clean_05

6.4 Keep-out
------------

A 30 x 30 um keep-out for the thermal sensor sits at the north-east corner of
the top, from (536.460, 193.020) to (566.460, 223.020) um. It holds no cell
and no metal on M1 to M7, as obstructions on those layers and a placement
blockage, while the M8 and M9 straps pass over it. Rows stop 2 um short of
it, and the fill bus passes to its west and south.

7 Scan
======

7.1 Chains
----------

Every flop is an SDFH scan flop, whose QN output inverts the data at each
stage. Each level has eight chains. Top chain ``i`` runs from ``scan_in[i]``
through chain ``i`` of ``u_bank3``, ``u_bank2``, ``u_bank1`` and ``u_bank0``,
then through the top's own segment ``i`` to ``scan_out[i]``. The chains are
stitched after global placement as follows:

- A bank segment ends in a lockup latch (DLLx1), transparent while its clock
  is low. The latch is clocked from the output of the bank's ``clk``
  multiplexer, so it runs on ``clk`` outside shift and on ``shift_clk`` in
  shift, and is timed in every mode.
- The top's segment ends in a flop and has no latch, since every top flop
  shifts on ``shift_clk_top``.
- In each segment the ``ring_clk`` flops come first and the ``clk`` flops
  after them, so a chain changes clock domain once and ends in the ``clk``
  domain. The second stage of a synchronizer always follows its first.
- The bank's chains are eight bands of equal count from south (chain 0) to
  north, each run east to west in columns 3 um wide. The top's chains are
  eight sectors of equal count around the die centre.

After the clock tree each of the top's segments is ordered again by clock
arrival, to avoid hold cells on scan inputs that a link into a later clock
leaf would need. The flops of each clock leaf or gate stay together,
latest first, and the leaves follow each other latest first within windows
of eight leaves along the placed order. The ``ring_clk`` part stays ahead
of the ``clk`` part and a synchronizer's second stage behind its first.
The reorder keeps every flop in its segment, so the lengths are those of
the stitch. The bank's chains keep the order by place.

The lengths of release 1.3 are given in the following table, from the
chain tables of the final netlists and the scan shift simulation of run
signoff_clean_05. They equal those of release 1.2. The stitch stage stops
when the chains of a level differ by more than 5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Bank segment
     - 546 or 547 flops, 4,373 flops in all
     - signoff_clean_05
   * - Top segment
     - 621 or 622 flops, 4,972 flops in all
     - signoff_clean_05
   * - Whole chain
     - 2,805 to 2,810 flops
     - signoff_clean_05
   * - Polarity of ``scan_out`` against ``scan_in``
     - chains 0, 2, 4 and 6 inverted, 1, 3, 5 and 7 true
     - signoff_clean_05
   * - Shift of two patterns through every chain
     - 5,748 cycles, passes
     - signoff_clean_05

A chain's length is four bank segments and one top segment, and its latency
in shift cycles equals its length, because the latches cost no cycle. The
chains are cut by flop count, so a rebuild that keeps 4,373 and 4,972 flops
gives segments of these lengths to within two flops. The order and
polarity of every chain are taken from the chain table of the delivered
netlists (``make scan-chains``), since repair can add inverters after a
flop.

7.2 Test sequence
-----------------

Each clock multiplexer is a plain AND-OR cell, so ``scan_en`` may change only
while every clock is stopped low. ``test_mode`` is static for the whole test.
The tester holds ``rst_n`` and ``ring_rst_n`` high, as the shift simulation
does. A test runs as follows:

#. Set ``test_mode`` high with ``scan_en`` low. The shift clocks are held
   low.
#. Stop ``clk`` and ``ring_clk`` low, hold the functional inputs, and raise
   ``scan_en``.
#. Shift with the five staggered shift clocks for the length of the longest
   chain, driving ``scan_in`` and sampling ``scan_out`` within the scan
   budgets of section 5.1.
#. Stop the shift clocks low and lower ``scan_en``.
#. Capture with ``clk`` pulses at speed, and ``ring_clk`` as the pattern
   needs, then stop both low.
#. Repeat from step 2, and unload the last capture by a final shift.
#. After the test, lower ``test_mode`` and apply the power-up reset. The
   SRAMs can have been written during capture, so every node must be filled
   again.

8 Memory BIST over the ring
===========================

BIST is started and read over the register ring on ``ring_clk``. A frame is
three bytes on consecutive cycles with ``ring_in_valid`` high, followed by at
least one cycle with it low. A byte leaves ``ring_out_data`` five
``ring_clk`` cycles after it enters, and a read frame comes back with bytes 1
and 2 replaced by the register value (bits 7:0, then 15:8). The frames used
for BIST are given in the following table.

.. list-table::
   :header-rows: 1

   * - Frame
     - Byte 0
     - Byte 1
     - Byte 2
   * - Write 1 to the top's ``BIST_CTRL``
     - 0x82
     - 0x01
     - 0x00
   * - Read the top's ``STATUS``
     - 0x03
     - any
     - any
   * - Read ``STATUS`` of bank 0, 1, 2, 3
     - 0x13, 0x23, 0x33, 0x43
     - any
     - any
   * - Read ``ID`` of the top, of bank ``k``
     - 0x00, 0x10 + 0x10 k
     - any
     - any

``ID`` reads 0x4E00 in the top and 0x4E01 + k in bank ``k``, which shows that
the ring is whole. The start runs as follows, with both resets released and
both clocks running:

#. Send the write frame to ``BIST_CTRL``. The start carries the ring copy of
   ``HASH_MASK``, which becomes the hash in force when the banks are
   started, after the drain.
#. Read the top's ``STATUS`` until bit 0 (transfer pending) is clear, about
   four ``ring_clk`` cycles. A write while bit 0 is set, or a start while bit
   1 (BIST busy) is set, is ignored.
#. The top closes every request, fill and spill port and waits until its
   request registers are empty, all 44 credits of every bank are home and no
   fill or spill is in flight. It then pulses ``bist_start`` to the four
   banks and starts its own engine. Every ready output stays low until
   all engines are done.
#. Read ``STATUS`` of each node until bit 2 (done) is set. Bit 3 is set if
   any SRAM of that node failed. In the top, bit ``4 + s`` marks spill SRAM
   ``s``. In a bank, bits 4 to 7 mark data SRAMs 0 to 3 and bit 8 the
   check-bit SRAM.
#. Fill every node again. Every spill stack is empty afterwards.

A write of 3 instead of 1 (frame 0x82, 0x03, 0x00) starts the spill BIST,
which tests the four spill SRAMs alone. Only the spill ports close, and
requests, broadcasts and fills go on at full rate. The top waits until no
spill command is in flight, runs its engine for about 5,130 ``clk`` cycles,
empties every spill stack and opens the spill ports again. The top's
``STATUS`` is read as above, and the banks' registers are not touched. A
spill BIST is started only while no unit holds a spill entry that it still
needs, since each stack is empty afterwards (interface and register map,
section 8.2).

A frame that meets a node in ring reset is dropped and gets no answer. The
registers are given in full in the interface and register map, section 7.

9 Hand-off views
================

``make handoff`` writes the views of release 1.5 into
``build/handoff/LEVEL/``, from the final stage of each level (``8_final``
of the bank, ``9_eco`` of the top) with its sign-off run, flat timing and
shift drop. The files keep the names of their level, and the first line of
``handoff.txt`` names the release. Releases 1.3 and 1.4 are no longer
handed off, and ``make`` stops with an error when ``HANDOFF_RELEASE`` names
another release than 1.5.

The views are given in the following table.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners and modes
   * - GDS
     - The final layout. The top's includes the bank's GDS. The 24 SRAMs have
       no layout in the kit and stay empty cells, which are taken as black
       boxes with their LEF pins.
     - one
   * - Netlist, logical
     - Verilog without physical-only cells (taps, fill and decap), for
       simulation, timing and equivalence
     - one
   * - Netlist, physical
     - Verilog with the physical-only cells, for LVS and power
     - one
   * - SPEF
     - Parasitics of the routed layout, those of the sign-off run where it
       ran, else from the kit's extraction rules
     - SS, TT, FF
   * - SDC
     - The constraints of each mode
     - func, capture, shift, mbist
   * - LEF abstract
     - For the bank, the abstract that the top was routed against, in which
       each signal pin is cut out of the M1 to M6 obstruction from the pin to
       the bank edge. For the top, the signal pins, an obstruction of M1 to
       M7 over the whole die with the keep-out and each pin cut out on its
       layer, and VDD and VSS on the M8 and M9 straps, which leave M8 and M9
       free between them.
     - one
   * - Liberty
     - Timing model of the level, each corner written in a session of its
       own from an SDC without driving cells
     - SS, TT, FF
   * - Pin table
     - CSV of the placed signal pins with name, edge, layer, centre x and y
       in um and the order along the edge, counted from 1 in the directions
       of section 2.2
     - one

Each view is read back once by ``make handoff`` (the abstracts and
netlists by OpenROAD, the GDS by KLayout, the parasitics, mode constraints
and Liberty views by a timer), which writes ``build/handoff/handoff.txt``.
On the layouts of release 1.3 all 75 items passed (run record handoff_05),
as on those of release 1.2 (run record handoff_04).
The typical and fast parasitics are read back in the functional mode only,
and ``insertion.txt`` and the sign-off's SDC helper are not read back. The
models are written with propagated clocks and no clock uncertainty, since
the level above applies its own (30 ps for setup, 8 ps for hold). A model
leaves out exceptions with ``-through`` or ``-to``, which can only make it
tighter. The SRAMs have typical views only and carry a 10%
derate at every corner, so every arc and slack that passes through an SRAM
is an estimate. The ``shift_clk`` arcs of the bank's model are affected by
the same ``scan_en`` path as its insertion delay (section 3.2) and are to be
read with that in mind.

The mode files take their port reference from ``at_mean_arrival`` in the
SDC library of the sign-off command, which a timer above must load as well.

``make handoff`` also gathers the timing and drop reports of each level in
``build/handoff/LEVEL/reports/``. They are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Report
     - Source
     - Contents
   * - ``timing/MODE/CORNER/setup.rpt``, ``hold.rpt``
     - Sign-off run
     - Worst paths of each path group in func, capture, mbist and shift at
       SS, TT and FF
   * - ``flat/*.txt``
     - Flat timing of the hierarchy (top only)
     - Setup at SS, hold at SS and FF, in every mode, with each bank's own
       hold inside the hierarchy
   * - ``ir/VDD.log``, ``ir/VSS.log``
     - Sign-off run
     - Static drop at the workload's power
   * - ``ir_shift/*.log``
     - Shift-mode drop check
     - Static drop at the scan shift simulation's power, scaled by 1.25

``reports/summary.txt`` lists every figure of these reports with the
specification's limit and its source, which is the sign-off's
``report.json`` or the own check that wrote it. The summary judges no
figure itself. It quotes the verdicts of the sign-off and of the own checks
as they were written, and beside the sign-off's setup and hold it gives the
worst slack of the hand-off's own timing session as a read-back without a
limit. The five worst port paths of each timing session (func at SS, TT and
FF, the test modes at SS) stay in ``build/handoff/results`` as
``LEVEL.ports_CORNER_MODE.rpt``.

10 Figures set by the layout
============================

The figures that are set by a layout, and must be measured again after a
rebuild of either level, are given in the following table with what sets
each. The present figures are those of release 1.3, from run record
signoff_clean_05 and, for the timing views and abstracts, from run record
handoff_05. The layouts of release 1.5 are such a rebuild of both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Set by
   * - Bank insertion delays
     - ``make views-nmc_bank`` on the final bank, read by the top's clock
       and ECO stages
   * - Bank pin places
     - The bank's floorplan, in the order of section 2.2, given in the pin
       table
   * - Top pin places
     - The top's floorplan by the rules of section 2.3
   * - Chain lengths and polarity
     - The scan stitch of each level and the chain table
   * - Slacks, skew and the top's clock arrivals
     - The whole sign-off of each level, the skew script and flat timing
   * - Clock trim behind the top's ``clk`` multiplexer
     - The flat arrivals of the routed top, read before its ECO stage
       (section 3.1)
   * - Ring-clock delay buffers ahead of the top's ``ring_clk``
       multiplexer
     - The shift arrivals of the top's registers in its ECO stage, three of
       seven in release 1.5 (run nmc_top_eco_09)
   * - Order of the top's chain segments
     - The clock tree of the top (section 7.1)
   * - Static drop
     - The sign-off of each level and the shift-mode drop check, the top
       with a bump file written for its outline (section 6.2)

11 Changes in releases 1.4 and 1.5
==================================

11.1 Release 1.4
----------------

Release 1.4 changed only the top, by a functional ECO of the routed release
1.3 top (run record spill_eco_02). Its changes were the following.

- ``BIST_CTRL`` bits 1:0 = 3 start the spill BIST of section 8. No port,
  pin, layer, outline or bump moved, and the abstract, pin table and bank
  views were those of release 1.3.
- Two flops were added: the spill BIST kind bit
  (``u_bist.spill_q``) on ``clk`` and bit 17 of the held command
  (``u_ring.u_command.held_data[17]``) on ``ring_clk``. Each joined its
  neighbour's clock leaf and the scan chain next to a flop of its own
  register or module, so the top's segments held 621 to 623 flops.
- 147 cells were added and 12 removed, none moved. The top's cell area
  grew by 12.3 um2 to 4,317.6 um2 and its wire length by 1.6%.
- The timing views, netlists, parasitics and GDS of the top were written
  again from the ECO database by ``make handoff`` (run record handoff_06),
  with the insertion delays. The clock tree kept its cells and places.

The scripts and configuration of the ECO stay in the tree outside the build
and CI, and they run at commit 6430948.

11.2 Release 1.5
----------------

Release 1.5 changes the top and the bank. An integrator sees the following.

- A whole-block start loads the hash in force at the bank start, after the
  drain, so requests and fills accepted before the ports close keep the
  hash under which they were accepted (interface and register map, section
  7.2). A write of ``ERR_INJECT`` that a ring reset cuts changes neither
  copy of the register (interface and register map, section 7.4).
- Each level decides the power-up reset in its clk domain, and its ring
  side follows. Resets that overlap for less than 8 ``ring_clk`` cycles act
  as section 4 gives. The minimum reset lengths and the BIST steps of
  section 8 are unchanged. Software sends its first ring frame 10
  ``ring_clk`` cycles after both resets have risen (interface and register
  map, section 9).
- A bank's ``STATUS`` bit 0 stays high two ``ring_clk`` cycles longer,
  until the answered values are in place (interface and register map,
  section 7.4).
- No port changed. The top gains 22 flops and loses 2, and each bank gains
  7 and loses 2 (specification, section 11.3).
- Both levels are synthesized and laid out anew from the patched sources
  by the flow of release 1.3, with its floorplans, outlines, pin rules,
  layers and bumps. Placement, clock trees, chain tables, insertion delays
  and views come from the new layouts. No routed database of an earlier
  release is patched.
- ``make handoff`` hands off release 1.5 alone (section 9).
- The testbench runs block_start_hash, inject_ring_reset and reset_overlap
  join the four spill runs in the sign-off's bench on the RTL, and ``make
  gatesim-extra`` runs all seven, with mbist, workload, reset_clk and
  reset_ring, on the final netlists of both levels.
