bench-3: load hits go past a waiting request of their own port
==============================================================

Each cache port looked up the four entries of its window in order. A request
whose decision was to wait stayed at the head and was looked up again, and
the lookup behind it was thrown away with it, so every hit that the port had
accepted behind it waited as long (69 to 90 cycles behind a second miss to an
open tracker, a store waiting for buffer room and a miss to a line with an
unacknowledged write; 23 cycles in the workload run behind a miss replayed
while the fill queues were full). The RTL repair is in commit ea5a9c6, with
three bench cases in ``cache_cases`` that run in every cluster on both ports.
The bench runs were ``signoff run signoff/ccu.toml --only
lock,design,bench`` (and ``coverage,mutants`` for the last column).

Repair
------

- The window frees entries in order but retires them out of order. The head
  steps over retired entries, so a port whose oldest request waits accepts
  three more and then holds ``_ready`` at 0.
- The port looks up the oldest entry that has not been looked up yet. An
  entry that has been looked up is offered again only when no new entry is
  waiting, so a retry never takes the slot of a hit accepted in the cycle
  before.
- The decision stage checks the older entries of its own port by the rules
  that held between the ports: a hit waits for older stores of its word, a
  miss for older stores of its line, a store for older requests of its line
  and for every older store.
- After losing a bank to the other port, a port offers its oldest waiting
  entry until it issues again. The first version without this stopped in
  ``cache_cases`` (misses in one set) and, once new entries were marked as
  looked up after a loss, in ``random`` seed 2 (a waiting partial store's
  retries kept the bank reserved against an older one). Both stops are
  findings E3 and E4 of the design review.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of commit e8c9c6f
     - RTL of commit ea5a9c6
   * - Hits behind a second miss, a buffer wait and an unacknowledged write
       (``cache_cases``, 108 hits)
     - every hit late, 67 to 91 cycles
     - every hit within 7
   * - Longest load hit without a bank conflict, workload run
     - 23 cycles
     - 10 cycles (288 of 7,236 hits over 7)
   * - Longest load hit without a bank conflict, over all runs
     - 91 cycles (``cache_cases``)
     - 91 cycles (``random``, seed 2)
   * - bench
     - 15 of 16 items (the three new cases fail)
     - 16 of 16 items, hits 2 and atomics 1 per cycle
   * - mutants (commit 525577b)
     - not run for this record
     - 27 of 30 caught (90%), survivors 6, 10, 12 and 93 as before
   * - ``make xcheck-sim rail-off-sim``
     - not run for this record
     - both pass

What is left
------------

The goal on the longest hit is still missed. In the workload run the late
hits (8 to 10 cycles) sit behind a hit of their own port that lost its bank
to the other port, so they are looked up one or two cycles late, and a tag
write or a fill response's skip can follow. Such a hit met no bank conflict
itself, so the bench counts it. In ``random`` seed 2, 91 cycles, the load
reads a word whose older store on its port waits behind stores of the other
port, which wait in turn behind loads that miss on a line being filled. A load
must see that store, so it waits with it.

Three new bench tasks catch the mutants of the new logic that the bench
missed at first (commit 525577b): ``loads_behind_store_of_their_word``
(a load must wait for a store of its own port to its word that waits for
buffer room, in each window entry), ``hits_in_order_behind_merge`` (two
loads not yet looked up go in acceptance order) and
``private_miss_at_acquire`` (a private miss that allocates in the cycle of
an acquire leaves its line valid).

Weaknesses seen while writing them, none changed:

- When the oldest request not yet looked up wants a bank that is held (a
  partial store's merge or a fill word that waited), the port looks up
  nothing, and newer hits to free banks wait too.
- The bench excuses a late hit when its bank met any conflict while it was
  next in line, so a fault in the lookup order cannot fail on latency alone.
  ``hits_in_order_behind_merge`` checks the order itself.
- The bench counts a load that waits for an older store of its word as a
  late hit, which puts ``cache_cases`` at 63 cycles.
- A shared line's tracker opened in the cycle of an acquire is made stale,
  although its NoC read leaves after the acquire. This costs a refetch and
  no data.
