Protocol models
===============

The coherence and ordering rules of ``ccu_slice`` are checked in two Murphi
models under ``model/``, run with the rumur model checker. The message model
(``messages.m``) follows requests between the cache ports, fill trackers, the
write-through buffer, the NoC, the sync port, the crossbar and one home. The
pipeline model (``pipeline.m``) follows the home table's read-modify-write
pipeline cycle by cycle and compares it with an atomic reference. Both are
kept at the smallest size at which requests collide.

Each rule that the models found necessary is a boolean constant at the top of
its model, set to ``true``. Setting one to ``false`` gives the rule that the
models rejected, which is how the mutant run works.

Message model
-------------

Contents
~~~~~~~~

The model has two clusters and one sync line whose home is a single home
table. Cluster 0 has one core and cluster 1 has two. Two data words are
placed either on one line (words 0 and 4, one in each fill beat) or on two
lines. Both layouts are start states of every run.

.. list-table::
   :header-rows: 1

   * - Part
     - Model
   * - Cache ports
     - two per cluster, one request each between acceptance and the hit or
       miss decision
   * - Line state
     - valid bit per line, bank copy of each word
   * - Fill trackers
     - one per line, stale bit, one waiting load, beats 0 and 1, then a
       separate step for the last bank write
   * - Write-through buffer
     - two entries (word, value, oldest and youngest store number), merge
       while waiting, sent in order
   * - NoC
     - memory of both words, a read sampled when each beat returns,
       writes applied and acknowledged in order
   * - Sync port
     - one request per cluster, release held at the port
   * - Crossbar and home
     - one request register per source, atomic execution at the home,
       response queue of one, one response register per destination
   * - Wake
     - held per core in the slice until the core's wait response is delivered

A store writes a new version of its word, so every value names the store
that wrote it. Sync operations are load, store and wait with values 0 and 1,
with acquire and release flags.

Runs are split into three scenarios, which are separate start states, so their
state spaces add instead of multiplying:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Work
   * - ``ORDER``
     - cluster 0: three stores, two loads and two sync operations, each a
       store with release or a load with acquire
   * - ``VISIBILITY``
     - cluster 0: two stores and a release. Cluster 1: two loads and one
       acquire (sync load or wait)
   * - ``WAKE``
     - three cores, five sync loads, stores and waits in all, no data traffic

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - A load of cluster 0 returns exactly the value of the last store of
       cluster 0 to that word accepted before it
     - at every load response
   * - A load of cluster 1 accepted after an acquire returns at least the
       stores that cluster 0 accepted before a release that the home executed
       ahead of that acquire
     - at every load response
   * - A release leaves the slice only after every store numbered at or
       below it is acknowledged
     - when the release goes to the crossbar
   * - A fill beat arrives only for a tracker that expects it, a write
       acknowledge only for a sent entry, a sync response only for a core with
       an open request, a wake only for a core that holds a registered wait
     - on every message
   * - A registered waiter whose line changed value afterwards has been woken
     - whenever the model is quiescent
   * - Memory holds the last store of every word once drained
     - whenever the model is quiescent
   * - Some rule is enabled unless the model is quiescent
     - rumur ``--deadlock-detection stuck``, with one idle rule that is
       enabled only in the quiescent state

Pipeline model
--------------

Contents
~~~~~~~~

The home pipeline is modelled in five stages, and one rule is one clock
cycle, with or without a new operation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Tag
     - reads the set's tag row from the tag macro
   * - Match
     - compares with the valid bits, picks the hit way, a free way or
       ``no_room``, with tag, valid and way forwarded by set from the read,
       execute and write stages
   * - Read
     - reads the value macro and, when has-waiters is set, the waiter macro,
       unless the line is in the execute or write stage or in the write-back
       buffer
   * - Execute
     - operates on the operand from the read stage or the write stage,
       and compares status, old value and woken cores with the reference
   * - Write
     - writes the tag row and valid bit on allocation, clears valid on free,
       writes the value into the write-back buffer, the bitmap into the waiter
       macro, and the has-waiters bit

