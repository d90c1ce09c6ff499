=========================================
Run record nmc_bank-08: whole sign-off
=========================================

The final bank of run nmc_bank-06, with its GDS, was given to the whole
sign-off (``signoff run signoff/nmc_bank.toml -j 4``) for the first time.
The first run took 37 minutes.

1 First run
===========

Every layout, timing and logic group passed: placement, grid, macros,
routing, drc, lvs, parasitics, corners, slack, electrical, clocks, sdc,
constrained, exceptions, design, size, structure, rtl, equiv and crossings.
The verdict was FAIL on the groups that need the top's bench and on the
record, as the following lines from the summary show.

.. code-block:: none

   ERROR bench        0 of 1 items passed
           error run: the bench does not build: %Error-MODMISSING:
           rtl/common/nmc_sram_256x32.sv:13:3: Cannot find file containing
           module: 'fakeram7_256x32'
   ERROR coverage     1 of 2 items passed
   ERROR gatesim      0 of 2 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   ERROR mutants      0 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for nmc_bank

2 Diagnosis
===========

The bench groups all fail on the same build fault, which run nmc_bank-07
traced to the bench file list of ``designs/nmc_bank.json``. That file lies
outside the bank's layout files, so the fault stays open with its fix
stated in ``signoff/pending``. The record needs a run with ``--record``,
which writes ``runs/signoff.csv``. That too is left to the owner of the
file, once the bench builds.

The bench groups were also run on the run-time copy of the configuration
whose bench list names ``rtl/common/nmc_sram_256x32.sv``. Their results
are given in the following table.

.. list-table::
   :header-rows: 1

   * - Group
     - Result with the file listed
   * - bench
     - 16 of 17; ``clock/shift_clk`` fails, since the design record gives
       shift_clk no period while the bench runs it at 5.0 ns
   * - coverage
     - 3 of 3
   * - gatesim
     - 23 of 24; ``final/test=latency`` fails from every start
   * - mutants
     - 2 of 2
   * - power, ir
     - pass, 31.8 mW and 0.293% of drop

The gate-level failure is ``ERROR @2173000 clk 2173: scan_out 38 with
scan_in 00 while clk is low``. The top's bench checks that each bank's
scan output follows its scan input through the lockup latch while clk is
low. That holds in the RTL, where each chain is empty until the layout
stitches it, but in the final netlist ``scan_out`` carries the last flop
of each chain. The synthesized netlist passed the same test. The check
belongs to the bench, which must either skip it on a stitched netlist or
shift a known pattern through the chains.

3 Second run
============

The second whole run read the same layout with ``power.macro_mw`` set and
the rows of ``signoff/pending``. It took 31 minutes and ended in SIGNOFF
OPEN, with 21 groups passed and bench, coverage, mutants, gatesim, power,
ir and record open on their rows. The bank is therefore not signed off.

4 Results
=========

The worst slacks by sign-off's own extraction are given in the following
table. They equal those of run nmc_bank-05, since the layout is the same.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func, capture, mbist
     - +36.6
     - +150.6
     - +196.9
     - +38.7
     - +23.5
     - +11.4
   * - shift
     - +312.6
     - +369.2
     - +399.3
     - +38.7
     - +23.5
     - +11.4

The other figures of the run are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 24,363
   * - Die area (um2)
     - 18,977
   * - Cell area without fill, taps and SRAMs (um2)
     - 4,395.5
   * - Signal wire length (um)
     - 268,780
   * - Timed endpoints
     - 39,976
   * - Router markers
     - 0
   * - DRC markers in judged rules
     - 0
   * - LVS opens, shorts and ports
     - 0
   * - Power at the workload (mW)
     - 31.8 (run-time copy, section 2)
   * - Static drop (%)
     - 0.293 (run-time copy, limit 0.4)

The GDS was then streamed again without timestamps (run nmc_bank-06). On
that file, drc and lvs passed again (``--only drc,lvs``) with the same
markers.

5 What failed or went unchecked
===============================

The drc group ran the deck on 40 of the die's 198 windows, as sign-off
does for a die of this size. Its 17,300 markers lie in 11 rules that
stock blocks break too, and are not judged. The SRAM paths rest on typical
views with a 10% derate, and SRAM power is Liberty's plus
``power.macro_mw``.
