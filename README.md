# Norham-GEMM cluster

Norham-GEMM is the integer core of sliced FP64 emulation. Operands arrive as
signed INT8 slices in high and low pairs, and Karatsuba forms each pair's
product from three slice products instead of four. One cluster holds eight
hardened tiles (`gemm_tile`, a 4 x 4 output-stationary array each) in a top
(`gemm_cluster`) with the fill and result ports, 18 operand buffer macros, 8
partial-product stores, the sequencer and an APB register file. It is built
in ASAP7 for 1.47 GHz (680 ps) at SS, 0.63 V, 100 C, and performs 128
slice-pair multiply-accumulates per cycle.

![Routed cluster](doc/images/gemm_cluster-revision2.png)

*The routed cluster of release 2.1, 538.7 x 230.6 um: release 2.0's
layout with register map revision 2 in its spare cells. Tiles in one row
with channels of 11.7 um, operand buffers in the south band, stores in the
north band, 40 spare cell groups in the two bands (drawn by `make
pictures`).*

![Routed tile](doc/images/gemm_tile.png)

*The routed tile of releases 2.0 and 2.1, 55.7 x 109.6 um: operands
enter on the south edge, results leave on the north edge.*

## Targets and results

The figures below come from one `make -j 6 signoff THREADS=8` on a fresh
clone of commit 8b66b88 with an empty build folder, which stopped at the
cluster's sign-off because make did not build the ECO's files.synth, and
was resumed in the same clone at commit 9f893a8, which adds that step to
`make cluster` (every layout stage was up to date by its content keys, and
the ECO's final DEF is the working build's byte for byte, d092c44c): the
whole sign-off runs of the tile and of the revision 2 cluster, which ended
in SIGNOFF PASS at both, and the project's own checks, which all passed,
unless the source column names another run. Figures that
involve the operand buffer and store macros rest on the project's
typical-only models and are estimates. Release 2.0's figures (commit
cbcfe79) are given in parentheses.

