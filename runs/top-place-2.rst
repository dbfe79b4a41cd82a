top-place-2: the crossbar's selects spread along the spine
==========================================================

The top was placed and globally routed with make in a build folder of its
own at 4 threads, from commit 72c1f42 on the early views of slice-route-12
(``views_4_cts``), the same RTL, flow inputs and views as top-route-22. The
synthesized netlist was taken from top-route-22's build, since its inputs
had not changed. No detailed route was run. Stage times: global placement
265 s, repair 55 s, detailed placement 204 s, tree 344 s, repair after the
tree 245 s, global route 655 s.

Cause
-----

The spine was measured in 20 um windows (cell area over window area, and
signal pins per um2 of window) on top-route-22's placement and global route.
Routing demand is read from the global route's stored guides, as a share of
each layer's tracks in the window, and is approximate. At global route the
block at x 320 to 400 um, y 240 to 280 um, where 853 of the 858 violations
of the tenth detailed-route pass lay, held 0.30 cell area and 7.7 pins per
um2 (0.35 and 10.3 at most), against 0.14 and 3.0 in the rest of the spine.
Its guides took 0.72 of the M2 tracks and 0.63 of M3, against 0.45 and 0.24
elsewhere. The global route itself reported no overflow, so the congestion
only showed in the detailed route.

The dense windows form one strip at y 240 to 260 um, from x 240 to 380 um,
the middle of the spine between the north and south slices. Most of its
cells carry no hierarchy name. They are the crossbar's one-hot AND-OR
selects, as the masters show. Of every instance of AO222x2, AO32x1, AO221x1,
AO22x1, OAI22x1, OA222x2, OR3x2 and AOI22x1 in the top, 83% to 99% sat in x
240 to 400 um, y 240 to 280 um (903 of 951 AO222x2, 693 of 698 AO32x1).
These cells bring 5 to 7 pins each, about 33 pins per um2 of cell area, so
the strip reached 10 pins per um2 of window at 0.30 cell area, where the
request flops at y 220 to 240 um reached 0.37 with 7 pins and had no
violation left after the tenth pass. The placer packed this group up to its
0.35 target.

In the detailed route's report after the tenth pass (858 violations), 399
lay on M2, 202 on M3 and 158 on M4 (92% on M2 to M4 with their vias), and
408 were end-of-line keep-outs, 218 shorts and 97 end-of-line spacing. After
the fifth pass, 1,725 of 1,997 lay in the same block. Note that the log of
that run shows two more passes than its record, with 547 and 306 violations,
before it was stopped during the fourteenth.

Fix
---

Three changes were made to the top flow:

- The placement target density is 0.22 in place of 0.35 (commit 721e218).
- The select masters above get two free sites on each side at
  legalization, where other cells get one. The global placer reads only
  its own padding arguments, so the padding cannot spread the group there
  (the movable area it reports did not change with the padding set).
- After global placement, a clamp more than 150 um from the slice pin that
  drives it is moved toward that pin until it is 150 um away (commit
  72c1f42). At the new density the placer had left 221 clamps beyond
  150 um, up to 397 um for slice 2's configuration reply, whose held nets
  repair cannot buffer. That reply missed setup by 216.9 ps at SS on the
  global route of the first run with the new density.

Results
-------

.. list-table:: Windows of 20 um at global route (mean, largest in brackets)
   :header-rows: 1

   * - Windows
     - Figure
     - top-route-22
     - top-place-2
   * - x 320 to 400 um, y 240 to 280 um
     - cell area
     - 0.30 (0.35)
     - 0.20 (0.29)
   * -
     - pins per um2
     - 7.7 (10.3)
     - 5.2 (8.9)
   * -
     - M2 and M3 guide share
     - 0.72 and 0.63 (0.89 and 0.88)
     - 0.51 and 0.38 (0.70 and 0.56)
   * - y 240 to 260 um, x 200 to 400 um
     - pins per um2
     - 7.6 (10.3)
     - 7.5 (9.4)
   * -
     - M2 and M3 guide share
     - 0.74 and 0.63 (0.91 and 0.88)
     - 0.67 and 0.46 (0.78 and 0.56)
   * - rest of the spine
     - cell area, pins per um2
     - 0.14, 3.0
     - 0.16, 3.4

.. list-table:: Timing in ps, setup at SS and hold at SS and FF
   :header-rows: 1

   * - Stage
     - top-route-22
     - top-place-2
   * - placement, ideal clocks
     - +16.2 (TNS 0), hold +26.2
     - +13.3 (TNS 0), hold +21.7
   * - after the tree and repair
     - -50.4 / -2,406.3, hold +23.1 / +3.4
     - -32.4 / -541.8, hold +6.1 / -2.1
   * - global route, after the refit and repair
     - -79.1 / -16,069.6, hold +28.8 / +10.1
     - -64.3 / -5,171.1, hold +13.9 / +10.0
   * - crossbar paths at global route (probe)
     - -1.7 setup, +10.1 hold
     - +10.1 setup, +10.0 hold

The worst setup paths at global route are still the NoC read-request ready
inputs into the slices (``noc3_rd_req_ready`` into ``u_slice3``). The
crossbar row comes from a probe that read each final database in a new
session with parasitics from the stored guides, so its figures differ from
the stage's own, and are comparable only with each other. At global route
the top holds 46,950 cells (6,746.5 um2, SLVT 0.4%) against 48,112 (7,037.4
um2), with no overflow. The use of M2 and M3 fell from 29.8% and 14.5% of
their resources to 24.9% and 11.8%, and that of M4 and M6 rose from 31.6%
and 23.3% to 34.5% and 28.3%. No clamp sits more than 152 um from its slice
pin (top-route-22: 179 um, four beyond 150 um).

The block that held the violations came down to about the density of the
rest of the spine, but the selects' strip only moved west, to x 200 to 360
um, at the same pin density. Its routing demand fell, most on M3.

What failed or was not checked
------------------------------

- A target of 0.26 diverged late and returned a snapshot at 0.240 overflow,
  over the 0.235 limit, so the stage stopped.
- A partial placement blockage over x 200 to 440 um of the spine (35% of
  the sites left) stopped the global placer with GPL-0307. The detailed
  placer treats such a blockage as a full one. In a trial on top-route-22's
  placement, one that left half the sites of the hot block made it move
  85,166 um of cells in all.
- With the last timing-driven weight update at 0.35 overflow in place of
  0.29, the placer converged at 0.22 without a divergence and spread the
  spine evenly. No window exceeded 0.24 cell area or 4.7 pins per um2 at
  placement, or 0.32 and 5.7 at global route, where the guide shares reached
  at most 0.74 (M2) and 0.51 (M3). The stage's worst setup at global route
  was again on the NoC ready inputs (-61.5 ps), with hold met, on 53,496
  cells (8,267.3 um2, SLVT 3.5%). Its crossbar paths missed setup at
  placement (-59.4 ps) and at global route (-20.7 ps in the probe above), so
  that change was not kept. With the clamp pull as well it placed the same
  way (-59.4 ps) and was stopped after the tree. The same update at a 0.26
  target diverged at 0.232 with the strip at 11.1 pins per um2, and that run
  was stopped after placement.
- No detailed route was run, so whether the remaining strip routes cleanly
  is not known. The FF hold after the tree (-2.1 ps) was repaired at global
  route.
