# Cleome-MPS

Cleome-MPS is the multipath searcher of a WCDMA base-station baseband SoC. It buffers antenna samples, correlates them against the uplink long scrambling code at 4 x 32 chip offsets per cycle in four copies of one hardened correlator partition (`mps_part`), adds the energies of each offset noncoherently, and reports the strongest paths to the RAKE finger manager. The top (`mps_top`) holds the sample buffer, the code generators, the configuration decoder, the peak sorter and the finger assignment. The design is built in ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top of run 009: the partitions (north and south, as blocks) around the central band, the sample buffer SRAMs (west), the path table (east) and the routed band](runs/mps_top_routed_009.png)

The picture is the top of run 009 after detailed routing (0 violations) and its ECO stage, drawn from its final database. The design is **not signed off**. The RTL is frozen. Run 009 was the third `make signoff`, built again from the partition's clock tree on (its synthesis to placement were run 008's, whose inputs had not changed). The partition gave **SIGNOFF PASS**: setup +21.9 ps at SS, hold +2.2 ps at FF, static drop 0.273% VDD and 0.289% VSS, no open net. The 11 open nets of run 008 were the ECO stage's doing (incremental global routing dropped the wires of every net on a swapped cell), and the stage now keeps every wire and checks that it did. The top gave SIGNOFF OPEN: every check passes but `slack`, on one hold miss of 3.6 ps at FF (a scan input to the first flop of a top chain), and `rtl` and `equiv`, which stand open on `tool:` rows. The figures below name the run that made them.

## RTL freeze

