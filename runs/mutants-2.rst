mutants-2: three more draws against a stronger bench
====================================================

Each draw was ``signoff run signoff/ccu.toml --only
lock,design,bench,mutants -j 3`` on the RTL with the fill beat registered at
the slice edge. The tool draws the same mutants each time, and only the bench
changed between the draws.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All modules (26 of 30 needed)
     - Control (14 of 20 needed)
     - Mutant time
   * - 2
     - commit bc434ac
     - 18 of 30 (60%)
     - 14 of 20
     - 2,309 s
   * - 3
     - commit e600ce5
     - 25 of 30 (83%)
     - 14 of 20
     - 1,536 s
   * - 4
     - commit ba7a993
     - 26 of 30 (87%)
     - 19 of 20 (95%)
     - 1,302 s

Each survivor was first planted by hand in a scratch copy of the RTL, and a
bench case was kept only once it failed on the planted fault and passed on
the real RTL.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Bench case that catches it
   * - 1, 27 (a store with no byte enabled taken as using its bank)
     - null stores beside hits on their bank, on both ports, each hit
       within seven cycles
   * - 28 (an empty way 3 ignored)
     - all four ways of a set filled, the last one shared, an acquire, and
       a miss that must take the empty way
   * - 6 (a release numbered late)
     - a second release queued behind the first and a store after it with a
       late write acknowledge
   * - 23 (memory test start without its element reset)
     - a second memory test after traffic
   * - 13 (crossbar request bit into home 4)
     - sync words with bit 14 set, two in every home
   * - 21 (write-back entry 7 never retired)
     - a hot line among a stream of distinct lines
   * - 26 (write-back entry 4 never drained)
     - eight hot lines with waiters rotated at one atomic a cycle at every
       home; the mutant falls to 0.54
   * - 92, 94, 101 (control)
     - NoC checks: no read accepted while a write to its line is open, and
       no write accepted while the read of its line is open
   * - 91 (control)
     - a fill queue kept full by port 0 loads while port 1 misses

``tests/cases/bench_planted_rtl.sh`` plants three of these faults and
expects the bench to fail on each. The bench's twelve runs take 17.8 s.

Survivors left
--------------

Four survivors of the draw over all modules are judged unreachable from the
ports, by reasoning that no proof has checked: 5 (the memory test skipping
the tag macros, whose fail flags the same enable masks), 8 (the home tag
wrapper loading read data in idle cycles that no lookup reads), 10 (a clamp
bit that is 1 only when the waiter macro fails its test) and 15 (a register
port error that the next cycle overwrites in both designs). Control survivor
96 changes only when a partial store may issue, and the specification states
no issue rate for partial stores.
