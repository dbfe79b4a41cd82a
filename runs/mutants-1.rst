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
