top-floorplan-1: first floorplan of the top
===========================================

The top RTL was synthesized with the slice as a black box, and floorplanned by
``make top-synth top-floorplan`` on a stand-in slice abstract of 172.8 um,
because the slice abstract is not written yet.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells
     - 18,887 standard cells (estimate 15,000), 4,372 flops, 2,058 clamps
   * - SLVT share at synthesis
     - 31%, above the 25% limit
   * - Die
     - 548.64 x 414.72 um
   * - Channels
     - 10.8 um
   * - Spine
     - 60.48 um high, fronthaul regions of 21.6 x 60.48 um at each end
   * - Bumps
     - 77 on a 50 um grid: VDD 11, VDD_ARR 30, VSS 36

``signoff run signoff/ccu.toml --early build/ccu/1_synth.v`` passed lock, sdc,
constrained and exceptions. Paths through the slices were not judged, because
the slice has no Liberty yet.

The slice has since grown to 198.72 um, so the die follows it at the next run
(about 627 x 467 um). The spine's busiest cut needs about 2,100 horizontal
wires against about 2,200 tracks on M4 and M6, and the top's VDD is fed from a
single row of 11 bumps. Both are the first things to watch when the top is
placed.
