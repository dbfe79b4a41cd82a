Leuser-CCU specification
========================

Leuser-CCU is the cluster cache and synchronization unit of a 96-core 5G
baseband DSP. One block serves six clusters of eight DSP cores, and the chip
carries two blocks. The block is built in ASAP7 for a 983.04 MHz clock, eight
times the 122.88 Msps carrier sample rate, as six copies of a hardened slice
(module ``ccu_slice``, instances ``u_slice0`` to ``u_slice5``) and a top
(module ``ccu``).

Slice k serves cluster k with a write-through data cache. It is also the home
of one sixth of the synchronization lines, and the atomics on those lines
execute there. Coherence is kept by self-invalidation, so the slices exchange
no snoops. The top holds the sync crossbar between the slices, the wake-up
fan-out, the register port, the isolation clamps and the two pipeline stages of
the fronthaul bus, which passes through the block on its way from the fronthaul
DMA to the channel decoder.

Ports, registers, encodings, reset lengths and the outcome wherever two
requests meet are specified in Leuser-CCU interface and are not repeated here.

.. list-table:: Units of the slice
   :header-rows: 1

   * - Module
     - Contents
   * - ``slice_front``
     - Two cache ports, each with a tag copy, hit check and response path
   * - ``slice_line_state``
     - Valid and shared bits of the 256 lines in flip-flops, acquire clear
   * - ``slice_bank_xbar``
     - Routes both ports, store hits and fill writes to the eight banks, and
       read data back
   * - ``slice_fill``
     - Eight fill trackers and the per-bank fill write queues
   * - ``slice_wtb``
     - Write-through buffer of ``WTB_DEPTH`` entries, NoC writes and
       acknowledges
   * - ``slice_sync_port``
     - Sync requests to the crossbar, release drain, acquire on response, wake
       delivery
   * - ``slice_home``
     - Home table of 256 sync lines and its read-modify-write pipeline
   * - ``slice_atomic``
     - 64-bit atomic unit
   * - ``slice_mbist``
     - March C- over the 13 macros of the slice

.. list-table:: Units of the top
   :header-rows: 1

   * - Module
     - Contents
   * - ``ccu_sync_xbar``
     - 6x6 request and 6x6 response switches, round robin per destination,
       registered at both ends, each source with two entries (a head and a
       skid behind it) and a registered ready
   * - ``ccu_wake_fanout``
     - OR of the six 48-bit waiter bitmaps, eight bits to each slice
   * - ``ccu_regs``
     - Register port, its synchronizers, the top registers and the
       configuration bus to the slices
   * - ``ccu_iso``
     - Clamps on the slice outputs into the top
   * - ``ccu_fronthaul``
     - Two register stages for 512 data bits, valid and last

Memories, clock gates and synchronizers sit behind wrappers in both levels:
``ccu_sram_256x64``, ``ccu_sram_64x256`` and ``ccu_sram_128x64`` for the
macros, ``ccu_clock_gate`` (an ICG with its test enable), ``ccu_sync`` and
``ccu_reset_sync``.

Cache
-----

Each slice holds a 16 KB, 4-way cache of 64-byte lines in 64 sets. A byte
address splits into tag [39:12], set [11:6] and word [5:3]. The data is held in
eight 256x64 banks (``fakeram_256x64``). Bank w holds word w of every line at
row {set, way}, so the two ports meet on a bank only when they want the same
word position, and the four words of a fill beat go to four different banks.
The tags are held twice, in one 64x256 macro (``fakeram7_64x256``) per port,
with the four 28-bit way tags of a set in one row. Valid and shared bits are
flip-flops, because an acquire must clear all shared lines at once.

Hits
~~~~

A load hit passes through the input register, the tag and valid read, the tag
compare and way select, the bank read, the read crossbar and the output
register. It returns within seven cycles of acceptance when it meets no bank
conflict, and two hits on different banks complete in each cycle.

When both ports want one bank, a request accepted at the last edge takes it
ahead of a waiting one, and otherwise the older request takes it. Of two
requests accepted in one cycle, port 0 counts as the older. A waiting request
that the port offers in its oldest turn (below) counts as new, so the oldest
request of the slice always gets its bank. The request that loses waits in
its window for a later lookup slot.

Each port holds up to four accepted requests in a window until they are
decided. It looks up one request per cycle, and the request accepted at the
last edge goes first, so every request is looked up in the cycle after its
acceptance unless its bank is taken. A request waits in the window when its
bank was taken (by a request of the other port that goes first, a partial
store's merge or a fill word that has waited), or when its decision is to
wait (a miss whose line has an open tracker, a miss while the fill queues
are full, a store that waits for buffer room, and the other cases below).
Waiting requests are looked up in a cycle without a new request. The
port makes such a cycle by holding its ready at 0 for one cycle, in the cycle
after a request lost its bank and once in every four cycles while any
request waits, whether it was looked up or not. The drop comes from a register, because the bank check is too
late in the cycle for the ready output. A free slot goes to the oldest
request that has not been looked up, and every slot that the count of four
makes (the oldest turn) goes to the oldest waiting request. Requests
accepted after a waiting request go past it, within these rules:

* A load that hits takes the bytes of every older store of its word that
  still waits in either window, the newest store's bytes over older ones,
  and so never waits for them. A load that misses waits for older stores of
  its line, on either port.
* A store waits for older requests of its line and for every older store, on
  either port, so stores enter the write-through buffer in acceptance order.

The forwarded bytes are selected in the decision stage and travel with the
load to the output register, where they replace the bytes read from the
bank. A store that went before the decision has already written the bank,
and a younger store of the line waits for the load.

An entry is freed only when every older entry of its port has been freed, so
a port whose oldest request waits accepts three more and then holds its ready
at 0 until that request goes.

A store that hits writes its word into the bank. A store with a partial byte
mask reads the word in the cycle after its decision, merges it and writes it
back two cycles later. A request of that bank decided in either of the two
cycles after the merge's decision is replayed and offered again two cycles
later, so that it neither reads the word before the merge writes it nor takes
the merge's write slot. A partial store that only waits holds no bank. All
stores with a nonzero mask, hits and misses alike, also enter the
write-through buffer.

Misses and fills
~~~~~~~~~~~~~~~~

One allocator serves both ports. A load that misses, and whose line has no open
tracker, takes a free tracker and a victim way and sends a NoC read for the
line. A way with an open tracker is not a victim. The victim is an invalid way
when the set has one without an open tracker. The read leaves from a register,
lowest tracker first, one per cycle while the NoC is ready.

In the cycle after a miss allocates, both ports hold their ready at 0. In the
cycle after that the allocator writes the tag row of the set, with the new tag
in the victim way, into both tag copies at once, in the lookup slot that the
missing acceptance frees. A request already waiting in a port's window (after a
bank conflict or a replay) lets the tag write go first, so no accepted request
that issues at once is delayed. Only one allocation per set is in flight, and a
lookup whose set has a tag write pending is replayed, so no tag row is written
from a stale read. The valid bit of the line stays clear until the fill ends.
Fills do not write the tag macros, and a store miss allocates nothing.

