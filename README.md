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

<img src="runs/pictures/ccu_route_20.png" width="360" alt="Top after its clean detailed route (top-route-20): six slice outlines and the spine's cells"> <img src="runs/pictures/ccu_slice_route_10.png" width="300" alt="Slice after its routed ECO (slice-route-10)">

## Status

The design is **not signed off**. Commit 642cf97 changed the slice's RTL
(hit latency beside tag writes, store hits and fill responses, and the
memory test's start), so every layout before it is of the earlier design.
The repaired design has been laid out as slice-route-10 and slice-route-11
(slice) and top-route-18 and top-route-20 (top); none of them has reached a
`signoff` run yet. The last routed and signed top of the earlier design is
top-route-8 (top-signoff-2), and its best routed slice is slice-route-7
after its ECO (slice-signoff-5). Figures name their run, and each run's
record in `runs/` names its commit. The figures of this section come from
commits 642cf97 to 61e4e10 and the runs they name.

| Target | Limit | Best figure | Run |
|---|---|---|---|
| Clock, slice (setup, hold at SS and FF) | 983.04 MHz, no negative slack | repaired design at global route: setup -48.0 ps, hold -34.2 ps (FF); after slice-route-10's routed ECO, extracted (probe): -53.2 ps and -22.1 ps; earlier design signed at -9.7 ps and -4.4 ps | slice-route-11, slice-route-10, slice-signoff-5 |
| Clock, top | 983.04 MHz, no negative slack | routed and extracted on the repaired slice's early views (the final stage's own timing, not `signoff`): setup -142.4 ps, hold +19.1 ps (SS) and -3.7 ps (FF); earlier design signed at -122.7 ps, -114.7 ps and -86.8 ps | top-route-20, top-signoff-2 |
| Hits per cycle per slice | at least 2 | 2 | bench, workload run |
| Atomics per cycle per home | at least 1 | 1 | bench, workload run |
| Hit latency without bank conflict | at most 7 cycles | **missed**: 10 in the workload run, 91 over all runs | bench-3 (commit ea5a9c6) |
| Slice die area | at most 41,226 um2 | 41,225 um2 | slice-signoff-5 (size) |
| Static drop, slice | 0.3% | VDD 0.22%, VSS 0.19% (whole run, not the peak window) | slice-signoff-5 |
| Static drop, top | 2.1% | VDD_ARR 2.62%, VSS 2.65% (whole run, double-counted SRAM power) | ir-2 |
| SLVT share | at most 25% | slice 13.0% at global route, top 1.1% routed | slice-route-11, top-route-20 |
| Slice utilization | 53 +- 3% | 57.0% at global route | slice-route-11 |
| DRC and LVS, slice | clean | earlier design: 14 router violations, one of them a short that LVS reads | slice-signoff-5 |
| DRC and LVS, top | clean | repaired design: the router left 0 violations (top-route-20), not yet read by `signoff`; earlier design: 4 router shorts, LVS fails on them | top-route-20, top-signoff-2 |

Closed in this session:

- The top of the repaired design routes clean: nine passes of the detailed
  router, 45,739 violations to 0 (top-route-20, 7,978 s at 5 threads), with
  one free site beside each cell (commit 53236c1). The own UPF check passes
  on its final netlist (2,058 clamps, 6,378 port bits).
- Hold after the slice's tree is repaired once more with each delay cell
  alone (commit 2f28e8d): -63.0 ps to -4.8 ps after the tree, -34.2 ps at
  global route against slice-route-10's -57.5 ps.
- The slice's routed ECO swaps cells between their L, R and SL flavours,
  which share every pin shape, and keeps every wire (commits 2f28e8d and
  b99f352); a check stops the stage on any other change, and
  `tests/cases/swap_check_moved_cell.sh`, run by CI, shows it failing on a
  moved and on a resized cell. It replaces an ECO whose full reroute took
  2.3 hours (slice-route-10). It has not yet run on a routed database.

Open, each with its figure in `signoff/pending`:

- Hit latency: hits no longer wait for an older request of their port that
  has to wait (commit ea5a9c6, run bench-3), but the goal still fails. In
  the workload run (10 cycles) the late hits are looked up one or two cycles
  late behind a hit of their port that lost its bank to the other port,
  sometimes followed by a tag write or a fill response's skip. In `random`,
  seed 2 (91 cycles), a load reads a word whose older store on its port waits
  behind the other port's stores, and it must see that store.
- Slice: slice-route-11's detailed route was still running at the end of
  the session (1 violation after the 41st of 64 passes; the last ones
  all within 1 um of (155, 195) um, beside the north-east corner of
  `u_tag1` where 153 NoC read-data pins enter); its swap ECO, fill,
  views and sign-off with `--record` are to run. At global route setup
  reads -48.0 ps on `u_fill.beat_data` (the NoC read data behind three HB4
  hold cells for the 60 ps input hold allowance) and hold -34.2 ps on
  `u_front.g_entry[7].seq`; utilization 57.0% against 53 +- 3%; clock slew
  and port skew as in slice-signoff-5.
- Top: the routed top (top-route-20) loses 142.4 ps of setup across the
  crossbar after extraction, 129 ps of it the spine tree's spread between
  source heads and destination payload registers on routed wires, which the
  refit at global route had balanced on its estimates; `signoff` on the top
  needs the slice's final views and GDS. The spine's clock spread and
  insertion (runs/top-route-16.rst) stay open.
- Power and IR over the peak window have not run on any layout, so the
  static drop and the IR margin stand at their whole-run figures from the
  earlier design.
- The own scripts (targets, flat timing, early power, IR margin, netlist
  rail-off) on final databases of the repaired design; the UPF check has
  passed on the top's final netlist only.
- `runs/signoff.csv` holds slice-signoff-3's figures, so `record` fails
  until a sign-off run writes them with `--record`.
- Mutants: besides the earlier survivors (the MBIST reset, an SRAM enable
  and one clamp's enable), the crossbar's response ready without its
  isolation gate survives the sign-off bench, which cannot force the
  synchronizers; only the probe test of `make restore-window` kills it
  (runs/restore-d2.rst).

The long history of the runs is in [runs/history.rst](runs/history.rst),
and each run's record in [runs/](runs/README.rst). The bench, coverage and
mutants of `make ci` passed on commit b99f352 (`signoff --only
lock,design,bench,coverage,mutants`, bench 16 of 16, survivors 6, 10, 12
and 93, as before), with the slice's placement checks and the swap check's
failing case.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | `signoff` lock, design, bench, coverage and mutants on the RTL; the slice through a legalized global placement with the floorplan and scan check and its failing case; `signoff --early` on the slice and the top netlist |
| `make slice-place` | slice synthesis through detailed placement in `build/ccu_slice` |
| `make slice-check` | floorplan and scan targets on the placed slice |
| `make slice-cts slice-grt slice-route slice-eco slice-final slice-views` | the slice's clock tree, global route, detailed route, routed ECO, fill, GDS and hand-off views |
| `make slice-early-views` | LEF and Liberty written from the slice's built tree, so that the top can start before the slice is routed (`SLICE_VIEWS=build/ccu_slice/views_4_cts`) |
| `make top-synth top-floorplan top-place top-cts top-route top-final` | the top's stages in `build/ccu` |
| `make rail-off-sim xcheck-sim scan-sim` | the own simulations (Icarus), each with a `-fail-test` target |
| `make rail-off-sim-netlist` | the rail-off simulation on the final top and slice netlists (`TOP_BUILD`, `SLICE_BUILD`) |
| `make upf-check` | the own check of `flow/ccu/ccu.upf` against the final top netlist; no tool here reads the UPF |
| `CHECK_DB=... openroad -exit scripts/check_edge_cells.tcl` | every top cell on a cluster or NoC net in a VDD_ARR band; `tests/cases/edge_cell_moved.sh` is its failing case |
| `make handoff` | the hand-off views of both levels into `build/handoff`, with a manifest and its check |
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
- [doc/integration.rst](doc/integration.rst): what chip integration must
  know and hold, with the pin tables in [doc/pins.rst](doc/pins.rst)
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models and
  their results
- [flow/ccu_slice/README.rst](flow/ccu_slice/README.rst): the slice flow
