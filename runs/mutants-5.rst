mutants-5: the slice's survivors 16 and 18 caught, 1 and 24 equivalent
=====================================================================

The slice's own draw left four survivors in the all-modules set on the RTL of
commit af1c795. The draw was repeated with ``signoff run
signoff/ccu_slice.toml --only mutants -j 4`` on the RTL of commit b03ec07,
whose one change to ``slice_front.v`` moves none of them, first with the bench
of commit 9817e52 (``build/signoff/slice-mutants``, 551 s) and then with the
two cases of commits c1e29c9 and 2fc3144 (``build/signoff/slice-mutants-2``,
486 s).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 16
     - ``slice_front.v`` line 522, bit 4 of ``~claim2`` inverted in
       ``claim_now``, so an urgent fill word of bank 4 never claims its bank
     - Caught by ``fill_word_under_dense_stream``: the other port loads
       bank 4 in every cycle after the miss, the tracker stays open, and the
       second load of the line returns after 160 cycles instead of 7.
       ``urgent_fills_behind_hits`` also streams bank 4 but passed with this
       mutant, presumably because its sixteen allocations drop the ready
       often enough for the fill words to be written without a claim.
   * - 18
     - ``slice_front.v`` line 1013, port 1's ``set3[5]`` stuck at 0 in
       ``alloc3_set == set3``
     - Caught by ``misses_around_tag_write``: a port 1 miss accepted three
       cycles after a miss of its set (sets 63, 54, 45 and 36) reads the tag
       row before the first one's write and is not replayed. Its allocation
       writes the old tag back over the first line, which then misses again
       (13 to 17 cycles).
   * - 1
     - ``slice_bank_xbar.v`` line 70, ``use_merge`` of bank 6 stuck at 1 in
       ``bank_en`` alone
     - Equivalent at the ports, see below.
   * - 24
     - ``slice_home.v`` line 569, the reset of ``value_read_valid`` lost, so
       it follows ``schedule_valid`` in reset too
     - Equivalent at the ports, see below.

Mutant 1 enables bank 6 in every cycle in which no port, merge or fill uses
it. Write and address are unchanged, so such a cycle reads row 0, and the
wrapper's ``rdata`` register loads row 0 at the end of the next cycle. A port
reads ``rdata`` only in the second cycle after its own read (the load's or
merge's stage 6), when the register holds that read's word. The idle read can
only reload it at the end of that same cycle, as a read by the other port in
that cycle already does today. The memory test drives the macro through its
own select, which ignores the functional enable.

Mutant 24 leaves ``value_read_valid`` to follow ``schedule_valid`` during
reset. The slice's reset comes from ``ccu_reset_sync``, which holds it for at
least two edges after the pin rises. ``schedule_valid`` is 0 after the first
of them, so ``value_read_valid`` is 0 after the second, as it would be with
its reset. In the cycle between, ``schedule_valid`` is 0, so
``older_in_flight`` changes no macro access, and the only other load is the
``value_wait`` data registers, which are read again only after a new
operation has loaded them. With ``test_mode`` at 1 the pin passes straight
through, but the minimum reset lengths still cover three edges.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (26 of 30 needed)
     - Control (14 of 20 needed)
   * - bench of commit 9817e52
     - 26 of 30, survivors 1, 16, 18, 24 (25 by the design's own bench)
     - 17 of 20, survivors 91, 97, 100
   * - with commits c1e29c9 and 2fc3144
     - 28 of 30, survivors 1, 24 (27 by the design's own bench)
     - 17 of 20, survivors 91, 97, 100

The control survivors 91 (``read_pending`` of bank 2 stuck at 1), 97
(``~can_merge`` stuck at 1 in ``base_new``) and 100 (the reset of the memory
test's ``op_read``) were not examined. The whole bench passes 16 of 16 on the
final tree (``build/signoff/tb40-mutkill``) with hit latency 7 and 2 hits per
cycle. The tree of commit c1e29c9 alone was not run.
