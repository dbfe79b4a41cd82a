scan-sim-top-1: a scan flush through every chain of the routed top
==================================================================

``make scan-sim-top`` ran on the final netlists of top-route-5 and
slice-route-4, from commit cbd66f0, in Icarus at one thread. The first
attempt stopped in elaboration, because the routed top's netlist holds
1.36 million fill cells, and the slice's 0.51 million, for which the kit
has no models. The scan flush script now drops fill and tap cells from its
copies of the netlists (commit cbd66f0), since they have no pins.

The chains were traced through the netlists with ``scan_en``,
``test_mode`` at 1 and ``arr_iso`` at 0: 53 chains and 92,372 flops, the
top's four ``clk`` chains of 1,606 and 1,607 flops and its ``reg_clk``
chain of 79, and eight chains of 1,788 or 1,789 flops in each slice. A
pattern of 1,792 bits and its inverse was shifted through all of them.

.. code-block:: text

   scan_flush_tb: 53 chains, longest 1789, pattern of 1792 bits and its inverse
   scan_flush_tb: chain 4, 79 flops, inverting, 3584 bits compared, 0 differ
   scan_flush_tb: chain 52, 1789 flops, inverting, 3584 bits compared, 0 differ
   scan_flush_tb: clean
   scan-sim-top: 7815 s
   PASS scan-sim-top

Every chain compared all 3,584 bits without a difference. The run took
2 hours 10 minutes. The netlists are those of top-route-5, not of the newer
top runs, which have no final netlist yet. The fakeram macros were taken as
opaque, as no chain passes through them.
