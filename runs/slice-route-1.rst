slice-route-1: clock tree and global route of the slice
=======================================================

The slice of slice-place-2 was taken through the clock tree, post-tree
repair and global routing (``make slice-grt THREADS=8``, commits 123af1b to
70a35cf).

Clock tree
----------

The tree builder splits ``clk`` into a tree for the 122 clock gates, which it
treats as macro sinks, and one for the registers, and balances the two with
36 delay buffers. With the SRAM clock pins taken off first and hung back on
the register tree through a BUFx12 each, the tree came to 2,493 cells.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Register latency, min to max
     - 304.5 to 473.9 ps
     - about 180 to 290 ps
   * - Latest sinks
     - ``u_tag0.rdata`` flops
     - ``u_tag1.rdata`` flops
   * - Clock gates
     - about 190 ps, ahead of their flops
     -

The first attempt fed each SRAM buffer from the net above its nearest leaf
buffer. An SRAM clock pin loads 25 fF, so the banks arrived 60 to 80 ps after
their flops at FF (``u_bank4`` at 279 ps against about 205), which costs
hold buffers on every SRAM input. Feeding them one level higher brought the
SRAMs ahead of their flops. The clock gates arrive about 200 ps before the
registers they gate, so the worst setup paths after the tree were gating
checks (``u_wtb.g_entry[3].u_data_gate`` ENA at -191.1 ps), and repair
closed them.

Post-tree repair
----------------

.. code-block:: text

   [INFO RSZ-0046] Found 9684 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13557 hold buffers.

.. list-table::
   :header-rows: 1

   * - Item
     - 3_place (ideal clocks)
     - 4_1_cts
     - 4_cts
   * - Setup WNS, TNS at SS
     - -5.3, -32 ps
     - -200.9, -22,208 ps
     - -16.5, -986 ps
   * - Hold worst, TNS at SS and FF
     - -9.8 ps
     - -97.5, -63,482 ps
     - -31.6, -975 ps
   * - Standard cells
     - 69,443
     - 71,936
     - 85,618
   * - Utilization
     - 54.0%
     -
     - 57.7%

Most hold endpoints are scan inputs (SI). A chain links neighbours by
location, so its SI paths cross between gated and ungated branches, and
the spread of about 100 ps at FF between branches makes nearly every link a
hold path. The setup misses left are the tag macros' write data
(``u_tag0.u_macro/wd_in``, -15.9 ps), whose SRAM clock now arrives early, and
``noc_rd_req_line`` (-16.5 ps).

Global route
------------

At the placement's layer derate of 0.25, global routing ran 30 and then 17
more congestion iterations over 45 minutes without clearing its overflow,
and was stopped. A diagnostic run of five iterations gave 1,357 of overflow
at 0.25 and 259 at 0.10. Every overflow marker lies in x 80 to 120 um and
y 140 to 160 um, in the 13 um channel between the two tag macros, whose pin
edges face each other with about 520 pins each in 46.8 um. The nets named
are the tags' read data into their wrappers.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1177410        519738           44.14%             0 /  3 / 114
   M5              939128        185321           19.73%             0 /  2 / 138
   Total          4761680       1428646           30.00%             2 /  6 / 259

At 0.10, with 30 iterations, the overflow cleared (0 on every layer, 7
minutes). The routed wires then showed setup at -576.6 ps (TNS -144 ns),
from long detours and slow clock branches in the same channel, and repair on
the routed wires brought it to -60.7 ps. Hold repair at that stage reran pin
access after each pass and had not finished one pass over 1,833 endpoints
in 30 minutes, so it was stopped and moved to an ECO stage after detailed
routing.

Floorplan change
----------------

The tag channel was widened from 13 um to 32.4 um and the placement density
lowered from 0.62 to 0.55, because at 0.62 the placer had packed the north
half and left the south sparse (``runs/pictures/ccu_slice_cts.png``). The
same diagnostic global route, five iterations at 0.10 on the clock-tree
database, then left no overflow.

.. list-table::
   :header-rows: 1

   * - Item
     - 13 um channel, density 0.62
     - 32.4 um channel, density 0.55
   * - Overflow after five iterations
     - 304 (M3 93, M5 204)
     - 0
   * - Wire length
     - 939.7 mm
     - 924.7 mm
   * - Placed setup WNS, TNS at SS
     - -5.3, -32 ps
     - -7.9, -39 ps
   * - Placed utilization
     - 54.0%
     - 53.8%

The routed slice continues on the new floorplan (commit
fd0d32c), from its clock-tree database. The old databases were not routed.
