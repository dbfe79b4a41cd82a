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

The routed slice (run slice-route-4): data banks in two columns along the
west and east edges, tag copies in the north half across a 32.4 um channel
near the cluster ports, home tag, value and waiter macros in the south half
near the crossbar pins.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol
models, the own simulations and scripts, and the slice flow to GDS and
views are in place. The slice was rebuilt from synthesis (slice-route-4)
with its scan chains ordered by clock net and its NoC read request sent
from a register. It routes clean in 98 minutes at 10 threads and needs
1,990 post-tree hold buffers, against 10,199 before. Its `signoff` run
(slice-signoff-3) passes 22 checks, DRC, LVS, the netlist checks, gate
simulation of the final netlist and power (85.9 mW) among them. Open are
setup (-75.2 ps at SS on 369 endpoints, the fill beat capture), hold
(-33.3 ps on 12 endpoints), 551 pins over the slew limit, clock slew on 17
pins and port register skew, and the VSS drop (1.41% against 0.3%). The
missing `[[allow]]` entries that failed structure there are now listed,
and structure passes on its own. The routed repair stays off (slice-eco-1).

The top is routed to GDS (top-route-5) and has had its first full
`signoff` run (top-signoff-1). Global route on the 60.48 um spine kept 243
overflows where the crossbar's select trees gather (top-route-4), so the
spine is now 77.76 um (die 639.36 x 492.48 um), which routes with no
overflow. Detailed route left 2 spacing violations between a signal and a
rail on M3 and M4, which `signoff` also reports. LVS, equivalence, gate
simulation, power and the grid pass. Open at the top in top-signoff-1:
setup -373.1 ps at SS (3,343 endpoints), hold -74.7 ps at FF (903
endpoints), port register skew 138 ps, 2,863 slew pins, static drop of
3.52% on VDD_ARR and 3.19% on VSS, and ports without a top buffer, which
the architecture forbids on cluster and NoC nets (finding S6).

Since then each slice's crossbar ports have their own `arr_iso`
synchronizer, `test_mode` has a buffer tree, slew is repaired with margin,
each bump feeds its straps at three points, the shift mode holds `arr_iso`
low and the resets high, and the scan chains are grouped by clock net. The
tree is built on clock wires estimated on M3, since the M5 estimate was
153 ps early against the extracted wires of top-route-5. With about 1 ns
of insertion at SS the derates on the port paths take about 100 ps of hold
(finding L5). The own scripts ran on the routed top (own-checks-2): flat
timing reads -428.8 ps setup and -114.6 ps hold at FF across both levels. A
rebuild with these (top-route-7) needed 5,408 hold cells after the tree
(7,819 in top-route-6) and read -95.5 ps of setup at global route, against
-250.3 ps in top-route-5 at the same stage. Its detailed route went from
331 violations to 2,191 in its 17th pass and was stopped for top-route-8.

The register port no longer reads a slice reply that the clamps can cut as
`arr_iso` rises (finding L6): the reply is captured, and the access ends
two cycles later with that data only if the synchronized isolation is
still 0. The restore test sweeps slice reads and writes across the rise of
`arr_iso`. A probe beside it showed that a write can still reach a slice in
the two cycles before the synchronized isolation closes the port, while
the access ends with `reg_error` (finding L7, open). The top's clock
trunks now route on M6 and M7, where they ran on M4 and M5, and the tree
is estimated on M4. With both, top-route-8 needed 3,718 hold cells after
the tree and read -75.0 ps of setup at global route, with hold at -95.9 ps
(SS) and -77.3 ps (FF) on the cluster and NoC inputs into the slices
(finding L5). It routed to GDS with 4 M2 shorts at the west pins, and the
final stage's timing on extracted wires reads -122.7 ps of setup at SS and
-86.9 ps of hold at FF. The worst setup path has 228 ps of clock skew
inside the spine: the tree was balanced on one wire estimate, while the
router puts the non-leaf clock nets on M6 and M7 and the leaf nets lower.
The slices' registers sit 23 to 62 ps late against the spine. Its
`signoff` groups (top-signoff-2) pass structure, crossings, equivalence,
the RTL comparison, gate simulation and parasitics, and read the same
timing, 86 slew pins (2,863 before) and the 4 shorts in LVS. A trial that cloned each clock gate for every 16
registers made hold worse and was dropped (top-route-8).

