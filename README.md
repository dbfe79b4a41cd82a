# Leuser-CCU

Leuser-CCU is the cluster cache and synchronization unit of a 96-core 5G
baseband DSP. One block serves six clusters of eight cores. Each cluster has
its own slice (`ccu_slice`): a 16 KB, 4-way write-through data cache with two
ports, eight fill trackers and a write-through buffer, and the home table of a
sixth of the synchronization lines with its 64-bit atomic unit and waiter
bitmaps. Coherence is by self-invalidation. The top (`ccu`) holds the 6x6 sync
crossbar, the wake fan-out, the register port, the isolation clamps and the
two stages of the 512-bit fronthaul pass-through bus. The block is built in
ASAP7 at 983.04 MHz as six copies of the hardened slice and a top, with 78
SRAMs. The slices sit on the switched supply VDD_ARR and the top on VDD.

<img src="runs/pictures/ccu_slice_placed.png" width="360" alt="Placed slice: eight data banks in two columns, tag macros north, home macros south">

The placed slice (run slice-place-1): data banks in two columns along the west
and east edges, tag copies in the north half near the cluster ports, home tag,
value and waiter macros in the south half near the crossbar pins.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol models
and the flow through placement of the slice are in place. The clock trees,
routing, GDS, the hand-off views and a full `signoff` run of either level are
not done yet. RTL freeze has not been declared.

Figures below come from commits 40e443e to 6c0dd87 and the runs named, recorded in
[runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | slice placed: WNS -41.7 ps, TNS -17,721 ps at SS, ideal clocks | slice-place-1 |
| Hold at SS and FF | 0 ps slack | -7.0 ps with ideal clocks, before the tree | slice-place-1 |
| Hits per cycle per slice | at least 2.0 | 2.000 | bench-1 |
| Atomics per cycle per home | at least 1.0 | 1.000 | bench-1 |
| Hit latency | at most 7 cycles | 7 | bench-1 |
| Slice size | about 25,000 cells (estimate) | 64,571 at synthesis, 68,953 placed | slice-place-1 |
| Top size | about 15,000 cells (estimate) | 18,887 at synthesis | top-floorplan-1 |
| Slice outline | near-square, 53% | 198.72 x 198.72 um, 53.7% | slice-place-1 |
| SLVT share | at most 25% per level | slice 12.8% placed, top 31% at synthesis | slice-place-1, top-floorplan-1 |
| Top outline, channels | three slices north, three south, channels at most 12 um | 10.8 um channels, on a 172.8 um stand-in slice | top-floorplan-1 |
| Static IR | 3% at 1.25 times peak (0.3% slice, 2.1% top) | not run | |
| Rail-off simulation | no unknown at a top flop or always-on output | not run | |
| Mutants | 85% of 30, 70% of 20 in control | 53% (16 of 30), control passed | mutants-1 |
| Sign-off | SIGNOFF PASS at both levels, every mode | lock, design, bench and coverage pass on RTL; `--early` passes on the placed slice and the top netlist; the rest not run | bench-1, slice-place-1 |

## Open items

- The slice is 2.6 times its cell estimate and 15% larger in side than the plan.
  The fill capture path from `noc_rd_rsp_*` into the trackers is the worst
  path and needs an RTL stage.
- The top's SLVT share at synthesis is 31%, above 25%.
- The top is floorplanned on a stand-in slice abstract. The real abstract,
  Liberty views and the slice's clock insertion offset are not written yet.
- The `scan_shift` constraint check of the flow accepts endpoints behind
  clock gates whose test enable is `scan_en`, because OpenSTA passes no clock
  through an ICG with SE held at 1. `signoff` times those paths itself.
- The UPF (`flow/ccu/ccu.upf`) has not been read by any tool here.
- CI takes about 40 minutes on a clean checkout (mutants 18 minutes, the
  slice through detailed placement about 30 minutes, side by side), not the
  20 minutes aimed at.
- Mutants: the first draw caught 16 of 30 (53%) against 85%. The row
  `ccu:mutants` in `signoff/pending` holds it until better tests catch the
  survivors.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | `signoff` lock, design, bench, coverage and mutants on the RTL; the slice through global placement with the floorplan and scan check; `signoff --early` on both levels |
| `make slice-place` | slice synthesis through detailed placement in `build/ccu_slice` |
| `make slice-check` | floorplan and scan targets on the placed slice |
| `make top-synth top-floorplan` | top synthesis and floorplan in `build/ccu` |
| `make model` | the Murphi protocol models (outside CI) |

`build/` is made by the flow. Every result rebuilds from the committed files.

## Tools

The flow needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog and KLayout's
Python module (`$PYTHON_EXE`). `make model` needs Debian's `rumur`
(`apt-get install rumur`).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, reset lengths and
  the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models and
  their results
- [flow/ccu_slice/README.rst](flow/ccu_slice/README.rst): the slice flow
