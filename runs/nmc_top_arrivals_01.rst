=====================================================================
Run record nmc_top_arrivals_01: one trim whatever was built first
=====================================================================

The top's ECO stage sets the clk trim from flat register arrivals, which
read each bank with its sign-off parasitics when the bank's sign-off run
existed and with its own extraction otherwise. Only the sign-off
extraction gives the cut layers the kit's via resistance, so the banks
read about 7 ps later after ``make signoff`` (3 trim buffers) than after
``make gds-nmc_top`` from clean (2 buffers). On the released bank the own
extraction with the via resistance wrote a SPEF equal to the sign-off's
except for its date line, and the bank's ``clk`` net went from 860.9 to
995.6 ohm.

1 Change
========

With ``FLAT_VIA_RESISTANCE=1`` the views step of
``scripts/flat_timing.tcl`` sets each cut layer's resistance from the
``set_layer_rc -via`` lines of the kit's ``setRC.tcl``
(``flow/lib/via_resistance.tcl``, which the release 1.4 ECO stage also
reads), and fails when the file or its via lines are missing. A kit copy
whose ``setRC.tcl`` has no via line was seen to fail the step. The arrivals rule of ``mk/targets.mk``
reads the banks with that extraction and the top without it, because the
released trim came from that reading of the top. It is redone when the
content of anything that it reads changes.

2 Results
=========

``make gds-nmc_top THREADS=8`` was run in a fresh clone from an empty
build folder, without a sign-off run, and compared with the release 1.3
build as the following table shows.

=========================================  ================================
Output                                     Against release 1.3
=========================================  ================================
Bank ``8_final.def``, top ``9_eco.def``    byte-identical
GDS of both levels, ``arrivals.txt``       byte-identical
``clock trim:`` lines of the ECO log       identical, 3 buffers
=========================================  ================================

The mean ``clk`` register arrivals of the banks are given in the following
table, before the change as the old rule read them without a sign-off run.

======  ========  ==========================  ==========================
Corner  Top       Banks 0 to 3, before        Banks 0 to 3, after
======  ========  ==========================  ==========================
SS      426.0 ps  498.6, 467.7, 467.5, 490.1  505.6, 474.6, 474.4, 497.0
FF      242.5 ps  305.7, 276.2, 275.3, 299.3  312.9, 283.5, 282.6, 306.6
Trim              2 buffers                   3 buffers
======  ========  ==========================  ==========================

For the other order, stand-in bank sign-off parasitics were put where a
sign-off run writes them, and ``make gds-nmc_top`` was run again, once as
it was and once with the reading forced. The arrivals did not change and
the ECO stage was not redone.

3 Not checked here
==================

No sign-off run was started, so ``make signoff`` itself was not rebuilt.
