top-route-6: the top on an M3 clock estimate, with a synchronizer per slice
===========================================================================

The top was rebuilt from synthesis with ``make top-final`` at 4 threads into
a build folder of its own, on the routed slice views of slice-route-4. Its
RTL and flow are those of commits 374f0aa to b156ad2, with the trim of
commit 3981a7c from the tree on (the first tree, built with the older trim,
was stopped after its repair). Against top-route-5 it has:

- a synchronizer of ``arr_iso`` for each slice's crossbar ports
  (``g_iso_sync[k]``), since the worst path of top-signoff-1 ran from the one
  status synchronizer at the west end into u_slice3 (-373.1 ps);
- clock wires estimated with M3's resistance and capacitance, in place of
  M5's. On top-route-5's final database the extracted spine registers came
  152.7 ps (SS) after the M5 estimate and 32.8 ps after an M3 one;
- a per-corner target for the slice offset (35 ps at SS, 15 ps at FF), the
  drift of the slices against the spine's mean that the extracted wires
  showed;
- a tree by location for ``test_mode`` (2.2 ns slew at the reset
  synchronizers before), repair of slew and capacitance with 30% and 20%
  margin, and three feed points along each strap under a bump.

Synthesis gave 29,707 cells (29,926 before).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, TNS at SS
     - Hold at SS
     - Hold at FF
   * - 4_1 clock tree, first trim
     - 435 s
     -
     -
     -
   * - 4_2 repair, first trim (7,707 hold cells)
     - 1,645 s
     - -95.3, -15,297 ps
     - -71.3 ps
     - -88.9 ps
   * - 4_1 clock tree
     - 409 s
     -
     -
     -
   * - 4_2 repair (7,819 hold cells)
     - 1,858 s
     - -89.0, -23,568 ps
     - -77.7 ps
     - -140.7 ps
   * - 5_1 global route, on its wires
     -
     - -235.0, -150,672 ps
     - -78.9 ps
     - -83.6 ps
   * - 5_1 after repair (2,013 cells)
     - 3,992 s in all
     - -92.4, -15,099 ps
     - -64.7 ps
     - -60.7 ps

Global route had no overflow. At the same stage top-route-5 read -250.3 ps
of setup, so the per-slice synchronizers and the tree on the M3 estimate
took 158 ps off the worst path there; what is left leads from the slices'
late ``xbar_req_in_ready`` through the clamps into the 174-bit load select
of each home's output register. The repair kept 52,863 cells, 4.4% SLVT.
Detailed route started at 4 threads beside the slice's detailed route and
the next top run, and was still in its second pass (42,559 violations
after the first) when the session ended, so no routed database, GDS or
extracted figure exists for this run.

Clock tree
----------

The free registers (those behind no clock gate) hang on a chain of delay
buffers that the tree builder adds to match the gated branches, and the
stage removes stages from its head while the free registers lead. With a
fixed 20 ps bound, the last of four 90 ps stages turned a 25.5 ps lead into
a 42.6 ps lag at SS. The trim now stops when the lead is under half the
last stage (commit 3981a7c), and the second tree kept a 25.5 ps lead.

Hold repair still added 7,819 cells, against 2,913 in top-route-5. On the
built tree (M3 estimate) the free registers sit 30 to 95 ps after the gated
mean at SS but 60 to 120 ps after it at FF, because their branch is mostly
wire and the gated branches mostly cells, so one trim cannot balance both
corners. The worst hold paths at FF are scan links from gated flops into
free ones (``payload_q`` into ``u_wake_fanout.wake_in`` SI, -140.7 ps) and
the fronthaul inputs into the free ``stage1_last`` and ``stage1_valid``.
At SS the worst are the NoC inputs into the slices, which no top cell may
buffer: the port budgets count from the spine registers' early arrival and
the slice pins' late one, and with about 1 ns of insertion at SS on the M3
estimate the 5% derates take about 100 ps (finding L5).

What this leaves
----------------

- The top's insertion of about 1 ns at SS is what the derates act on. A
  shallower tree, with the trunk and the slice delay stages on fewer and
  stronger buffers, cuts that directly.
- The free registers need a branch that scales between corners like the
  gated ones, for example a clock gate held open, which ``signoff`` times
  (the flow's OpenSTA leaves such registers untimed).
- The top's scan chains are now ordered by clock net within each half band
  (commit 4597942). A second build from that commit (top-route-7) cut the
  scan links between clock nets from 3,252 to 201 and its hold cells after
  the tree from 7,819 to 5,408, but hold after the repair read -127.7 ps at
  SS and -102.5 ps at FF, led by the NoC inputs into the slices and the
  fronthaul inputs into the free registers. Its global route was paused to
  give this run's router the cores, and it ended with the session.
