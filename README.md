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
models, the own simulations and scripts, and the slice flow through clock
tree, global route and routing stages are in place. The slice is routed with no
router violation, filled and streamed to GDS, at -78.7 ps setup (TNS
-13.6 ns) at SS and -24.5 ps hold at FF on extracted wires (slice-route-3);
its views and `signoff` run had not finished. The top is placed on stand-in slice views with the
crossbar fix, and its clock tree stage fails by about 100 ps at SS on the
slice clock offset (top-cts-1). No full `signoff` run of either level
exists yet.

**RTL freeze** is declared at commit dca75d9, after the crossbar ready
change (run crossbar-1). From here on, an RTL change needs a reason from a
report, a review or a failing test, and its commit states it.

Figures below come from commits bc434ac to 23a2145 and the runs named,
recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | slice placed: WNS -7.9 ps, TNS -39 ps at SS, ideal clocks; after global route and repair -25.6 ps, TNS -224 ps; routed and extracted -78.7 ps, TNS -13,599 ps | slice-route-2, slice-route-3 |
| Hold at SS and FF | 0 ps slack | slice after the tree: -42.5 ps with 10,199 hold buffers; -29.4 ps on global-route wires; -24.5 ps routed and extracted, scan inputs | slice-route-2, slice-route-3 |
| Top timing | 0 ps slack | -613.4 ps at placement from the crossbar ready path; -403.2 ps after the crossbar fix, on stand-in slice views, from the slices' `noc_rd_rsp_beat` pins | top-place-1, top-cts-1 |
| Hits per cycle per slice | at least 2.0 | 2.000 | bench-1, crossbar-1 |
| Atomics per cycle per home | at least 1.0 | 1.000, also on eight rotating buffered lines | bench-1, mutants-2 |
| Hit latency | at most 7 cycles | 7 | bench-1 |
| Slice size | about 25,000 cells (estimate) | 65,124 at synthesis, 69,443 placed, 86,815 after global route | slice-place-2, slice-route-2 |
| Top size | about 15,000 cells (estimate) | 20,935 at synthesis, 26,778 placed | top-cts-1 |
| Slice outline | near-square, 53% | 198.72 x 198.72 um core, 53.8% placed, 57.9% after hold repair and global route | slice-route-2 |
| SLVT share | at most 25% per level | slice 9.5% after the tree, top 5.5% placed | slice-route-2, top-place-1 |
| Top outline, channels | three slices north, three south, channels at most 12 um | 639.36 x 475.2 um die, 10.8 um channels | top-place-1 |
| Early power at peak | sizes the grid | 46.9 mW a slice, 9.4 mW top at TT | early-power |
| Static IR | 3% at 1.25 times peak (0.3% slice, 2.1% top) | not run | |
| Rail-off simulation | no unknown at a top flop or always-on output, clean restart | clean | own-checks-1 |
| Mutants | 85% of 30, 70% of 20 in control | 87% (26 of 30), control 95% (19 of 20) | mutants-2 |
| Sign-off | SIGNOFF PASS at both levels, every mode | lock, design, bench, coverage and mutants pass on RTL; `--early` passes on the placed slice and the top netlist; the rest not run | mutants-2, slice-place-2 |

## Open items

- The top's crossbar ready path, which missed by 480 to 613 ps at
  placement, is registered at each source since run crossbar-1.
- The top's clock tree stage fails on review finding R11: after
  legalization the spine's own tree arrives at 845 ps at SS, so the slice
  clock pins come out 98 to 104 ps (SS) and 52 to 57 ps (FF) earlier than
  the slice insertion delay asks (top-cts-1). Detailed placement of the top
  moved cells 18 um on average, and its cause is not found yet.
- The slice's detailed routing took 5 h 15 min to reach no violation
  (slice-route-3), 2 h 40 min of it in the first three iterations.
- The slice's clock tree clocks the 122 clock gates about 200 ps ahead of
  their flops and leaves about 100 ps between gated and ungated branches at
  FF, which cost 10,199 hold buffers, mostly on scan links, and put the
  slice at 57.9% after repair, above the 53 +- 3% that the own target check
  holds.
- The slice's global route at 0.25 a layer never cleared the overflow in
  the 13 um tag channel. The channel is now 32.4 um and global route clears
  in 10 iterations at 0.10, but the router then spends 2 h 40 min on its
  first three iterations.
- The NoC read address outputs (`noc_rd_req_line`) leave through the
  tracker select behind 460 ps of output delay and are the worst setup
  endpoints (-25.6 ps at global route); they need an output register.
- Slice hold is repaired after the clock tree on placement estimates only.
  A repair at global routing reran pin access after every pass and was too
  slow, and an ECO on the routed database (cells locked, hold buffers
  legalized, their nets routed again) failed on a small test design: the
  new buffers found no legal site, and with cells free to move the router
  found stale guides (DRT-0206). Hold on the routed slice is therefore
  expected to miss (-29.4 ps at global route).
- The slice is 2.6 times its cell estimate (65,124 against 25,000), within
  the size check's 75,000.
- The `scan_shift` constraint check of the flow accepts endpoints behind
  clock gates whose test enable is `scan_en`, because OpenSTA passes no clock
  through an ICG with SE held at 1. `signoff` times those paths itself.
- The flow drops the at-speed setup of `scan_en` after the clock tree
  (`flow/common/flow_exceptions.tcl`); sign-off times it in scan shift.
- Mutant survivors 5, 8, 10 and 15 are judged unreachable from the ports by
  reasoning that no proof has checked, and control survivor 96 changes only
  the issue timing of partial stores, for which the specification states no
  rate.
- The UPF (`flow/ccu/ccu.upf`) has not been read by any tool here.
  OpenROAD's `read_upf` stops at `create_power_domain -include_scope` and
  has no commands for supply ports, supply nets or power states, and
  `signoff` does not judge UPF.
- Flat timing, IR margin, the top's scan flush and the comparison of early
  with routed power wait for full sign-off runs.
- CI took 25 minutes on a clean checkout of 594ec60, with the slice's detailed routing running beside it; the aim is 20.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | `signoff` lock, design, bench, coverage and mutants on the RTL; the slice through a legalized global placement with the floorplan and scan check and its failing case; `signoff --early` on the slice and the top netlist |
| `make slice-place` | slice synthesis through detailed placement in `build/ccu_slice` |
| `make slice-check` | floorplan and scan targets on the placed slice |
| `make slice-cts slice-grt slice-route slice-final slice-views` | the slice's clock tree, global route, detailed route, fill, GDS and hand-off views |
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
