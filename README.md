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
layouts that `make tile` and `make cluster` build at commit 500ee04 (the
tile's layout is unchanged since commit 7073188, and its whole run was
repeated on it before the cluster's, with SIGNOFF PASS), unless the source
column names one of the project's own checks. Figures that involve the
operand buffer and store macros rest on the project's typical-only models
and are estimates.

| Target | Limit | Tile | Cluster | Source | State |
|---|---|---|---|---|---|
| Setup slack, func and shift, SS | 680 ps clock, 0 ps | +31.8 ps | +6.45 ps | sign-off slack | met |
| Hold slack, FF | 0 ps | +8.2 ps | +3.8 ps | sign-off slack | met |
| Placed WNS at SS | -34 ps | +17.8 ps | +48.9 ps | flow, stage health | met |
| Utilization, routed | tile 68%, top 63% | 66.5% | 62.9% | own layout figures | met within the band |
| Channels between tiles | at most 12 um | - | 11.664 um, no cells | own layout figures | met |
| SLVT share of cells | at most 28% | 11.3% | 7.6% | own layout figures | met |
| Static IR at peak, per rail | tile 0.5%, top 1.9% | 0.465% | VDD met, VSS 2.74% | sign-off ir | **open** (VSS, see below) |
| The top's IR at peak, memories at 3 and 5 mW | 1.9% per rail | - | VDD 1.38%, VSS 1.75% | own ir-placements | met |
| IR at 1.25 times peak, each tile placement | 3% per rail | - | worst 1.96% (tile 1, VDD) | own ir-placements | met |
| Tile latency | at most 10 cycles | 8 | - | tile bench | met |
| k256_mac_pct | at least 95 | - | 100 | cluster bench | met |
| Peak workload, tiles busy | 100% | - | 100% | cluster bench | met |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage | met |
| Slew, capacitance, fanout | Liberty, SDC | met | met | sign-off electrical | met |
| Port skew | 34 ps | met | 15.9 ps | sign-off clocks | met |
| Router violations, DRC deck | 0 | 0, pass | 0, pass | sign-off routing, drc | met |
| Flat timing, SS and FF | 0 ps | - | -14.0 ps at SS | own flat-timing | **open** |
| Clock tree slew at every pin | 60 ps (project's own) | 44.7 ps | 118.9 ps | own clock report | **open** |
| Power, peak workload | - | 27.2 mW | 537.8 mW, each tile at its own run's 27.2 mW | sign-off power | estimate |

## Status

The tile is signed off: its whole sign-off run ends in SIGNOFF PASS in both
modes at SS, TT and FF. The cluster reaches GDS from a clean checkout by
`make cluster`, and its whole sign-off run in both modes ends in SIGNOFF
OPEN: every check passes but the static drop on VSS, which stands in
`signoff/pending` with its figure and cause. The cluster is **not signed
off**.

Open at the cluster:

- The top's static drop on VSS, 2.74% at peak against its 1.9% share, at the
  east end of the south band (19.2 mV at lane 8's second operand buffer). The sign-off command counts each operand
  buffer macro at 11.1 mW and each store at 9.1 mW: the kit Liberty's own
  8.1 and 4.1 mW, plus the 3 and 5 mW of the locked `[power] macro_mw`
  table, which was set on the requirements' word that the memory models
  carry no power. The requirements count 3 and 5 mW a macro. The project's
  own drop check, which counts them so, reads 1.38% on VDD and 1.75% on VSS for the top at peak.
- Flat timing across both levels: -14.0 ps at SS on fill input port paths,
  where the port budgets count from the mean clock arrival over both
  levels' registers; the top on the tile's views passes at +3.1 ps.
- The project's 60 ps slew limit at every clock tree pin: 102 of 14,108 pins over it
  at SS, worst 118.9 ps at the input of the leaf buffer of store 0, whose
  feed net, shared by the leaf buffers of stores 0 to 3, runs 250 um along
  the north band; the memories' leaf buffers, upper tree buffers and the
  register file's clock gates make up the rest. The tree is built for
  55 ps on estimated wires. Sign-off's own clock pin slew check passes.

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
