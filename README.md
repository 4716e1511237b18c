# Cleome-MPS

Cleome-MPS is the multipath searcher of a WCDMA base-station baseband SoC. It buffers antenna samples, correlates them against the uplink long scrambling code at 4 x 32 chip offsets per cycle in four copies of one hardened correlator partition (`mps_part`), adds the energies of each offset noncoherently, and reports the strongest paths to the RAKE finger manager. The top (`mps_top`) holds the sample buffer, the code generators, the configuration decoder, the peak sorter and the finger assignment. The design is built in ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top trial: four partition outlines around the central band, the sample buffer SRAMs (west), the path table (east) and the clock trunk from the southwest pin](runs/mps_top_routed_trial.png)

The picture is the top after detailed routing in a trial on the views of the partition after its clock-tree trial (run 004); the partitions show as outlines. The design is **not signed off**. The RTL is frozen. The partition reaches global route, and its detailed routing stops at pins of two banks in the channels between them (run 004), so the floorplan must change. The top has been placed, given its H-tree and routed without DRC violations in a trial on the views of the partition after its clock-tree trial of run 003. No full `signoff run` has reached a verdict on either level, so `signoff/pending` does not exist yet. The figures below name the run that made them.

## RTL freeze

The RTL is frozen at commit d674e6a ("Top: shrink the protection slots to 11-bit distances and state the sample hold during a start check"). From there on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in its commit message. Coverage and mutants run in CI from the freeze on.

## Status

| Item | State | Run |
|---|---|---|
| RTL of both levels, `LANES` = 32 | frozen | 001, commit d674e6a |
| Testbench, 12 runs on the RTL | all pass; per-cycle check of `smp_ready` against the documented rule | CI `signoff_top_bench` |
| Coverage, both levels | top 99.80% of lines and 99.58% of branches; partition's check passes | CI |
| Mutants (top) | 27 of 30 and 20 of 20 caught; three survivors argued out of reach of any legal input | 002 |
| Gate-level runs on the synthesized partition | all 12 pass from random and all-ones starts | `signoff --only gatesim` on `mps_part` |
| Partition flow | through global route; detailed routing stops at bank pins (DRT-0255) | 004 |
| Top flow | placed, H-tree and detailed route (0 violations) in a trial on the views of the partition after its tree (run 003) | 003, 004 |
| Sign-off of either level | not reached this far | |

## Targets against measured results

Figures name the run that made them; where nothing was measured, the row says so. Runs 003 and 004 give OpenROAD's estimates before detailed routing, at SS with 5% OCV and 30 ps setup uncertainty.

| Target (requirements) | Measured | Run |
|---|---|---|
| 128 hypotheses per cycle, sustained at N >= 64 | 128.00 (workload run, three back-to-back jobs) | CI bench |
| No idle cycle between queued 64-chip jobs | none (run `short_jobs`) | CI bench |
| Partition about 26,000 cells (estimate) | 67,432 synthesized, 69,455 after the tree; within the sign-off size bar of 78,000 | 001, 004 |
| Top about 15,000 cells (estimate) | 31,713 synthesized (run 001); 36,451 after the tree trial | 001, 004 |
| Starting utilization 54% in the partition | 54% set; 58.8% of the core after the tree (cells 50.9%, banks 7.9%) | 004 |
| Setup at SS | partition +13.3 ps after the tree, -36.3 ps after global route; top +0.8 ps after its tree trial, +0.6 ps after global route and +15.0 ps after detailed route on extracted wires (trial on views of an earlier partition database) | 004 |
| Hold at SS and FF | partition +13.4 ps after the tree, -43.4 ps on 227 endpoints after global route; top +14.4 ps after its tree trial, +7.8 ps after global route and +0.2 ps after detailed route on extracted wires | 004 |
| Input 470/420 ps, output 380 ps | in the SDC; early checks pass at both levels | CI early |
| One set of port budgets in all four placements, flat timing on extracted parasitics | budgets in `signoff/mps_part.toml`; `make flat-sta` written and seen to fail on bad inputs; not run on extracted parasitics, since nothing is routed | |
| SLVT at most 25% of cells | 0% at both levels (LVT and RVT only) | 004 |
| Taps matched within 15 ps at SS and FF | 5.1 ps at SS, 5.7 ps at FF (306.5 to 311.5 ps at SS) | 004 |
| Insertion at most 595 ps | **714.5 ps at SS** (tap 311.5 ps plus up to 403.0 ps inside the partition), 469.9 ps at FF | 004 |
| Skew at most 100 ps across both levels | **220.8 ps at SS, 163.0 ps at FF**: top registers from 493.7 ps, partition registers 622 to 715 ps | 004 |
| Hold buffers at most 10% of standard-cell area | partition 2.03% (2,526 buffers), top 4.65% (3,274 buffers) after the tree | 004 |
| Static IR drop at most 3% | not run | |
| Channel at most 12 um, aspect ratio 1.0 to 1.2 | widest plain channel 9.99 um; die 342.95 x 343.17 um (1.00) | 004 |
| Layers M1-M5 partition, M1-M7 top, M8-M9 power | set in the flows; detailed routing of the partition stops at bank pins (DRT-0255) | 004 |

The clock figures come from `scripts/clock_report.tcl` on the databases after the tree, with parasitics from a global route. The trunk and H reach the taps in about 309 ps at SS against the plan's 180 ps, and the partition's tree spreads its registers over 316 to 403 ps against the plan's 250 ps, so the clock plan must be budgeted again before the insertion and skew targets can be met (run 004).

## Sign-off

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. `make signoff` runs it on both levels after building them, and then the project's own checks of what the command does not measure: the four-state reset simulation, the scan shift simulation of each level, SLVT share, hold-buffer share, utilization and channel widths, tap arrivals, insertion delay and skew across both levels, and flat timing of both levels with each partition copy's parasitics. Each of these scripts was seen to fail on a bad input, and each fails when its input is missing.

No `make signoff` has reached a verdict yet, because the partition does not route. The ECO stage's repair works on the routed top trial, but its reroute step left 370,730 violations and is not usable yet (run 004). Only partial runs have been made (`--only` and `--early` in CI), so there is no `signoff/pending` and no `runs/signoff.csv`.

## Using the repository

You need the tools of this machine: the sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case check, four-state reset simulation, bench, coverage and mutants, the partition flow through global placement with its flow and floorplan checks, and the early sign-off checks of both levels (about 25 minutes) |
| `make signoff` | builds both levels from the sources to GDS, runs `signoff run` on the partition and then the top, then the project's own checks, and ends with one `VERDICT` line an item (`SIGNOFF_RECORD=1` adds `--record`) |
| `make mps_part-STAGE`, `make mps_top-STAGE` | one level through a stage: `synth`, `floorplan`, `gp`, `place`, `cts`, `route`, `final` (GDS), `eco`; a stage reruns when the content of its inputs changes |
| `make mps_part-abstract` | the partition's LEF and its slow, typical and fast Liberty views from its ECO database, one OpenROAD session a corner, from its SDC without `set_driving_cell` |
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
