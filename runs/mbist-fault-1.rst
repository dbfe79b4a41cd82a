mbist-fault-1: the memory test with a stuck bit in each macro
=============================================================

Survivor 10 of the slice's mutant draw (``ccu_slice.mut1``, see
``mutants-3``) inverts the reset of ``u_mbist.bist_en_128``, so the home tag
macro is never enabled or compared by the memory test. With fault-free SRAM
models every macro passes anyway, and no bench could see the difference.

The three SRAM models in ``tb/models`` now take the define
``CCU_STUCK_MACRO``. With it, the instance whose path ends in
``+stuck_macro`` reads bit ``+stuck_bit`` as ``+stuck_value`` on every read.
Without the define the preprocessed models are identical to the old ones.
The new bench ``tb/mbist_fault_tb.sv`` stands on one slice, runs the memory
test through the configuration port and checks that ``MBIST_STATUS`` reads
done with exactly the planted macro failing. It is the slice's
``[[extra_bench]]`` with 14 runs: one for each of the 13 macros, with the
stuck bit and value varied between runs, and one with no fault.

Runs
----

``signoff run signoff/ccu_slice.toml --only design,bench,coverage,mutants -j 2``
was run on a copy of commit 610b5ce with only the new bench, the models and
the configuration block added, because the working tree held unfinished
edits to other files. All four checks passed in 731 s. The 14 new runs took
0.33 s of simulation together, and mutant 10 was caught by the home tag run::

   10,all,caught,"mbist_fault_tb.stuck_macro=dut.u_home_tag.u_macro,stuck_bit=63,stuck_value=1",
     "rtl/slice/slice_mbist.v:139: u_fill.rst_n inverted in 'if (!rst_n) begin', in the logic of u_mbist.bist_en_128"
   ERROR at cycle 2633: macro 10 (u_home_tag) reads pass, expected fail

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control
     - Coverage, lines and branches
   * - ``ccu_slice.mut1``, before
     - 27 of 30
     - 18 of 20
     - 100%, 99.78%
   * - ``mbist-fault-1``
     - 28 of 30
     - 18 of 20
     - 100%, 99.79%

The design's own bench alone still catches 27 of 30, which is what binds at a
release, since an extra bench does not count there. Survivors 1, 25, 91 and
99 are unchanged. ``signoff run ... --only design,coverage -j 2`` on the
working tree as it stood also passed, with all 14 new runs ending in
``BENCH PASS``.

Bad inputs
----------

Survivor 10 was applied by hand to a scratch copy of the RTL. The home tag
run failed and the other 13 runs passed. ``tests/cases/mbist_fault_planted_rtl.sh all WORK``
repeats that case and two more, and each ended in ``BENCH FAIL`` with a
non-zero exit.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Message
   * - ``home_tag_untested``
     - home tag, bit 63 stuck at 1
     - macro 10 (u_home_tag) reads pass, expected fail
   * - ``value_flags_crossed``
     - home values, bit 12 stuck at 0
     - macro 11 (u_home_value) reads pass, expected fail
   * - ``unknown_macro``
     - ``+stuck_macro=dut.u_bank8.u_macro``
     - names none of the 13 macros

Not checked
-----------

The fault is a single read bit stuck at 0 or 1. Coupling, address decoder
and write faults were not planted. The bench reaches the slice registers
directly, not through ``ccu_regs``, and ``signoff/ccu.toml`` has no entry
for it. Gate-level simulation does not run extra benches, so the define was
not tried on a netlist.
