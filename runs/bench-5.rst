bench-5: hits take the bytes of waiting stores, and new requests look up first
================================================================================

The front end of commits 93df81f and af1c795 was run on the bench with the
new cases of commits 0629d88, 06d06be and 9c4b5e8 and the latency
bookkeeping of commit c306db2, with ``signoff run signoff/ccu.toml --only
lock,design,bench,coverage,mutants -j 6`` into ``build/signoff/ci8``. Single
runs were traced with a copy of the bench that prints each port's window,
lookup and decision in every cycle.

Causes
------

Three rules of the front end held accepted load hits past seven cycles
without a bank conflict.

- A hit of a word waited for every older store of that word still in either
  window. A store that waits for buffer room, or behind older stores, held
  the hit for 66 to 93 cycles in the new cases (67 cycles for case 1 on main).
- After losing its bank, a port offered its oldest request ahead of the
  request accepted next, which then came one or two cycles late (the workload
  figure of 10 in bench-3).
- A partial store reserved its bank for the two slots after each of its
  lookups, also when it was then replayed, and a waiting store looked up in
  an idle cycle won a contested bank against a new load by age. On the first
  version of the repair (commit 93df81f) a load of the word of a partial
  store waiting for room lost its bank to the store's retries for 66 cycles::

    c9956 P1 ... ie1 | arr1 bf0 ...                 (load of 002000121d, bank 5 held)
    c9958 P1 ... ie0 want1 ip1 ...                  (the waiting store looked up again)
    ERROR: load on port 1 behind a store waiting for buffer room: cluster 0 port 1
           load of 01000090e8 accepted at cycle 9955 answered at 10021, 66 cycles

Fixes
-----

- The decision stage selects, for a hit, the bytes of every older store of
  its word that still waits in either window, newest over oldest, and
  carries them to the output register, where they replace the bank's bytes.
  The hit no longer waits for those stores (commit 93df81f).
- Each port looks up the request accepted at the last edge first. A request
  that lost its bank waits, and the port drops ``_ready`` for one cycle from a
  register, so it takes the slot that the missing acceptance frees. A replayed
  request gets one slot in four (commit 93df81f).
- A merge replays the requests of its bank decided in the two cycles after
  its decision, instead of reserving the bank at every lookup. A contested
  bank goes to a new request ahead of a retry, except in a port's oldest turn,
  and a free slot goes to the oldest request not yet looked up (commit af1c795).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-3 (commit ea5a9c6)
     - bench-5 (commit af1c795)
   * - Workload hit latency without a bank conflict
     - 10 cycles
     - 7 cycles
   * - Longest over all runs
     - 91 cycles
     - 7 cycles
   * - Late hits without a bank conflict, workload run
     - 288
     - 0 of 12,522 hits (126 late with a conflict)
   * - Workload hits per cycle per slice
     - 2.000
     - 2.000
   * - Bench runs passed
     - 16 of 16
     - 16 of 16

The quick runs between the two commits (workload, ``cache_cases`` and both
``random`` seeds) read 7 cycles in each. ``make xcheck-sim`` and ``make
rail-off-sim`` pass on commit 93df81f and were not run again on af1c795.

What the figure leaves out
--------------------------

The bench's figure excuses a late hit when any lookup of a partial store of
its bank falls in the two cycles before its own wanted cycle, and when the
other port was idle in a cycle in which a waiting request could have been
looked up. Both are looser than the rule, so the directed cases of
``cache_cases`` (loads behind one to three waiting stores of their word on
either port, a hit behind a lost bank, a load behind a held one) check their
loads against seven cycles on their own. Their schedules depend on
acceptance timing, so a change of the ready drops can move a load out of the
window that a case means to test.
