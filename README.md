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

<img src="runs/pictures/ccu_clock_13.png" width="360" alt="Top at global route: six slice outlines, the spine's cells, the clock trunk and taps">

## Status

The design is **not signed off**. The last routed and signed top is still
top-route-8 (top-signoff-2). The slice's best routed database is
slice-route-7 after its routed ECO, read by slice-signoff-5: 23 groups pass,
and it misses by -9.7 ps of setup, -4.4 ps of hold, its clock slew and port
skew, and 14 router violations. The build folder of slice-route-8 and
top-route-14 was lost with its machine, so slice-route-8 was rebuilt as
slice-route-9 and gave the same figures at every stage that both reached
(global route: setup -11.3 ps, hold -41.6 ps; detailed route clean after
21 passes; extracted: setup -19.5 ps, hold -38.2 ps); this machine routes
about half as fast (3.9 hours for the slice's detailed route). Its routed ECO now repairs hold with each delay cell alone
after the full set (commit d6fd6fc). On that slice's early views the
committed top flow (top-route-16) reached global route with setup -14.4 ps
and hold met at both corners, but its clock tree puts the spine's registers
95 ps apart and well above the planned insertion. Figures name their run;
each run's commit is in its record in `runs/`. The figures below are from
commit 806208b and earlier.

| Target | Limit | Best figure | Run |
|---|---|---|---|
| Clock, slice (setup, hold at SS and FF) | 983.04 MHz, no negative slack | setup -9.7 ps (13 endpoints), hold -4.4 ps (FF, 1 endpoint) | slice-signoff-5 |
| Clock, top | 983.04 MHz, no negative slack | setup -122.7 ps, hold -114.7 ps (SS), -86.8 ps (FF) signed; at global route -14.4 ps on the slices' early views, hold +24.4 ps (SS) and +10.2 ps (FF) | top-signoff-2, top-route-16 |
| Hits per cycle per slice | at least 2 | 2 | bench, workload run |
| Atomics per cycle per home | at least 1 | 1 | bench, workload run |
| Hit latency | at most 7 cycles | 7 | bench, workload run |
| Slice die area | at most 41,226 um2 | 41,225 um2 | slice-signoff-5 (size) |
| Static drop, slice | 0.3% | VDD 0.22%, VSS 0.19% | slice-signoff-5 |
| Static drop, top | 2.1% | VDD_ARR 2.62%, VSS 2.65% | ir-2 |
| SLVT share | at most 25% | slice 11.5%, top 0.4% | slice-route-7, top-route-13 |
| Slice utilization | 53 +- 3% | 56.8% (final); 56.7% at global route | slice-route-7, slice-route-8 |
| DRC and LVS, slice | clean | DRC passes; 14 router violations, one of them a short that LVS reads | slice-signoff-5 |
| DRC and LVS, top | clean | 4 router shorts, LVS fails on them | top-signoff-2 |

Closed in this session:

- The routed ECO's hold repair no longer stops where its one delay cell
  (HB4) does not fit in the setup slack beside a short branch, or after a
  pass in which it took an insertion back: each cell then runs alone,
  largest first, in rounds while the hold TNS improves (commit d6fd6fc). On
  slice-route-9's routed and extracted wires, the ECO's repair now leaves
  hold at -25.1 ps (TNS -52.7 ps, three endpoints) with setup met on its
  estimate, where the full set alone left -39.4 ps (TNS -287.8 ps);
  u_fill.beat_lane[0] and [1] are left.
- The committed top flow on the new slice budgets reaches global route at
  -14.4 ps of setup with hold met (top-route-16), against -60.7 ps in
  top-route-13.

Open, each with its figure in `signoff/pending`:

- Slice: slice-route-9's routed ECO (its full reroute, about four hours on
  this machine, could not end within the session and was stopped after
  the repair), fill, views and
  sign-off; the hold left on u_fill.beat_lane[0] and [1] (-25.1 and -22.8
  ps on the ECO's estimate); clock slew and port skew on its new tree;
  utilization 56.7% against 53 +- 3%.
- Top: a route on slice-route-9's final views, then DRC, LVS and every
  `signoff` group; in top-route-16 the spine's registers span 94 ps at SS
  on global-route wires (midway arrivals 772.5 to 866.3 ps), because the
  tree under each of the 58 clock gates is built alone and only tap groups
  are refitted (moving late gates up their trees helped on the tree's
  estimate but left -50.5 ps at global route, top-route-17, and was taken
  back); the slice branches cannot meet the spine at both corners
  with one kind of stage; insertion is about 805 ps at SS against 630
  planned, and its derate leads the port misses; a probe of the detailed
  route on that database found 69,862 violations after three passes
  (top-route-13: 25,489), packed in the crossbar at the spine's centre;
  IR with the SRAM rule on a routed top; the netlist rail-off run and the own scripts on closing
  databases.
- `runs/signoff.csv` holds slice-signoff-3's figures, so `record` fails
  until a sign-off run writes them with `--record`.
- Mutants: besides the earlier survivors (the MBIST reset, an SRAM enable
  and one clamp's enable), the crossbar's response ready without its
  isolation gate survives the sign-off bench, which cannot force the
  synchronizers; only the probe test of `make restore-window` kills it
  (runs/restore-d2.rst).

The long history of the runs is in [runs/history.rst](runs/history.rst),
and each run's record in [runs/](runs/README.rst). CI (`.ci/run`) passed on a
clean checkout of 26aec2c in 13 minutes, again on 8d13660, and on 806208b and ed1e7b5 (bench 16 of 16, coverage, mutants
with survivors 6, 10, 12 and 93, the slice's placement checks and its
failing case, and `signoff --early` on both levels); later commits change
documents and run records only.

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