A tracker holds the line address, the acquire epoch at which it was opened, and
the one load that waits for the line. The line returns as two 256-bit beats
(words 0 to 3, then words 4 to 7), which go into per-bank write queues of four
words. A miss allocates only when every bank's queue has a word reserved for
it, so the slice accepts every beat without back pressure, and a miss may be
replayed while the queues are full. A queued write takes its bank in any cycle in which no hit uses it, and goes
ahead of hits once it has waited 16 cycles. The tracker captures the word of
its load from the beat. Because responses have no ready, the fill response
takes a slot on the response path of its port by holding the ready of that port
low for one cycle, and it takes the slot that the missing acceptance frees. A
request already waiting in the port's window gives up its lookup in the next
cycle, so the fill response always gets that slot, and requests accepted before
the drop keep their latency. When the last word is written, the valid bit is
set unless the tracker is stale, and the shared bit takes the page attribute of
the request.

A later miss to the line of an open tracker does not join it. The miss is
replayed until the tracker closes, and then hits or allocates anew. A miss
therefore costs three lookup slots (its own lookup and the tag write on both
copies) and one response slot. With h hits and m misses per cycle a slice
serves at most h + 3m = 2, so the rate of two hits per cycle holds on hit
traffic only.

Write-through buffer
~~~~~~~~~~~~~~~~~~~~

The buffer has ``WTB_DEPTH`` entries, and any depth from 4 to 12 is allowed.
The depth is 4, because the first synthesis put the slice far above its
estimate of 25,000 cells at every depth (see the run record slice-place-1), and
it is read back in ``SLICE_ID``. While an entry
waits to be sent, later stores to its 8-byte word merge into it. Each entry
becomes one NoC write, and the NoC acknowledges writes in order.

An entry whose line has an open fill is held until that fill ends. The NoC read
could otherwise return a store that is younger than the load waiting for the
fill.

Coherence
---------

Ordinary data is write-through, and clusters see the data of other clusters
through memory. A core makes its stores visible with a release and drops stale
copies with an acquire. Both are flags on a sync request (see Synchronization
below), so you order data around locks, flags and barriers in the same request
that takes them.

Acquire
~~~~~~~

An acquire takes effect in the requesting slice in the cycle that its response
is delivered to the core. In that one cycle it clears the valid bit of every
line whose shared bit is set, and advances the epoch. Each open tracker of a
shared line becomes stale. A stale fill still returns its word to the load that
waits for it, but the line stays invalid, and this includes a fill whose last
word lands in the cycle of the acquire. A later miss to the line of a stale
tracker waits for a new tracker.

Ordering within a cluster
~~~~~~~~~~~~~~~~~~~~~~~~~

A load may not see memory that is older than a store of its own cluster. The
slice keeps this with three rules:

* A miss whose line matches a buffer entry, or a write not yet acknowledged, is
  replayed until that write is acknowledged.
* A store to the line of an open tracker makes that tracker stale.
* Hit or miss is decided for both ports in one cycle, from the valid bits, the
  trackers and the buffer as they stand in that cycle, with port 0 ahead of
  port 1. A store in the cycle in which a fill of its line completes keeps the
  line invalid.

Release
~~~~~~~

Stores are numbered in the order in which the cache ports accept them, port 0
ahead of port 1 within a cycle. A buffer entry carries the number of the oldest
store merged into it, and keeps it when later stores merge in. A release takes
the number of the last store accepted up to and including its own acceptance
cycle. It leaves for the crossbar once no store at or below that number is
still in the lookup pipeline or in an unacknowledged entry.

Stores accepted after the release do not hold it, even when the other seven
cores keep storing. A later store that merges into an older entry leaves the
number of that entry unchanged, so the release cannot overtake the older store.

Synchronization
---------------

Synchronization lines never leave their home. The home slice of a sync word is
its word address (byte address bits [39:3]) modulo 6. The sync port of slice k
sends all requests through the crossbar to the home, even when the home is
slice k itself. Each core has at most four sync requests open.

The operations are load, store, add, and, or, xor, swap, compare-and-swap,
signed and unsigned minimum and maximum, wait and free. Each can carry an
acquire flag, a release flag or both, and each returns the value of the line
before it.

Home table
~~~~~~~~~~

A home holds 256 sync lines as 128 sets of two ways. The tags are in a 128x64
macro (``fakeram7_128x64``) with the two 32-bit way entries of a set in one
row, the values in a 256x64 macro, and the 48-core waiter bitmaps in a second
256x64 macro. Valid bits and a has-waiters bit per line are flip-flops.

The set index is byte address bits [10:4] and the tag is bits [39:11]. Bit 3 is
the lowest bit of the word address, and since 6 is even it is the same for
every word of one home. An index of [9:3] would therefore leave half of each
home table unreachable, while [10:4] uses all 128 sets. Tag, set and home
number together give back the word address, since the home fixes bit 3.

