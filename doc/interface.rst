Leuser-CCU interface
====================

Leuser-CCU (module ``ccu``) serves six clusters of eight DSP cores. Cluster k
talks only to slice k (``u_slice<k>``, module ``ccu_slice``) through two cache
ports, one sync port and a wake output, and slice k talks to memory through its
own NoC ports. This page gives every port and register of both levels, and the
outcome wherever two requests can meet on one address or resource. The
behaviour behind it is described in the specification.

All ports are sampled and driven on the rising edge of ``clk`` unless a table
says otherwise. A transfer with a ``valid`` and a ``ready`` happens in a cycle
in which both are 1. A ``ready`` never depends on the ``valid`` of the same
interface in the same cycle, so you can hold ``valid`` and wait. An output
``valid``, once 1, stays 1 with its payload unchanged until the transfer. Ports
without a ``ready`` always accept.

Clocks, resets and control
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - 983.04 MHz (1017.25 ps), or any lower rate down to 100 MHz in
       functional mode. 100 MHz in scan shift.
   * - ``reg_clk``
     - in
     - 1
     - 100 MHz register port clock, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - Whole block reset, low active, asynchronous assert.
   * - ``reg_rst_n``
     - in
     - 1
     - Resets the ``reg_clk`` side of the register port only.
   * - ``arr_rst_n``
     - in
     - 1
     - Array reset from the power controller: all six slices and the top's
       crossbar and wake logic.
   * - ``arr_iso``
     - in
     - 1
     - Isolation enable, 1 isolates every slice output into the top.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. ``arr_iso`` must be 0 while scanning, because the
       slice chains leave through the clamps.
   * - ``test_mode``
     - in
     - 1
     - 1 in every test mode. Bypasses the reset synchronizers so that
       ``rst_n`` controls the flip-flops directly.
   * - ``scan_in``
     - in
     - 53
     - Chain inputs. Bits 0 to 3 are the top's ``clk`` chains, bit 4 the top's
       ``reg_clk`` chain, bit 5 + 8k + c chain c of slice k.
   * - ``scan_out``
     - out
     - 53
     - Chain outputs, numbered as ``scan_in``.

Each reset is asserted asynchronously and released through a synchronizer in
the domain that it resets. Every port that accepts transfers holds its
``ready`` at 0 while the logic behind it is in reset, and for the synchronizer
delay after the reset pin is released.

Payload outputs (data, address, word, mask, core, tag and status) are defined
only in a cycle whose ``valid`` is 1. Their registers have no reset, so between
transfers they can hold any value, and in a four-state simulation they read
unknown after power-up and after the array supply returns, until the first
transfer on that interface.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Resets
     - Left unchanged
   * - ``rst_n``
     - 100 ns
     - everything: slices, crossbar, wake, register port on both clocks,
       top registers, fronthaul stages
     - SRAM contents (no longer reachable, since all valid bits clear)
   * - ``arr_rst_n``
     - 40 ns
     - the six slices (cache, trackers, write-through buffer, sync port, home
       table, BIST), the sync crossbar and the wake fan-out
     - register port, top registers, fronthaul stages
   * - ``reg_rst_n``
     - 100 ns
     - the ``reg_clk`` side of the register port (input capture, ``reg_ack``,
       ``reg_rdata``, ``reg_error``)
     - everything in the ``clk`` domain

The minimum lengths cover at least three edges of every clock that the reset
reaches, the two-stage synchronizers and one edge of the synchronous resets
behind them. A ``reg_rst_n`` pulse alone abandons the register transfer in
progress. The ``clk`` side sees ``reg_req`` fall, completes the access it had
started (a write may or may not have taken effect) and returns to idle. The host
then starts again with ``reg_req`` low for at least one ``reg_clk`` cycle after
``reg_rst_n`` rises. An ``arr_rst_n`` pulse alone drops every request inside
the slices and every message in the crossbar. The clusters and the array NoC
sit on VDD_ARR and must be reset with the array, so no fill beat or write
acknowledge of an earlier request arrives after the array reset ends. A port
without a ``ready`` ignores what arrives during the reset and at the first two
``clk`` edges after the pin rises. What arrives at the third edge may be taken
or ignored, so its sender sends nothing before the fourth. A register access to a slice that is
open when the array reset starts ends with ``reg_error``.

