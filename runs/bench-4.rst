bench-4: load hits keep seven cycles behind a lost bank and a waiting store
==========================================================================

After bench-3 the longest load hit without a bank conflict was 10 cycles in
the workload run and 91 over all runs, and every run but ``reset_transfer``
had hits over seven. The runs were ``signoff run signoff/ccu.toml --only
lock,design,bench -j 2`` into ``/var/cache/leuser-ccu/hit/bench-N``, and the
front end was traced with a copy of the bench that prints each port's window,
lookup and decision in every cycle.

Causes
------

A new request that could not be looked up in the cycle after its acceptance
delayed every request accepted behind it. In cluster 5 of the workload run,
port 0's load of ``01050000d8`` (bank 3) lost its bank in cycle 849 to port
1's retried miss of ``01050067d8``. After the loss the port offered its
oldest entry, so the loads accepted in cycles 850 and 851 were looked up one
cycle late, and the fill response's skip in cycle 852 and the tag write in
cycle 853 pushed the second to cycle 854::

  849 P0 ... iss0 e3 bk3 w1 oc1 | W ... 01050000d8    P1 ... iss1 e3 bk3 | W ... 01050067d8
  850 P0 ... L1 | iss1 e3 bk3                           (0105000120 accepted, waits)
  851 P0 ... iss1 e0 bk4                                (0105000168 accepted, waits)
  852 P0 ... iss0 e1 bk5 w0 ... sk10
  853 P0 ... iss0 e1 bk5 w0 ... tw1
  854 P0 ... iss1 e1 bk5
  longest load hit without a bank conflict: 10 cycles, cluster 5 port 0, load of 0105000168 accepted at cycle 851

The same chain, started by a merge's two held slots or by a fill word that
had waited 16 cycles, accounts for most late hits of ``cache_cases``, both
``random`` seeds and the reset runs (608, 220 and 238 hits). Letting the next
hit go past the loser, with a registered ready drop to free a slot for it,
left 35 late hits in the workload run (9 and 10 cycles). There both ports
walked through the banks in step, so the hit that went past lost its bank in
the next cycle as well, and the bench counts a hit as next in line only once
the request ahead of it has been looked up.

In ``random`` seed 2, cluster 5, port 1 held two partial stores
(``0105009ac0`` and ``0105009ac8``) that waited for older stores of port 0,
which waited for loads that missed on line ``0105009a40`` while its fill was
open. The loads of the same two words sat behind them with ``wb1`` (word
block) until the stores went::

  547 P1 r0 a0 n4 h3 v1111 s1001 f0000 | ... | W 0105009ac8 0105009ac8 0105009ac0 0105009ac0
  longest load hit without a bank conflict: 91 cycles, cluster 5 port 1, load of 0105009ac0 accepted at cycle 547

Fixes
-----

- A port's ``_ready`` drops in any cycle in which its new request cannot be
  looked up (commit bf932b0). The next request is accepted a cycle later and
  keeps its seven cycles, and the request that could not go takes the slot
  that the missing acceptance frees. A contested bank goes to a new request
  ahead of a retry, else to the older one, and a port whose new request beat
  a retry holds ``_ready`` for a cycle so that the retry cannot starve. This
  term of ``_ready`` comes from the bank check in the same cycle.
- A load hit whose word has exactly one older store waiting, on its own
  port, and none on the other port, takes the bytes of that store's mask from
  a copy of the store and the rest from the bank (commit aef6ef5).
- Once hits went past waiting partial stores, a partial store's retry held
  its bank for the merge against new requests of the other port (12 hits of
  ``cache_cases``, 8 and 9 cycles). Both ports now hold ``_ready`` in the
  cycle of such a retry and the next (also commit aef6ef5).

The bench gained ``hits_behind_lost_bank`` and
``hits_behind_waiting_partial_store`` (commit c1b6cae). The load behind the
held one in ``hits_in_order_behind_merge`` must now return in seven cycles,
and ``loads_behind_store_of_their_word`` wants each load answered in seven
cycles while its store still waits, with partial stores in its last two
rounds (commits c1b6cae and a9c057d).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of commit e465987
     - RTL of commit aef6ef5
   * - Longest load hit without a bank conflict, workload run
     - 10 cycles (288 of 7,236 hits over 7), bench-0
     - 7 cycles (0 of 7,234), bench-5
   * - The same over all runs
     - 91 cycles (``random`` seed 2); ``cache_cases`` 63, ``random`` seed 1
       22, ``resets`` 19, ``restore`` 15, ``release_cases`` 9,
       ``registers`` and ``reset_lengths`` 8
     - 7 cycles in every run, bench-5
   * - bench with the new cases
     - 15 of 16 items, 138 errors in ``cache_cases``: hits behind the lost
       bank 8 cycles, the load behind the waiting partial store 87, bench-6
     - 16 of 16 items, bench-5
   * - Hits per cycle, atomics per cycle
     - 2, 1
     - 2, 1
   * - Tag copy rate in the peak window
     - 0.86
     - 0.835
   * - ``make xcheck-sim rail-off-sim``
     - not run for this record
     - both pass
   * - mutants
     - not run for this record
     - 26 of 30 caught (86.7%), control 19 of 20 (95%), run mutants-1

What is left
------------

- The new ``_ready`` term runs from the window registers through the pick,
  the bank compare and the age lookup to the cluster port, which no
  synthesis or layout has timed yet. Every layout so far is of an earlier
  RTL.
- The store copy and its stage flags add about 80 flip-flops per port, which
  no synthesis has counted against the slice's utilization yet.
- A hit behind two waiting stores of its word, or behind one on the other
  port, still waits. No bench run meets that case.
- The mutant check (``--only lock,design,bench,coverage,mutants`` on commit
  a9c057d, folder ``mutants-1``) passes, with survivors 0, 6, 12 and 31 and
  control survivor 94. Survivor 31 sets bit 1 of ``~bits + 4'd1`` in the
  ``lowest4`` of port 0's pick in slice 5, so of two waiting retries at the
  head the younger goes first. Since a port now holds at most one new
  request, the mutant changes only the order of retries, and the entry in
  flight leaves the other its turn, so no bench case can tell. Survivors 0
  and 94 are in the sync crossbar, 6 and 12 in the memory test and the
  clamps, and none of them was examined here.
- The bench counts a request as next in line only once the request ahead of
  it on its port has been looked up, so a hit that goes past an older one
  and then meets a conflict is never excused. The design now keeps new
  requests in acceptance order, so this did not arise in these runs.

Taken back
----------

The slice of this RTL was synthesized and placed at 10 threads in a
separate build folder (``make SLICE_BUILD=build/ccu_slice_next slice-cts``
on commit 2a32291, stopped at the tree). With ideal clocks the placed slice
read -163.1 ps at SS on ``cluster_req1_ready`` and -140.5 ps on
``cluster_req0_ready``, whose 430 ps output budget leaves 557.2 ps inside
the slice: the path runs from ``u_front.g_port[0].stage3`` through the
retirement of the window, the pick, the bank compare with the other port
and the merge-retry term, 23 cells and 720.3 ps. Synthesis had added 2,281
cells (utilization 55.0% against 54.3% after placement). Such a miss is
out of reach of repair, so the RTL, the bench cases and the documents of
this run were taken back from main, and the branch ``hit-latency`` keeps
them at commit 5239830. A repair that meets the goal has to take its ready
drops from registers.