An operation on an absent line, other than free and the reserved codes,
allocates a free way of its set with value 0 and no waiters, and then executes.
When both ways of the set are taken, it completes with ``no_room`` and changes
nothing. Free removes the line and wakes its waiters. Because a set has only
two ways, software frees the lines that it no longer needs.

Wait and wake
~~~~~~~~~~~~~

A wait carries the value that the core last read. When the line holds a
different value, the wait completes at once. Otherwise the core's bit is set in
the waiter bitmap and the wait completes as ``registered``. Any operation that
changes the value, and free, sends the bitmap to the top when it is not empty,
and clears it.

The wake fan-out ORs the bitmaps of all six homes in each cycle and gives each
slice the eight bits of its cluster. The sync port holds a core's wake at
least until the wait responses of that core that were open when it arrived have
been delivered, and at most until those that the wakes held with it wait for
have been, and then gives it as a one-cycle pulse on ``cluster_wake``. A core
therefore always sees its ``registered`` response before the wake that ends it.

Home pipeline
~~~~~~~~~~~~~

An operation reads the tag word and the valid flip-flops, selects the way,
reads the value, executes in the atomic unit and writes the value back. The
value and waiter macros have one port, so each macro is accessed at most once
per cycle, and the pipeline is built around that limit:

* A write-back buffer of eight lines (index and value) in flip-flops takes the
  results. Its entries are written to the value macro in cycles that have no
  value read.
* An operation whose line is in flight or in the write-back buffer takes its
  operand from the youngest stage that holds the line, and reads no macro.
* The has-waiters bit keeps operations on lines without waiters away from the
  waiter macro.
* Tag words, valid bits and chosen ways are forwarded by set between operations
  in flight, so two allocations in one set cannot take the same way or write
  over the tag of the other.
* The waiter bitmap and the has-waiters bit are forwarded between operations on
  one line, so two waits on one line in consecutive cycles both register.

Each home has a response queue as deep as its pipeline and the crossbar stages.
It takes a new request (``xbar_req_in_ready``) only while the queue has room
for every operation in flight. A cluster always accepts sync responses, so
responses never wait on requests and the response network always drains.

Rates
~~~~~

.. list-table:: Atomic and crossbar rates
   :header-rows: 1

   * - Traffic
     - Rate
   * - Operations on lines in flight or in the write-back buffer (locks,
       counters, barriers)
     - One atomic per cycle per home
   * - A stream of distinct lines outside the write-back buffer
     - One atomic per two cycles per home
   * - Crossbar requests with uniformly spread homes
     - About 0.62, and at least 0.6, per source per cycle
   * - Crossbar requests whose homes form a permutation in each cycle
     - One per source per cycle

The distinct-line rate is half, because each operation then needs a value read
and a value write on the single port. Each crossbar source holds two entries,
the head, which alone takes part in arbitration, and a skid behind it. A request
blocked at its home therefore holds back the requests behind it, which sets
the rate with uniformly spread homes. The ready to each source comes from a
flop, and each home has an output register and a skid register,
so that its arbiter grants from registers alone and no path runs from one
slice through the arbiter to another slice in one cycle. The throughput window of the
workload run uses a permutation of homes.

Top
---

The crossbar switches requests and responses between the six slices, round
robin per destination, with registers at both ends. Its data paths and the
atomic unit are operand-isolated, and the crossbar stages, the fronthaul stages
and the tracker and buffer entries are clock-gated by their valid bits. Both
are power reduction techniques taken from the reference paper on low-power FIR
design.

The register port is a four-phase handshake on ``reg_clk``. The block
synchronizes ``reg_req`` into ``clk``, performs the access, drives
``reg_rdata`` and ``reg_error``, and raises ``reg_ack`` from ``reg_clk``
flip-flops after the result has been synchronized back. A slice register is
reached over the configuration bus (``cfg_req_*`` and ``cfg_rsp_*``), whose
reply comes one cycle after the request. While ``arr_iso`` or the array reset
is active, as seen through synchronizers in ``clk``, a new or open slice access
ends with data 0 and ``reg_error``, so the port cannot hang on a parked slice.

The clamps are described under Power intent below. The fronthaul stages take
512 data bits with valid and last, have no back pressure, and keep working
while the array is parked.

Memory BIST
-----------

Each slice runs March C- on its 13 macros in parallel. You start it with
``MBIST_CTRL`` and read the fail flag of each macro in ``MBIST_STATUS``. March
C- takes ten operations per row, so the 256-row macros set the length at 2,560
cycles. While the test runs, the cluster ports of that slice accept nothing and
the home takes no crossbar request. Afterwards all cache lines and all home
lines are invalid, so the sync lines of that home are lost. Run it after reset
or restore, before software uses the home.

The macros have one port and no write mask, and read unknown when not enabled,
so the wrappers register the read data and pass only data that was requested.
The project has simulation models of the three macros, which overwrite on a
write and read unknown when not enabled. The model of ``fakeram_256x64`` in the
kit ORs each write into the old word, and the ``fakeram7`` views in the kit are
empty stubs, so neither can be used.

Clocks, resets and modes
------------------------

The block has two clocks. ``clk`` runs the top and all slices at 983.04 MHz,
or any lower rate down to 100 MHz in functional mode, and at 100 MHz in scan
shift. ``reg_clk`` runs the ``reg_clk`` side of the register port at 100 MHz
and is asynchronous to ``clk``. No clock is divided or generated inside the
block. Each slice has one clock pin and one reset pin.

Resets
~~~~~~

Each of the three resets (``rst_n``, ``arr_rst_n`` and ``reg_rst_n``) is
asserted asynchronously and released through a two-stage synchronizer in the
domain that it resets. All other flip-flops take a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. The top drives the reset pin of
each slice low while ``rst_n`` or ``arr_rst_n`` is low. In test mode the
synchronizers pass the pin straight through.

The minimum lengths in Leuser-CCU interface follow from the synchronous resets.
The synchronizer output falls as soon as the pin falls, but the flip-flops
behind it clear only on a clock edge, and the first edge may come too close to
the fall to count. A reset is therefore held for at least three edges of each
clock that it reaches:

