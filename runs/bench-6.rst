bench-6: a load that lost its bank beside a stream to that bank
==============================================================

Commit b03ec07 repaired a starved request in ``slice_front``. A request that
lost its bank to the other port was never looked up, so its tried flag stayed
clear, and the count of four counted only tried entries. Its port never got an
oldest turn, and the request lost to the other port's new request of its bank
in every cycle for as long as that port offered one. A request replayed by a
partial store's merge, whose tried flag the replay clears, took the same path.
No bench case saw it, since every stream in the bench left the contested bank
idle within a few cycles.

The case ``lost_bank_beside_stream`` (commit 9817e52, run ``cache_cases``)
streams 300 loads of one bank on one port, over eight warm lines in sets 0 to
7. In the first round port 1's load of that bank is accepted with port 0's
stream load 40 and loses to it. Port 0 wins every contest of requests accepted
in one cycle, and with loads alone port 1 never gets an oldest turn on the old
RTL, so in the second round port 0's load follows a partial store of its own
to the bank and is replayed by the merge, beside a port 1 stream. Each cluster
takes another bank (7, 0, 2, 5, 6 and 3, then 5, 6, 3, 7, 0 and 2). The
waiting load must return with the model's value within 16 cycles and before
the stream ends. The bound is seven cycles for the hit, two when the wait
starts with a replay at the decision, five from the loss to the oldest turn
(the count of four and the registered ready drop) and two to spare. A stream
load may be late only while the waiting load can take its bank, and by no
more than the same bound.

Each run was ``signoff run signoff/ccu.toml --only bench -j 4``, first with
``rtl/slice/slice_front.v`` of commit f550ba8 in the work tree
(``build/signoff/tb40-old``), then with that of b03ec07
(``build/signoff/tb40-new``)::

  ERROR 13244.2 ns: port 1 load that lost its bank to a port 0 stream: 6 of 6 loads failed, the first:
        cluster 0 port 1 load of bank 7 accepted at cycle 12726 answered at 12993, 267 cycles where at
        most 16 were expected, with the port 0 stream running from cycle 12686 to 12985
  ERROR 13578.1 ns: port 0 load replayed by a merge beside a port 1 stream: 6 of 6 loads failed, the first:
        cluster 0 port 0 load of bank 5 accepted at cycle 13055 answered at 13321, 266 cycles where at
        most 16 were expected, with the port 1 stream running from cycle 13014 to 13313

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_front.v`` of f550ba8
     - ``slice_front.v`` of b03ec07
   * - Port 1 load that lost its bank, every cluster
     - 267 cycles
     - 12 cycles
   * - Port 0 load replayed by its merge, every cluster
     - 266 cycles
     - 14 cycles
   * - Stream loads late, each round and cluster
     - 0
     - 1, at 9 cycles
   * - Bench runs passed
     - 15 of 16 (``cache_cases`` fails)
     - 16 of 16
   * - Hit latency without a bank conflict, all runs
     - 7 cycles
     - 7 cycles
   * - Workload hits per cycle per slice
     - 2.000
     - 2.000

Every other figure of the run is unchanged from the bench before the case. The
``cache_cases`` run grows from 12,629 to 13,344 cycles, and the twelve runs
take 24.6 s together.

Other streams on the repaired RTL
---------------------------------

A copy of the case, not kept, made the streaming port send other traffic to
the contested bank, and offered the waiting load 40 to 81 cycles into the
stream (40 to 123 for the partial and mixed streams), one place in each
cluster and run. The worst answer of the waiting load, in cycles from its
acceptance, was:

.. list-table::
   :header-rows: 1

   * - Stream
     - Port 0 streams
     - Port 1 streams
   * - loads
     - 12
     - 7 (port 0's load never loses)
   * - partial stores
     - 13
     - 13
   * - full stores
     - 12
     - 12
   * - a load, a partial store and a full store in turn
     - 21
     - 12
   * - loads, with eight misses of the waiting port filling
     - 15
     - 7
   * - a load, a partial and a full store in turn, with eight misses filling
     - 26
     - 20
   * - loads with a partial store every 2 to 9 cycles
     - 18
     - 16
   * - the same, with eight misses filling
     - 24
     - 27

No wait grew with the stream, and in the worst run of each row the bench's
own conflict check excused every late hit. Every row past 16 cycles has
partial stores in the stream, so those waits are taken to come from merges
that replay the waiting load after its oldest turn, which the specification
allows. No trace was made to confirm this, and the committed case keeps to
streams of loads and a single merge.

With the registered NoC write word
----------------------------------

Commit 8087bc3 takes ``noc_wr_req_word`` from a register loaded one cycle
ahead, so that the output leaves a flop. The whole bench ran again on the
merge of the case into main (commit 608a320, both RTL changes, ``signoff run
signoff/ccu.toml --only bench -j 4``, ``build/signoff/bench-merged``): 16 of
16 runs pass, hit latency 7, hits per cycle 2.000, and the two rounds of the
case answer the waiting load in 12 and 14 cycles in every cluster, as above.
The CI run on commit 473173f (before the merge) passed lock, design, bench,
coverage and mutants with the same survivors as before it (6, 10 and 12, and
97 in the control set).