| Target | Limit | Tile | Cluster | Source | State |
|---|---|---|---|---|---|
| Setup slack, func and shift, SS | at least +10 ps | +24.3 ps (+24.3) | +19.8 ps (+19.8) | sign-off slack | met |
| Hold slack, func and shift, FF | at least +5 ps | +7.5 ps (+7.5) | +12.8 ps (+12.8) | sign-off slack | met |
| Flat timing across both levels, both modes | at least +5 ps setup at SS and hold at FF | - | setup +7.2 ps (+8.2), hold +8.1 ps (+8.1) | own flat-timing | met |
| The ECO's new paths, setup at SS | as the cluster | - | write into FILL_HOLD +193.3 ps; FILL_HOLD to the port's open flag +142.0 ps (188 um through the buffers of spare groups 11, 12 and 13); read data bits 3, 9 and 8 +40.0, +66.9 and +102.6 ps; fill_valid into port_valid_q and fill_ready_q +20.8 and +24.1 ps | sign-off slack (its per-endpoint table) | met |
| The ECO's new paths, hold at FF | as the cluster | - | worst +15.3 ps (fill_valid into the offer copy's flop) | sign-off slack (its per-endpoint table) | met |
| Metal-only change against release 2.0's final layout | no cell added, removed, resized or moved; only the named nets routed | - | 0, 0, 0 and 0 cells; 50 nets rerouted; ports, pins, outline, placement, base layers with fill, clock tree and M1 to M9, V1 to V8 otherwise held | sign-off frozen | met |
| Equivalence with the revision 2 RTL | proved | - | 11,965 of 11,965 registers (equiv and rtl); own proof of the ECO's final netlist | sign-off equiv, rtl; own equiv-revision2_final | met |
| Revision 2 tests at gate level, ECO's final netlist | pass | - | fill_hold and control pass from an all-unknown start | own gate-level-revision2 | met |
| Tile power, peak workload, TT | at most release 1.4's 22.87 mW | 22.79 mW (22.79) | - | sign-off power | met |
| Die area | tile 6,840 um2, cluster 135,400 um2 | 6,108.9 um2 | 124,214.4 um2 | sign-off goals | met |
| Utilization, routed | tile 67.5 to 69.0%, top 62.78 to 65.00% | 68.49% | 64.20% | own layout figures | met |
| Channels between tiles | at most 12 um, empty | - | 11.664 um, no cells | own layout figures | met |
| Spare cells | every register of the register file, sequencer and both ports within 50 um of a free group | 4 groups, 44 cells | 33 of 40 groups free; worst 49.0 um (fill port); 6 bits of RESULT_STALLS' counter 50.2 to 51.6 um, listed (release 2.0: 40 free, worst 31.3 um) | own spares-check | not met, listed |
| SLVT share of cells | at most 28% | 15.3% | 5.6% | own layout figures | met |
| Static IR at peak, per rail | tile 0.5%, top 1.9% | VDD 0.263%, VSS 0.270% | VDD 1.472%, VSS 1.547% (1.472%, 1.547%) | sign-off ir | met |
| The top's sign-off IR, the project's bar | 1.70% per rail | - | VDD 1.472%, VSS 1.547% | own ir-margin | met |
| IR at 1.25 times peak, each tile placement, memories at 3 and 5 mW | 3% per rail | - | worst 1.335% (tile 4, VSS; 1.335%); the top at peak VDD 0.952%, VSS 1.045% (0.952%, 1.045%) | own ir-placements | met |
| IR at every bump origin on 12.5 um steps, memories as the sign-off counts them | top 2.4% at peak, each tile placement 3% at 1.25 times peak | - | worst top 1.892% (VDD, origin 50.0, 37.5) and 1.842% (VSS, origin 0.0, 37.5), worst placement 2.142% (tile 7, VSS); 0 of 32 origins over a limit (the same as release 2.0) | own ir-origin-sweep | met |
| Four-state run of the revision 2 cluster bench's control test | seeds 1 to 16 pass | - | 16 of 16 | own four-state-revision2 | met |
| Tile latency | at most 10 cycles | 8 | - | tile bench | met |
| k256_mac_pct | at least 95 | - | 100 | cluster bench | met |
| Peak workload, tiles busy | 100% | - | 100% | cluster bench | met |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% (436 lines, 187 branches) | sign-off coverage | met |
| Mutants caught, control | 70% | 20 of 20 | 19 of 20 | sign-off mutants | met, one survivor |
| Slew, capacitance, fanout | Liberty, SDC | met | met | sign-off electrical | met |
| Port skew | 34 ps | 12.3 ps | 10.7 ps (10.7) | sign-off clocks | met |
| Clock tree at SS: sinks, mean insertion, spread | - | 4,602 sinks, 247.1 ps, 17.5 ps | 11,935 sinks, 451.1 ps, 269.5 ps (11,935, 451.0 ps, 269.5 ps) | own clock report | - |
| Clock tree slew at every pin, SS, TT, FF | 60 ps (project's own) | 53.7 ps | 51.9 ps (51.9) | own clock report | met |
| Router violations, DRC deck | 0 | 0, pass | 0, pass | sign-off routing, drc | met |
| Hand-off views against the routed cluster | 5 ps or 3% | - | 64 of 64 figures | own view-check | met |
| Cluster abstract | release 2.0's | byte for byte (GDS, LEF, views) | byte for byte (LEF 2de731b3) | own revision2-start, revision2-abstract-check | met |
| Power, peak workload, TT | - | 22.79 mW | 420.2 mW (420.2 mW) | sign-off power | estimate |

## Peak power of each tile

Each tile's power at the peak workload, at TT as sign-off counts power, is
listed below with the activity that gave it. The cluster bench's workload
run was simulated with every tile as the tile's routed netlist, and each
tile's activity was taken over the bench's steady window. Toggle rates are
mean toggles per bit and clock cycle at the tile's pins. The last row is
the tile bench's own workload run, whose activity the tile's sign-off
counts (22.79 mW there, with the command's own extraction and simulation).
The figures come from `make tile-power` at commit d7b80ad, on the tile
layout that the clean run repeats byte for byte (release 1.4: 23.40 to
23.42 mW a tile).

| Tile | Internal mW | Switching mW | Leakage mW | Total mW | Run | Seed | Window ns | op_a | op_b | pp_data |
|---|---|---|---|---|---|---|---|---|---|---|
| g_tile[0] | 13.47 | 9.83 | 0.029 | 23.33 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.501 | 0.049 |
| g_tile[1] | 13.47 | 9.83 | 0.029 | 23.33 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.499 | 0.051 |
| g_tile[2] | 13.48 | 9.84 | 0.029 | 23.35 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.502 | 0.050 |
| g_tile[3] | 13.47 | 9.83 | 0.029 | 23.32 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.499 | 0.051 |
| g_tile[4] | 13.47 | 9.83 | 0.029 | 23.32 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.500 | 0.049 |
| g_tile[5] | 13.47 | 9.83 | 0.029 | 23.34 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.500 | 0.050 |
| g_tile[6] | 13.47 | 9.83 | 0.029 | 23.33 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.501 | 0.050 |
| g_tile[7] | 13.47 | 9.83 | 0.029 | 23.34 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.501 | 0.050 |
| gemm_tile | 13.32 | 9.72 | 0.029 | 23.07 | tile bench, workload | 1 | 0.0 to 2753.7 | 0.500 | 0.500 | 0.050 |

## Status

This is release 2.1, from commit 9f893a8 (the figures above, from the
clean run of 8b66b88 resumed at 9f893a8); later commits change documents
only. Release 2.0
stays buildable: `make cluster` builds its final layout first, and the
ECO starts from it once its digests match (`eco/release-2.0.sha256`).
Release 2.0's own figures are in its commit's README (cbcfe79). Both levels
are signed off: the whole sign-off run ends in SIGNOFF PASS at the tile
(27 checks passed) and at the revision 2 cluster (30 passed,
frozen among them), and `signoff run --release` gives SIGNOFF PASS at both
(the tile 28 checks passed, the cluster 31, each with its own output folder, on the working build, whose final DEFs are the clean run's byte for byte). Every project check of `make signoff` passes. `make handoff`
and the view check ran on the same build afterwards (64 of 64 figures),
and the cluster's abstract written from the ECO's layout is release 2.0's
byte for byte (`make revision2-abstract-check`). CI's test command passed on a fresh clone of commit 9f893a8 with
an empty home (`.ci/run`, 3,108 s, beside the clean run's sign-off on
the same machine).

Release 2.1 adds register map revision 2 as a metal-only ECO on release
2.0's routed cluster. CTRL[3] FILL_HOLD closes the fill port without a core
reset, so that the chip can stop the inflow while the cluster drains, and
ID reads 0x4E47_0204 (interface, section 5.2). The change is a patch of
release 2.0's RTL, model and cluster bench (`eco/revision2.patch`), and a
table of 85 pin connections on 25 spare cells of seven groups
(`eco/revision2_connections.txt`), which `make cluster` applies to release
2.0's final database. The 50 nets whose pins changed are routed alone, with
every other wire held, and the sign-off's frozen check passes against
release 2.0's final layout. The tile is release 2.0's byte for byte. The
bench gains the fill_hold test and two directed tests of the APB reset
outcomes that the specification documents (sections 6.4 and 6.5); the
tile bench is unchanged. How the logic sits and which cells carry it is in
the specification, section 4.9, and the ECO's record against the procedure
in the integration notes, section 3.4.

The first revision 2 RTL let a word in the fill port's register be written
again at every edge of the hold, and a refused offer held back the early
pass, so a drain under the hold never ended; the fill_hold test found both
(design review C7). The RTL of release 2.1 empties the port register and
passes a finished reduction while the hold is on.

Items that stay open, each with its figure and cause:

- Six bits of RESULT_STALLS' counter lie 50.2 to 51.6 um from the nearest
  free spare group (spare_10) once the ECO used groups 00, 01 and 11, just
  beyond the specification's 50 um. `make spares-check` lists them
  (`eco/revision2_spare_misses.txt`) and fails on any other.
- The placed cluster misses setup by 3.4 ps with ideal clocks on a port
  path of the result port, and the reroute stage leaves one router
  violation, which the last repair clears; both are listed for the stage
  health check that CI runs (`signoff/pending`). The layout is release
  2.0's, held by the ECO; a next layout would place with the port paths'
  margin of the repair stage (runs record of release 2.1, section 5).
- The spare cells are 0.67% of the top's 65,648 routed cells (1.66% of its
  26,441 synthesized cells), under the 1 to 2% asked of the routed top, and
  25 of them are now used. A next layout would place more groups, first
  around the register file.
- The tile's own input hold buffers on its scan inputs stay (153 ps at SS
  on scan_in[2] into tile 0 in release 2.0's first cluster run): the
  tile's minimum input delay of 0 puts them in, and the cluster cannot
  remove them. A next tile layout would take a minimum input delay from
  the cluster's scan paths.
- One mutant survives the sign-off's mutant check at the cluster, as
  described below.
- The flat check counts its port budgets from a tile register, whose
  common clock path with the top's port registers is short; the top's port
  paths read 5 to 30 ps less there than in the cluster's sign-off. Its
  worst path, +7.2 ps, runs into a tile (release 2.0: +8.2 ps).
- A fill stall at the edge at which the fill port opens after a reset may
  be left out of FILL_STALLS where the reset synchronizers resolve an edge
  apart (interface, section 5.2), and the counters' fourth 8-bit segment
  and their wrap at 2^32 are reached by no bench run.
- apb_reset_drop tests presetn falling well before and well after the
  edge that starts an access, not the one-cycle band between, where the
  specification allows either outcome.
- Counted with an estimate of glitch power, which the sign-off leaves out,
  the tile draws about 2.4 mW more (make tile-glitch-estimate, release
  2.0's tile).
- Bump origins off the 12.5 um steps were not analysed.
- The sign-off's DRC deck ran on a sample of each level's windows, as it
  does by default (the cluster 260 of 1,296, the tile 36 of 66); the rest
  was not checked by the deck. The sample of the release 2.1 record run
held 18 of the 34 cells whose pins the ECO changed (in 8 windows); groups
00, 04, 11 and 12 lay outside it.

One mutant survives at the cluster: tile 0's reset copy stuck at 1. With
the specification's 16-cycle minimum core reset, the last stray word of
tile 0 reaches store 0 by edge 16 after rst_n falls, and store 0 ignores
writes until edge 20 or later, so nothing differs at the cluster's ports.
A scratch bench with an 11- or 12-cycle reset catches it, one with 13 or 14
does not, and the sign-off testbench may not look inside the design. The
project's four-state reset check watches every tile's reset pin and
catches it (its fault run holds that register), which the sign-off mutant
score doesn't count. The tile's 20 control mutants are all caught.

The outlines are 55.728 x 109.620 um for the tile and 538.704 x 230.580 um
for the cluster (core 530.064 x 221.940 um), as in release 2.0. A chip that
placed release 2.0 places release 2.1 unchanged (integration notes,
section 2.4).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels and on the revision 2 RTL and bench, the four-state
run of the cluster bench's control test at seeds 1 to 16 on both
revisions, the four-state reset check of revision 2, the flow at full size through detailed routing at
both levels (the cluster through its reroute stage), the sign-off command's
early checks on each placed DEF, equivalence of each level's netlists with
its RTL, and the project's own checks: floorplan and scan targets, stage
health at placement and after routing, scan shift through every chain, the
four-state reset simulation, and the fault runs that each of these must
fail.

Other targets:

| Target | What it builds |
|---|---|
| `make tile` | the tile from RTL to GDS, its views and its clock report |
| `make cluster` | release 2.0's cluster from RTL to GDS with the tile as a hardened block (the last repair in `repair.odb`, the top-metal grid and extraction in the final stage), then the revision 2 ECO on it in `build/gemm_cluster-revision2` (`make revision2`): start digests, edit, route, final stage, GDS, picture, clock report, frozen table check and the paths report of its nets |
| `make signoff` | the whole sign-off runs of the tile and of the revision 2 cluster, then every own check and the ECO's final netlist's equivalence |
| `make revision2-frozen-table` | writes the frozen table of the ECO's sign-off from the edit's lists (`make revision2-frozen-check` compares it) |
| `make gate-level-revision2`, `make scan-shift-revision2`, `make reset-x-revision2`, `make four-state-revision2` | the fill_hold and control tests on the ECO's final netlist, scan shift through its chains, and the four-state checks of the revision 2 RTL |
| `make equiv-revision2_table`, `make revision2-equiv-fault` | the connection table proved on release 2.0's final netlist, and its fault run |
| `make revision2-abstract-check` | after `make handoff`, the cluster's abstract against release 2.0's digest |
| `make own-checks2` | layout figures, flat timing, the drop at each tile placement at the signed-off bump origin and at every origin on 12.5 um steps, the sign-off drop against the project's bar, the feed table against the layout, the view check and the spare check on the final layouts |
| `make spare-table`, `make spares-check` | write, or compare with the final layouts, the generated tables of spare groups (`doc/spare_cells_*.rst`), and check the groups' reach |
| `make four-state-control` | the cluster bench's control test at seeds 1 to 16 in four-state simulation |
| `make tile-power-breakdown SIGNOFF_MW=...` | the tile's power by cell class and by unit, the registers that load unchanged values, and the total against the sign-off's figure |
| `make tile-glitch-estimate SIGNOFF_MW=...` | the breakdown, and one array cell's logic simulated with cell delays beside the zero-delay run, for an estimate of glitch power |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF for each mode, netlist, SPEF and the constraints of each mode |
| `make view-check` | the cluster's Liberty at SS and FF against the routed cluster, per port group |
| `make tile-power` | each tile's power in the cluster's peak window, and the tile bench's (`make tile-power-table` copies the table) |
| `make ir-maps` | the drop check and the sweep, with the maps of each tile placement and rail and of the sweep's worst placement copied to `doc/images/ir/` |
| `make ir-origin-sweep` | the drop check at all 32 distinct bump origins on 12.5 um steps, in one table, with the memories as the sign-off counts them (`IR_SWEEP_COUNT=specification` for 3 and 5 mW); eight sessions of four origins, which `make -j 8` runs side by side in about 4 GB each |
| `make ir-margin` | the cluster sign-off's own drop against the project's 1.70% a rail |
| `make sources-check` | the committed bump feed table against one written from the final layout (`make gemm_cluster-sources` writes it) |
| `make pictures` | the layout pictures in doc/images |

Every stage saves a database and a DEF under `build/`, and is redone only
when the content of its inputs changes. `THREADS` (4 by default) is part of
no key; the tile's and the cluster's final DEFs of release 2.0 were the
same byte for byte at 4 and at 8 threads (tile e73c6409, cluster 2d25597e
before its last DRC place was listed), and the clean run used 8.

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
- `doc/spare_cells_cluster.rst`, `doc/spare_cells_tile.rst`: the spare
  groups of each level, their places and, in the cluster, which cells an
  ECO connected (generated by `make spare-table`)
- `eco/`: the revision 2 patch, its connection table and the ECO's scripts
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open item with its figure and cause