* ``arr_rst_n`` reaches only ``clk``. Its 40 ns cover four edges at 100 MHz,
  the slowest rate at which ``clk`` runs, and many more at full rate.
* ``reg_rst_n`` reaches ``reg_clk``, where three edges take 30 ns. The rest of
  its 100 ns lets the ``clk`` side see ``reg_req`` fall through its
  synchronizer, finish the access it had started and return to idle before the
  ``reg_clk`` side leaves reset. A new request then cannot meet the end of the
  old one.
* ``rst_n`` reaches both clocks and the register port handshake, and takes the
  same 100 ns for the same reason.

A reset of one domain alone has these effects:

* ``rst_n`` resets everything but the SRAM contents, which become unreachable
  because all valid bits clear.
* ``arr_rst_n`` drops all requests inside the slices and all messages in the
  crossbar and the wake fan-out. The register port, the top registers and the
  fronthaul stages carry on, and an open slice register access ends with
  ``reg_error``. The clusters and the array NoC must be reset with the array,
  because a fill beat or write acknowledge from before the reset would
  otherwise reach a tracker or buffer entry opened after it.
* ``reg_rst_n`` abandons the register transfer in progress. A write may or may
  not have taken effect. The host then starts again with ``reg_req`` low for
  at least one ``reg_clk`` cycle after ``reg_rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset. A port with a
ready holds it at 0 during the reset and for the synchronizer delay after the
pin is released. A port without a ready (fill beats, write acknowledges, sync
responses into a slice and the fronthaul input) ignores what arrives during
the reset and at the first two ``clk`` edges after the pin rises. What arrives
at the third edge may be taken or ignored, so its sender sends nothing before
the fourth.

Park and restore
~~~~~~~~~~~~~~~~

The power controller parks the array by switching off VDD_ARR, which carries
the clusters, the array NoC and all six slices. Before it raises ``arr_iso``,
cluster traffic must have stopped, with no request open at any port. Stores
that the NoC has not acknowledged and the values of all sync lines are lost in
the park, so software finishes with a release and keeps nothing in sync lines
that must survive.

To park the array:

#. ``arr_iso`` rises. The clamps force the slice outputs into the top to 0, and
   the top holds each valid and ready that it drives into the slices at 0.
#. ``arr_rst_n`` falls.
#. The regulator removes VDD_ARR.

To restore it:

#. VDD_ARR returns with ``arr_rst_n`` still low and ``clk`` running.
#. ``arr_iso`` falls once the slice outputs have reached their reset values.
   The minimum length of ``arr_rst_n`` counts from the moment VDD_ARR is within
   range, because flip-flops that were unpowered hold nothing until they see a
   reset edge.
#. ``arr_rst_n`` is released last, so no slice runs while its outputs are
   clamped.

Without this order, and without the readies held at 0, a slice released from
reset could send a sync request while its valid is still clamped, see a ready
from the top, and retire a request that the crossbar never received. The
register port, the fronthaul bus and the top registers keep working throughout,
and you can follow the sequence in ``ARRAY_STATUS``.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Levels
     - Clocks
     - Held
   * - ``func``
     - top, slice
     - ``clk`` 983.04 MHz, ``reg_clk`` 100 MHz
     - ``scan_en`` 0, ``test_mode`` 0, ``arr_iso`` 0
   * - ``func_arr_off``
     - top
     - as ``func``
     - ``arr_iso`` 1, ``scan_en`` 0, ``test_mode`` 0. The slices are
       unpowered and their outputs reach the top as 0.
   * - ``scan_shift``
     - top, slice
     - ``clk`` and ``reg_clk`` 100 MHz
     - ``scan_en`` 1, ``test_mode`` 1, ``arr_iso`` 0. The slice chains
       leave through the clamps, so isolation must be off.

Timing targets
~~~~~~~~~~~~~~

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and 10% on the SRAM views, which are typical-only. Clock
uncertainty is 30 ps for setup and 10 ps for hold. LVT cells are used freely,
and SLVT cells are at most 25% of the cells of each level, to hold leakage down
in a chip that idles often.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Driver and load
   * - Cluster ports (``cluster*``)
     - 360 ps
     - ``BUFx4_ASAP7_75t_L``, 5 fF
   * - NoC ports (``noc*``)
     - 460 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - Fronthaul bus (``fronthaul_*``)
     - 510 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - Register port (``reg_*``)
     - on ``reg_clk``, see Leuser-CCU interface, section Register port
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - Test and power control pins
     - 40% of the period
     - ``BUFx4_ASAP7_75t_L``, 10 fF

Scan
~~~~

Scan chains stay inside one power domain and one clock domain. Each slice has
eight chains, and the top has four chains on ``clk`` and one on ``reg_clk``.
Scan flops are swapped in and stitched by location by a flow script after
synthesis.

Power intent
------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Domain
     - Contents
   * - VDD
     - top, always on
     - crossbar, wake fan-out, register port, clamps, fronthaul stages, top
       registers
   * - VDD_ARR
     - array, switched by the board regulator
     - ``u_slice0`` to ``u_slice5``, the cluster and NoC port buffers in the
       edge rows, and outside the block the clusters and the array NoC
   * - VSS
     - shared
     - ground of both domains

The UPF defines the two domains, with the six slices as the elements of the
switched one. Its isolation strategy names the clamps in ``ccu_iso`` as the
isolation cells, so no tool inserts others. Each clamp is an ordinary gate on
the always-on side that forces one slice output into the top to 0 while
``arr_iso`` is 1. The idle value of each such output (valid, ready, data, wake,
configuration reply and scan output) is 0. ``arr_iso`` drives the clamps
directly, without a synchronizer, so isolation does not depend on the clock.

