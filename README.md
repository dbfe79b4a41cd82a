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

<img src="runs/pictures/ccu_grt_18.png" width="360" alt="Top at global route (top-route-18): six slice outlines and the spine's cells"> <img src="runs/pictures/ccu_slice_route_10.png" width="300" alt="Slice after its routed ECO (slice-route-10)">

## Status

The design is **not signed off**. Commit 642cf97 changed the slice's RTL
(hit latency beside tag writes, store hits and fill responses, and the
memory test's start), so every layout before it is of the earlier design,
and both levels are being laid out again: slice-route-10 and top-route-18
are the first runs of the repaired design. The last routed and signed top
of the earlier design is top-route-8 (top-signoff-2), and its best routed
slice is slice-route-7 after its ECO (slice-signoff-5). Figures name their
run, and each run's record in `runs/` names its commit. The figures of
this section come from commits 642cf97 to 3c03d9b and the runs they name.

| Target | Limit | Best figure | Run |
|---|---|---|---|
| Clock, slice (setup, hold at SS and FF) | 983.04 MHz, no negative slack | repaired design after its routed ECO, extracted (probe, not signed): setup -53.2 ps (one endpoint below -13.0 ps), hold -22.1 ps (FF); earlier design signed at -9.7 ps and -4.4 ps | slice-route-10, slice-signoff-5 |
| Clock, top | 983.04 MHz, no negative slack | at global route on the repaired slice's early views: setup +10.3 ps, hold +28.8 ps (SS) and -12.8 ps (FF); earlier design signed at -122.7 ps, -114.7 ps and -86.8 ps | top-route-18, top-signoff-2 |
| Hits per cycle per slice | at least 2 | 2 | bench, workload run |
| Atomics per cycle per home | at least 1 | 1 | bench, workload run |
| Hit latency without bank conflict | at most 7 cycles | **missed**: 23 in the workload run, 68 over all runs | bench (commit ce150bb) |
| Slice die area | at most 41,226 um2 | 41,225 um2 | slice-signoff-5 (size) |
| Static drop, slice | 0.3% | VDD 0.22%, VSS 0.19% (whole run, not the peak window) | slice-signoff-5 |
| Static drop, top | 2.1% | VDD_ARR 2.62%, VSS 2.65% (whole run, double-counted SRAM power) | ir-2 |
| SLVT share | at most 25% | slice 13.1%, top 0.6% | slice-route-10, top-route-18 (global route) |
| Slice utilization | 53 +- 3% | 57.0% at global route | slice-route-10 |
| DRC and LVS, slice | clean | earlier design: 14 router violations, one of them a short that LVS reads | slice-signoff-5 |
| DRC and LVS, top | clean | earlier design: 4 router shorts, LVS fails on them | top-signoff-2 |

Closed in this session:

- A load hit accepted beside a miss's tag write, beside a store hit of the
  other port to another word of its line, or just before a fill response's
  ready drop answered in 8 to 10 cycles, and for as long as the write buffer
  stayed full in the store case. The tag write now takes the lookup slot
  that a one-cycle ready drop frees, a hit waits only for an older store of
  its own word, and the fill response's skipped issue falls where only a
  request already waiting can lose it (commit 642cf97). Three new
  `cache_cases` checks fail before and pass after (commit ce150bb).
- A sync operation that the home had taken just before the memory test
  started returned 0 and was lost, because the home cleared its table from
  the start while its pipeline still ran. The table now clears when the
  sequencer takes the macros (commit 642cf97), and a `registers` check
  sweeps adds across the start in all six homes.
- The UPF gives the cluster and NoC ports VDD_ARR as driver and receiver
  supply, with the `-no_isolation` strategy on the ports themselves; the own
  UPF check reads them from the UPF and fails on a copy without them
  (commit c37aa85).
- Sign-off measures what the targets state: power and IR over the bench's
  peak window at both levels, the slice's netlist allowances bit by bit
  (commit 0585125), `make signoff` runs the UPF check and the netlist
  rail-off simulation (commit c37aa85), and hit latency counts every load
  hit without a bank conflict in every run (commit ce150bb).
- The documents close fifteen gaps and correct three false statements
  (commit 16b86cf).

Open, each with its figure in `signoff/pending`:

- Hit latency: hits behind a miss of their own port that is replayed while
  the fill queues are full (23 cycles, workload run), or behind a store that
  waits for an older store of the other port to its line (68 cycles, random
  run), since each port looks up its requests in order. The goal on the
  largest figure over the runs fails.
- Slice: slice-route-10 is routed clean and through its routed ECO, whose
  full reroute left one M4 spacing violation after 32 passes; the route
  repair of it, fill, views and sign-off with `--record` did not end within
  the session. After the ECO, extracted, `u_fill.beat_data[75]` reads -53.2
  ps of setup (the rerouted wires of a path that the ECO repaired on its
  estimate), and hold is left at -22.1 ps on `u_fill.beat_lane[1]` and three
  more registers, as in slice-route-9; utilization 57.0% at global route
  against 53 +- 3%; clock slew and port skew.
- Top: a route on the repaired slice's final views, then DRC, LVS and
  every `signoff` group. One free site beside each cell (commit 53236c1)
  takes the crossbar's centre window from 38.0% to 33.5% cell area at global
  route, and a probe of the detailed route on top-route-18 went 40,256,
  15,118, 13,043 and 2,542 violations in its first four passes and 702
  after its tenth, against 88,728, 66,634 and 69,862 in the three of
  top-route-16; whether it ends clean is not yet known.
  Two sites spread the crossbar further but cost 121 ps of setup
  (top-route-19, rejected). The spine's clock spread and insertion
  (runs/top-route-16.rst) are open.
- Power and IR over the peak window have not run on any layout, so the
  static drop and the IR margin stand at their whole-run figures from the
  earlier design.
- The own scripts (targets, flat timing, early power, IR margin, UPF check,
  netlist rail-off) on final databases of the repaired design.
- `runs/signoff.csv` holds slice-signoff-3's figures, so `record` fails
  until a sign-off run writes them with `--record`.
- Mutants: besides the earlier survivors (the MBIST reset, an SRAM enable
  and one clamp's enable), the crossbar's response ready without its
  isolation gate survives the sign-off bench, which cannot force the
  synchronizers; only the probe test of `make restore-window` kills it
  (runs/restore-d2.rst).

The long history of the runs is in [runs/history.rst](runs/history.rst),
and each run's record in [runs/](runs/README.rst). The bench, coverage and
mutants of `make ci` passed on commit ce150bb (`signoff --only
lock,design,bench,coverage,mutants`, survivors 6, 10, 12 and 93, as before).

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
