top-cts-1: the top's clock offset on the crossbar RTL
=====================================================

The top was synthesized from the RTL freeze (dca75d9) and taken through
placement and the clock tree stage on the stand-in slice views of
top-place-1, with ``make top-cts TOP_THREADS=4`` and the flow of commit
594ec60.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - a few minutes
     - 20,935 cells (18,887 before the skid registers)
   * - 3_2 global placement
     - 476 s
     -
   * - 3_3 repair
     - 672 s
     - setup -403 ps, TNS -33,307 ps at SS, -278 ps at FF
   * - 3_4 detailed placement
     - 3,258 s
     - setup -403.2 ps, TNS -76,255 ps at SS, ideal clocks; 26,778 cells,
       5.1% SLVT
   * - 4_1 clock tree
     - 437 s
     - failed, slice clock error -98 to -104 ps at SS

The crossbar ready path of top-place-1 (-613 ps) is gone. The worst paths
now end at the slices' ``noc_rd_rsp_beat`` pins, which are plain wires at
the top, and they are judged on the stand-in views: the stand-in asks
266 ps of setup there, and the slice pins carry -363 ps of latency before
the tree, which OpenSTA adds to the Liberty's own clock tree delay of
298.6 ps, so these paths are about 300 ps too pessimistic before the tree.

Clock structure
---------------

The stage takes the six slice clock pins off ``clk``, builds the stock tree
on the spine's registers and clock gates, moves it onto its own root net,
and lays a BUFx16f trunk from the clock port to the middle of the die on
fixed sites, with three branches of equal wire length to a BUFx12 tap
beside each slice pin. The register root is fed from a tap through an
offset chain of BUFx12 stages in LVT and SLVT, fitted at SS and FF at once,
so that the trunk and branch delay appear on both sides.

Before legalization the fit came within -2.2 ps at SS and -0.8 ps at FF.
After legalization the spine's tree alone arrives at 845 ps on average at
SS, later than the slice registers, so even the shortest chain leaves the
slices early:

::

   Slice    Corner   Pin ps  Insertion  Slice regs  Spine regs    Error
   u_slice2 ss        377.9      363.0       740.8       844.6   -103.7
   u_slice2 ff        261.4      222.7       484.1       540.7    -56.6

Diagnosis
---------

Detailed placement moved cells 18 um on average (104 um at most) and grew
the wire length by 39%, so the global placement of the spine is far from
legal, and the spine's tree follows. The cause was not found in this run.
Post-tree repair, routing, GDS and the top's sign-off run did not happen,
and the top has not been run on the real slice views, which do not exist
yet (slice-route-3). The query for top cells on cluster and NoC nets was
written but not run.