Cluster and NoC nets need no clamp, because their drivers and receivers are all
on VDD_ARR and park together. The UPF gives the cluster and NoC ports VDD_ARR
as the driver supply of each input and the receiver supply of each output, and
no isolation. A top cell on such a net must be on VDD_ARR as well, since an
always-on cell there would have its input floating while the array is parked.
Each cluster and NoC port of the top therefore gets one buffer
in a band of VDD_ARR rows along the north or south die edge, between the outer
edge of its slice and the die edge. Every top cell on these nets (port buffer,
repair or hold cell) stands in that band, belongs to the switched domain and
takes the name prefix ``arr_edge_``. The band is fed from the VDD_ARR mesh over
the slice beside it. Hold on the cluster and NoC inputs is still closed inside
the slice (see Clock plan).

Run top-route-8 predates the edge rows. Its cluster and NoC nets are plain
wires from the top port to the slice pin, and its final stage counted 6,378
such nets with no top cell on them.

The outputs that stay valid while the array is parked are ``reg_ack``,
``reg_rdata``, ``reg_error``, ``fronthaul_out_*`` and the scan outputs of the
top chains.

Floorplan and clocking
----------------------

Slice size at synthesis
~~~~~~~~~~~~~~~~~~~~~~~

The slice was planned at about 25,000 cells. The flat synthesis of run
slice-route-4 gives 65,046 standard cells in 8,988 um² beside the 13 macros,
and 14,313 of the cells are flip-flops. The flip-flops alone take 4,173 um²
before the scan swap.

The units' shares come from a second synthesis of the same RTL (commit 71c5d46)
with the flow's own ORFS script and ``flow/ccu_slice/config.mk``, in which
every module was kept (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``,
run slice-synth-hier-1). The cells, flip-flops and Liberty area of each
unit's instance tree were counted in its netlist. Because logic is not
optimized across the kept boundaries, that netlist holds 69,790 cells, 7.3%
more than the flat one, while the flip-flops are the same 14,313. The last
column scales each unit to the flat netlist by its share, and is an estimate.

.. list-table:: Slice units at synthesis (slice-synth-hier-1, flat total from slice-route-4)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um²)
     - Share
     - Cells in the flat netlist (estimate)
   * - ``slice_home`` (with ``slice_atomic``, 1,906 cells)
     - 20,756
     - 4,907
     - 2,839
     - 29.7%
     - 19,350
   * - ``slice_fill``
     - 12,703
     - 3,604
     - 1,982
     - 18.2%
     - 11,840
   * - ``slice_front``
     - 12,558
     - 2,611
     - 1,692
     - 18.0%
     - 11,700
   * - 10 ``ccu_sram_256x64`` wrappers
     - 4,400
     - 650
     - 515
     - 6.3%
     - 4,100
   * - ``slice_line_state``
     - 4,085
     - 512
     - 490
     - 5.9%
     - 3,810
   * - ``slice_bank_xbar``
     - 3,940
     - 0
     - 454
     - 5.6%
     - 3,670
   * - 2 ``ccu_sram_64x256`` wrappers
     - 3,346
     - 514
     - 390
     - 4.8%
     - 3,120
   * - ``slice_wtb``
     - 3,199
     - 556
     - 423
     - 4.6%
     - 2,980
   * - ``slice_sync_port``
     - 2,779
     - 807
     - 404
     - 4.0%
     - 2,590
   * - ``slice_mbist``
     - 1,571
     - 85
     - 161
     - 2.3%
     - 1,460
   * - 1 ``ccu_sram_128x64`` wrapper
     - 437
     - 65
     - 50
     - 0.6%
     - 410
   * - ``ccu_slice`` itself (reset synchronizer, 8 buffers, tie cell)
     - 16
     - 2
     - 2
     - 0.0%
     - 10
   * - Total
     - 69,790
     - 14,313
     - 9,402
     - 100%
     - 65,046 (measured)

The home, the fill unit and the front end hold two thirds of the cells and
11,122 of the flip-flops. The wrappers add 1,229 flip-flops, because every
macro read is registered.

Slice floorplan
~~~~~~~~~~~~~~~

The 13 macros of a slice take 10,495 um²:

.. list-table::
   :header-rows: 1

   * - Macros
     - Size (um)
     - Area (um²)
   * - 8 data banks, ``fakeram_256x64``
     - 16.72 x 42
     - 5,618
   * - 2 tag copies, ``fakeram7_64x256``
     - 33.25 x 46.8
     - 3,112
   * - 1 home tag, ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361
   * - 1 home value and 1 waiter, ``fakeram_256x64``
     - 16.72 x 42
     - 1,404

The core was sized on the netlist of slice-route-4 and is fixed from then on,
so that an RTL change cannot move the outline that the top is built around.
The floorplan script counts every flip-flop at the size of its scan twin,
which gives 10,031 um² of cells, and adds the 10,496 um² of the macros and a
tap every 25 um in each row (about 214 um²). At 53% utilization this needs a
square of 197.8 um, and the side is rounded up to the 2.16 um grid.

.. list-table:: Slice outline
   :header-rows: 1

   * - Figure
     - Value
   * - Core side
     - 198.72 um (52.5% at synthesis)
   * - Die margin
     - 2.16 um on each side
   * - Die side
     - 203.04 um
   * - Die area
     - 41,225 um²
   * - Utilization after the tree and routed
     - 56.1% and 56.2% (slice-route-4)

The floorplan stage stops when a netlist would need more than 53% plus 3
points in this core.

The eight banks stand in two columns of four along the west and east edges of
the core, with their pin edges toward the center. The pins of the macro are on
its left side, so the west column is mirrored about the y axis. Four banks of
42 um on a 43.2 um grid pitch take 171.6 um of the core height. This is the
lowest core side that holds the columns, and the 198.72 um core leaves 27 um
of it for the gaps. A smaller core would need the banks turned, with their
pins away from the center. The two tag
copies sit in the northern half, near the ports that they serve, with their
pin edges facing each other across a channel of 32.4 um. Each pin edge holds
about 520 pins in 46.8 um, and the 512 read-data flops of the two wrappers
sit in that channel, so a narrower one (13 um was tried) leaves global
routing with overflow that it cannot clear. The home tag, value and waiter
macros sit in a row near the inner edge, beside the home pipeline and the
crossbar pins. The 165 um between the columns hold the front
end, the bank crossbar, the fill queues, the trackers, the buffer and the valid
and shared flip-flops.

