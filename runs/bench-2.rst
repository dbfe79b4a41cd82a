bench-2: the slice repairs for hit latency and the memory test's start
======================================================================

Four cases broke the block's port rules: a miss's tag write, a store hit of
the other port to another word of the line, and a fill response's ready drop
each delayed load hits that were already accepted (8 to 10 cycles, and up to
373 cycles while NoC writes were held), and a sync add that the home took
just before the memory test returned 0 and was lost. The RTL repairs are in
commit 642cf97 and the bench cases in commit ce150bb. Both bench runs were
``signoff run signoff/ccu.toml --only bench``.

Cause and repair
----------------

- Tag write. ``want_issue`` held both ports' lookups for the cycle in which
  the allocator wrote the tag row, the cycle after the miss's decision. Both
  ports now drop ``_ready`` in that cycle, and the row is written one cycle
  later, in the lookup slot that the missing acceptance frees. The row waits
  in ``write_tags``, and the replay of lookups that read a stale row covers
  one more cycle (``alloc3``).
- Store hits. A load in the decision stage was replayed behind an older
  store of the other port to its line (``load_kill``) and held while such a
  store waited in that port's window (``line_block``), hit or miss and
  whatever word it read. A hit now waits only for a store of its own word;
  a miss still waits for the line.
- Fill response. The ready drop also skipped the issue of the request
  accepted just before it. The skip now falls one cycle later
  (``response_skip``), where only a request already waiting in the window can
  lose its slot, so the fill response still finds one.
- Memory test. The home cleared its line valid bits and write-back state from
  the cycle after the start, while the 8 lead cycles still ran the operations
  in its pipeline. It now clears them while the sequencer holds the macros
  (``bist_sel``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Case (run)
     - RTL of commit a1a4d41
     - RTL of commit 642cf97
   * - ``hits_beside_tag_writes`` (``cache_cases``)
     - 4 of 40 hits in 8 cycles (accepted at cycle 5164, answered at 5172)
     - every hit within 7
   * - ``loads_beside_store_hits`` (``cache_cases``)
     - 12 of 120 loads late, the longest 10 cycles; with NoC writes held for
       400 cycles, 24 of 480 late, the longest 373
     - every hit within 7
   * - ``hits_beside_fill_responses`` (``cache_cases``)
     - the hit accepted at cycle 6526 answered at 6534 (8 cycles)
     - every hit within 7
   * - ``syncs_at_memory_test_start`` (``registers``)
     - homes 0, 1 and 3 each lost two adds (0 returned, line absent)
     - every add wholly before or wholly after the test
   * - bench
     - 14 of 16 items
     - 16 of 16 items, hits 2 and atomics 1 per cycle

Hit latency over every run
--------------------------

The bench now counts every load hit without a bank conflict, in every window
of every run, in place of the throughput window's hits with no store in the
two cycles before and no fill beat in the 24 before. Bank conflicts (the
other port, a partial store's merge, or a fill write that has waited 16
cycles on the load's bank) are inferred from the port traffic. On the
repaired RTL the figure is 23 in the workload run and 68 at most (random,
seed 1). A probe inside ``slice_front`` on a scratch build, outside the
bench, found the causes:

- Workload, 23 cycles: hits on cluster 2 port 0 accepted at cycle 704 wait
  behind a miss of the same port, replayed from edge 707 to 723 while the
  fill write queues have no room (``fill_room`` at 0).
- Random, 68 cycles: cluster 3 port 0, a load accepted at cycle 6872 behind a
  store that waits for an older store of the other port to its line, then
  behind misses replayed on ``fill_room`` and on a pending tag write in their
  set.

Each port looks up its requests in order, so a hit behind a replayed request
of its own port waits with it. The goal on the largest figure over the runs
(``bench_max_hit_latency_cycles``, at most 7) fails and is listed in
``signoff/pending``.

Left unchecked
--------------

- The conflict call is an inference from the ports. Against the probe on
  the earlier RTL it set aside 3, 32 and 119 late hits that had no conflict
  (workload, ``cache_cases``, random) and missed 6, 0 and 4 that had one, so
  the random runs may understate the figure.
- Hits that come soon after a fill of their line, and loads that replay on
  an open tracker and then hit, count as misses.
- The sync case's offsets depend on the register port's latency; the
  20-add train absorbs a shift of a few cycles.