The RTL is frozen at commit d674e6a ("Top: shrink the protection slots to 11-bit distances and state the sample hold during a start check"). From there on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in its commit message. Coverage and mutants run in CI from the freeze on. Since the freeze, one change was made: the top's assertions are also held off while `rst_n` is low (commit 5ea60cd), because the partition's gate-level runs from the all-ones start failed on them (run 005). Although the enable is read only by assertions, the synthesized top changes with it (32,327 cells instead of 32,434 in CI's synthesis), so synthesis keeps logic that feeds the assertions; why was not analysed. The top trial of run 005 was built before this change.

## Status

| Item | State | Run |
|---|---|---|
| RTL of both levels, `LANES` = 32 | frozen | 001, commit d674e6a |
| Testbench, 12 runs on the RTL | all pass; per-cycle check of `smp_ready` against the documented rule; `short_jobs` and `profile` carry tie and bank-0 jobs since run 008 | CI; 008 |
| Coverage, both levels | pass at both levels (partition 100% of lines and branches) | CI; 008 |
| Mutants | bars pass at both levels; partition 30 of 30 and 20 of 20 caught, no survivor; top 27 of 30 and 20 of 20: survivors 1, 18 and 28, argued out of reach in run 002, have no better test yet | 002, 009 |
| Gate-level runs | 24 of 24 pass at each level on the routed netlists | 009 |
| Partition flow | synthesis to GDS; global route +15.8 ps with no overflow; detailed routing converged (0 violations after 9 iterations); the ECO stage read setup +17.2 ps and hold +1.9 ps on its own extraction, repaired nothing and kept all 68,772 routed nets' wires | 009 |
| Top flow | synthesis to GDS on the routed partition's GDS, on one partition LEF from global route to GDS; 0 routing violations; the ECO stage read setup +17.6 ps and hold -1.3 ps on its own extraction and left the hold miss, which needs a new route | 009 |
| Sign-off, `mps_part` | **SIGNOFF PASS**: 26 checks pass, 8 not applicable (`lock` only because the run's clone stood outside the working folder) | 009 |
| Sign-off, `mps_top` | SIGNOFF OPEN: 25 checks pass; `slack` open on hold -3.6 ps at FF (one scan input), `rtl` and `equiv` open on `tool:` rows | 009 |
| Own checks | reset, scan shift of both levels, targets, channels, clock report and the undecided-register proof pass; flat timing fails (setup -2.2 ps at SS, hold -0.8 ps at FF, 44 drivers without parasitics from the partition's 11 open nets) | 008 |

## Targets against measured results

Figures name the run that made them. Timing figures are the sign-off command's at SS with 5% OCV and 30 ps setup uncertainty, hold at FF, on extracted parasitics, unless stated.

| Target (requirements) | Measured | Run |
|---|---|---|
| 128 hypotheses per cycle, sustained at N >= 64 | 128.00 (workload run, three back-to-back jobs) | CI bench, 009 |
| No idle cycle between queued 64-chip jobs | none (run `short_jobs`) | CI bench |
| Partition about 26,000 cells (estimate) | 67,432 synthesized, 69,422 final; within the sign-off size bar of 78,000 | 009 |
| Top about 15,000 cells (estimate) | 32,782 synthesized, 37,004 final | 009 |
| Starting utilization 54% in the partition | 54% set; 58.8% of the core final (cells 50.9%, banks 7.9%) | 009 |
| Setup at SS | **partition -2.25 ps** (bank 0's read path, 9 endpoints), top +27.3 ps (on the partition's Liberty view); flat across both levels -2.2 ps (36 endpoints, the partition's bank-0 read path in each copy), with 44 drivers unannotated | 008 |
| Hold at SS and FF | **partition -2.65 ps at FF** (one scan input), top +5.1 ps at FF; flat +27.1 ps at SS and -0.8 ps at FF (2 endpoints) | 008 |
| Input 470/420 ps, output 380 ps | in the SDC; the `constrained`, `sdc` and `slack` checks of the partition's ports pass | 009 |
| One set of port budgets in all four placements, flat timing on extracted parasitics | flat timing on extracted parasitics: the budgets hold in all four placements; the flat run fails on its 44 unannotated drivers and on setup and hold | 008 |
| SLVT at most 25% of cells | 0% at both levels (LVT and RVT only) | 009 |
| Taps matched within 15 ps at SS and FF | 11.6 ps at SS (201.2 to 212.8 ps), 11.1 ps at FF | 009 |
| Insertion at most 595 ps | 519.2 ps at SS, 330.3 ps at FF | 009 |
| Skew at most 100 ps across both levels | 62.5 ps at SS, 52.4 ps at FF | 009 |
| Hold buffers at most 10% of standard-cell area | partition 2.05% (2,559 buffers), top 5.03% (3,599 buffers) | 009 |
| Static IR drop at most 3% (partition share 0.5%, top 2.5%) | partition 0.273% VDD, 0.289% VSS; top 2.226% VDD, 2.332% VSS (limit 2.5%) | 009 |
| Channel at most 12 um, aspect ratio 1.0 to 1.2 | widest plain channel 9.99 um; die 342.95 x 343.17 um (1.00) | 009, 005 |
| Layers M1-M5 partition, M1-M7 top, M8-M9 power | set in the flows; both levels route with no router violations, and no net is open | 009 |

The clock figures come from `scripts/clock_report.tcl` on the final databases of run 009 with their extracted parasitics; the tap tables are `runs/009/taps_mps_top_slow.csv` and `runs/009/taps_mps_top_fast.csv`.

## Sign-off

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. `make signoff` runs it on both levels after building them, and then the project's own checks of what the command does not measure: the four-state reset simulation, the scan shift simulation of each level, SLVT share, hold-buffer share, utilization and channel widths, tap arrivals, insertion delay and skew across both levels, the proof of the points that the top's `rtl` check leaves undecided, and flat timing of both levels with each partition copy's parasitics. Each of these scripts was seen to fail on a bad input, and each fails when its input is missing.

Where the command cannot serve the design, the pending row starts with `tool:` and an own check stands in. Three rows of the top are of that kind: `[[inserted]]` takes only ports, so the inputs of `u_part0` that the top's own scan chains drive by design (`scan_in[0]` to `[7]`) cannot be declared, and `rtl` and `equiv` compare them with the RTL's direct port connection (8 of 847 macro inputs); the top's scan shift simulation stands in for them. With those differences, `rtl` leaves 2 of 6,544 registers undecided at its 100-conflict limit; `scripts/rtl_rest_proof.sh` proves both equal on the check's remaining miter at 2,000,000 conflicts, and `make signoff` runs it after the top.

Run 009 is the record of the latest `make signoff` (`runs/009_signoff.rst`); it rebuilt both levels from the partition's clock tree on, on run 008's partition placement, whose inputs had not changed. `runs/signoff.csv` holds the figures that it recorded with `--record`, and `signoff/pending` lists every known miss with its figure. Known weaknesses besides the pending rows: the top's hold miss needs the ECO stage's reroute (`ECO_REROUTE=1`, a full detailed route of the top), which has not been run; both levels' hold slack at FF is thin (partition +2.2 ps, on a scan input); the top's mutant survivors 1, 18 and 28 have no better test yet; and the last build from an empty `build/` was run 008.

## Using the repository

You need the tools of this machine: the sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case check, four-state reset simulation, bench, coverage and mutants, the partition flow through global placement with its flow and floorplan checks, and the early sign-off checks of both levels (about 25 minutes) |
| `make signoff` | builds both levels from the sources to GDS (`make -j2`, so that the top is built while the partition routes; 8 threads a run by default, `NUM_CORES` sets it), runs `signoff run` on the partition and then the top, then the project's own checks, and ends with one `VERDICT` line an item (`SIGNOFF_RECORD=1` adds `--record`) |
| `make mps_part-STAGE`, `make mps_top-STAGE` | one level through a stage: `synth`, `floorplan`, `gp` (pinned to 4 threads), `place`, `cts`, `grt` (global route), `route` (detailed route), `final` (GDS), `eco`; a stage reruns when the content of its inputs changes. The `eco` stage times the routed level on its extracted wires and repairs setup only by threshold-voltage swaps in place, chosen in an OpenROAD session of their own and made with plain swaps, and it fails if any routed net lost its wires; `ECO_REROUTE=1` repairs setup and hold with new cells and routes the level again |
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