The tables are reduced to two sets of two ways (four lines), two cores in the
waiter bitmap, values 0 and 1, and a write-back buffer of two entries instead
of eight. With four lines an eight-entry buffer never fills, so the smaller
buffer is what makes the buffer-full hold reachable. Addresses 0, 1 and 2 are
in set 0, and address 3 is in set 1.

The operations are offered in three scenarios, each an unbounded stream with
a free choice of operation or bubble in every cycle:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Operations
   * - ``VALUES``
     - add to addresses 0, 1 and 3, load of address 0
   * - ``ALLOCATION``
     - add to address 0, load of addresses 1 and 2, free of addresses 0 and 1
   * - ``WAITERS``
     - waits from cores 0 and 1, store, add and free on address 0, wait from
       core 0 on address 3

These contain the cases X, Y, X and X, Y, Z, X (``VALUES``), two allocations
in one set with one free way (``ALLOCATION``), and two waits in consecutive
cycles followed by a store (``WAITERS``).

Checks
~~~~~~

Every operation is applied at issue to an abstract map (present, value,
waiters per address), in pipeline order. The pipeline's status, old value and
woken cores must equal the map's, including every ``no_room``. Two valid ways
of one set never hold the same tag. Whenever the pipeline is empty, the tag
macro, valid bits, value macro with the buffer over it, waiter macro and
has-waiters bits must describe exactly the map.

Running the models
------------------

You run both models from the top of the tree with::

   make -C model

The target fails when ``rumur`` is not installed, when a model reports an
error or deadlock, or when a model runs past 300 s. The generated C code,
binaries and logs go to ``/var/cache/leuser-ccu/work/model``, and a failing
run leaves its trace in the model's log there. The checker uses four threads.
To show that each rejected rule is caught, you run::

   make -C model mutants

which copies each model with one rule switched off and expects an error.

Results
~~~~~~~

Both models pass with every rule on.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``messages.m``
     - 4,062,163
     - 15,804,941
     - 31 s
   * - ``pipeline.m``
     - 2,941,506
     - 13,467,472
     - 104 s

The times are wall-clock with four threads. Each of the ten mutants below
fails within a few seconds.

Decisions
---------

Release numbering
~~~~~~~~~~~~~~~~~

Stores are numbered when a cache port accepts them. Each buffer entry carries
the number of its oldest store. A release with number n waits while a store
numbered n or below is in either port's pipeline or in an unacknowledged
entry. The plan's rule (entries carry their youngest store, and the release
waits for the acknowledge count to reach n) fails in two ways: a store
retried in the pipeline is passed by a younger one, and a store merging into
an older entry hides a middle entry (rules ``RELEASE_WAITS_FOR_PIPELINE`` and
``ENTRY_CARRIES_OLDEST``).

Bank order by age
~~~~~~~~~~~~~~~~~

When both ports want one bank, the request accepted earlier goes first, and
port 0 goes first only between requests accepted in the same cycle. A
retried port 1 request therefore wins its bank in the next cycle. With port 0
always first, a port 0 load accepted after a port 1 store to the same word
passes the retried store and misses it (rule ``AGE_ORDERED_BANKS``). Note that
the interface contract still states port 0 first for every conflict.

Writes held behind an open fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-through buffer does not send an entry to the NoC while a fill
tracker of its line is open. The NoC may return a read that includes a write
accepted after it, so without the hold a load that missed can return the
value of a store accepted after it (rule ``HOLD_WRITE_DURING_FILL``).

Store decision in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A store decides hit or miss from the valid bits, trackers and buffer as they
stand in one cycle, and a store in the cycle of a fill's last word keeps the
line invalid. The model takes the decision as one step. Splitting it into a
valid read and a later tracker look-up lets the fill complete in between,
and the line becomes valid without the store (rule
``ATOMIC_STORE_DECISION``).

Wake after the registered response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice holds a core's wake while that core has a wait whose response is not
yet delivered. Without the hold, a store in the home cycle after a wait wakes
the core before it sees ``registered`` (rule ``HOLD_WAKE_FOR_RESPONSE``).

