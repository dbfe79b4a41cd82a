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

<img src="runs/pictures/ccu_slice_route.png" width="360" alt="Routed slice: routing layers over eight data banks in two columns, tag macros north, home macros south">

The routed slice (run slice-route-3): data banks in two columns along the
west and east edges, tag copies in the north half across a 32.4 um channel
near the cluster ports, home tag, value and waiter macros in the south half
near the crossbar pins.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol
models, the own simulations and scripts, and the slice flow to GDS and
views are in place. The routed slice has had one full `signoff` run
(slice-signoff-1): DRC and LVS of its GDS are clean, as are routing, grid,
macros, placement, constraints and exceptions. It misses setup by 72.2 ps
at the NoC read address outputs and hold by 24.5 ps at scan inputs, 796
pins exceed the slew limit, 63 clock pins exceed the 60 ps clock slew at
TT, and every netlist check failed because the scan enable buffers shared
their nets' names. A routed ECO stage (`make slice-eco`) renames those
buffers, and can also buffer the nets over the limits and repair setup and
hold. Its first repair (slice-eco-1) added 1,764 cells, and the router then
stalled at 5,208 violations, so the repair is switched off and the final
database keeps the clean routing with the buffers renamed. On it
(slice-signoff-2) 16 checks pass, the netlist checks, gate simulation of
the final netlist and power among them. Setup (-78.7 ps), hold (-24.5 ps),
slew, clock slew, the structure listing and the VSS drop (1.30% against
0.3%) stay open. The slice is tested with all
twelve bench runs, with 100% line coverage and 27
of 30 mutants (mutants-3).

The top is placed and its tree built on the routed slice's views
(top-route-1). Every slice clock pin arrives within 5 ps of the offset that
review finding R11 asks at SS and FF. Post-tree repair leaves -324.4 ps
setup at SS, on paths from the slices' crossbar ready through the clamps to
the crossbar's clock gate enables, and -54.0 ps hold at FF with 2,058 hold
buffers. Its global route did not finish, so the top has no routed
database, GDS or `signoff` run.

**RTL freeze** is declared at commit dca75d9, after the crossbar ready
change (run crossbar-1). From here on, an RTL change needs a reason from a
report, a review or a failing test, and its commit states it.

Figures below come from commits bc434ac to 9e82580 and the runs named,
recorded in [runs/](runs/README.rst). Every miss stands in
[signoff/pending](signoff/pending) with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | slice routed, `signoff` at SS: -72.2 ps at the NoC read address outputs (49 endpoints), -161.2 ps on the scan enable path before functional mode held it at 0 | slice-signoff-1 |
| Hold at SS and FF | 0 ps slack | slice routed, `signoff`: -24.5 ps at FF, 278 endpoints, scan inputs | slice-signoff-1 |
| Top timing | 0 ps slack | -324.4 ps setup at SS, -54.0 ps hold at FF after post-tree repair, on the routed slice views | top-route-1 |
| Hits per cycle per slice | at least 2.0 | 2.000 | bench-1, crossbar-1 |
| Atomics per cycle per home | at least 1.0 | 1.000, also on eight rotating buffered lines | bench-1, mutants-2 |
| Hit latency | at most 7 cycles | 7 | bench-1 |
| Slice size | about 25,000 cells (estimate) | 65,124 at synthesis, 86,476 after the tree | slice-place-2, slice-route-2 |
| Top size | about 15,000 cells (estimate) | 20,935 at synthesis, 34,982 after post-tree repair | top-route-1 |
| Slice outline | near-square, 53% | 198.72 x 198.72 um core, 53.8% placed, 57.8% after the tree | slice-route-2 |
| SLVT share | at most 25% per level | slice 9.5% after the tree, top 4.8% after post-tree repair | slice-route-2, top-route-1 |
| Top outline, channels | three slices north, three south, channels at most 12 um | 630.72 x 466.56 um core, 10.8 um channels | top-route-1 |
| Slice clock offset (R11) | slice pins early by the slice insertion | within 5 ps at SS and FF | top-route-1 |
| DRC and LVS | clean | slice clean | slice-signoff-1 |
| Early power at peak | sizes the grid | 46.9 mW a slice, 9.4 mW top at TT | early-power |
| Static IR | 3% at 1.25 times peak (0.3% slice, 2.1% top) | slice at peak: VDD within 0.3%, VSS 1.30% | slice-signoff-2 |
| Rail-off simulation | no unknown at a top flop or always-on output, clean restart | clean | own-checks-1 |
| Mutants | 85% of 30, 70% of 20 in control | top 87% (26 of 30), control 100%; slice 90% (27 of 30), control 90% | mutants-3 |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches at both levels | mutants-3 |
| Sign-off | SIGNOFF PASS at both levels, every mode | slice: 16 checks pass, setup, hold, slew, clocks, structure and VSS drop open; top: not run past `--early` | slice-signoff-2 |

