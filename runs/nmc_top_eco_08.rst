======================================================================
Run record nmc_top_eco_08: release 1.5 layouts and the top's ECO stage
======================================================================

Release 1.5 is the first release since 1.3 in which both levels are
synthesized and laid out from new sources (the release 1.3 RTL with the
patches of releases 1.4 and 1.5). The flow, constraints and settings are
those of release 1.3. This record covers the three layouts of the top that
it took to pass the sign-off's slack and electrical groups, and the two
changes to the top's ECO stage (``flow/nmc_top/eco.tcl`` and
``flow/nmc_top/hold_trim.tcl``) that came out of them. Each layout was
judged with ``signoff run signoff/nmc_top.toml --only slack,electrical``,
each with its own ``--out``.

1 Results
=========

The figures are compared in the following table. Layout A has the bank of
the first release 1.5 patch, before the bank's ``STATUS`` bit 0 change;
layouts B and C have the final bank, whose views moved the top's routed
start (setup at the first extraction of the ECO stage) from -54.1 to
-25.6 ps.

==================================  ==============  ==============  ==============
Figure                              A               B               C
==================================  ==============  ==============  ==============
ECO stage script                    release 1.3     setup repair    as B, and an
                                                    in every round  HB1 that buffers
                                                                    a port stays
Setup at SS, ECO extraction,        -6.6 ps         +11.6 ps        +11.7 ps
start of the last round
Setup at SS, sign-off               -6.0 ps         +12.8 ps        +12.3 ps
Hold at FF, sign-off                +16.6 ps        +15.5 ps        +15.5 ps
Hold cells after the ECO stage      361.3 um2       318.4 um2       319.7 um2
Electrical group                    pass            fail, 2 ports   pass
==================================  ==============  ==============  ==============

2 Causes
========

Layout A missed setup at one request head::

    setup/func/SS  -0.006009 ns, req_node[116] to
                   u_request.g_port[11].u_skid.out_head[0]$_SDFFE_PP0P_/D;
                   1 of 12631 endpoints miss

The path passes three hold cells behind the port and ends in
``routed_hold16600``, an HB1 that the first round's hold floor put on the
D pin after that round's setup repair (32 ps at SS). The two later rounds
only added hold cells, so nothing paid the setup back. The ECO stage now
repeats the setup repair, hold cells held, in every round before the hold
floor.

Layout B failed the electrical group::

    port_buffers: 2 ports meet logic with no buffer or pad between:
                  req_node[87], req_node[88]

The hold repair of the layout stages had sized the input buffers of these
ports down to HB1 cells (``input5298``, ``input5299`` in the routed DEF),
and the hold trim of the ECO stage removed them as surplus hold cells, with
their loads joined to the port's net. The trim now keeps an HB1 whose input
is a port.

On the final bank the old script was run once more on layout C's routed
start, in a scratch copy: its rounds read the same setup (+11.7 ps at the
start of rounds 2 and 3) and it removed the two port buffers again. The
repeated setup repair therefore changes nothing measurable on layout C, and
guards the case of layout A.

3 Open
======

Setup at SS is +12.3 ps, on ``fill_valid`` into the enable of the fill skid
buffer's clock gate, against +30.4 ps for release 1.3. The locked limits
ask for 0, and release 1.5 sets no setup target of its own. The whole
sign-off runs of both levels are recorded in run record signoff_clean_07.