Cache ports
-----------

Each cluster has two cache ports (p = 0, 1). At the top they are named
``cluster<k>_req<p>_*`` and ``cluster<k>_rsp<p>_*``, and at the slice
``cluster_req<p>_*`` and ``cluster_rsp<p>_*``.

.. list-table:: Cache request (cluster to slice)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``_valid``
     - in
     - 1
     - Request present.
   * - ``_ready``
     - out
     - 1
     - Slice accepts the request in this cycle.
   * - ``_op``
     - in
     - 1
     - 0 load, 1 store.
   * - ``_addr``
     - in
     - 40
     - Byte address. Bits [2:0] are ignored, and every access is to one
       8-byte word.
   * - ``_data``
     - in
     - 64
     - Store data.
   * - ``_mask``
     - in
     - 8
     - Store byte enables, bit i for bits [8i+7:8i]. Ignored by loads. A store
       with mask 0 is accepted, changes nothing and sends no NoC write.
   * - ``_shared``
     - in
     - 1
     - Page attribute: 1 for shared data, which an acquire invalidates.
   * - ``_core``
     - in
     - 3
     - Requesting core.
   * - ``_tag``
     - in
     - 4
     - Request tag, returned with the response.

.. list-table:: Cache response (slice to cluster)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``_valid``
     - out
     - 1
     - Response present. The cluster always accepts it.
   * - ``_data``
     - out
     - 64
     - The loaded 8-byte word.
   * - ``_core``
     - out
     - 3
     - Core of the load.
   * - ``_tag``
     - out
     - 4
     - Tag of the load.

Only loads get a response, on the port that accepted them. Stores are posted
and complete at acceptance. Responses can return out of order, and the cluster
matches them by core and tag. A load hit returns within seven cycles of
acceptance (its response is sampled at most seven ``clk`` edges after the edge
that accepted it) when it meets no bank conflict. A load miss returns after its
line is filled.

The slice holds ``_ready`` at 0 on both ports in the cycle after a load miss
allocates, and for one cycle on one port while a fill response waits for it.
The tag write of the miss and the fill response take the slot that the missing
acceptance frees. A request that is still waiting in the port (after a bank
conflict or a replay) lets them go first, and every other request accepted
before the drop keeps its latency. A port's ``_ready`` also drops for one
cycle to give a waiting request a lookup slot, in the cycle after the request
lost its bank and one cycle in four while any request waits in the port.

The cache has 64 sets of four ways of 64-byte lines. Address bits [39:12] are
the tag, [11:6] the set and [5:3] the word, which is also the bank. Bank w holds
word w of every line.

NoC ports
---------

At the top they are named ``noc<k>_*`` and at the slice ``noc_*``. The NoC and
its memory are outside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``noc_rd_req_valid``
     - out
     - 1
     - Line read request.
   * - ``noc_rd_req_ready``
     - in
     - 1
     - NoC accepts the read.
   * - ``noc_rd_req_line``
     - out
     - 34
     - Line address, byte address bits [39:6].
   * - ``noc_rd_req_id``
     - out
     - 3
     - Fill tracker number, returned with both beats.
   * - ``noc_rd_rsp_valid``
     - in
     - 1
     - Fill beat present. The slice always accepts it.
   * - ``noc_rd_rsp_id``
     - in
     - 3
     - Tracker number of the read.
   * - ``noc_rd_rsp_beat``
     - in
     - 1
     - 0 for words 0 to 3, 1 for words 4 to 7.
   * - ``noc_rd_rsp_data``
     - in
     - 256
     - Four words, word 4b + i in bits [64i+63:64i].
   * - ``noc_wr_req_valid``
     - out
     - 1
     - Word write request.
   * - ``noc_wr_req_ready``
     - in
     - 1
     - NoC accepts the write.
   * - ``noc_wr_req_word``
     - out
     - 37
     - 8-byte word address, byte address bits [39:3].
   * - ``noc_wr_req_data``
     - out
     - 64
     - Write data.
   * - ``noc_wr_req_mask``
     - out
     - 8
     - Byte enables.
   * - ``noc_wr_ack``
     - in
     - 1
     - One pulse for each write, in the order that the writes were accepted.