## Open items

- The slice's routed repair is off. Its first run (slice-eco-1) met pins
  without access points beside the new cells (DRT-1231, one pin per router
  run) and stalled at 5,208 routing violations, shorts of the new cells and
  wires with routes and rails that the router keeps. The new cells need
  room when they are legalized, and hold, which took 1,631 of the 1,764 new
  cells, is better repaired before detailed routing.
- The NoC read address outputs (`noc_rd_req_line`) leave through the
  tracker select behind 460 ps of output delay and still miss by 40 ps
  after sizing. They need an output register, an RTL change that the
  routed report justifies.
- The slice's clock tree leaves long branches below the write-through
  buffer clock gates (102.9 ps clock slew at TT against 60 ps, port
  register skew 55.2 ps against 50.9 ps), which needs a new tree.
- The slice's clock tree clocks the 122 clock gates about 200 ps ahead of
  their flops, which cost 10,199 hold buffers and put the slice at 57.8%
  after the tree, above 53 +- 3%.
- The top's crossbar clock gate enables miss by 324 ps. The slice takes half
  the period on `xbar_req_in_ready`, the top's logic 673 ps, and the gate's
  clock arrives 284 ps before the spine's mean. The enable needs a register
  or the gated subtree a shallower clock.
- The top's global route has not finished, so there is no overflow figure,
  routed top, GDS, or `signoff` run in `func`, `func_arr_off` and
  `scan_shift`.
- Mutant survivors 1, 10, 25, 91 and 99 of the slice's draw, and 5, 8, 10
  and 15 of the top's, are judged unreachable from the ports by reasoning
  that no proof has checked. Slice survivor 10 leaves the home tag macro out
  of the memory test, a real gap that no bench with fault-free RAM models
  can see.
- The `scan_shift` constraint check of the flow accepts endpoints behind
  clock gates whose test enable is `scan_en`, because OpenSTA passes no clock
  through an ICG with SE held at 1. `signoff` times those paths itself.
- The UPF (`flow/ccu/ccu.upf`) has not been read by any tool here.
  OpenROAD's `read_upf` stops at `create_power_domain -include_scope` and
  has no commands for supply ports, supply nets or power states, and
  `signoff` does not judge UPF.
- Flat timing, IR margin, the top's scan flush and the comparison of early
  with routed power wait for the routed top.
- CI took 25 minutes on a clean checkout of 594ec60; the aim is 20.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | `signoff` lock, design, bench, coverage and mutants on the RTL; the slice through a legalized global placement with the floorplan and scan check and its failing case; `signoff --early` on the slice and the top netlist |
| `make slice-place` | slice synthesis through detailed placement in `build/ccu_slice` |
| `make slice-check` | floorplan and scan targets on the placed slice |
| `make slice-cts slice-grt slice-route slice-eco slice-final slice-views` | the slice's clock tree, global route, detailed route, routed ECO, fill, GDS and hand-off views |
| `make top-synth top-floorplan top-place top-cts top-route top-final` | the top's stages in `build/ccu` |
| `make rail-off-sim xcheck-sim scan-sim` | the own simulations (Icarus), each with a `-fail-test` target |
| `make targets flat-timing early-power ir-margin` | the own sign-off scripts, each with a `-fail-test` target |
| `make signoff` | builds every level to GDS, runs `signoff` on both and every own check, and lists the verdicts |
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
