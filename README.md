# Cleome-MPS

Cleome-MPS is the multipath searcher of a WCDMA base-station baseband SoC. It buffers antenna samples, correlates them against the uplink long scrambling code at 4 x 32 chip offsets per cycle in four copies of one hardened correlator partition (`mps_part`), adds the energies of each offset noncoherently, and reports the strongest paths to the RAKE finger manager. The top (`mps_top`) holds the sample buffer, the code generators, the configuration decoder, the peak sorter and the finger assignment. The design is built in ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top of run 007: the partitions (north and south, as blocks) around the central band, the sample buffer SRAMs (west), the path table (east) and the routed band](runs/mps_top_routed_007.png)

The picture is the top of run 007 after detailed routing (0 violations) and its ECO stage, drawn from its final database. The design is **not signed off**. The RTL is frozen. Run 007 was the first `make signoff` from a clean checkout: both levels routed with no violations and streamed their GDS. The partition passes every check of the sign-off command but static IR drop (0.556% against its 0.5% share; SIGNOFF OPEN). The top's run gave SIGNOFF FAIL: slack, clocks, routing, power, IR drop, the bench and the gate-level runs pass; the partition LEF comparison, LVS (one short) and DRC (two M5 markers) fail, and `rtl` and `equiv` were stopped by a configuration error, fixed since but not rerun. The figures below name the run that made them.

## RTL freeze

