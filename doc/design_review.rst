Leuser-CCU design review
========================

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. A
second review of the corrected plan found six further cases. Each row gives
the failing case, its severity, the fix or the reason for none, and the
testbench run or flow check that covers it. The runs are those of Leuser-CCU
specification, section Verification.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The kit model of ``fakeram_256x64`` ORs each write into the old word,
       and its array starts unknown. A store of 0x00 over 0xFF reads back
       0xFF, a reallocated sync line keeps its old value, a cleared waiter
       bitmap keeps its cores, March C- fails on all banks, and a restart
       after rail-off reads unknown.
     - high
     - The project models all three macros itself. The models overwrite on a
       write and read unknown when not enabled.
     - ``cache_cases`` (a word overwritten with fewer ones), ``registers`` (BIST passes
       on all 13 macros), ``restore`` (macros filled with unknown while the
       array is down)
   * - R2
     - On restore, ``arr_iso`` falls after ``arr_rst_n`` is released. A slice
       out of reset sends a sync request while its valid is still clamped,
       sees a ready of 1 from the top and retires the request, and the core
       waits forever.
     - high
     - VDD_ARR returns, ``arr_iso`` falls while ``arr_rst_n`` is still low,
       and ``arr_rst_n`` is released last. While isolated, the top holds each
       valid and ready that it drives into the slices at 0.
     - ``restore`` (a sync request in the first cycle after ``arr_rst_n`` rises
       and in each cycle of the restore)
   * - R3
     - Six homes answer one cluster in one cycle. The response switch
       delivers one per cycle, the home output registers stay full, and the
       next response overwrites one of them. A wake sent through the OR path
       can also reach a core before its wait response and be lost.
     - high
     - Each home has a response queue as deep as its pipeline and the
       crossbar stages, and admits requests by credit. The sync port holds a
       wake until the wait response of that core is delivered.
     - ``sync_cases`` (all homes answering one cluster for many cycles, a wait
       followed by a store to its line in the next cycle), message model
   * - R4
     - A release that waits for an empty write-through buffer misses a store
       still in the lookup pipeline and leaves too early. While other cores
       keep storing, it does not leave at all.
     - high
     - Stores are numbered as the ports accept them, and a release waits only
       for the stores up to the last one accepted before it. S1 refines the
       rule.
     - ``release_cases`` (store and release from one core in adjacent cycles, a
       release under continuous stores from the other seven cores), message
       model
   * - R5
     - The home value and waiter macros have one port, and each operation
       reads and writes them. Three adds on distinct lines collide in the
       third cycle, and the sequence X, Y, X reads a stale value when only
       the next operation is bypassed.
     - high
     - One access per macro per cycle, a write-back buffer of eight lines in
       flip-flops, bypass from each stage between read and write, and a
       has-waiters flip-flop per line. The specification states both rates,
       one atomic per cycle on lines in flight or buffered and one per two
       cycles on distinct lines.
     - Pipeline model, ``sync_cases`` (X, Y, X and X, Y, Z, X), ``sync_rates`` and
       ``workload`` with both figures recorded
   * - R6
     - Two allocations in one home set in adjacent cycles both see the free
       way, or the second writes its tag row over the first. A held lock is
       lost and later granted twice.
     - high
     - Tag word, valid bits and chosen way are forwarded by set between
       operations in flight.
     - Pipeline model (two lines in one set with one free way), ``sync_cases``
   * - R7
     - Both ports miss in one cache set in one cycle. Each writes the whole
       tag row from its own read and the later write wins, so a valid way
       holds the wrong tag and returns the data of another line.
     - high
     - One allocator for both ports, one allocation per set in flight, both
       tag copies written in one cycle, lookups replayed while their set has
       a tag write pending, and no victim with an open tracker.
     - ``cache_cases`` (both ports missing in one set in one cycle, back-to-back
       misses in one set)
   * - R8
     - A second load to a missing line joins a tracker that holds one
       request, or joins after its beat has passed, and gets no answer. A
       fill word due on a port in the same cycle as a hit response is lost,
       since responses have no ready.
     - high
     - A miss to the line of an open tracker is replayed, not joined. Each
       tracker serves one load, captures its word and takes a response slot
       by holding the ready of the port low for one cycle.
     - ``cache_cases`` (two loads to one missing line from two cores, a fill
       landing while the port returns a hit in each cycle)
   * - R9
     - The workload run keeps all NoC fill ports busy, so it has misses. At
       three lookup slots and one response slot per miss, 2.0 hits per cycle
       cannot be shown in that window.
     - high
     - The throughput and latency figures come from a hit-only window. The
       peak window, which gives the activity for power, has h + 3m = 2.
     - ``workload`` (both windows and their figures)
   * - R10
     - With one input register per crossbar source, requests to uniformly
       spread homes saturate near 0.6 per source per cycle (0.65 with the
       skid register of L1).
     - medium
     - None. The specification states the figure. One per cycle holds with a
       permutation of homes, which the throughput window uses.
     - ``sync_rates`` (uniform homes, figure recorded)
   * - R11
     - A top tree balanced to the slice clock pins puts each slice register
       one slice insertion delay (100 to 250 ps) after the top registers.
       Paths from the top into the slices and the cluster inputs then miss
       hold by 55 to 100 ps at FF and need tens of thousands of hold buffers.
     - high
     - The top tree reaches each slice clock pin earlier by the insertion
       delay from the Liberty of the slice, built by script. The slice SDCs
       use the same reference.
     - Flat timing across the hierarchy, hold-buffer count of the top in
       runs/
   * - R12
     - At about 45 mW per slice (1.5 W/mm²) and alternating bumps, a plain
       50 um mesh drops about 2.7% in the top at peak against a share of
       1.8%, while the slice drops about 0.2% of its 0.6%.
     - medium
     - The split is re-set to 0.3% for the slice and 2.1% for the top. Rails
       get bump sites by current, the mesh over the slices is sized for twice
       the current per bump, and SRAM power comes from measured access rates.
     - ``signoff`` ir at both levels, the IR script at 1.25 times peak power
       on VDD, VDD_ARR and VSS
   * - R13
     - The locked cell settings (50,000 for the slice, 30,000 for the top)
       are twice the estimates, and the size check allows 1.5 times the
       setting, so it passes a slice that no longer fits its outline.
     - medium
     - None. Synthesis settings alone move the count by half, so the setting
       stays at twice the estimate. The outline is held by the 53%
       utilization target and, from RTL freeze, by a locked die area goal.
     - First-synthesis cell count and ``WTB_DEPTH`` choice in runs/,
       ``scripts/check_floorplan.tcl`` (utilization)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Buffer entries hold stores 3 and 5, and a release takes number 5.
       Store 8 then merges into the entry of store 3, which takes the number
       8. When that entry is acknowledged the count reaches 8, and the
       release leaves before store 5 is acknowledged.
     - high
     - An entry carries the number of its oldest store. A release waits while
       an unacknowledged store at or below its number remains in the lookup
       pipeline or in an entry.
     - ``release_cases`` (a store merging into an older entry after a release),
       message model
   * - S2
     - A store decides miss from the valid bit while a fill of its line
       completes in the same cycle. The fill sets the line valid, and the
       line holds the old word while the store goes to memory.
     - high
     - Hit or miss is decided from the valid bits, the trackers and the
       buffer in one cycle, port 0 before port 1. A store in the completion
       cycle of a fill keeps the line invalid.
     - ``cache_cases`` (a store in each cycle around the completion of a fill, on
       both ports), message model
   * - S3
     - Two waits on one line in consecutive cycles. The second reads the
       waiter bitmap before the first writes it back, and its write drops the
       first core, which then sleeps until the next wake of that line.
     - high
     - The waiter bitmap and the has-waiters bit are forwarded between
       operations on one line.
     - ``sync_cases`` (back-to-back waits on one line), pipeline model
   * - S4
     - The array reset starts, or ``arr_iso`` rises, while a slice register
       access is open. The slice does not reply and the register port hangs.
     - high
     - While ``arr_iso`` or the array reset is active, both synchronized
       into ``clk``, any new or open slice access ends with data 0 and
       ``reg_error``.
     - ``registers``, ``resets`` and ``restore`` (a slice access open in each cycle
       around the start of isolation and of the array reset)
   * - S5
     - The home set index is not defined. The natural choice, address bits
       [9:3], includes bit 3, which is fixed within a home because 6 is even,
       so half of each home table is unreachable and ``no_room`` comes at
       half the load.
     - high
     - The set is address bits [10:4] and the tag bits [39:11].
     - ``sync_cases`` (allocation in all 128 sets of a home)
   * - S6
     - A top buffer on a cluster or NoC net is an always-on cell whose input
       floats while the array is parked.
     - high
     - No top cell on cluster or NoC nets. They are excluded from port
       buffering and repair, their drive and hold fixing is done inside the
       slice, and a query on the routed netlist checks it.
     - A query on the routed top netlist, written when the top is routed.
       The RTL has no top cell on these nets.

