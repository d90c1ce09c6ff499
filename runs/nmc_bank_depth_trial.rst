=====================================
Run record: pending-table depth trial
=====================================

The bank's size is set mainly by ``PENDING_DEPTH``. The specification plans
32 entries and accepts 16 to 48 after trial synthesis, with 24,000 cells per
bank as the estimate. The bank was synthesized with the project's synthesis
script at the slow corner, RVT, LVT and SLVT allowed, at three depths.

The results are given in the following table. Cells include registers and
exclude the SRAMs. The slack is synthesis's own estimate with ideal clocks,
before any repair.

=====  ======  =========  ==========  =================
Depth  Cells   Registers  Area (um2)  Worst slack (ps)
=====  ======  =========  ==========  =================
32     19,971  3,798      9,020       -74
40     22,161  4,093      9,335       -136
48     24,371  4,381      9,661       -105
=====  ======  =========  ==========  =================

Each eight entries add about 2,200 cells and 290 registers. A depth of 48
comes nearest the estimate, so ``PENDING_DEPTH`` is 48 and the top starts
with 44 credits per bank.

The latest path at 40 and 48 runs from a waiting bit of the table to the
SRAM address register, which is the read scheduler's round-robin pick. The
compare at edge 4 grows with the depth too. Both are judged at placement,
where repair and sizing act, and the placed timing of the bank at depth 48
replaces these estimates.

The run at 32 entries placed with a worst setup slack of +68 ps before the
clock tree, so the pipeline has room at that depth. The run at 48 entries
is recorded in the runs table.
