bench-1: the testbench on the RTL
=================================

``signoff run signoff/ccu.toml --only lock,design,bench`` on the RTL of
commit 40e443e passed lock, design and all 16 bench items. The twelve runs
took about 11 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - ``bench_hits_per_cycle``
     - 2.000
     - at least 2.0
   * - ``bench_atomics_per_cycle``
     - 1.000
     - at least 1.0
   * - ``bench_hit_latency_cycles``
     - 7
     - at most 7
   * - ``bench_distinct_atomics_per_cycle``
     - 0.530
     - 0.5 stated
   * - ``bench_uniform_requests_per_source_cycle``
     - 0.618
     - about 0.6 stated
   * - ``bench_sram_rate_256x64``, ``64x256``, ``128x64``
     - 1.000, 0.765, 1.000
     - access rates for the power estimate

The SRAM rates are derived from port traffic in the peak window (598.6 ns to
802.2 ns), not counted at the macros, because the bench does not reach inside
the design. The bench was checked against planted faults on scratch copies
(an OR-writing SRAM model, the acquire clear removed, ``store_seq_done`` tied
to ``store_seq_accepted``, ``wake_out`` forced to 0, the wake hold bypassed),
and caught each.