The NoC returns beat 0 and then beat 1 of each read, at the earliest in the
cycle after the read is accepted. Beats of different reads can interleave, and
one beat can arrive in every cycle. At most eight reads are open, one for each
tracker. The NoC applies a write to memory before it acknowledges it, and
acknowledges a write at the earliest in the cycle after it accepts it. It
applies writes to one word in the order in which it accepted them. A read
returns memory as it stands some time after the read is accepted.

Sync port and wake
------------------

At the top they are named ``cluster<k>_sync_req_*``, ``cluster<k>_sync_rsp_*``
and ``cluster<k>_wake``, and at the slice ``cluster_sync_req_*``,
``cluster_sync_rsp_*`` and ``cluster_wake``.

.. list-table:: Sync request (cluster to slice)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``_valid``
     - in
     - 1
     - Request present.
   * - ``_ready``
     - out
     - 1
     - Slice accepts the request in this cycle.
   * - ``_op``
     - in
     - 4
     - Operation, see the table below.
   * - ``_addr``
     - in
     - 40
     - Byte address of the sync word. Bits [2:0] are ignored.
   * - ``_data``
     - in
     - 64
     - Operand. For a wait, the value that the core last read.
   * - ``_cmp``
     - in
     - 64
     - Compare value of a compare-and-swap.
   * - ``_acq``
     - in
     - 1
     - Acquire: when the response is delivered, the cluster's shared lines are
       invalidated.
   * - ``_rel``
     - in
     - 1
     - Release: the request leaves the slice only after every earlier store of
       the cluster is acknowledged by the NoC. The slice sends a cluster's sync
       requests to the crossbar in the order in which it accepts them, so
       requests behind a release wait with it.
   * - ``_core``
     - in
     - 3
     - Requesting core.
   * - ``_tag``
     - in
     - 2
     - Request tag. A core has at most four sync requests open.

.. list-table:: Sync response (slice to cluster)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``_valid``
     - out
     - 1
     - Response present. The cluster always accepts it.
   * - ``_data``
     - out
     - 64
     - The line's value before the operation (0 for ``no_room``).
   * - ``_status``
     - out
     - 2
     - 0 ``ok``, 1 ``registered`` (wait only), 2 ``no_room``, 3 ``bad_op``.
   * - ``_core``
     - out
     - 3
     - Core of the request.
   * - ``_tag``
     - out
     - 2
     - Tag of the request.

``cluster_wake`` (8 bits, out) carries a one-cycle pulse on bit c when core c
is woken.

.. list-table:: Sync operations
   :header-rows: 1

   * - ``_op``
     - Name
     - New value
   * - 0
     - ``load``
     - unchanged
   * - 1
     - ``store``
     - ``data``
   * - 2
     - ``add``
     - value + ``data`` (modulo 2^64)
   * - 3
     - ``and``
     - value AND ``data``
   * - 4
     - ``or``
     - value OR ``data``
   * - 5
     - ``xor``
     - value XOR ``data``
   * - 6
     - ``swap``
     - ``data``
   * - 7
     - ``cas``
     - ``data`` if value equals ``cmp``, else unchanged
   * - 8
     - ``smin``
     - signed minimum of value and ``data``
   * - 9
     - ``smax``
     - signed maximum of value and ``data``
   * - 10
     - ``umin``
     - unsigned minimum of value and ``data``
   * - 11
     - ``umax``
     - unsigned maximum of value and ``data``
   * - 12
     - ``wait``
     - unchanged
   * - 13
     - ``free``
     - the line is removed
   * - 14, 15
     - reserved
     - unchanged, status ``bad_op``, no allocation