The RTL is frozen at commit d674e6a ("Top: shrink the protection slots to 11-bit distances and state the sample hold during a start check"). From there on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in its commit message. Coverage and mutants run in CI from the freeze on. Since the freeze, one change was made: the top's assertions are also held off while `rst_n` is low (commit 5ea60cd), because the partition's gate-level runs from the all-ones start failed on them (run 005). Although the enable is read only by assertions, the synthesized top changes with it (32,327 cells instead of 32,434 in CI's synthesis), so synthesis keeps logic that feeds the assertions; why was not analysed. The top trial of run 005 was built before this change.

## Status

| Item | State | Run |
|---|---|---|
| RTL of both levels, `LANES` = 32 | frozen | 001, commit d674e6a |
| Testbench, 12 runs on the RTL | all pass; per-cycle check of `smp_ready` against the documented rule | CI `signoff_top_bench`; 007 |
| Coverage, both levels | pass at both levels | CI; 007 |
| Mutants | bars pass at both levels; survivors: top 3 (argued out of reach in run 002), partition 2 (`part_bank.sv:63`, `part_candidates.sv:40`), which still need a better test | 002, 007 |
| Gate-level runs | 24 of 24 pass at each level on the routed netlists | 007 |
| Partition flow | synthesis to GDS; detailed routing converged (0 violations after 8 iterations); ECO stage found nothing to repair | 007 |
| Top flow | synthesis to GDS on the routed partition's GDS; 0 routing violations; ECO stage found nothing to repair | 007 |
| Sign-off, `mps_part` | SIGNOFF OPEN: 26 checks pass, static IR drop open | 007 |
| Sign-off, `mps_top` | SIGNOFF FAIL: 19 checks pass; LEF comparison, LVS (one short) and DRC (two M5 markers) fail, `rtl` and `equiv` stopped by a configuration error (fixed since, not rerun), no recorded figures yet | 007 |
| Own checks | reset, scan shift of both levels, targets, channels and clock report pass; flat timing fails on 3,910 top-level drivers without parasitics | 007 |

## Targets against measured results

Figures name the run that made them. Timing figures are the sign-off command's or OpenROAD's at SS with 5% OCV and 30 ps setup uncertainty, hold at FF, on extracted parasitics unless stated.

| Target (requirements) | Measured | Run |
|---|---|---|
| 128 hypotheses per cycle, sustained at N >= 64 | 128.00 (workload run, three back-to-back jobs) | CI bench, 007 |
| No idle cycle between queued 64-chip jobs | none (run `short_jobs`) | CI bench |
| Partition about 26,000 cells (estimate) | 67,432 synthesized, 69,570 final; within the sign-off size bar of 78,000 | 007 |
| Top about 15,000 cells (estimate) | 36,859 final | 007 |
| Starting utilization 54% in the partition | 54% set; 58.9% of the core final (cells 51.0%, banks 7.9%) | 007 |
| Setup at SS | partition +6.1 ps, top +15.7 ps (each level with its own parasitics; the top on the partition's Liberty view); flat across both levels +6.1 ps, with 3,910 top-level drivers unannotated | 007 |
| Hold at SS and FF | partition +8.2 ps, top +3.1 ps at FF; flat +20.5 ps at SS and +5.5 ps at FF, with 3,910 top-level drivers unannotated | 007 |
| Input 470/420 ps, output 380 ps | in the SDC; the partition's `constrained`, `sdc` and `slack` checks pass | 007 |
| One set of port budgets in all four placements, flat timing on extracted parasitics | flat timing run on extracted parasitics; fails its parasitics check (3,910 drivers without parasitics), so the budget result is not taken | 007 |
| SLVT at most 25% of cells | 0% at both levels (LVT and RVT only) | 007 |
| Taps matched within 15 ps at SS and FF | 9.1 ps at SS (213.5 to 222.6 ps), 8.6 ps at FF | 007 |
| Insertion at most 595 ps | 537.1 ps at SS, 339.1 ps at FF | 007 |
| Skew at most 100 ps across both levels | 64.1 ps at SS, 56.1 ps at FF | 007 |
| Hold buffers at most 10% of standard-cell area | partition 2.13% (2,664 buffers), top 4.92% (3,509 buffers) | 007 |
| Static IR drop at most 3% (partition share 0.5%, top 2.5%) | **partition 0.556% VDD, 0.531% VSS**, at the clock root buffers; the top's check passed | 007 |
| Channel at most 12 um, aspect ratio 1.0 to 1.2 | widest plain channel 9.99 um; die 342.95 x 343.17 um (1.00) | 007, 005 |
| Layers M1-M5 partition, M1-M7 top, M8-M9 power | set in the flows; both levels route with no violations | 007 |

The clock figures come from `scripts/clock_report.tcl` on the final databases of run 007 with their extracted parasitics.

## Sign-off

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. `make signoff` runs it on both levels after building them, and then the project's own checks of what the command does not measure: the four-state reset simulation, the scan shift simulation of each level, SLVT share, hold-buffer share, utilization and channel widths, tap arrivals, insertion delay and skew across both levels, and flat timing of both levels with each partition copy's parasitics. Each of these scripts was seen to fail on a bad input, and each fails when its input is missing.

The first `make signoff` (run 007) built both levels and ran the command on the partition, which gave SIGNOFF FAIL only because of `signoff/pending` rows written for run 005 that no longer stood over a failure, and for static IR drop. With those rows removed, the command was run again on the same build (`--record`, its own `--out`): SIGNOFF OPEN, 26 checks passed, static IR drop open. `runs/signoff.csv` holds its figures. The top's run gave SIGNOFF FAIL (19 checks passed); its misses are in `signoff/pending`. `make signoff` was still repeating the own checks after it when this record was closed, so it has not yet printed its verdict lines; the own checks had been run by hand on the same databases with the same make targets. `signoff/pending` lists every known miss with its figure. Known weaknesses besides those: the top is placed and routed on the partition's LEF from its global route, which differs from the routed partition's (the `macros` failure, and a possible cause of the LVS short), and the flat timing script reads a top SPEF whose hierarchical net names it does not match for 3,910 drivers.

## Using the repository

You need the tools of this machine: the sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case check, four-state reset simulation, bench, coverage and mutants, the partition flow through global placement with its flow and floorplan checks, and the early sign-off checks of both levels (about 25 minutes) |
| `make signoff` | builds both levels from the sources to GDS (`make -j2`, so that the top is built while the partition routes; 8 threads a run by default, `NUM_CORES` sets it), runs `signoff run` on the partition and then the top, then the project's own checks, and ends with one `VERDICT` line an item (`SIGNOFF_RECORD=1` adds `--record`) |
| `make mps_part-STAGE`, `make mps_top-STAGE` | one level through a stage: `synth`, `floorplan`, `gp` (pinned to 4 threads), `place`, `cts`, `grt` (global route), `route` (detailed route), `final` (GDS), `eco`; a stage reruns when the content of its inputs changes |
| `make mps_part-abstract`, `make mps_part-abstract_grt` | the partition's LEF (obstructing its whole outline on M1 to M5, so that both LEFs are the same) and its slow, typical and fast Liberty views, one OpenROAD session a corner, from its SDC without `set_driving_cell`: from its ECO database (the top's ECO stage, GDS and checks read these), or from its global-route database (the top is placed, clocked and routed on these, beside the partition's detailed routing) |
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