This follows the data flow. Fill beats enter at the outer edge and reach all
eight banks through the queues in the middle, and read data returns from both
columns to the output registers in the middle, so the longest bank wire is
about half the core width. The acquire clears 256 valid bits and marks the
trackers stale in one cycle, so those flip-flops sit together in the middle and
not between macros. The home macros face the crossbar pins, because each sync
request and response crosses the inner edge.

The outer edge, which is north in the view of the slice, carries the cluster
and NoC pins in the order written in the flow. The inner edge carries the
crossbar, wake, configuration, clock, reset and test pins. Both edges are
horizontal, so their pins go on a vertical layer. The flow places them on M5
(0.048 um pitch) between the bank columns, where 160.96 um hold 3,353 tracks.
Each group of pins is followed by four empty slots, and the pins take the
widest whole step of tracks that fits. The resulting order is in Leuser-CCU
pin order (``doc/pins.rst``).

.. list-table:: Slice pins per edge (slice-route-4)
   :header-rows: 1

   * - Edge
     - Pins
     - Groups
     - Step
     - First and last pin (um)
   * - Outer (651 cluster, 412 NoC)
     - 1,063
     - 7
     - 3 tracks, 0.144 um
     - 23.004 to 179.388
   * - Inner (crossbar, wake, configuration, scan, clock, reset)
     - 655
     - 8
     - 4 tracks, 0.192 um
     - 35.580 to 166.524

M3 (0.036 um pitch) is the reserve.

Top floorplan
~~~~~~~~~~~~~

The top was planned as a rectangle of about 545 by 410 um and is 639.36 by
492.48 um on the 203.04 um slice (top-route-8). The VDD_ARR edge rows (see
Power intent) add a band of 6.48 um between the die margin and each row of
slices, 16 rows of cells and the tap script's 2.16 um halo beside the slice,
which makes the die 505.44 um tall (top-route-9). Slices 0 to 2 stand north of a
central spine and slices 3 to 5 south of it, mirrored about the x axis, so that
the outer edges face the die edge and the inner edges face the spine. Three
slices and two plain channels of 10.8 um give the width, and two
slices and a spine of 77.76 um give the height. The slices stand near the die
edge, so each top pin of a cluster or NoC port sits over its slice pin and the
net between them is a short straight stub through its port buffer.

The spine holds the crossbar at its middle, the wake fan-out, the clamps, the
fronthaul stages and the register port. The register port sits at the west end
with the resets, power controls and test pins. The fronthaul bus enters on the
west and leaves on the east, with stage 1 near the west edge and stage 2 near
the east edge. Each port path is then short against its 510 ps budget, and the
whole cycle is left for the 540 um between the stages.

The spine height is set by routing, not by cells. Over the slices the top has
only M7, which is vertical, so all horizontal top wires run in the spine on M2,
M4 and M6. Between the first and second slice columns about 2,000 nets cross
it: the crossbar and wake wires of the two end slices (1,124), the
configuration and scan wires of the four other slices (356) and the fronthaul
bus (514). A 60 um spine offers about 1,670 tracks on M2, 1,250 on M4 and 940
on M6, so the crossing takes about half of them. M2 is usable there because the
cells of the top fill only a fraction of the spine. The crossing is not the
limit, though: the six crossbar homes' select trees gather in the middle of
the spine, and at 60.48 um global route kept 243 overflows there after 30
rounds and detoured wires and clocks through them (run top-route-4). The spine
is 77.76 um, where it routes with none (run top-route-5). The west end of
the spine carries 708 pins (the fronthaul input, the register port, clocks,
resets, power controls and the 106 scan pins of the top). On every second track
of M4 and M6, 60 um offer about 1,090 pin places, of which two thirds are used.
The east end carries the 514 fronthaul outputs.

Clock plan
~~~~~~~~~~

The top's clock is a designed structure rather than the output of the tree
builder. A trunk of large buffers on M6 and M7 runs from the clock pin at the
west end of the spine to the centre of the die. From there a balanced fishbone
runs west and east along the spine's centre line, and its ribs tap the six
slice clock pins and the register groups of the spine. The slice clock pin
sits on the inner edge, 87.61 um from the slice's west edge and 38.88 um from
the centre line, so the farthest pins (``u_slice0`` and ``u_slice3``) are
227.75 um west of the centre. The trunk is about 320 um long, so the longest
path from the clock pin to a slice pin is about 590 um.

The registers of the spine and of the slices must see one arrival. A slice
register is reached through the slice's own tree below its pin, so each rib
reaches its slice pin earlier than the spine's registers by the slice's
insertion delay, which the views of the slice give for each corner
(``ccu_slice_SS_insertion.txt`` and the like). The SDC of each slice times its
ports against the clock as its registers see it, which is the same reference
that the top uses, and a flat timing run across both levels checks the result.

The register tree of the spine is fed from the centre buffer through a
short offset chain, and the slice branches part from it at that buffer, so
neither side pays the other's wires. The spine's sinks are cut into eight
bins along the spine behind a binary tree on its middle row, each bin with a
tap for its clock gates and one for its free registers, whose delay chains
meet the gated registers. The tree stage fits all of this on an estimate of
the clock wires; the global route stage then measures each tap group and each
slice on the router's wires and adds delay stages where they are early
(``flow/ccu/clock_refit.tcl``).

