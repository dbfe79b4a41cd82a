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

<img src="runs/pictures/ccu_route_20.png" width="360" alt="Top after its clean detailed route (top-route-20): six slice outlines and the spine's cells"> <img src="runs/pictures/ccu_slice_route_13.png" width="300" alt="Slice after its routed ECO (slice-route-13)">

## Status

The design is **not signed off**. The slice's RTL is that of commit
ea5a9c6 and the top's crossbar that of commit a9a9954. slice-route-13 (the
slice) reached a routed and extracted database after its routed ECO, and
top-route-22 (the new crossbar, on slice-route-12's early views) was
stopped in its detailed route. Neither reached a final database
or a `signoff` run.
The last routed and signed top is top-route-8 (top-signoff-2), and the best
routed slice slice-route-7 after its ECO (slice-signoff-5), both of the
first design. Figures name their run, and each run's record in `runs/`
names its commit. The figures of this section come from commits 642cf97 to
25fdab9 and the runs they name.

| Target | Limit | Best figure | Run |
|---|---|---|---|
| Clock, slice (setup, hold at SS and FF) | 983.04 MHz, no negative slack | RTL of commit ea5a9c6, routed and extracted after the swap ECO (the flow's own timing, not `signoff`): setup -33.9 ps, hold -19.0 ps (FF); first design signed at -9.7 ps and -4.4 ps | slice-route-13, slice-signoff-5 |
| Clock, top | 983.04 MHz, no negative slack | new crossbar at global route on early slice views: setup -79.1 ps (NoC read-request ready into the slices), hold +28.8 ps (SS) and +10.1 ps (FF); RTL of commit 642cf97 routed and extracted (the final stage's own timing): setup -142.4 ps; first design signed at -122.7 ps, -114.7 ps and -86.8 ps | top-route-22, top-route-20, top-signoff-2 |
| Hits per cycle per slice | at least 2 | 2 | bench-3, workload run |
| Atomics per cycle per home | at least 1 | 1 | bench-3, workload run |
| Hit latency without bank conflict | at most 7 cycles | **missed**: 10 in the workload run, 91 over all runs; a repair that read 7 and 7 missed the cluster ready's output budget by 163.1 ps and was taken back | bench-3 (commit ea5a9c6), bench-4 |
| Slice die area | at most 41,226 um2 | 41,225 um2 | slice-signoff-5 (size) |
| Static drop, slice | 0.3% | VDD 0.22%, VSS 0.19% (whole run, not the peak window) | slice-signoff-5 |
| Static drop, top | 2.1% | VDD_ARR 2.62%, VSS 2.65% (whole run, double-counted SRAM power) | ir-2 |
| SLVT share | at most 25% | slice 10.3% at global route, top 0.4% at global route | slice-route-13, top-route-22 |
| Slice utilization | 53 +- 3% | 57.0% at global route | slice-route-13 |
| DRC and LVS, slice | clean | RTL of commit ea5a9c6: the detailed route left 2 M3 spacing violations, not read by `signoff`; first design: 14 router violations, one of them a short that LVS reads | slice-route-13, slice-signoff-5 |
| DRC and LVS, top | clean | RTL of commit 642cf97: the router left 0 violations (top-route-20), not read by `signoff`; first design: 4 router shorts, LVS fails on them | top-route-20, top-signoff-2 |

Closed in this session:

- The crossbar's sources hold two entries and a head pointer, and six
  request flops carry the decoded destination to the arbiters (commit
  a9a9954, design review L8). The grant no longer selects at 177 spread
  head flops: the placed top met setup (+16.2 ps, against -73.6 ps in
  top-route-21), and at global route every crossbar path met (top-route-22).
  A lockstep simulation against the previous crossbar (60,000 random
  cycles) found no output difference.
- The top's tree splits leaves whose sinks span more than 60 um, as the
  slice's does (commit e465987).
- The bench sends compare-and-swaps that differ from the line in one bit,
  back to back, so every compare bit passes through both crossbar source
  entries (commit ebac766).
- The slice's detailed route stops after 24 passes before its ECO (commit
  73e85ab).

Open, each with its figure in `signoff/pending`:

- Hit latency: the goal still fails, 10 cycles in the workload run and 91
  over all runs (bench-3). In the workload the late hits are looked up one
  or two cycles late behind a hit of their port that lost its bank to the
  other port; in `random`, seed 2, a load reads a word whose older store on
  its port waits behind the other port's stores. A repair (branch
  `hit-latency`, run bench-4) read 7 and 7 by dropping a port's `_ready` in
  a cycle in which its new request cannot be looked up and by giving a hit
  the bytes of one waiting store of its word, but that `_ready` came from
  the bank check of the same cycle and missed the cluster port's output
  budget by 163.1 ps on the placed slice, so it was taken back. A repair
  has to take its ready drops from registers.
- A final database of both levels, and with it every `signoff` check on
  this RTL: no level has one since the first design.
- Slice (slice-route-13): setup -33.9 ps on
  `xbar_req_in_ready` and hold -19.0 ps on `u_fill.beat_lane[1]`, whose
  clock arrives 31 ps before the reference at SS and 61 ps after it at FF,
  so a delay cell that mends hold breaks setup. The detailed route left two
  M3 spacing violations. The route repair of those two nets stopped on a
  scan enable pin that had lost its access points, routed that whole net
  again and read 1,788 violations, and was stopped.
  Utilization 57.0% against 53 +- 3%.
- Top (top-route-22): -79.1 ps at global route on the NoC read-request
  ready inputs into the slices, counted from a reference register that the
  stage reads at 771.9 ps late against slice clock pins at 308.0 ps early.
  Its detailed route had 858 violations after eleven passes, at about 25
  minutes a pass at 3 threads, and was stopped.
- Power and IR over the peak window have not run on any layout, so the
  static drop and the IR margin stand at their whole-run figures from the
  first design.
- The own scripts (targets, flat timing, early power, IR margin, netlist
  rail-off) on final databases of this RTL; the UPF check has passed on
  top-route-20's final netlist only.
- `runs/signoff.csv` holds slice-signoff-3's figures, so `record` fails
  until a sign-off run writes them with `--record`.
- Mutants (the CI run on commit c471607): 27 of 30 caught, survivors 6
  (the MBIST reset), 10 (an SRAM enable) and 12 (a clamp's enable). On the
  new crossbar a fault in a source entry's compare bit survived (run xbar2)
  until the compare-bit case of commit ebac766. The crossbar's response
  ready without its isolation gate survives the control set, and only the
  probe test of `make restore-window` kills it (runs/restore-d2.rst).

The long history of the runs is in [runs/history.rst](runs/history.rst),
and each run's record in [runs/](runs/README.rst). `.ci/run` passed on
commit c471607 on a clean clone: `signoff --only
lock,design,bench,coverage,mutants` (bench 16 of 16, mutants 27 of 30), the slice's placement
checks and the swap check with their failing cases, and `signoff --early`
on both levels. The commits after it change only `runs/`, `README.md` and
`signoff/pending`.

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