Every operation returns the value before it. The home slice of a sync word is
its word address (byte address bits [39:3]) modulo 6. In the home, the set is
address bits [10:4] and the tag is bits [39:11]. Bit 3 is fixed by the home's
number, so every home uses all 128 sets. An operation other than ``free`` and
the reserved codes on an absent word allocates a free way of its set with value
0 and no waiters, and then executes. When both ways are taken it completes with
``no_room`` and changes nothing. ``free`` of an absent word completes ``ok``
with data 0 and changes nothing. A reserved code returns the line's value when
the line is present and 0 otherwise.

A ``wait`` whose ``data`` differs from the line's value completes ``ok`` at
once. Otherwise the core's bit (8 times the requesting slice plus ``_core``) is
set in the line's waiter bitmap and the wait completes ``registered``. An
operation whose new value differs from the old one, and every ``free`` of a
present line, sends the line's waiter bitmap to the wake fan-out when it is not
empty, and clears it. A store of the value already held wakes nobody. The slice
delivers a core's wake pulse only after every wait response of that core that
was open when the wake arrived has been delivered, so a core always sees its
``registered`` response before the wake that ends it. Wakes of one core that
are held together can be delivered as one pulse.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Four-phase request, on ``reg_clk``.
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read. Stable while ``reg_req`` is 1.
   * - ``reg_addr``
     - in
     - 12
     - Bits [11:8] select the target (0 to 5 slice k, 8 the top), bits [7:2]
       the register, bits [1:0] are ignored. Stable while ``reg_req`` is 1.
   * - ``reg_wdata``
     - in
     - 32
     - Write data. Stable while ``reg_req`` is 1.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is 1 (0 after a write).
   * - ``reg_error``
     - out
     - 1
     - Access failed, valid while ``reg_ack`` is 1.
   * - ``reg_ack``
     - out
     - 1
     - Four-phase acknowledge, driven from ``reg_clk`` flip-flops.

The host raises ``reg_req`` with the other inputs stable, waits for
``reg_ack``, lowers ``reg_req``, and waits for ``reg_ack`` to fall before the
next access. Inputs and outputs are timed against ``reg_clk`` with a 4 ns
budget. An access to an unmapped target or register returns 0 with
``reg_error`` set, and a write to it changes nothing. An access to a slice
while ``arr_iso`` is 1 or the array reset is active, both as seen through
synchronizers in the ``clk`` domain, returns 0 with ``reg_error`` set and
writes nothing. An access that is already open in a slice when either starts
also ends that way, so the port never hangs. A write forwarded to the slice
just as ``arr_iso`` rises can still take effect (see Isolation window).

.. list-table:: Top registers (target 8)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x00
     - ``CCU_ID``
     - read
     - 0x0CC0_0006: the block code and six slices
   * - 0x04
     - ``ARRAY_STATUS``
     - read
     - [0] ``arr_iso``, [1] array reset active, both synchronized to ``clk``
   * - 0x08
     - ``SCRATCH``
     - read, write
     - [31:0] free for software, reset to 0 by ``rst_n``

.. list-table:: Slice registers (target k)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x00
     - ``SLICE_ID``
     - read
     - [7:0] ``WTB_DEPTH``, [15:8] fill trackers (8), [31:16] 0x0CC5
   * - 0x04
     - ``MBIST_CTRL``
     - read, write
     - [0] write 1 to start, reads 1 while the test runs
   * - 0x08
     - ``MBIST_STATUS``
     - read
     - [12:0] fail flag of each macro, [16] done, 0 from reset and while a
       test runs, 1 once a test has ended. Macro order: banks 0 to 7, tag
       copies 0 and 1, home tags, home values, waiters.

Writes to read-only registers are ignored and end without ``reg_error``. In a
slice, offsets above 0x08 are unmapped.

The memory test keeps the slice busy for 2,573 cycles, in which ``MBIST_CTRL``
reads 1 and the cluster port readies are 0. The slice takes no crossbar request
in that time. In the first 8 cycles the cache accesses already in the pipelines
reach their macros, and the home pipeline finishes the operations in it. The
sequencer then takes the macros and clears the home table (line valid bits and
write-back state), runs 2,560 March C- operations and takes 5 cycles to drain
and compare. A crossbar request that the home has taken when the test starts
runs wholly before the test, or wholly after it on the emptied table. When the
test ends, every cache line and every home line is invalid. A start written
while the test runs is ignored. Start the test only while the cluster is idle.