Findings from layout
--------------------

These came from runs of the flow rather than from the review, and get the
same treatment.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - A slice's ``xbar_req_in_ready`` enables the destination arbiter,
       whose grant drives another slice's ``xbar_req_out_ready`` in the same
       cycle. Both slice ports take half the period, so the top has about
       30 ps for a path that crosses the spine, and the placed top misses by
       480 to 613 ps.
     - high
     - Fixed in ``ccu_sync_xbar``. Each source has a head register and a
       skid register, and its ready comes from a flop that is set while at
       least one of the two is free after the current cycle. The home's
       ready and the grants end at top registers. Request latency is
       unchanged, and the skid register raised the uniform-homes rate from
       0.618 to 0.65.
     - bench run bench5 (16 of 16, one request a cycle for a permutation of
       homes, 0.65 for uniform homes); the top's timing in its next run
   * - L2
     - The two tag macros face each other across a 13 um channel, with
       about 520 pins on each edge and 512 read-data flops between them.
       Global routing cannot clear the overflow there.
     - high
     - The channel is 32.4 um and global placement spreads to a density of
       0.55.
     - runs slice-route-1 and slice-route-2
   * - L3
     - The clock tree clocks the 122 clock gates about 200 ps before their
       flops, and gated and ungated branches differ by about 100 ps at FF.
       Scan links between them become hold paths, and the slice needs about
       10,000 hold buffers, which put it at 57.9% against 53%.
     - medium
     - Partly fixed. The scan chains now take each clock gate's flops in
       one run along the stripe, so links between clock nets fell from
       8,450 to 694, and the post-tree hold buffers from 10,199 to 1,990
       (utilization 56.2%). The gated branches still sit up to 120 ps
       after the mean at FF, so inputs held from the mean (1,041 endpoints)
       and the SRAM write data keep most of the hold buffers.
     - runs slice-route-2 and slice-route-4
   * - L4
     - The home's ``xbar_req_in_ready`` still reached the arbiter, and its
       grant crossed the spine to the source heads and their clock gates in
       the same cycle. A gate is clocked about 284 ps ahead of its flops, so
       the path missed setup by 324 ps at SS after the top's tree, and by
       285 ps once the gates were enabled from registers alone.
     - high
     - Fixed in ``ccu_sync_xbar``. Each home has an output register and a
       skid register, and its arbiter grants while the skid register is
       free, from registers alone. The ready only moves the two registers at
       the home. Request latency is unchanged, and the uniform-homes rate is
       0.621.
     - bench 16 of 16 and mutants; the top's timing in run top-route-2
   * - L5
     - The top times its cluster and NoC ports from a spine register, and
       these nets reach the slice pins with no top cell. The reference
       register's clock and the slice's registers share no buffer below the
       die's centre, and a port delay with a reference pin gets no clock
       reconvergence credit, so the 5% derates act on both whole trees
       (about 870 ps at SS at the top against 330 ps in the slice). Inputs
       that the slice held at about 0 ps read -54 ps at SS and -52 ps at FF
       at the top, one corner a session on the built tree of top-route-3.
     - high
     - The slice closes hold on its cluster and NoC inputs with a min delay
       of -60 ps (``flow/ccu_slice/func.sdc``), which the top cannot add.
       Outputs keep 0, the most the limits allow, and held +61 ps at FF.
     - the slice's routed repair (slice-eco-3) and the top's sign-off run
   * - L6
     - A slice register access whose one-cycle reply arrives as ``arr_iso``
       rises sees ``cfg_rsp_valid`` and ``cfg_rsp_rdata`` forced to 0 by the
       clamps at any moment relative to ``clk``. ``state``, ``ack`` and
       ``result_rdata`` in ``ccu_regs`` then sample a changing input and can
       settle apart: state back at idle with ``ack`` high ignores every later
       request, and ``ack`` low with state done waits for ever. The crossings
       check lists these 36 paths from ``arr_iso`` as unlisted.
     - medium
     - ``ccu_regs`` captures the reply in ``reply_q`` and ``reply_rdata_q``
       and reads nothing else of it. The state machine decides on
       ``reply_q`` alone and takes the data two cycles later, only if the
       synchronized isolation is still 0, which shows that ``arr_iso`` was 0
       at the capture edge. Otherwise the access ends with data 0 and
       ``reg_error``. A slice access takes three more cycles.
     - the crossings check on the next routed top, and the restore test's
       sweep of slice accesses across the rise of ``arr_iso``. The two-cycle
       wait guards against skew at the capture edge, which a zero-delay
       simulation cannot show, so it rests on the reasoning above.
   * - L7
     - ``cfg_req_valid`` reaches the slices without a clamp and is held off
       only by the synchronized isolation. A slice write issued up to two
       ``clk`` cycles after ``arr_iso`` rises still reaches the slice, and
       it returns ``reg_error`` as an open access. With ``arr_iso`` pulsed
       and no array reset, a write of 1 to ``MBIST_CTRL`` ended with the
       error and the memory test ran (a probe beside the restore test).
     - low
     - Closed. The interface now states the window. The top holds every
       valid and ready into the slices at 0 from the third ``clk`` edge
       after ``arr_iso`` rises at the latest, and a slice write forwarded
       before then ends with ``reg_error`` and can take effect until the
       array reset clears it. ``cfg_req_valid`` is the request register
       ANDed with the inverted synchronized isolation, which holds the
       window to three edges when the synchronizer resolves late (D2). The
       routed top (top-route-8) predates this change.
     - ``restore_window`` (run restore-d2), which checks every outcome
       against the window
   * - L8
     - Each crossbar arbiter decoded the destination fields of the six
       source heads, and its grant came back across the spine to select
       between holding and loading at every one of the granted source's 177
       head flops, which the placer spreads along the spine toward the six
       homes. The placed top (top-route-21, ideal clocks) missed setup by
       73.6 ps from ``g_req_src[2].head`` to ``g_req_src[5].head`` through
       three long wires, and by 272.0 ps at global route into
       ``g_req_dst[0].payload_q``.
     - high
     - Fixed in ``ccu_sync_xbar``. Each source holds two entries, and a
       head pointer says which one is the head. A new request is written
       into the entry that is not the head, clocked by a gate enabled from
       the push alone, so the grant moves only the pointer and six request
       flops. Each request flop holds the decoded destination of the head
       and feeds one arbiter alone. Behaviour at the ports is unchanged.
     - a lockstep simulation against the previous crossbar (60,000 random
       cycles, no output difference); bench 16 of 16; the top's timing in
       its next run

