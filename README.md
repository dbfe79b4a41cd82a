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

<img src="runs/pictures/ccu_route_8.png" width="360" alt="Routed top: six slice outlines in two rows around the spine">

## Status

The design is **not signed off**. The best routed databases are
slice-route-4 (signed off in part by slice-signoff-3) and top-route-8
(top-signoff-2), both routed to GDS. This release's rebuilds stop short of
them: slice-route-6 reached detailed routing, which was still converging
when the session ended, and top-route-9 reached global route. The figures
below name their run; the commit of each run is in its record in `runs/`.

| Target | Limit | Best figure | Run |
|---|---|---|---|
| Clock, slice (setup, hold at SS and FF) | 983.04 MHz, no negative slack | setup -75.2 ps, hold -33.3 ps | slice-signoff-3 |
| Clock, top | 983.04 MHz, no negative slack | setup -122.7 ps, hold -114.7 ps (SS), -86.8 ps (FF) | top-signoff-2 |
| Hits per cycle per slice | at least 2 | 2 | bench, workload run |
| Atomics per cycle per home | at least 1 | 1 | bench, workload run |
| Hit latency | at most 7 cycles | 7 | bench, workload run |
| Slice die area | at most 41,226 um2 | 41,225 um2 | slice-route-4, slice-route-6 |
| Static drop, slice | 0.3% | VSS 1.41% (signed), 0.21% on the new grid (estimate) | slice-signoff-3, slice-ir-1 |
| Static drop, top | 2.1% | VDD_ARR 2.62%, VSS 2.65% | ir-2 |
| SLVT share | at most 25% | slice 11.1%, top 2.2% | slice-route-6, top-route-9 |
| Slice utilization | 53 +- 3% | 57.7% at global route | slice-route-6 |
| DRC and LVS, slice | clean | clean | slice-signoff-3 |
| DRC and LVS, top | clean | 4 router shorts, LVS fails on them | top-signoff-2 |

Closed at this release:

- Review findings L7 and D2: the top holds every request valid into the
  slices at 0 from the third `clk` edge after `arr_iso` rises, and a slice
  reply is used only when the synchronized isolation shows `arr_iso` was 0
  at its capture edge (restore-d2).
- Finding D1 in the flow: every cluster and NoC port has a buffer on a
  VDD_ARR row band at the die edge, and a check on the database proves that
  every top cell on those nets stands there on VDD_ARR
  (`scripts/check_edge_cells.tcl`, passing on top-route-9's placement).
- Finding D3: no `macro_mw` entry, since the kit's fakeram Liberty figure
  exceeds every specified SRAM figure; the early estimate takes the same
  rule (early-power-3).
- The slice's VSS drop beside the SRAMs: a grid halo fix (slice-ir-1,
  estimate).
- Slice mutant survivor 10 is killed by a memory-test bench with a stuck
  bit in each macro (mbist-fault-1); the top's survivors are examined
  (mutants-4).

Open, each with its figure in `signoff/pending`:

- Slice: hold with the 60 ps input allowance (-37.6 ps at global route,
  slice-route-6), utilization 57.7% with the lane select per tracker of that
  run, and detailed routing that had not converged (6,107 violations after
  ten passes). The lane select per tracker met setup at global route; the
  RTL now registers the lane beside the beat instead (65,182 cells at
  synthesis, 136 above slice-route-4), and no layout of it exists yet.
- Top: the designed clock balances gated and free registers within each bin
  and the bins within 27 ps, but its insertion is about 890 ps at SS
  against the 630 ps planned, and at global route setup reads -281.0 ps and
  hold -66.7 ps at FF (top-route-9), because the slices' pins and the spine
  moved apart once the clock nets had wires. Top DRC, LVS and every `signoff` group wait for a
  routed top with the edge bands.
- IR on the top with the SRAM rule, and the scan outputs and one register
  of the register port that go unknown after a restore in the netlist
  rail-off simulation (rail-off-netlist-1). The UPF check fails on
  top-route-8 (upf-check-1) and passes on top-route-9 after the tree
  (upf-check-2); no final netlist of top-route-9 exists yet.

The long history of the runs is in [runs/history.rst](runs/history.rst),
and each run's record in [runs/](runs/README.rst). CI (`.ci/run`) passed on a
clean checkout of 81a51fa; the later commits change only documents, run records and `signoff/pending`.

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