Routed power is 1.84 times the early estimate (early-power-2). The logic
agrees within 3.1 mW a slice; the rest is the kit's fakeram Liberty, whose
own 36.2 mW a slice `signoff` adds to the specified 30.0 mW of SRAM power,
although the requirements take the models to carry no power. The same
current stands in the top's static drop (ir-2), which would scale from
2.62% to about 1.5% on VDD_ARR at the specified SRAM power.

The slice's database is still that of slice-route-4. Its ports are now
held 60 ps earlier at the inputs for the top's clock tree (finding L5). A
full run with that allowance (slice-route-5) met setup at global route,
but its detailed route still had 1,710 violations after 16 passes and was
stopped. Global route now repairs the slice's slew and capacitance with
margin, as the top's does.

**RTL freeze** was declared at commit dca75d9. Since then the crossbar's
homes (commits d4f1097 and 57d8f09, from runs top-route-1 and top-route-2)
and the slice's NoC read register (commit 71c5d46, from slice-signoff-2)
changed, the top gained a synchronizer of `arr_iso` for each slice's
crossbar ports (commit 374f0aa, from top-signoff-1), and the register port
captures slice replies before it reads them (commit 3cbf55f, from the
crossings check of top-signoff-1), each with its report named in the
commit.

Figures below come from commits 0467aba to HEAD and the runs named,
recorded in [runs/](runs/README.rst). Every miss stands in
[signoff/pending](signoff/pending) with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | slice routed, `signoff` at SS: -75.2 ps, 369 endpoints, fill beat capture | slice-signoff-3 |
| Hold at SS and FF | 0 ps slack | slice routed, `signoff`: -33.3 ps at SS, -21.6 ps at FF, 12 endpoints | slice-signoff-3 |
| Top timing | 0 ps slack | routed, `signoff`: setup -122.7 ps at SS (1,031 endpoints), hold -114.7 ps at SS and -86.8 ps at FF (about 4,000 endpoints, slice inputs) | top-signoff-2 |
| Hits per cycle per slice | at least 2.0 | 2.000 | slice-signoff-3 |
| Atomics per cycle per home | at least 1.0 | 1.000 | slice-signoff-3 |
| Hit latency | at most 7 cycles | 7 | slice-signoff-3 |
| Slice size | about 25,000 cells (estimate) | 65,046 at synthesis, 77,737 routed | slice-signoff-3, slice-route-4 |
| Top size | about 15,000 cells (estimate), ceiling 30,000 | 29,926 at synthesis, 47,992 routed before fill | top-route-5 |
| Slice outline | near-square, 53% | 198.72 x 198.72 um core, 56.1% after the tree, 56.2% routed | slice-route-4 |
| SLVT share | at most 25% per level | slice 12.4% routed, top 3.4% routed | slice-route-4, top-route-5 |
| Top outline, channels | three slices north, three south, channels at most 12 um | 639.36 x 492.48 um die, 77.76 um spine, 10.8 um channels | top-route-5 |
| Slice clock offset (R11) | slice pins early by the slice insertion | within 7.0 ps after the tree; 30 to 58 ps early on extracted wires | top-route-5 |
| DRC and LVS | clean | slice clean; top-route-5 LVS clean, DRC 2 M4 spacing errors; top-route-8 LVS 4 M2 shorts, DRC not run | slice-signoff-3, top-signoff-1, top-signoff-2 |
| Early power at peak | sizes the grid, routed within 1.10 times | 46.6 mW a slice, 12.6 mW top at TT; routed 1.84 times the estimate, the fakeram Liberty's own SRAM power | early-power-2 |
| Slice power | | 85.9 mW (`signoff`, activity of the workload) | slice-signoff-3 |
| Static IR | 3% at 1.25 times peak (0.3% slice, 2.1% top) | slice at peak: VDD within 0.3%, VSS 1.41%; top: VDD 0.67%, VDD_ARR 2.62%, VSS 2.65% (three feed points a strap), with 36.2 mW a slice of fakeram Liberty power beside the specified SRAM power | slice-signoff-3, ir-2, early-power-2 |
| Rail-off simulation | no unknown at a top flop or always-on output, clean restart | clean | own-checks-1 |
| Scan flush | every chain of every level on the final netlists | 53 chains, 92,372 flops, clean (top-route-5, slice-route-4) | scan-sim-top-1 |
| Mutants | 85% of 30, 70% of 20 in control | top 90% (27 of 30), control 100%; slice 90% (27 of 30), control 90% | CI on 1df8ed6, slice-signoff-3 |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches | slice-signoff-3 |
| Sign-off | SIGNOFF PASS at both levels, every mode | slice: 22 checks pass, slack, clocks, electrical and ir open; top: first full run in `func`, `func_arr_off` and `scan_shift`, open items in signoff/pending | slice-signoff-3, top-signoff-1 |

