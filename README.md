# Norham-GEMM cluster

Norham-GEMM is the integer core of sliced FP64 emulation. Operands arrive as
signed INT8 slices in high and low pairs, and Karatsuba forms each pair's
product from three slice products instead of four. One cluster holds eight
hardened tiles (`gemm_tile`, a 4 x 4 output-stationary array each) in a top
(`gemm_cluster`) with the fill and result ports, 18 operand buffer macros, 8
partial-product stores, the sequencer and an APB register file. It is built
in ASAP7 for 1.47 GHz (680 ps) at SS, 0.63 V, 100 C, and performs 128
slice-pair multiply-accumulates per cycle.

![Routed cluster](doc/images/gemm_cluster.png)

*The routed cluster, 569.8 x 238.7 um: tiles in one row, operand buffers in
the south band, stores in the north band (drawn by `make pictures`).*

## Targets and results

The figures below come from the whole sign-off runs of both levels on the
layouts that `make tile` and `make cluster` build at commit 92a7d53 (the
tile's layout is unchanged since commit 7073188), unless the source column
names one of the project's own checks. Figures that involve the operand
buffer and store macros rest on the project's typical-only models and are
estimates.

| Target | Limit | Tile | Cluster | Source | State |
|---|---|---|---|---|---|
| Setup slack, func and shift, SS | 680 ps clock, 0 ps | +31.8 ps | +10.0 ps | sign-off slack | met |
| Hold slack, FF | 0 ps | +8.2 ps | +8.2 ps | sign-off slack | met |
| Utilization, routed | tile 68%, top 63% | 66.5% | 62.9% | own layout figures | met within the band |
| Channels between tiles | at most 12 um | - | 11.664 um, no cells | own layout figures | met |
| SLVT share of cells | at most 28% | 11.3% | 9.4% | own layout figures | met |
| Static IR at peak, per rail | tile 0.5%, top 1.9% | 0.465% | VDD met, VSS 2.46% | sign-off ir | **open** (VSS) |
| IR at 1.25 times peak, each tile placement | 3% per rail | - | worst 1.92% (tile 7, VSS) | own ir-placements | met |
| Tile latency | at most 10 cycles | 8 | - | tile bench | met |
| k256_mac_pct | at least 95 | - | 100 | cluster bench | met |
| Peak workload, tiles busy | 100% | - | 100% | cluster bench | met |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage | met |
| Placed WNS at SS | -34 ps | +17.8 ps | -48.6 ps | flow, stage health | **open** (cluster) |
| Flat timing, SS and FF | 0 ps | - | -12.0 ps at SS | own flat-timing | **open** |
| Slew and port skew | Liberty, SDC, 34 ps | met | 21 scan_en pins at 358 ps, skew 36.1 ps | sign-off electrical, clocks | **open** |
| Router violations | 0 | 0 | 5 (DRC deck passes) | sign-off routing, drc | **open** |
| Power, peak workload | - | 27.2 mW | 321 mW, tiles included | sign-off power | estimate |

## Status

The tile is signed off: its whole sign-off run ends in SIGNOFF PASS in both
modes at SS, TT and FF. The cluster reaches GDS from a clean checkout by
`make cluster` and has had its whole sign-off run in both modes. That run
ends in SIGNOFF FAIL with 23 checks passed, and every failing item stands in
`signoff/pending` with its figure and cause. The cluster is **not signed
off**.

Open at the cluster:

- The top's static drop on VSS (2.46% at peak against its 1.9% share), at
  the east end of the south band, where the grid needs denser straps.
- 21 pins of the scan_en buffer tree over the 320 ps slew limit, and one
  port register 2 ps over the 34 ps port skew limit.
- 5 router violations at the pins of one operand buffer macro, which the
  sign-off DRC deck passes.
- The placed slack target (-48.6 ps against -34 ps, on tile port paths timed
  with ideal clocks), flat timing across both levels (-12.0 ps at SS on two
  output port paths), and the project's 60 ps slew limit on the clock trunk
  that crosses the tile row (103 ps).

RTL is frozen at commit 2fd15ab, with the routed outlines of the tile
(59.616 x 117.180 um) and the cluster (569.808 x 238.680 um). Later RTL
changes need a reason from a report, a review or a failing test.

One mutant survives at each level, inside the allowance: at the tile, lane
0's output enable stuck at 1 (the pp_data word is then driven while pp_valid
is low, which the specification leaves undefined), and at the cluster, the
reset copy of tile 0 stuck at 1 (which only a reset shorter than its
16-cycle minimum could show). They are weak spots of the benches and stay
listed here.

The sign-off command's mutant check crashed once in a CI trial on a missing
log file of its own and passed on the next run; a crash of that kind fails
CI.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the flow at full size through detailed routing at
both levels (the cluster through its reroute stage, on the tile's routed
views), the sign-off command's early checks on each placed DEF, equivalence
of each level's placed netlist with its RTL, and the project's own checks:
floorplan and scan targets, stage health at placement and after routing,
scan shift through every chain, the four-state reset simulation, and the
fault runs that each of these must fail.

Other targets:

| Target | What it builds |
|---|---|
| `make tile` | the tile from RTL to GDS, its views and its clock report |
| `make cluster` | the cluster from RTL to GDS with the tile as a hardened block, and its clock report |
| `make signoff` | both whole sign-off runs, then every own check |
| `make own-checks2` | layout figures, flat timing and the drop at each tile placement on the final layouts |
| `make pictures` | the layout pictures in doc/images |

The maps of the drop at each tile placement in `doc/images/ir/` are written by `make ir-placements` (copied from `build/own2/ir/`).

Every stage saves a database and a DEF under `build/`, and is redone only
when the content of its inputs changes. `THREADS` (4 by default) is part of
no key but changes the layout: the committed figures come from 4 threads,
as CI runs.

## Tools

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), OpenROAD and KLayout for pictures and
the GDS merge, Verilator, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and the
step each one runs. Nothing outside `tools/` names them.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and
  budgets
- `doc/interface.rst`: ports, registers, resets and ordering rules
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open item with its figure and cause
