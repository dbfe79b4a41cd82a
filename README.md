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

<img src="runs/pictures/ccu_route_26.png" width="360" alt="Top after its clean detailed route (top-route-26): six slice outlines and the routed spine"> <img src="runs/pictures/ccu_slice_route_16.png" width="300" alt="Slice after its clean detailed route, before the routed ECO (slice-route-16)">

## Status

The design is **not signed off**. The slice's RTL is that of commit
8087bc3: a request that loses its bank counts towards its port's oldest
turn like every other waiting request, so it takes its bank within a few
cycles while the other port streams to that bank (commit b03ec07), and the
NoC write request word leaves a register (commit 8087bc3). The top's RTL is
that of commit a9a9954. The figures of this section come from commit
21a864a and the runs they name, unless a row says otherwise.

This RTL has been laid out once, on a new machine from an empty build:
slice-route-16 routed clean (0 router violations after 8 passes); the
reroute of its routed ECO's 88 nets stopped three times on pins without
access (DRT-1231) and was in its fourth attempt when the session's work
landed, so no final database, views, GDS or sign-off of it exist yet. top-route-26, on that slice's early
views, routed clean (0 violations after 14 passes) and reached a final
database; the top's GDS and `signoff` need the slice's final GDS and views,
so the top has not been signed either. The last signed slice is
slice-route-14 (slice-signoff-6, RTL of commit af1c795, before the repair),
and the last signed top is top-route-8 (top-signoff-2, first design).

| Target | Limit | Best figure | Run |
|---|---|---|---|
| Clock, slice (setup, hold at SS and FF) | 983.04 MHz, no negative slack | this RTL, routed and extracted before the ECO: setup -31.0 ps, hold -49.5 ps (flow report, not signed); RTL of af1c795 signed at setup -34.9 ps (21 NoC write outputs), hold -11.2 ps | slice-route-16, slice-signoff-6 |
| Clock, top | 983.04 MHz, no negative slack | `signoff` slack on the slice's early views (not a sign-off): setup -167.9 ps in func (`arr_iso` through a clamp to a scan output gate, under its 1,000 ps bound) and -107.2 ps in func_arr_off (crossbar request paths, spine clock skew), hold met (+6.6 ps at FF); first design signed at -122.7 ps | top-route-26, top-signoff-2 |
| Hits per cycle per slice | at least 2 | 2 | bench-6, workload run |
| Atomics per cycle per home | at least 1 | 1 | bench-6, workload run |
| Hit latency without bank conflict | at most 7 cycles | 7 in every bench run | bench-6 (commit b03ec07) |
| Slice die area | at most 41,226 um2 | 41,225 um2 | slice-signoff-6 (size) |
| Static drop, slice | 0.3% | VDD 0.270%, VSS 0.264% over the peak window, 61.47 mW at TT (RTL of af1c795) | slice-signoff-6 |
| Static drop, top | 2.1% | **not measured over the peak window**; whole-run figures of the first design: VDD_ARR 2.62%, VSS 2.65% | ir-2 |
| SLVT share | at most 25% | slice 11.3% at global route, top 2.0% at global route | slice-route-16, top-route-26 |
| Slice utilization | 53 +- 3% | **missed**: 58.3% at global route (55.4% at placement) | slice-route-16 |
| DRC and LVS, slice | clean | RTL of af1c795: `signoff` DRC and LVS pass; this RTL: 0 router violations, not signed | slice-signoff-6, slice-route-16 |
| DRC and LVS, top | clean | 0 router violations (top-route-26), not read by `signoff`; first design: 4 router shorts, LVS fails on them | top-route-26, top-signoff-2 |

Closed in this session:

- The starved request: a load that lost its bank to the other port waited
  as long as that port streamed new requests to the bank (267 cycles in the
  bench case `lost_bank_beside_stream` on the RTL of commit f550ba8). The
  oldest-turn count now counts every request left waiting, so it is
  answered in 12 to 14 cycles (bench-6; specification, Hits; interface,
  Cache ports).
- The NoC write request outputs, which missed by 34.9 ps in
  slice-signoff-6, leave a register and are no longer among the failing
  endpoints of slice-route-16.
- A register leaf buffer that stands over 15 um from its sinks moves to
  their centre after the tree (commit 473173f; clock slew of 66.1 ps on 20
  pins in a trial, none over 50 ps after it).
- The top's final netlist named 48 scan output nets like their ports, so
  the netlist read as loops; the final stage renames them (commit 002f3e2)
  and the structure check passes on top-route-26's netlist, as do grid,
  parasitics and corners (signoff on the slice's early views).
- The bench cases for slice mutants 16 and 18 (mutants-5), and `make
  upf-check` passes on top-route-26's final netlist.

Open, each with its figure in `signoff/pending`:

- Sign-off of this RTL at both levels: slice-route-16's routed ECO, final
  database, views and GDS, and then the top's GDS and `signoff` run, were
  not reached in the session.
- Slice (slice-route-16, before the ECO): setup -31.0 ps on a bank's write
  data and port 1's response data, hold -49.5 ps on `u_fill.beat_lane[0]`;
  the ECO's hold repair read -90.2 ps on that endpoint on its estimate.
  Clock slew and 5 slew pins stand at their slice-signoff-6 figures.
- Top (top-route-26, `signoff` slack on the slice's early views): -167.9
  ps from `arr_iso` through a u_iso2 clamp and six wire buffers to a scan
  output gate under the 1,000 ps bound from `arr_iso`; 27 pins over the
  slew limit at SS, the worst at clamp inputs (419 ps); -107.2 ps on the
  crossbar's request paths inside the spine, whose clock spreads more on routed wires than on global-route ones
  (they met after the refit at global route), and -51.1 ps at global route
  on `noc<N>_wr_ack` into the slices, whose early view gives that pin 34.5
  fF: the slice left the port's synthesis buffer 195.8 um from the pin.
  Commit 84107a1 moves such a buffer to its pin; no layout has run with it.
- The top's static drop and the IR margin over the peak window have not
  been measured (`signoff/pending` ccu:ir and ir-margin); the
  specification's two tables say that their figures are
  whole-run figures of the first design.
- Slice utilization 58.3% at global route against 53 +- 3%.
- The own scripts (targets, flat timing, early power, IR margin, netlist
  rail-off) have not run on final databases of this RTL.
- Mutants (the CI run on commit 21a864a): every item passes, with survivors
  6, 10 and 12 and 97 in the control set; slice survivors 1 and 24 are
  argued equivalent by reasoning only (runs/mutants-5.rst).
- The bench's hit-latency figure excuses a late hit after any lookup of a
  partial store of its bank and in any cycle in which the other port was
  idle, which is looser than the rule. The directed cases check their loads
  against seven cycles on their own (runs/bench-5.rst).

The long history of the runs is in [runs/history.rst](runs/history.rst),
and each run's record in [runs/](runs/README.rst). `.ci/run` passed on
commit 21a864a on a clean clone: `signoff --only
lock,design,bench,coverage,mutants` (bench 16 of 16), the slice's placement
checks with their failing cases, and `signoff --early` on both levels.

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