Fronthaul pass-through
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fronthaul_in_valid``
     - in
     - 1
     - Beat present.
   * - ``fronthaul_in_last``
     - in
     - 1
     - Last beat of a transfer.
   * - ``fronthaul_in_data``
     - in
     - 512
     - Beat data.
   * - ``fronthaul_out_valid``
     - out
     - 1
     - ``fronthaul_in_valid`` two cycles later.
   * - ``fronthaul_out_last``
     - out
     - 1
     - ``fronthaul_in_last`` two cycles later, defined only while
       ``fronthaul_out_valid`` is 1.
   * - ``fronthaul_out_data``
     - out
     - 512
     - Data of the beat two cycles earlier. Holds the last valid beat while
       ``fronthaul_out_valid`` is 0.

The bus has no back pressure. It keeps working while the array is parked.
``rst_n`` clears both valid stages.

Slice-only ports
----------------

These ports join each slice to the top and have no top-level port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``xbar_req_out_valid``, ``_ready``
     - out, in
     - 1, 1
     - Sync request toward its home. The crossbar drives ``_ready`` from a
       register, with a second entry for the request that arrives as it
       falls.
   * - ``xbar_req_out_dest``
     - out
     - 3
     - Home slice.
   * - ``xbar_req_out_op``, ``_word``, ``_data``, ``_cmp``, ``_core``, ``_tag``
     - out
     - 4, 37, 64, 64, 3, 2
     - Operation, word address, operands, core and tag.
   * - ``xbar_req_in_valid``, ``_ready``
     - in, out
     - 1, 1
     - Sync request arriving at this home. ``_ready`` is 1 only while the
       home's response queue has room for every operation in flight.
   * - ``xbar_req_in_src``
     - in
     - 3
     - Requesting slice, added by the crossbar.
   * - ``xbar_req_in_op``, ``_word``, ``_data``, ``_cmp``, ``_core``, ``_tag``
     - in
     - 4, 37, 64, 64, 3, 2
     - As ``xbar_req_out_*``.
   * - ``xbar_rsp_out_valid``, ``_ready``
     - out, in
     - 1, 1
     - Response from this home. The crossbar drives ``_ready`` from a
       register, with a second entry for the response that arrives as it
       falls.
   * - ``xbar_rsp_out_dest``
     - out
     - 3
     - Requesting slice.
   * - ``xbar_rsp_out_data``, ``_status``, ``_core``, ``_tag``
     - out
     - 64, 2, 3, 2
     - As the sync response.
   * - ``xbar_rsp_in_valid``
     - in
     - 1
     - Response for this slice's cluster. Always accepted.
   * - ``xbar_rsp_in_data``, ``_status``, ``_core``, ``_tag``
     - in
     - 64, 2, 3, 2
     - As the sync response.
   * - ``wake_out``
     - out
     - 48
     - One-cycle pulse of a waiter bitmap, bit 8s + c for core c of slice s.
   * - ``wake_in``
     - in
     - 8
     - This cluster's eight bits of the OR of all homes' ``wake_out``.
   * - ``cfg_req_valid``, ``cfg_req_write``
     - in
     - 1, 1
     - Register access from ``ccu_regs``.
   * - ``cfg_req_addr``, ``cfg_req_wdata``
     - in
     - 6, 32
     - Register number (``reg_addr`` [7:2]) and write data.
   * - ``cfg_rsp_valid``, ``cfg_rsp_rdata``
     - out
     - 1, 32
     - Reply, one cycle after the request, 0 for an unmapped register.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - The slice's eight chains.

Isolation window
~~~~~~~~~~~~~~~~

While ``arr_iso`` is 1, every slice output above reaches the top as 0. The
clamps take ``arr_iso`` from the pin, but the top's clocked logic reads it
through two-flop synchronizers in ``clk``, and the first stage of each can
resolve either way when ``arr_iso`` rises close to an edge. The top therefore
holds every valid and ready that it drives into the slices at 0 from the third
``clk`` edge after ``arr_iso`` rises at the latest. Counting the first edge
after the rise as edge 1, a slice can still sample a 1 at edges 1 to 3 and
never from edge 4 on. The signals are:

* ``cfg_req_valid``
* ``xbar_req_in_valid`` and ``xbar_rsp_in_valid``
* ``xbar_req_out_ready`` and ``xbar_rsp_out_ready``

A slice write that the register port forwards in the window can take effect
before the array reset clears it, and that access ends with ``reg_error``.

The clamps close bit by bit, so a slice reply that meets the rise of
``arr_iso`` can arrive with ``cfg_rsp_valid`` at 1 and some data bits already
at 0. The register port uses a reply only when the synchronized ``arr_iso``
shows that it was 0 at the edge that captured the reply, which means that the
first synchronizer stage still read 0 at the next edge. Otherwise the access
ends with data 0 and ``reg_error``.

The register port, the fronthaul bus and the top's registers keep working
throughout.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two cache ports want one bank in one cycle
     - A request accepted at the last edge goes ahead of a waiting one, and
       otherwise the older request goes first, port 0 for requests accepted
       in one cycle. The other waits in its port's window and is looked up in a
       cycle in which its port holds ``_ready`` at 0, two cycles later at the
       earliest. Requests that its port accepts meanwhile keep their latency.
   * - A request that has to wait, with load hits accepted behind it on its
       port
     - The request waits in the port's window of four, and the hits go past
       it and return within seven cycles. A hit takes the bytes of older
       stores of its word that still wait, on either port. Once the window
       is full, the port's ``_ready`` stays at 0 until the waiting request
       goes.
   * - Loads and stores of one cluster to one word, on either port
     - A load returns the value of the last store of its cluster to that word
       accepted before it, with port 0 ahead of port 1 in one cycle. Data
       that other clusters wrote is seen after an acquire that follows their
       release.
   * - Load and store to one line on the two ports in one cycle
     - Port 0 is ordered first. Hit or miss is decided for both from the line
       state as it stands in that cycle.
   * - Two loads miss on one line, on one or two ports
     - The first allocates a tracker. The second is replayed until that
       tracker closes, and then hits, or allocates anew if the line is
       invalid.
   * - Both ports miss in one set in one cycle
     - Port 0 allocates first. Port 1 is replayed and allocates in a later
       cycle. Only one allocation per set is in flight.
   * - A store to a line whose fill is open
     - The tracker becomes stale. The waiting load still gets the word from
       the fill, and the line stays invalid.
   * - A fill's last word lands in the cycle of a store to its line
     - The line stays invalid.
   * - A fill's last word lands in the cycle of an acquire, line shared
     - The line stays invalid.
   * - A miss to a line with a buffered or unacknowledged write
     - Replayed until that write is acknowledged.
   * - A fill response due on a port that returns a hit every cycle
     - The port's ``_ready`` drops for one cycle, and the fill response takes
       the slot that the missing acceptance frees. Hits accepted before the
       drop keep their latency.
   * - A release and stores of its cluster in one cycle
     - Stores accepted in the same cycle as the release are ordered before
       it.
   * - A release while other cores keep storing
     - The release waits only for stores accepted up to its own acceptance.
   * - Two atomics on one sync line in consecutive cycles
     - They execute in crossbar order, each on the result of the other.
       Between sources the crossbar's round robin decides, so the order is
       free.
   * - Two allocations in one home set in consecutive cycles
     - They take different ways. With one free way, the second gets
       ``no_room``.
   * - Two waits on one line in consecutive cycles
     - Both cores are registered.
   * - A wait and a store of a new value on one line
     - In home order. Wait first: the waiter is registered and woken. Store
       first: the wait completes ``ok`` at once.
   * - Two homes wake one core in one cycle
     - One pulse on ``cluster_wake``.
   * - Six homes answer one cluster at once
     - The crossbar delivers one response a cycle. None is lost.
   * - Register access to a slice while the array is isolated or in reset
     - Returns 0 with ``reg_error``. Writes are dropped, except one forwarded
       in the isolation window.