Review after the first full pass
--------------------------------

This review covered the changes made after the first pass through the whole
flow.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - An AND2 clamp as the port cell of a cluster or NoC net is logic, not
       a buffer, so the port-buffer rule still fails on about 6,400 ports.
       Such clamps would also cut live handshakes at park, and ``arr_iso``
       would reach the output ports with about 57 ps left against about
       78 ps for the AND2.
     - high
     - Each cluster and NoC port has a buffer on VDD_ARR in a row band
       between its slice's outer edge and the die edge, fed from the VDD_ARR
       mesh. Every top cell on these nets stands there, named with the
       ``arr_edge_`` prefix, and the UPF puts those cells in PD_ARR, so no
       isolation is needed. The nets from slice outputs to their clamps are
       held, so that no VDD buffer lands before a clamp.
     - ``scripts/check_edge_cells.tcl`` on the routed top, which fails on a
       copy with one port buffer moved onto a VDD row
       (``tests/cases/edge_cell_moved.sh``), ``scripts/upf_check.py``,
       ``signoff`` electrical, LVS and grid on the routed top
   * - D2
     - ``arr_iso`` rises inside the setup window of the first stage of the
       isolation synchronizer, and that stage resolves to 0 (``arr_iso``
       still low). The synchronized isolation then rises a cycle late, and a
       third slice write is forwarded. A slice reply captured at the first
       edge after the rise can hold ``cfg_rsp_valid`` at 1 with some data
       bits already clamped.
     - medium
     - ``cfg_req_valid`` is the request register ANDed with the inverted
       synchronized isolation, so it falls in the cycle in which the
       synchronized isolation rises, however the first stage resolved. A
       slice reply is used only when the synchronized ``arr_iso`` shows that
       it was 0 at the reply's capture edge, that is, when the first stage
       still read 0 at the next edge.
     - ``restore_window`` (run restore-d2), with each first stage forced to
       either outcome at the edge where ``arr_iso`` rises and half of each
       reply's data clamps closing ahead of its valid
   * - D3
     - The fakeram Liberty charges every instance 2.77 mW at 983.04 MHz
       (1.345 pJ an edge and 128.9 uW of leakage), above every specified
       SRAM figure, so a ``macro_mw`` entry of the specified figure less the
       Liberty's would not be above 0, and ``signoff`` refuses it.
     - low
     - No ``macro_mw`` entry is written. Power and IR take the Liberty's
       figure for every type, and the early estimate takes the larger of the
       two figures per type and prints both.
     - ``signoff`` power and ir on both levels, and ``make early-power``
       (run early-power-3)
   * - D4
     - The clock plan's 300 ps of trunk and 330 ps of slice insertion make
       630 ps, not 600, so the derates cost about 63 ps of hold at SS on the
       cluster and NoC inputs.
     - low
     - The figures are corrected in the specification's clock budget.
     - insertion and hold at the slice inputs, measured on each routed top

