mutants-1: first mutant draw
============================

``signoff run signoff/ccu.toml --only lock,design,bench,mutants,coverage -j 4``
on commit 40e443e took 29 minutes for the mutants.

::

   FAIL  mutants      1 of 2 items passed, 1743 s
           fail all: 53.333 % (at least 85), 16 of 30 caught (0 others proved equivalent, 1 set aside)

The control draw passed (14 of 20 needed). Of the draw over all modules, 14
mutants survived. Most sit in slices 1 to 5, which the directed runs load less
than slice 0 (a valid bit of one line in slice 1, the memory BIST's reset in
slice 5, a fresh-slot flag of the sync port in slice 1), or in wide data bits
that no run compares in every cycle (one clamp bit of slice 3, one bit of the
crossbar's request data, the register port's error on a slice reply). Four
control survivors are in the front end's ordering logic and one fill-queue
slot.

The survivors are answered by better tests, never by changing the design. Until
the next draw passes, ``ccu:mutants`` stands in ``signoff/pending`` with this
figure.

Follow-up tests
---------------

The bench then gained a ``+wide=1`` mode for both random runs: half the random
traffic spread over all 64 sets, back-to-back partial and null stores with
loads on the same line, fills queued behind hits in every bank, and four sync
requests from every cluster into each home. Each change was tried against the
survivor planted by hand in a scratch copy of the RTL, not by a new draw.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Planted by hand after the change
   * - 14, a valid bit of line 8 in slice 1
     - caught by both random runs
   * - 16, the fronthaul stage-2 load
     - caught by the reset runs, which now check that the output holds its
       last beat through ``rst_n``
   * - 91, one fill-queue slot
     - caught by one random seed of two
   * - 1, 21, 94, 96
     - still survive
   * - 5, 6, 8, 23, 26, 27, 28, 92
     - not tried

Three survivors look unreachable from the ports, by reasoning that no proof
has checked yet. Survivor 10 forces bit 12 of slice 3's configuration reply,
which no slice register drives to 1 unless the waiter macro fails its test.
Survivor 15 changes the register port's error only in a cycle whose value the
next cycle overwrites in both designs. Survivor 13 forces bit 14 of the sync
word at home 4, which moves a word to another home, so no word of home 4 can
alias. The random sync compare values span only 0 to 3, so the high compare
bits are not exercised. The next draw runs in CI.
