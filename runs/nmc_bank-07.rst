==============================================
Run record nmc_bank-07: SRAM power at workload
==============================================

The final bank of run nmc_bank-06 was given to the sign-off power group
(``signoff run signoff/nmc_bank.toml --only power``). The group runs the
top's bench with the workload test on the final netlist of ``dut.u_bank0``
and reports the power at the typical corner.

1 Failing run
=============

The bench did not build. The summary gave the following line.

.. code-block:: none

   error run: the bench does not build: %Error-MODMISSING:
        rtl/common/nmc_sram_256x32.sv:13:3: Cannot find file containing
        module: 'fakeram7_256x32'

2 Diagnosis
===========

The bench files of ``designs/nmc_bank.json`` list the top's RTL but not
``rtl/common/nmc_sram_256x32.sv``, which the simulator still finds on its
search path. Sign-off adds a macro's model only for a name that the listed
sources use, so the model of ``fakeram7_256x32`` never joined the build. A
``[[macro]]`` entry with that model was added to ``signoff/nmc_bank.toml``,
and it is needed, but it is not enough on its own. The file must also be
added to the bench list of the design record, which lies outside the
bank's layout files and is left open (``signoff/pending``).

To measure the SRAMs, the power group was run on a run-time copy of the
configuration under ``build/nmc_bank/probe`` whose design record lists
that file first. It passed with 4 of 4 items.

3 Results
=========

The power of each SRAM from Liberty alone, in ``power/instances.tsv``, is
given in the following table. Each figure holds internal, switching and
leakage power.

.. list-table::
   :header-rows: 1

   * - Instance
     - View
     - Power (mW)
     - Specification (mW)
   * - ``u_array.g_data[0].u_sram.u_macro``
     - fakeram_256x128
     - 2.894
     - 5
   * - ``u_array.g_data[1].u_sram.u_macro``
     - fakeram_256x128
     - 2.955
     - 5
   * - ``u_array.g_data[2].u_sram.u_macro``
     - fakeram_256x128
     - 2.912
     - 5
   * - ``u_array.g_data[3].u_sram.u_macro``
     - fakeram_256x128
     - 2.974
     - 5
   * - ``u_array.u_check.u_macro``
     - fakeram_256x64
     - 2.920
     - 3

Every view gives 2.69 mW of internal power at the clock pin and 0.13 mW of
leakage. The rest is the switching of the read data. ``power.macro_mw`` now
adds 2.11 mW to each 256x128, which brings the lowest of them to 5.00 mW,
and 0.08 mW to the 256x64. The bank's power figures before and after are
given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Liberty alone
     - With macro_mw
   * - Bank power (mW)
     - 23.27
     - 31.79
   * - SRAM power (mW)
     - 14.66
     - 23.18
   * - Static drop (% of 0.7 V)
     - not run
     - 0.293 (2.05 mV, limit 0.4%)
   * - Workload (ns)
     - 6,836
     - 6,836

4 What failed or went unchecked
===============================

The activity comes from a run without cell delays, so glitch power is left
out. The figures above come from the copy of the configuration, and the
power group of ``signoff/nmc_bank.toml`` itself still fails until the bench
list names ``rtl/common/nmc_sram_256x32.sv``.
