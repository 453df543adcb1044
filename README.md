# Norham-GEMM cluster

Norham-GEMM is the integer core of sliced FP64 emulation. Operands arrive as
signed INT8 slices in high and low pairs, and Karatsuba forms each pair's
product from three slice products instead of four. One cluster holds eight
hardened tiles (`gemm_tile`, a 4 x 4 output-stationary array each) in a top
(`gemm_cluster`) with the fill and result ports, 18 operand buffer macros, 8
partial-product stores, the sequencer and an APB register file. It is built
in ASAP7 for 1.47 GHz (680 ps) at SS, 0.63 V, 100 C, and performs 128
slice-pair multiply-accumulates per cycle.

![Routed cluster](doc/images/gemm_cluster-revision1.png)

*The routed cluster of releases 1.3 and 1.4, 559.4 x 241.4 um: tiles in
one row, operand buffers in the south band, stores in the north band.
Register map revision 1 was added to release 1.2's routed layout as an ECO;
its cells sit beside the register file at the west end of the south band,
at the fill port on the south edge and at res_ready on the north edge.
Release 1.4 keeps this layout and replaces the tile (drawn by `make
pictures`).*

![Recovered tile](doc/images/gemm_tile.png)

*The recovered tile of release 1.4, 58.3 x 116.6 um, with release 1.3's
pins: operands enter on the south edge, results leave on the north edge.*

## Targets and results

The figures below come from one `make signoff` run on a clean checkout of
commit 1b279f4 (a fresh clone and an empty build folder): the whole sign-off
runs of the recovered tile and of the cluster of register map revision 1
with the recovered tile's views, which ended in SIGNOFF PASS at both, and
the project's own checks, which all passed, unless the source column names
the flow or another run. The recovered tile's abstract is release 1.3's
byte for byte. The cluster's layout is release 1.3's: release 1.2's final
layout, rebuilt byte for byte, with the revision 1 ECO, every cell and wire
outside the ECO held (the sign-off's frozen check against release 1.2's
layout). Figures that involve the operand buffer and store macros rest on
the project's typical-only models and are estimates. Release 1.3's figures
are given in parentheses where they changed.