.. list-table:: Clock budget at SS
   :header-rows: 1

   * - Segment
     - Target
     - Built in top-route-13 (global route wires)
   * - Clock pin to the farthest slice clock pin
     - about 300 ps
     - 353.7 to 360.9 ps
   * - Slice clock pin to the slice's registers
     - about 330 ps
     - 349.9 ps (slice-route-7's final views, after its ECO)
   * - Clock pin to the registers (insertion)
     - about 630 ps
     - 716.4 ps spine mean, 703.7 to 710.8 ps slice registers
   * - Slice and spine registers about one mean, at SS and FF
     - within 20 ps
     - slices -12.7 to -5.6 ps (SS) and +9.4 to +10.6 ps (FF) from the spine
   * - Hold taken by the derates on each cluster and NoC input
     - about 63 ps (SS), 40 ps (FF)
     - not measured on this run

The 300 ps of the first row cover about 590 um of M6 and M7 with repeaters,
about 0.5 ps/um. The slice figure is its own. At FF the slice takes 217.1 ps,
and the spine's registers sit at 449.9 ps (top-route-13; top-route-11 read
788.3 ps at SS with the slices' early views).

The 20 ps spread matters because the top and the slices exchange the crossbar,
wake and configuration ports register to register with half the period on
each side, and because the cluster and NoC budgets count from the mean
register arrival of the top. At FF the slices sat up to 24.4 ps after the
spine in top-route-11 and 10.6 ps in top-route-13: a slice's own tree changes less between corners than the spine's path
from the centre, and delay stages of one kind move both corners alike.

The 5% derates act on the whole insertion at both ends of a cluster or NoC
input, early on the launch and late on the capture, and so take about 10% of
it from hold at every such input. The slice closes this inside, with input
minimum delays earlier than the top's budget by the allowance
``top_hold_allowance`` of ``flow/ccu_slice/func.sdc``. That allowance is 60 ps.

For setup the top's VDD_ARR port buffer and its wire stand between the
block's cluster or NoC port and the slice pin: 30 to 52 ps at SS on the
global route wires of top-route-13, where the slices' registers also sat
5.6 to 12.7 ps before the spine's mean, and with the block's own budgets at
the slice pins the top read -60.7 ps into the slices and -60.8 ps out of
them. From commit 25f00b6 the slice times these ports with 70 ps more than
the block's budget on each side (``top_setup_allowance``: 430 ps for the
cluster ports and 530 ps for the NoC ports, input and output). No routed
slice with these budgets exists yet.

History: top-route-8 was built by the tree builder with the slice pins moved
earlier by a script, and its extracted tree left 228 ps of skew inside the
spine and the slices' registers up to 62 ps late. top-route-9 built the
designed structure with the register root behind the middle north slice's
tap, at 896 ps of insertion on the tree's estimate and 1,083 ps on its
global route, where the slices fell 66 to 122 ps early. The figures above
are from global route wires; no routed and extracted top of this structure
exists yet.

Routing layers
~~~~~~~~~~~~~~

Slices route signals on M1 to M6 and bring their supply and ground out as M6
straps, which are the power pins of the slice and which the top connects to
VDD_ARR and VSS. The top routes signals on M1 to M7. Its M7 straps over the
slices meet the M6 pins of the slices, and M8 and M9 carry power only.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Bumps stand on a 50 um grid of 16 um pads, centred on the die's middle column
and on the spine, so one row lies wholly over the spine and the rows above and
below it lie over the slices. A pad clear of the slices takes VDD, a pad inside
one slice takes VDD_ARR or VSS in a checkerboard, and a pad across a slice edge
takes VSS. The spine, with the crossbar, the clamps and the 512-bit bus, is
therefore fed on VDD from its single bump row. Each pad feeds every M9 strap of
its net under it at three points, the pad centre and 1 um inside each of its
edges.

.. list-table:: Bump sites (top-route-8)
   :header-rows: 1

   * - Net
     - Sites
     - Where
   * - VDD
     - 13
     - the row over the spine
   * - VDD_ARR
     - 44
     - 6 or 8 over each slice
   * - VSS
     - 60
     - 44 over the slices, 16 across slice edges

The static drop limit is 3% per rail at 1.25 times peak power. Static drop is
linear in current, so this equals 2.4% at peak power. The drops of the two
levels add on VDD_ARR and VSS, so the budget is split:

.. list-table:: Static IR budget at peak power
   :header-rows: 1

   * - Level
     - Share
     - Reason
   * - Slice
     - 0.3%
     - The M6 straps of the slice run every 4.32 um, and the top's M7 straps
       of each net cross them every 10.8 um, so no point of a strap is more
       than 5.4 um from a feed.
   * - Top
     - 2.1%
     - Bumps, the M7 to M9 mesh and the vias down to the slice straps carry
       the current of the whole array.

.. list-table:: Static drop of the first design over its whole workload run, measured
   :header-rows: 1

   * - Rail
     - Slice (slice-signoff-3)
     - Top (ir-2)
     - Sum
     - Budget
   * - VDD
     - not on this rail
     - 0.67%
     - 0.67%
     - 2.4%
   * - VDD_ARR
     - within 0.3%
     - 2.62%
     - up to 2.92%
     - 2.4%
   * - VSS
     - 1.41%
     - 2.65%
     - 4.06%
     - 2.4%

These are whole-run figures of the first design, not peak: both runs read
power over the whole workload run, not its peak window, and drew 85.9 mW a
slice, which counted the SRAM power twice (see SRAM power below). Over the
peak window the slice of the repaired design read 0.270% on its supply and
0.264% on VSS at 61.47 mW (slice-signoff-6); the top's drop over the peak
window has not been measured, so the sum and the IR margin at 1.25 times
peak power are not known. Scaled to the 57.8 mW of the table below, the top's VDD_ARR drop
would be about 1.8%. That is an estimate, not a run.

.. list-table:: Power of one slice over the whole workload run of the first design
   :header-rows: 1

   * - Part
     - Power
     - Basis
   * - SRAM
     - 36.2 mW
     - the kit's fakeram Liberty at the workload's activity (early-power-2)
   * - Logic and clock
     - 21.6 mW
     - clock 6.2, registers 7.6, combinational 5.9, leakage 1.9 mW, routed
       (slice-signoff-3)
   * - Total
     - about 57.8 mW (estimate)
     - 1.46 W/mm² over the 198.72 um core

