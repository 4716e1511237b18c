# Cleome-MPS

Cleome-MPS is the multipath searcher of a WCDMA base-station baseband SoC. It buffers antenna samples, correlates them against the uplink long scrambling code at 4 x 32 chip offsets per cycle in four copies of one hardened correlator partition (`mps_part`), adds the energies of each offset noncoherently, and reports the strongest paths to the RAKE finger manager. The top (`mps_top`) holds the sample buffer, the code generators, the configuration decoder, the peak sorter and the finger assignment. The design is built in ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top trial of run 005: four partitions around the central band, the sample buffer SRAMs (west), the path table (east) and the clock buffers (red)](runs/mps_top_routed_005.png)

The picture is the top after detailed routing (0 violations) in run 005, on views of the partition after its global route; the partitions show as blocks. The design is **not signed off**. The RTL is frozen. The partition's banks now route (run 005), but its detailed routing did not converge: about 12,000 violations stayed from the second iteration on. No `make signoff` has reached a verdict at either level; the sign-off command was run on the top's trial without its DRC and LVS (run 005). The figures below name the run that made them.

## RTL freeze

The RTL is frozen at commit d674e6a ("Top: shrink the protection slots to 11-bit distances and state the sample hold during a start check"). From there on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in its commit message. Coverage and mutants run in CI from the freeze on. Since the freeze, one change was made: the top's assertions are also held off while `rst_n` is low (commit 5ea60cd), because the partition's gate-level runs from the all-ones start failed on them (run 005). Although the enable is read only by assertions, the synthesized top changes with it (32,327 cells instead of 32,434 in CI's synthesis), so synthesis keeps logic that feeds the assertions; why was not analysed. The top trial of run 005 was built before this change.

## Status

| Item | State | Run |
|---|---|---|
| RTL of both levels, `LANES` = 32 | frozen | 001, commit d674e6a |
| Testbench, 12 runs on the RTL | all pass; per-cycle check of `smp_ready` against the documented rule | CI `signoff_top_bench` |
| Coverage, both levels | top 99.80% of lines and 99.58% of branches; partition's check passes | CI |
| Mutants (top) | 27 of 30 and 20 of 20 caught; three survivors argued out of reach of any legal input | 002 |
| Gate-level runs on the synthesized partition | all 12 pass from random and all-ones starts | `signoff --only gatesim` on `mps_part` |
| Partition flow | floorplan, placement, tree and global route; detailed routing passes the banks but does not converge (about 12,000 violations between signal nets from the second iteration on, gathered at the corners of the lane ring) | 005 |
| Top flow | routed with 0 violations in a trial on views of the partition after its global route; setup +19.8 ps and hold +1.6 ps on extracted wires | 005 |
| Sign-off of either level | run in full on the partition's scratch database after two routing iterations (SIGNOFF FAIL, 20 checks pass); on the top's trial without DRC, LVS and the bench (run 005) | 005 |

## Targets against measured results

Figures name the run that made them; where nothing was measured, the row says so. Runs 003 and 004 give OpenROAD's estimates before detailed routing, at SS with 5% OCV and 30 ps setup uncertainty.

| Target (requirements) | Measured | Run |
|---|---|---|
| 128 hypotheses per cycle, sustained at N >= 64 | 128.00 (workload run, three back-to-back jobs) | CI bench |
| No idle cycle between queued 64-chip jobs | none (run `short_jobs`) | CI bench |
| Partition about 26,000 cells (estimate) | 67,432 synthesized, 69,455 after the tree; within the sign-off size bar of 78,000 | 001, 004 |
| Top about 15,000 cells (estimate) | 31,713 synthesized (run 001); 36,451 after the tree trial | 001, 004 |
| Starting utilization 54% in the partition | 54% set; 58.5% of the core after the tree (cells 50.6%, banks 7.9%) | 005 |
| Setup at SS | partition -3.3 ps after the tree and -65.6 ps after global route (bank 2's read-add path); top +19.8 ps after detailed route on extracted wires, in a trial on views of the partition after its global route | 005 |
| Hold at SS and FF | partition +11.6 ps after the tree, one scan input 9.8 ps short of the 15 ps margin after global route; top +1.6 ps after detailed route on extracted wires (trial) | 005 |
| Input 470/420 ps, output 380 ps | in the SDC; early checks pass at both levels | CI early |
| One set of port budgets in all four placements, flat timing on extracted parasitics | budgets in `signoff/mps_part.toml`; `make flat-sta` written and seen to fail on bad inputs; not run on extracted parasitics, since nothing is routed | |
| SLVT at most 25% of cells | 0% at both levels (LVT and RVT only) | 004 |
| Taps matched within 15 ps at SS and FF | 10.5 ps at SS (223.9 to 234.4 ps), 10.2 ps at FF (routed top trial on extracted wires) | 005 |
| Insertion at most 595 ps | 585.0 ps at SS, 360.5 ps at FF (routed top trial; partition's tree at its global-route estimate) | 005 |
| Skew at most 100 ps across both levels | **155.3 ps at SS, 101.9 ps at FF**: the top's code-generator registers from 429.7 ps against the partition's latest register at 585.0 ps (SS) | 005 |
| Hold buffers at most 10% of standard-cell area | partition 1.75% (2,170 buffers) after the tree; top 4.86% (3,426 buffers) in the routed trial | 005 |
| Static IR drop at most 3% | not run | |
| Channel at most 12 um, aspect ratio 1.0 to 1.2 | widest plain channel 9.99 um (routed trial); die 342.95 x 343.17 um (1.00) | 005 |
| Layers M1-M5 partition, M1-M7 top, M8-M9 power | set in the flows; the top routes clean on M1-M7 (trial); the partition's detailed routing does not converge | 005 |

The clock figures come from `scripts/clock_report.tcl` on the routed top trial of run 005, with the top's extracted parasitics and the partition's tree on its global-route estimate. The insertion limit is now met, but the top's own registers (from 429.7 ps at SS) run well ahead of the partitions' latest registers (585.0 ps), so the skew across both levels is still over its limit.

## Sign-off

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. `make signoff` runs it on both levels after building them, and then the project's own checks of what the command does not measure: the four-state reset simulation, the scan shift simulation of each level, SLVT share, hold-buffer share, utilization and channel widths, tap arrivals, insertion delay and skew across both levels, and flat timing of both levels with each partition copy's parasitics. Each of these scripts was seen to fail on a bad input, and each fails when its input is missing.

No `make signoff` has reached a verdict yet. The partition's detailed routing does not converge, so neither level has a routed, clean database from the flow itself. The sign-off command was run in full on a scratch database of the partition after two routing iterations, and on the routed top trial without DRC, LVS and the bench (run 005). `signoff/pending` lists every failure of those runs with its figure. On the partition, equivalence, RTL match, structure, grid, clocks, constraints, power (48.4 mW) and IR drop (0.38%) passed; routing, DRC, LVS, parasitics and slew fail on the unconverged routing, setup misses by 28.8 ps in bank 2's read-add path and hold by 4.7 ps at one scan input. On the top, setup (+19.8 ps), hold (+1.7 ps), clocks, constraints and the gate-level runs passed. Three failures came from the flow and are fixed since: the ECO stage dropped the router's min-area patches by extracting in the session that wrote the database (the routing check passes on the stage's new output), it left 20 supply pins of the top's dont_touch clock buffers on no net, and the top's assertions could fire on power-up values in the partition's gate-level runs. The register mismatches of the top's `rtl` check are not yet analysed.

## Using the repository

You need the tools of this machine: the sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case check, four-state reset simulation, bench, coverage and mutants, the partition flow through global placement with its flow and floorplan checks, and the early sign-off checks of both levels (about 25 minutes) |
| `make signoff` | builds both levels from the sources to GDS (`make -j2`, so that the top is built while the partition routes; 8 threads a run by default, `NUM_CORES` sets it), runs `signoff run` on the partition and then the top, then the project's own checks, and ends with one `VERDICT` line an item (`SIGNOFF_RECORD=1` adds `--record`) |
| `make mps_part-STAGE`, `make mps_top-STAGE` | one level through a stage: `synth`, `floorplan`, `gp` (pinned to 4 threads), `place`, `cts`, `grt` (global route), `route` (detailed route), `final` (GDS), `eco`; a stage reruns when the content of its inputs changes |
| `make mps_part-abstract`, `make mps_part-abstract_grt` | the partition's LEF and its slow, typical and fast Liberty views, one OpenROAD session a corner, from its SDC without `set_driving_cell`: from its ECO database (the top's ECO stage, GDS and checks read these), or from its global-route database (the top is placed, clocked and routed on these, beside the partition's detailed routing) |
| `make scan-sim-mps_part`, `make scan-sim-mps_top` | scan shift simulation through every chain of a level's final netlist (Verilator) |
| `make check-targets-mps_part`, `make check-targets-mps_top` | SLVT share, hold-buffer share and utilization of a level, and the top's channel widths |
| `make clock-report-mps_part`, `make clock-report-mps_top` | tap arrivals, insertion delay and skew across both levels at SS and FF |
| `make flat-sta` | flat timing of both final netlists with each copy's parasitics (OpenSTA), setup at SS, hold at SS and FF, and the partition's port budgets in all four placements |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |
| `scripts/reset_x.sh` | four-state reset simulation in Icarus |

`build/` holds every result and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mps_pkg.sv` holds `LANES` |
| `tb/` | the top-level testbench and behavioural models of the SRAMs and the clock-gate cell |
| `model/` | the Python reference model, its unit tests and the case generator |
| `tests/cases/` | bench cases written by the model |
| `constraints/` | one SDC per level, modes `func` and `shift` |
| `flow/` | ORFS configurations and hooks of both levels, the H-tree script |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `doc/` | the plan, the interface, the review table |
| `runs/` | run records and the layout picture |