| Target | Limit | Tile | Cluster | Source | State |
|---|---|---|---|---|---|
| Tile power, peak workload, TT | at most 24.59 mW (10% under release 1.3's 27.32 mW) | 22.87 mW (27.32), 16.3% less | - | sign-off power | met |
| Setup slack, func and shift, SS | 680 ps clock, 0 ps | +24.2 ps (+25.3) | +4.3 ps | sign-off slack | met |
| Hold slack, FF | 0 ps | +7.9 ps (+7.8) | +3.5 ps | sign-off slack | met |
| Placed WNS at SS | -34 ps | +16.6 ps (+25.0) | +25.1 ps (release 1.2's placement, which the ECO keeps) | flow, placement | met |
| Die area | tile 6,840 um2, cluster 135,400 um2 | 6,802.4 um2 | 135,037.6 um2 | sign-off goals | met |
| Utilization, routed | tile 68%, top 63%, in the project's band | 61.49% (68.6%), band 61.15 to 70% | 62.95% | own layout figures | met |
| Channels between tiles | at most 12 um | - | 11.664 um, no cells | own layout figures | met |
| SLVT share of cells | at most 28% | 19.9% (10.8%) | 9.25% | own layout figures | met |
| Static IR at peak, per rail | tile 0.5%, top 1.9% | 0.265%, 0.240% (0.464%, 0.442%) | VDD 1.471%, VSS 1.657% (1.491%, 1.690%) | sign-off ir | met |
| The top's sign-off IR, the project's bar | 1.70% per rail | - | VDD 1.471%, VSS 1.657% (1.491%, 1.690%) | own ir-margin | met |
| IR at every bump origin on 12.5 um steps, memories as the sign-off counts them | top 2.4% at peak, each tile placement 3% at 1.25 times peak | - | worst top 2.040% (VDD) and 2.024% (VSS), worst placement 2.254% (tile 7, VDD); 0 of 32 origins over a limit (release 1.3: 2.091%, 2.089%, 2.584%) | own ir-origin-sweep | met |
| The same sweep, memories at 3 and 5 mW | as above | - | not completed on release 1.4 (stopped for memory beside the release runs); release 1.2's run: worst top 1.226% (VDD) and 1.266% (VSS), worst placement 1.903% (tile 7, VSS) | own ir-origin-sweep (`IR_SWEEP_COUNT=specification`) | open; every memory draws less here than in the sign-off's count, whose sweep passes (an argument, not a run) |
| The top's IR at peak, memories at 3 and 5 mW | 1.9% per rail | - | VDD 0.906%, VSS 0.943% (0.927%, 0.975%) | own ir-placements | met |
| IR at 1.25 times peak, each tile placement, memories at 3 and 5 mW | 3% per rail | - | worst 1.272% (tile 1, VDD; 1.686%) | own ir-placements | met |
| Revision 1 ECO against release 1.2's final layout | ports, pins, outline, placement and M1 to M9 with V1 to V8 held, but for the ECO's names | - | 0 cells moved or resized; 687 added, 145 removed (swept); 902 nets routed; M8, M9, V7, V8 unchanged; final DEF release 1.3's byte for byte | sign-off frozen | met |
| Tile latency | at most 10 cycles | 8 | - | tile bench | met |
| k256_mac_pct | at least 95 | - | 100 | cluster bench | met |
| Peak workload, tiles busy | 100% | - | 100% | cluster bench | met |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage | met |
| Mutants caught, control | 70% | 20 of 20 | 19 of 20 | sign-off mutants | met, one survivor |
| Slew, capacitance, fanout | Liberty, SDC | met | met | sign-off electrical | met |
| Port skew | 34 ps | 9.7 ps (3.2) | 15.4 ps | sign-off clocks | met |
| Router violations, DRC deck | 0 | 0, pass | 0, pass | sign-off routing, drc | met |
| Flat timing, SS and FF, both modes | 0 ps | - | setup +1.9 ps (+0.7) at SS, hold +3.8 ps at FF | own flat-timing | met |
| Clock tree slew at every pin, SS, TT, FF | 60 ps (project's own) | 46.9 ps (44.1) | 54.9 ps (at a clock gate of the ECO) | own clock report | met |
| Hand-off views against the routed cluster | 5 ps or 3% | - | 64 of 64 figures | own view-check | met |
| Power, peak workload, TT | - | 22.87 mW | 417.9 mW (453.4 mW; buffers at their kit 8.1 mW; 326.4 mW at 3 and 5 mW) | sign-off power, own ir-placements | estimate |

## Peak power of each tile

Each tile's power at the peak workload, at TT as sign-off counts power, is
listed below with the activity that gave it. The cluster bench's workload
run was simulated with every tile as the recovered tile's routed netlist,
and each tile's activity was taken over the bench's steady window. Toggle
rates are mean toggles per bit and clock cycle at the tile's pins. The last
row is the tile bench's own workload run, whose activity the tile's
sign-off counts (22.87 mW there, with the command's own extraction and
simulation). The figures come from `make tile-power` at commit 9a8f3b3, on
the recovered tile of that commit, whose layout the release build of
commit 1b279f4 repeats byte for byte (release 1.3: 27.90 to 27.92 mW a
tile).

| Tile | Internal mW | Switching mW | Leakage mW | Total mW | Run | Seed | Window ns | op_a | op_b | pp_data |
|---|---|---|---|---|---|---|---|---|---|---|
| g_tile[0] | 13.52 | 9.85 | 0.039 | 23.41 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.500 | 0.049 |
| g_tile[1] | 13.53 | 9.85 | 0.039 | 23.42 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.501 | 0.050 |
| g_tile[2] | 13.52 | 9.85 | 0.039 | 23.41 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.500 | 0.050 |
| g_tile[3] | 13.53 | 9.85 | 0.039 | 23.42 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.501 | 0.050 |
| g_tile[4] | 13.52 | 9.85 | 0.039 | 23.41 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.500 | 0.050 |
| g_tile[5] | 13.52 | 9.84 | 0.039 | 23.40 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.499 | 0.051 |
| g_tile[6] | 13.52 | 9.85 | 0.039 | 23.41 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.501 | 0.050 |
| g_tile[7] | 13.53 | 9.85 | 0.039 | 23.42 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.502 | 0.051 |
| gemm_tile | 13.37 | 9.74 | 0.039 | 23.15 | tile bench, workload | 1 | 0.0 to 2753.7 | 0.500 | 0.500 | 0.050 |

## Status

This is release 1.4, from commit 1b279f4 (the figures above). Later
commits change documents, generated tables and comments only; the
layouts they build are the same. Both levels
are signed off: the whole sign-off run ends in SIGNOFF PASS at the tile (27
checks passed) and at the cluster of register map revision 1
(`signoff/gemm_cluster-revision1.toml`, 30 checks passed, the frozen check
against release 1.2's layout among them), in both modes at SS, TT and FF,
and `signoff run --release` gives SIGNOFF PASS at both. The checks that the
command found not applicable are listed in the record of the release run
(the lock check is not applicable outside the project's own checkout).
Every project check passes. `make handoff view-check` ran on the same
build; the tile's LEF is byte for byte release 1.3's and the cluster's the
one written from release 1.2's layout.

Release 1.4 recovers 16.3% of the tile's power at the sign-off's peak
workload (22.87 mW against 27.32 mW), at the same function, latency (8
cycles), outline, pins and abstract, with the benches unchanged
(specification, section 9.5). The multipliers form their products in one
cycle without the carry-save register, whose 1,360 flops were the tile's
largest group clocked at every edge, and each lane holds its result one
cycle more, so the latency stays 8 cycles; the tree's leaf clusters are
larger, and the tile's M5 supply straps are twice as dense to keep its
drop within its share. The cluster's layout is release 1.3's, built as
before (release 1.2's layout byte for byte, then the revision 1 ECO), and is
timed with the recovered tile's views: the recovered tile's layout is made
with per-port budgets taken from the cluster's slack at each tile pin, and
its clock arrival is trimmed to release 1.3's, so the cluster's sign-off
slack is release 1.3's and its flat timing closes (integration notes,
section 2.2). `make signoff` builds release 1.3's tile too, as the base of
the cluster's layout. Release 1.3 is built from commit d63915f, whose
README gives its figures.

Items that stay open, each with its figure and cause:

- The reroute stage of release 1.2's cluster leaves 5 router violations,
  which the last repair clears; they are listed for the stage health
  check that CI runs (`signoff/pending`).
- One mutant survives the sign-off's mutant check at the cluster, as
  described below.
- Margins that are thin but met: the top's VSS drop at 1.657% against the project's 1.70% (1.9% for the sign-off), the flow's
  setup at SS on the result flag's path (+0.7 ps, res_ready to
  out_valid_copy_q), flat setup at SS (+1.9 ps) and flat hold at FF into
  the tiles (+11.2 ps, was +20.0), cluster setup at SS (+4.3 ps), cluster
  hold at FF (+3.5 ps, at a start flop whose leaf carries three clock
  gates of the ECO), the clock tree's slew (54.9 ps at a clock gate of the
  ECO against the project's 60 ps), and the recovered tile's utilization
  (61.49%, 0.34 points over its band's floor).
- Counted with an estimate of glitch power, which the sign-off leaves out,
  the tile saves about 12% rather than 16%: the one-cycle multipliers
  settle through more levels (about 2.7 mW of glitch power in release 1.4
  against 1.9 mW, an estimate from one array cell simulated with cell
  delays).
- The register file reads unknown values in four-state simulation after
  the power-up reset, where the core leaves reset before the APB side's
  reset state has crossed into clk (9 of the control test's seeds 1 to
  16): the crossing's request synchronizer and acknowledge register have
  no reset. This is a pessimism of four-state simulation, not a missing
  reset, on the assumption that the two power-up resets overlap, which
  the specification does not yet state (specification, sections 4.8 and
  6.5). The sign-off bench runs two-state and passes.
- The ECO's fill and clock gate faults of release 1.3 stay listed for the
  next cluster ECO: its edit stage replaced the fill of most of the die
  (139,242 of release 1.2's fill cells became 136,820), and three of its
  clock gates on one leaf took the worst hold path from +19.4 to +3.5 ps.
  Fill holds no wire, and every start cell and wire is kept (frozen
  check). The integration notes' ECO procedure (section 4) says how the
  next ECO avoids both.
- A fill stall at the edge at which the fill port opens after a reset may
  be left out of FILL_STALLS where the reset synchronizers resolve an
  edge apart (interface, section 5.2).
- The counters' fourth 8-bit segment and their wrap at 2^32 are not
  reached by any bench run (the longest counts 300,000 stalls); the
  segment logic is the same module as the three that are.
- The bump sweep with the memories at 3 and 5 mW was started on release
  1.4's build after its release run of the tile, beside the cluster's
  release run. One of its eight sessions was killed by the machine's
  memory limit and the others were stopped to keep the release run, so it
  has no release 1.4 figures (release 1.3 did not run it either). Every
  memory draws less on that count than on the sign-off's, whose sweep
  passes at all 32 origins, so it is expected to pass; that is an
  argument, not a run.
- Bump origins off the 12.5 um steps were not analysed.
- The sign-off's DRC deck ran on a sample of each level's windows, as it
  does by default (the cluster 280 of 1,400, the tile 36 of 72); the rest
  was not checked by the deck. The router's check covers every routed
  net.

One mutant survives at the cluster: tile 0's reset copy stuck at 1. With
the specification's 16-cycle minimum core reset, a tile that misses its
reset empties its pipeline by itself within 13 edges, so nothing differs
at the cluster's ports, and the sign-off testbench may not look inside the
design. The project's four-state reset check watches every tile's reset pin
and catches it (its fault run holds that register), which the sign-off
mutant score doesn't count. The recovered tile's 20 control mutants are all
caught, as were release 1.3's.

RTL is frozen at commit 2fd15ab, the RTL of release 1.2, which the
repository keeps unchanged so that release 1.2's layout stays buildable.
Two changes were made since. Register map revision 1 is a patch
(`eco/revision1.patch`, applied by make to a copy in
`build/eco/revision1`) for the reason above: software could not tell
whether the fill or the result network held the cluster back. The
recovered tile of release 1.4 takes five files of its own
(`rtl/recovered/`, in place of the files of the same names) for the power
breakdown's largest register group, the multipliers' carry-save registers;
it keeps the function, the ports and the latency of 8 cycles, and passes
equivalence, the RTL check, the bench, coverage and mutants at their bars.
The outlines are 58.320 x 116.640 um for
the tile and 559.440 x 241.380 um for the cluster (core 550.800 x 232.740
um). The sign-off command's die and core areas are those of the layout's die
box and rows; its 137,540 um2 for the cluster of commit 500ee04 was that
layout's die, 569.808 x 241.380 um.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels (the tile on the recovered tile's RTL) and on
revision 1's RTL, the flow at full size through detailed routing at both
levels (release 1.3's tile, the recovered tile, and the cluster through its
reroute stage on release 1.3's tile views), the sign-off command's early
checks on each placed DEF, equivalence of each level's netlists with its RTL,
the proof of the revision 1 netlist patch, applied to release 1.2's
synthesized netlist without layout, against the new RTL, and the project's
own checks: floorplan and scan targets, stage health at placement and
after routing, scan shift through every chain, the four-state reset
simulation (on revision 1 too), and the fault runs that each of these
must fail (the patch with one connection dropped among them).

Other targets:

| Target | What it builds |
|---|---|
| `make tile` | release 1.3's tile from RTL to GDS, its views and its clock report; the cluster's layout is made with them |
| `make recovered` | the recovered tile of release 1.4 in `build/gemm_tile-recovered`: RTL of `rtl/recovered`, stages of `flow/tile-recovered` where they differ, its views, its clock report and its abstract compared with release 1.3's |
| `make budgets-check` | the recovered tile's per-port layout budgets written again from release 1.3's tile and the cluster's slack at each tile pin, against the committed `flow/tile-recovered/flow.sdc` |
| `make tile-power-breakdown SIGNOFF_MW=...` | the tile's power by cell class and by unit, the registers that load unchanged values, and the total against the sign-off's figure (`BREAKDOWN_TILE` names the layout) |
| `make tile-glitch-estimate SIGNOFF_MW=...` | the breakdown, and one array cell's logic simulated with cell delays beside the zero-delay run, for an estimate of glitch power |
| `make cluster` | the cluster from RTL to GDS with the tile as a hardened block (the last repair in `repair.odb`, the top-metal grid and extraction in the final stage), and its clock report |
| `make revision1` | the revision 1 ECO on release 1.2's routed cluster in `build/gemm_cluster-revision1` (part of `make cluster`): patch, edit, route with the OpenROAD route check, final extraction and GDS, and its clock report |
| `make revision1-start` | release 1.2's final DEF and GDS against their digests (`eco/release-1.2.sha256`) |
| `make revision1-frozen-table`, `make revision1-frozen-check` | write, or compare with the build, the sign-off's frozen table of the ECO (`signoff/gemm_cluster-revision1.frozen.toml`, generated) |
| `make equiv-revision1_patch`, `make revision1-patch-fault` | the netlist patch against the new RTL, and its fault run |
| `make equiv-revision1_final` | the ECO's routed netlist against the new RTL |
| `make signoff` | the whole sign-off runs of the recovered tile and of the revision 1 cluster with its views, the start's digests, the frozen table and the budgets check, then every own check and the routed netlist's equivalence |
| `make signoff-gemm_cluster` | the whole sign-off run of release 1.2's cluster, which `make signoff` no longer runs |
| `make own-checks2` | layout figures, flat timing, the drop at each tile placement at the signed-off bump origin and at every origin on 12.5 um steps, the sign-off drop against the project's bar, the feed table against the layout, and the view check on the final layouts |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF for each mode, netlist, SPEF and the constraints of each mode |
| `make view-check` | the cluster's Liberty at SS and FF against the routed cluster, per port group |
| `make tile-power` | each tile's power in the cluster's peak window, and the tile bench's (`make tile-power-table` copies the table) |
| `make ir-maps` | the drop check and the sweep, with the maps of each tile placement and rail and of the sweep's worst placement copied to `doc/images/ir/` |
| `make ir-placements-origin` | the drop check with the bump array at another origin (`IR_ORIGIN`, default 62.5 0) |
| `make ir-origin-sweep` | the drop check at all 32 distinct bump origins on 12.5 um steps, in one table, with the memories as the sign-off counts them (`IR_SWEEP_COUNT=specification` for 3 and 5 mW); eight sessions of four origins, which `make -j 8` runs side by side in about 4 GB each |
| `make ir-margin` | the cluster sign-off's own drop against the project's 1.70% a rail |
| `make sources-check` | the committed bump feed table against one written from the final layout (`make gemm_cluster-sources` writes it) |
| `make pictures` | the layout pictures in doc/images |

Every stage saves a database and a DEF under `build/`, and is redone only
when the content of its inputs changes. `THREADS` (4 by default) is part of
no key but changes the layout: the committed figures come from 4 threads,
as CI runs.

## Tools

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), OpenROAD and KLayout for pictures and
the GDS merge, ImageMagick for the pictures and the drop maps, Verilator, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and the
step each one runs. Nothing outside `tools/` names them.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and
  budgets
- `doc/interface.rst`: ports, registers, resets and ordering rules
- `doc/integration.rst`: the integration notes of the cluster, with its views
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open item with its figure and cause