Review of the out-of-order lookup
---------------------------------

A port used to look up its window in order, so a request that had to wait
held every hit accepted behind it. The window now lets newer requests go past
a waiting one, each port looks up the request of the last edge first, and a
hit takes the bytes of older stores of its word that still wait
(specification, Hits). These cases came from working through the issue and
decision logic and from the bench on its first versions.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A load hit goes past an older store of its own port to the same word,
       which waits for buffer room, and returns the old value.
     - high
     - The decision stage compares each request with the older entries of
       both ports. A hit takes the bytes of the older stores of its word that
       still wait, the newest over the oldest, and carries them to the output
       register, where they replace the bank's bytes. A miss waits for older
       stores of its line, and a store for older requests of its line and
       every older store.
     - ``random`` (both seeds, the reference model checks every load),
       ``cache_cases`` (stores with fewer ones, loads beside store hits)
   * - E2
     - A store goes past an older store of its port and enters the
       write-through buffer first. The buffer head no longer holds the oldest
       store, so a release leaves before an older store is done.
     - high
     - A store waits for every older store of both ports, so buffer entries
       are still made in store order.
     - ``release_cases``, ``random``
   * - E3
     - Port 0 offers new requests that lose their bank to older retries of
       port 1, which wait for port 0's oldest requests, which are never
       offered again. Both ports stop (seen in ``cache_cases``, misses in
       one set, on the first version of the change).
     - high
     - Waiting requests are offered oldest first in the slots that a port
       frees by dropping its ready. The oldest request of the slice wins
       every contest for a bank, so it always makes progress.
     - ``cache_cases``, ``random`` (both seeds drain)
   * - E4
     - A waiting partial store retried every three cycles reserves its bank
       for the merge each time, so an older partial store of the other port
       on that bank never finds it free (seen in ``random``, seed 2).
     - high
     - A waiting request refused its bank in a free slot is offered again
       two cycles later, and a replayed request only every four cycles. The
       older store therefore meets the younger retry's reservation in a free
       cycle or in the retry's own cycle, where it wins the bank.
     - ``random`` (seed 2 drains)
   * - E5
     - A retried request takes the lookup slot of a hit accepted in the
       cycle before, which then returns in eight cycles.
     - medium
     - The request accepted at the last edge is always offered first, and a
       waiting request is offered only in a cycle without one.
     - ``cache_cases`` (hits behind a second miss, a buffer wait and an
       unacknowledged write)
   * - E6
     - A hit loses its bank to an older request of the other port. Its port
       offered the loser again ahead of the next hit, which met no conflict
       and returned in eight to ten cycles (the workload run, bench-3).
     - high
     - The loser waits, and the port drops its ready for one cycle in the
       next cycle, so the loser takes the slot that the missing acceptance
       frees. The drop comes from a register. Dropping it in the cycle of
       the loss (run bench-4) missed the cluster ready's output budget by
       163.1 ps on the placed slice.
     - ``cache_cases`` (a hit behind a hit that lost its bank), the
       workload's figure
   * - E7
     - A load hit of the word of an older store that waits, for buffer room
       or behind older stores, on either port, waited as long as the store,
       73 to 87 cycles.
     - high
     - The hit takes the waiting stores' bytes, as in E1, and never waits
       for them. A younger store of the line still waits for the load, and a
       store that went before the decision has already written the bank.
     - ``cache_cases`` (loads behind waiting stores of their word, one to
       three stores, both ports, full and partial masks)