## Open items

- Slice setup: global route estimated +13.8 ps and the extracted wires
  read -75.2 ps. Routed wires load x1 and x2 gates that were sized for
  lighter loads (the same cause as the 551 slew pins). The routed repair
  closes setup and hold on paper with 811 new cells (slice-eco-2), but the
  router stopped twice on pins that new cells cut off (DRT-1231) and left
  4,331 violations, so the repair stays off. Its cells need room when they
  are legalized, or the whole slice routed again after the repair. Global
  route now repairs slew and capacitance with margin, which repaired 809
  nets with 859 buffers on slice-route-4's tree (slice-grt-1); its detailed
  route was stopped, so the extracted effect is not known.
- The slice's gated clock branches sit up to 120 ps after the mean at FF,
  which costs the port register skew and most remaining hold buffers
  (finding L3).
- The slice's VSS drop (1.41%) is at a front-end clock buffer.
- Top setup: at global route of top-route-8 the worst paths are the
  slices' NoC write data out to the top's ports (-75.0 ps), with the slices
  40 ps late against the spine, and the register port's new capture
  registers behind `arr_iso`'s 1 ns maximum delay (-30.1 ps).
- Top clock tree: about 1 ns of insertion at SS, which the 5% derates turn
  into about 100 ps of hold pessimism on the port paths, and a free-register
  branch that sits 30 to 95 ps after the gated mean at SS but 60 to 120 ps
  at FF. Both call for a shallower tree and a free branch built like the
  gated ones. Trunks on M6 and M7 brought the spine 40 ps earlier at
  global route (top-route-8), but the slice pins did not follow, so the
  slice offset targets must be fitted again on that run's extracted wires.
  Cloning each clock gate for every 16 registers narrowed the gated spread
  but cost more hold cells, and was dropped.
- Top hold at FF (-74.7 ps in top-signoff-1, fronthaul inputs and slice
  ports), the static drop (VDD_ARR 2.62%, VSS 2.65% against 2.1% with three
  feed points a strap, run ir-2), a slice write that can pass as `arr_iso`
  rises (finding L7), and `signoff`'s port buffer rule against finding S6.
  The register port race of finding L6 is fixed in the RTL, and no routed
  top with the fix has been through `signoff` yet.
- SRAM power: `signoff` adds the kit's fakeram Liberty power (36.2 mW a
  slice) to the specified SRAM power (30.0 mW a slice), although the
  requirements take the models to carry none. This makes routed power 1.84
  times the early estimate (early-power-2) and stands in the static drop.
  It is listed in signoff/pending, not worked round.
- The slice with the 60 ps input allowance (slice-route-5) needs room near
  its ports before it is routed again; its global route database is kept.
- Mutant survivors 1, 10, 25, 91 and 99 of the slice's draw are judged
  unreachable from the ports by reasoning that no proof has checked. Slice
  survivor 10 leaves the home tag macro out of the memory test, a real gap
  that no bench with fault-free RAM models can see. The top's draw changed
  with the crossbar, and its survivors 6, 9, 11 and 15 have not been
  examined. Two survivors of the new `arr_iso` synchronizers are caught
  since by a bench case with sync traffic across an isolation window.
- The `scan_shift` constraint check of the flow accepts endpoints behind
  clock gates whose test enable is `scan_en`, because OpenSTA passes no clock
  through an ICG with SE held at 1. `signoff` times those paths itself.
- The UPF (`flow/ccu/ccu.upf`) has not been read by any tool here.
  OpenROAD's `read_upf` stops at `create_power_domain -include_scope` and
  has no commands for supply ports, supply nets or power states, and
  `signoff` does not judge UPF.
- The top's scan flush passes on the routed netlists of top-route-5 and
  slice-route-4 (scan-sim-top-1). Early power fails on the SRAM figure
  above, and targets, IR margin and flat timing fail with their figures
  (own-checks-2).
- CI (`.ci/run`) passed in about 14 minutes on a clean checkout of e2ad993.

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