Both rows are whole-run figures of the first design, not peak. Over the
workload's peak window the repaired slice read 61.47 mW at TT in all
(slice-signoff-6).

Twelve or sixteen bump sites stand wholly over a slice, half of them VDD_ARR,
so each VDD_ARR bump feeds 5,200 to 6,900 um² of slice and carries 7.2 to 9.6
mW at peak (estimate). The M7 to M9 mesh over the slices is sized for about
twice the current per bump of a plain 50 um grid.

SRAM power
~~~~~~~~~~

Power and IR take, for each macro type, the larger of two figures. The first
is the kit's fakeram Liberty, which charges 1.345 pJ on each clock edge and
128.9 uW of leakage whatever the access rate, about 2.77 mW an instance at
983.04 MHz. The second is the specified figure, 2.5 mW for a 256x64 or 64x256
and 1.2 mW for a 128x64 at one access per cycle, times the highest access rate
of that type in the workload's peak window. With this kit the Liberty's figure
is always the larger, so ``signoff/ccu_slice.toml`` gives no
``power.macro_mw``.

.. list-table:: SRAM power of one slice
   :header-rows: 1

   * - Macro type
     - Instances
     - Liberty, an instance
     - Specified, an instance
     - Peak access rate
     - Specified at that rate
     - Taken, the slice (routed activity)
   * - ``fakeram_256x64``
     - 10
     - 2.77 mW
     - 2.5 mW
     - 1.0
     - 2.5 mW
     - 27.8 mW
   * - ``fakeram7_64x256``
     - 2
     - 2.77 mW
     - 2.5 mW
     - 0.765
     - 1.913 mW
     - 5.6 mW
   * - ``fakeram7_128x64``
     - 1
     - 2.77 mW
     - 1.2 mW
     - 1.0
     - 1.2 mW
     - 2.8 mW
   * - Slice
     - 13
     - 36.0 mW
     -
     -
     - 30.0 mW
     - 36.2 mW

The access rates are those of the workload run's peak window (slice-signoff-3).
The last column is the Liberty's power under the routed activity
(early-power-2), which adds the data pins' small share to the clock figure.
Runs slice-signoff-3, top-signoff-1 and ir-2 added the specified figure on top
of the Liberty's, so their power is 30.0 mW a slice too high, and their drop
with it.

Early power estimate
~~~~~~~~~~~~~~~~~~~~

The grid is sized before routing from an early power estimate, as described in
the reference paper on low-power FIR design, section on power analysis. The
estimate takes the synthesized netlist, the Liberty power tables and the
switching activity of the peak window of the workload run, and takes the SRAM
power by the rule of SRAM power above. The grid is then laid out for 1.25 times
that figure, which is the same as holding the estimate itself to the drop
shares above.

The paper found its estimate rising from RTL through the gate level to the
routed design as wiring became known. The estimate is therefore made from a
netlist rather than from RTL, and the grid is not final until the routed figure
is known. After routing, ``signoff`` computes the power of the final netlist
with its parasitics on the same workload. Both figures are recorded in runs/,
and if the routed figure moves the drop over its share, the grid is resized
from the routed figure.

Verification
------------

The self-checking top-level testbench (``tb/ccu_tb.sv``) checks each response
and wake against a reference model of the whole block
(``tb/ccu_ref_model.sv``), which follows this specification. You select a run
with ``+test=NAME``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Purpose
   * - ``workload``
     - Sustained throughput and latency, and the activity for power
   * - ``cache_cases``
     - Hits, misses, fills, bank conflicts and the write-through buffer
   * - ``release_cases``
     - Store numbering and releases under continuous stores
   * - ``sync_cases``
     - Operations, allocation, waits and wakes, home pipeline bypasses
   * - ``sync_rates``
     - Atomics on distinct lines and uniformly spread homes
   * - ``resets``
     - Each reset alone in mid-traffic, with an access in the first cycle
       after it ends
   * - ``reset_lengths``
     - The resets at their minimum length, together and alone, from a random
       start
   * - ``reset_transfer``
     - ``reg_rst_n`` and ``rst_n`` at each ``reg_clk`` edge of a register
       transfer
   * - ``registers``
     - Register port, configuration bus and memory BIST
   * - ``restore``
     - Park and restore with the register port and fronthaul running
   * - ``random``
     - Random traffic from all clusters against the reference model

The workload run has two windows. In the throughput window both cache ports of
each slice offer a hit in each cycle on different banks, each home takes one
atomic per cycle on its hot lines with a permutation of homes, and no miss is
issued. It prints ``FIGURE hits_per_cycle`` and ``FIGURE atomics_per_cycle``,
each the lowest of the six slices over the window. In the peak window,
which gives the activity for power, each port still offers a request in each
cycle, with enough misses that fills arrive on all NoC ports (h + 3m = 2). The
atomics continue and the fronthaul bus carries a beat in each cycle.

Every run prints ``FIGURE hit_latency_cycles``, the longest load hit over all
its windows that met no bank conflict, counted in ``clk`` edges from
acceptance to the sampled response. A bank conflict means that another access
(the other port, a partial store's merge, or a fill write that has waited 16
cycles) used the load's bank in the cycle in which the load wanted it. The
goal takes the largest figure over the runs.

The coherence and ordering rules and the home pipeline are model-checked in
Murphi. The models, what they check and what they leave out are described in
Leuser-CCU protocol models, and ``make model`` runs them. Each counterexample
that they find becomes a case in the testbench.

Sign-off is the installed command ``signoff``, configured in signoff/ for the
slice and the top. You run the slice first, then the top:

.. code-block:: sh

   signoff run signoff/ccu_slice.toml
   signoff run signoff/ccu.toml

``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the
command and the scripts of the project. Those scripts cover what the command
does not measure: a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, the
rail-off simulation of the ``restore`` run, flat timing across the hierarchy,
``scripts/check_floorplan.tcl`` for the floorplan and scan targets, and the
static drop on VDD, VDD_ARR and VSS at 1.25 times peak power.