Home pipeline
~~~~~~~~~~~~~

The following rules were needed in the pipeline, beyond the stalls and
bypasses that the specification names:

- No operation issues in a cycle in which the write stage writes the home tag
  row. The tag macro has one port, and an allocation writes it.
- The read stage holds when it must read the waiter macro in a cycle in which
  the write stage writes it, and when the write-back buffer has no free entry
  for every operation from the read stage onward that adds a line to it.
  Without the second hold the buffer overflows.
- A buffer entry is written to the value macro only in a cycle without a value
  read, and never while an operation in the read, execute or write stage will
  still write its line.
- The tag row that an operation read in the tag stage is updated by every
  tag write of its set while the operation waits in the tag or match stage.
  Forwarding from operations in flight alone misses an allocation that
  completes while the read stage holds (rule ``SNOOP_TAG_WRITES``).
- Operands and bitmaps are chosen when an operation leaves the read stage. A
  line held by the execute stage is taken from the write stage in the next
  cycle, and a line held by the write stage or the buffer is captured at once.
- Every operation on a present line carries the waiter bitmap, loads too, so
  that the next operation on the line can take it. A load therefore reads the
  waiter macro when has-waiters is set.
- An allocating operation takes value 0 and an empty bitmap. It never takes
  a bypass, because the buffer can still hold the freed line of the same
  index.

Removing tag forwarding (rule ``FORWARD_TAGS``) or bitmap forwarding (rule
``FORWARD_WAITERS``) gives the failures listed below.

Counterexamples
---------------

Each counterexample has a text file in ``tests/cases/`` with its steps and a
directed test for the testbench.

.. list-table::
   :header-rows: 1

   * - Rule switched off
     - Failure
     - Case file
   * - Plan's release rule
     - A release leaves while a retried store is still in the pipeline.
     - ``model_release_retry.txt``
   * - ``ENTRY_CARRIES_OLDEST`` (ports restricted to one)
     - Stores A, B, A. The third merges into the entry of A, which then
       carries number 3, and its acknowledge releases before B is written.
     - ``model_release_merge.txt``
   * - ``AGE_ORDERED_BANKS``
     - A port 0 load passes an older retried port 1 store to the same word
       and returns the old value.
     - ``model_bank_age_order.txt``
   * - ``HOLD_WRITE_DURING_FILL``
     - A load miss returns the value of a store accepted after it.
     - ``model_fill_write_order.txt``
   * - ``ATOMIC_STORE_DECISION``
     - The fill completes between the store's two look-ups, and the line is
       valid with the old value.
     - ``model_store_fill_race.txt``
   * - ``HOLD_WAKE_FOR_RESPONSE``
     - A wake is delivered before the wait's ``registered`` response.
     - ``model_wake_before_response.txt``
   * - ``FORWARD_TAGS``
     - X, Y, X with X absent: the second X allocates another way.
     - ``model_home_tag_forwarding.txt``
   * - ``SNOOP_TAG_WRITES``
     - An operation held in the match stage misses an allocation of its own
       line and allocates a second way.
     - ``model_home_held_tag_row.txt``
   * - ``FORWARD_WAITERS``
     - A wait followed by a store in the next cycle wakes nobody.
     - ``model_home_waiter_forwarding.txt``

What the models leave out
-------------------------

The message model leaves out:

- cache tags, ways, victims and the shared allocator (all data is shared, and
  each line has its own tracker)
- timing of the bank write queues, response slots and the 16-cycle priority
- stores from cluster 1 to data words, so two clusters never write one word
- more than one sync request open per core, and more than one home
- ``free`` and the atomics other than store, and the response queue credit of
  six homes answering one cluster
- partial stores and byte masks

The pipeline model leaves out:

- the crossbar and the response queue credit
- more than two sets, two ways, two cores and two buffer entries
- atomics other than add, store, load, wait and free, and values above 1
- every combination of operations outside the three scenario alphabets (for
  example a wait together with an allocation in a full set)

Neither model covers resets, BIST, the register port or power-down.
