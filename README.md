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

<img src="runs/pictures/ccu_route_23.png" width="360" alt="Top at global route (top-route-23): six slice outlines and the spine's cells"> <img src="runs/pictures/ccu_slice_route_14.png" width="300" alt="Slice after its clean detailed route and routed ECO (slice-route-14)">

## Status

The design is **not signed off**. The slice's RTL is that of commit af1c795,
in which a load hit takes the bytes of waiting older stores of its word and
each port looks up its newest request first, and the top's that of commit
a9a9954. slice-route-14, the first layout of this slice RTL, routed clean (0
router violations after 22 passes) and reached a final database, GDS and
hand-off views. Its sign-off (slice-signoff-6) passes DRC, LVS, IR over the
peak window and every RTL check, and leaves setup, hold and slew to close.
top-route-23, the top on that slice's early views, reached global route at
-7.3 ps with hold met, and its detailed route was stopped in its third pass.
On the slice's final views the top meets setup and hold at global route
(top-route-24).
The last routed and signed top is top-route-8 (top-signoff-2), of the first
design. Figures name their run, and each run's record in `runs/` names its
commit. The figures of this section come from commits 93df81f to b913912 and
the runs they name.

| Target | Limit | Best figure | Run |
|---|---|---|---|
| Clock, slice (setup, hold at SS and FF) | 983.04 MHz, no negative slack | setup -34.9 ps (21 NoC write request outputs; -1.2 ps on one internal endpoint), hold -11.2 ps (FF) | slice-signoff-6 |
| Clock, top | 983.04 MHz, no negative slack | on the repaired slice's final views at global route: setup +1.2 ps, hold +24.5 ps (SS) and +10.0 ps (FF); first design signed at -122.7 ps, -114.7 ps and -86.8 ps | top-route-24, top-signoff-2 |
| Hits per cycle per slice | at least 2 | 2 | bench-5, workload run |
| Atomics per cycle per home | at least 1 | 1 | bench-5, workload run |
| Hit latency without bank conflict | at most 7 cycles | 7 in every bench run, with the new cases of loads behind waiting stores of their word and behind a lost bank | bench-5 (commit af1c795) |
| Slice die area | at most 41,226 um2 | 41,225 um2 | slice-signoff-6 (size) |
| Static drop, slice | 0.3% | VDD 0.270%, VSS 0.264% over the peak window, 61.47 mW at TT | slice-signoff-6 |
| Static drop, top | 2.1% | VDD_ARR 2.62%, VSS 2.65% (whole run, double-counted SRAM power) | ir-2 |
| SLVT share | at most 25% | slice 11.3% at global route, top 2.6% at global route | slice-route-14, top-route-23 |
| Slice utilization | 53 +- 3% | **missed**: 58.2% at global route (54.2% at placement) | slice-route-14 |
| DRC and LVS, slice | clean | clean: 0 router violations, `signoff` DRC and LVS pass | slice-route-14, slice-signoff-6 |
| DRC and LVS, top | clean | RTL of commit 642cf97: the router left 0 violations (top-route-20), not read by `signoff`; first design: 4 router shorts, LVS fails on them | top-route-20, top-signoff-2 |

Closed in this session:

- Load hits keep seven cycles (bench-5). A hit takes the bytes of every
  older store of its word still waiting in either window, newest over
  oldest, and no longer waits for them. Each port looks up the request of
  the last edge first, and a request that lost its bank takes a slot that
  the port frees by dropping `_ready` for a cycle from a register. A merge
  replays the requests of its bank instead of reserving it at every lookup,
  and a contested bank goes to a new request ahead of a retry (commits
  93df81f and af1c795, design review E1 and E3 to E7). The cluster ports'
  `_ready` still comes from registers only; the placed slice met setup
  with ideal clocks (run bench-5).
- The bench checks loads behind one to three waiting stores of their word
  on either port, a hit behind a lost bank, a load behind a held one, the
  ready drops through a null store behind a partial store and after one lost
  bank, and counts a hit's latency from the cycle after its acceptance
  (commits c306db2 to e618628).
- The slice keeps global placement to 60% of the sites at the mouth of
  u_tag1's east channel, where the last detailed-route violations stayed
  (commit 0a259ff, runs/slice-grt-2.rst).
- The top places at a target density of 0.22 with two free sites beside the
  crossbar's select cells, stops global placement at overflow 0.18 before a
  late divergence, pulls far clamps toward their slice pins, and reads its
  constraints again after the slice clock fit (commits 721e218, 72c1f42,
  ae47985, 71a5518; runs/top-place-2.rst, runs/top-route-23.rst).

Open, each with its figure in `signoff/pending`:

- Slice (slice-signoff-6): setup -34.9 ps at SS on 21 NoC write request
  outputs (`noc_wr_req_word` from `u_wtb.send_pointer`) and -1.2 ps on one
  internal endpoint, hold -11.2 ps at FF on a scan input of the fill queue,
  clock slew 67.9 ps at TT on 15 clock pins against 60 ps, and 5 pins at
  334.3 ps against the 320 ps slew limit. The slice's own mutant set left
  survivors 1, 16, 18 and 24 without a bench case.
- The top has no final database on this RTL, so the top's sign-off, the
  flat timing across the levels and the netlist rail-off simulation have not
  read the repaired slice.
- Top (top-route-23): -7.3 ps at global route on the NoC read data into the
  slices, on the slice's early views. Its detailed route went 33,293 and
  10,829 violations in two passes (top-route-22: 40,789 and 16,038) and was
  stopped in the third by the kernel's out-of-memory killer, started with
  the highest kill priority beside the slice's route.
- Power and IR over the peak window have run on the slice only
  (slice-signoff-6). The top's static drop and the IR margin stand at their
  whole-run figures from the first design.
- Slice utilization 58.2% at global route against 53 +- 3%. The
  forwarding path added about 408 um2 of cells at synthesis.
- The own scripts (targets, flat timing, early power, IR margin, netlist
  rail-off) on final databases of this RTL; the UPF check has passed on
  top-route-20's final netlist only.
- Mutants (the CI run on commit 3a3f31c): every item passes, with survivors
  6 (the MBIST reset), 10 (an SRAM enable) and 12 (a clamp's enable), and 97
  in the control set. The new cases of commit 67aba40 and e618628 kill the
  two that the repair let survive (a null store counted as a partial store,
  a second ready drop after a lost bank). The crossbar's response ready
  without its isolation gate survives the control set, and only the probe
  test of `make restore-window` kills it (runs/restore-d2.rst).
- The bench's hit-latency figure excuses a late hit after any lookup of a
  partial store of its bank and in any cycle in which the other port was
  idle, which is looser than the rule. The directed cases check their loads
  against seven cycles on their own (runs/bench-5.rst).

The long history of the runs is in [runs/history.rst](runs/history.rst),
and each run's record in [runs/](runs/README.rst). `.ci/run` passed on
commit 3a3f31c on a clean clone: `signoff --only
lock,design,bench,coverage,mutants` (bench 16 of 16, mutants with
survivors 6, 10 and 12 and 97 in the control set), the slice's placement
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
