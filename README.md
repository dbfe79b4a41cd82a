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

The design is **not signed off**. Commit ea5a9c6 changed the slice's RTL
again (load hits go past a waiting request of their own port), so every
layout before it is of an earlier design. This RTL has been laid out as
slice-route-12, which reached global route and was in its detailed route at
the end of the session, and top-route-21 on slice-route-12's early views,
which reached global route.
Commits bf932b0 and aef6ef5 change the front end once more (a port's ready
drops while its new request cannot be looked up, and a hit takes the bytes of
one waiting store of its word), so both of those layouts are of the RTL
before them. The cluster ports' `_ready` now comes from the bank check in the
same cycle, and no synthesis has timed that path yet. No layout has reached
a `signoff` run since ea5a9c6. The last routed and signed top is top-route-8
(top-signoff-2), and the best routed slice slice-route-7 after its ECO
(slice-signoff-5), both of the first design. Figures name their run, and each run's record in `runs/` names its
commit. The figures of this section come from commits 642cf97 to 32bf23b
and aef6ef5 and the runs they name.

| Target | Limit | Best figure | Run |
|---|---|---|---|
| Clock, slice (setup, hold at SS and FF) | 983.04 MHz, no negative slack | this RTL at global route: setup -74.3 ps, hold -30.8 ps (FF); the RTL of commit 642cf97 at global route -48.0 ps and -34.2 ps; first design signed at -9.7 ps and -4.4 ps | slice-route-12, slice-route-11, slice-signoff-5 |
| Clock, top | 983.04 MHz, no negative slack | RTL of commit 642cf97, routed and extracted on its slice's early views (the final stage's own timing, not `signoff`): setup -142.4 ps, hold +19.1 ps (SS) and -3.7 ps (FF); first design signed at -122.7 ps, -114.7 ps and -86.8 ps | top-route-20, top-signoff-2 |
| Hits per cycle per slice | at least 2 | 2 | bench-3, workload run |
| Atomics per cycle per home | at least 1 | 1 | bench-3, workload run |
| Hit latency without bank conflict | at most 7 cycles | 7 in the workload run, 7 over all runs | bench-4 (commit aef6ef5) |
| Slice die area | at most 41,226 um2 | 41,225 um2 | slice-signoff-5 (size) |
| Static drop, slice | 0.3% | VDD 0.22%, VSS 0.19% (whole run, not the peak window) | slice-signoff-5 |
| Static drop, top | 2.1% | VDD_ARR 2.62%, VSS 2.65% (whole run, double-counted SRAM power) | ir-2 |
| SLVT share | at most 25% | slice 10.3% at global route, top 1.1% routed | slice-route-12, top-route-20 |
| Slice utilization | 53 +- 3% | 57.0% at global route | slice-route-12 |
| DRC and LVS, slice | clean | first design: 14 router violations, one of them a short that LVS reads | slice-signoff-5 |
| DRC and LVS, top | clean | RTL of commit 642cf97: the router left 0 violations (top-route-20), not read by `signoff`; first design: 4 router shorts, LVS fails on them | top-route-20, top-signoff-2 |

Closed in this session:

- Load hits no longer wait behind an older request of their port that has
  to wait (commit ea5a9c6). Each port's window retires its entries out of
  order, looks up new requests first and checks the older entries of its
  own port by the ordering rules that held between the ports. The bench's
  three new cases (a second miss to an open tracker, a store waiting for
  buffer room, a miss to a line with an unacknowledged write) answer all
  108 hits within 7 cycles, against 67 to 91 before (run bench-3). Three
  more cases catch the new logic's mutants (commit 525577b); the mutant check
  reads 27 of 30. The specification (Hits), the interface (Where requests
  meet) and the design review (out-of-order lookup) describe it.
- The documents say that a port without a ready ignores the first two `clk`
  edges after its reset pin rises, and may take what arrives at the third.
- The slice's tag copies stand 13 um below the core's top, clear of the NoC
  read-data pins that entered 6.5 um above `u_tag1` (commit a3f22bb).

Open, each with its figure in `signoff/pending`:

- Slice: slice-route-12 reads setup -74.3 ps at global route on the NoC
  read data into `u_fill.beat_data` (three HB4 cells for the 60 ps input
  hold allowance, and a beat clock branch 70 ps before the reference that
  the input budget counts from) and hold -30.8 ps; utilization 57.0%
  against 53 +- 3%. Its detailed route (6 violations after 18 passes, against 92 in
  slice-route-11; the hot spot moved to `u_tag1`'s south-east corner where
  the NoC read data runs down to the cell area), swap ECO, fill, views and sign-off with `--record` did not end
  within the session.
- Top: top-route-21 (on slice-route-12's early views) read setup -102.3 ps
  after its tree and repair and -272.0 ps at global route (crossbar source
  heads into destination payload registers, with 142.5 ps of clock spread),
  against -3.7 ps in top-route-20 on the same flow; the cause was not found
  within the session, and its detailed route was stopped at its start. The routed top of
  top-route-20 lost 142.4 ps of setup across the crossbar after extraction,
  129 ps of it the spine tree's spread between source heads and destination
  payload registers on routed wires, which the refit at global route had
  balanced on its estimates. A clock fix on the routed database is open.
- Power and IR over the peak window have not run on any layout, so the
  static drop and the IR margin stand at their whole-run figures from the
  first design.
- The own scripts (targets, flat timing, early power, IR margin, netlist
  rail-off) on final databases of this RTL; the UPF check has passed on
  top-route-20's final netlist only.
- `runs/signoff.csv` holds slice-signoff-3's figures, so `record` fails
  until a sign-off run writes them with `--record`.
- Mutants: the MBIST reset, an SRAM enable and one clamp's enable survive,
  and the crossbar's response ready without its isolation gate survives the
  sign-off bench, which cannot force the synchronizers; only the probe test
  of `make restore-window` kills it (runs/restore-d2.rst).

The long history of the runs is in [runs/history.rst](runs/history.rst),
and each run's record in [runs/](runs/README.rst). `.ci/run` passed on
commit 0ccb36f on a clean clone: `signoff --only
lock,design,bench,coverage,mutants` (bench 16 of 16, mutants 27 of 30 with
survivors 6, 10, 12 and 93), the slice's placement checks and the swap
check with their failing cases, and `signoff --early` on both levels.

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
