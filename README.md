# Cleome-MPS

Cleome-MPS is the multipath searcher of a WCDMA base-station baseband SoC. It buffers antenna samples, correlates them against the uplink long scrambling code at 4 x 32 chip offsets per cycle in four copies of one hardened correlator partition (`mps_part`), adds the energies of each offset noncoherently, and reports the strongest paths to the RAKE finger manager. The top (`mps_top`) holds the sample buffer, the code generators, the configuration decoder, the peak sorter and the finger assignment. The design is built in ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top of run 010: the partitions (north and south, as blocks) around the central band, the sample buffer SRAMs (west), the path table (east) and the routed band](runs/mps_top_routed_010.png)

The picture is the top of run 010 after detailed routing (0 violations) and its ECO stage, drawn from its final database. The design is **not signed off**: the partition is, and the top is open only on its `tool:` rows. The RTL is frozen. Run 010 was the fourth `make signoff`, built from an empty `build/` (1 h 52 min on this machine). The partition gave **SIGNOFF PASS**: setup +21.9 ps at SS, hold +2.2 ps at FF, static drop 0.273% VDD and 0.289% VSS, no open net. The top gave SIGNOFF OPEN: every check passes (setup +22.5 ps at SS, hold +5.4 ps at FF) but `rtl` and `equiv`, which stand open on three `tool:` rows; its flow now keeps 15 ps more hold margin on the paths from its data inputs, which removed run 009's hold miss of 3.6 ps. Flat timing across both levels passes. The figures below name the run that made them.

## RTL freeze

The RTL is frozen at commit d674e6a ("Top: shrink the protection slots to 11-bit distances and state the sample hold during a start check"). From there on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in its commit message. Coverage and mutants run in CI from the freeze on. Since the freeze, one change was made: the top's assertions are also held off while `rst_n` is low (commit 5ea60cd), because the partition's gate-level runs from the all-ones start failed on them (run 005). The enable is read only by assertions, yet the synthesized top changes with it (32,783 cells, against 32,675 with `check_enable = port_open`, in the flow's synthesis at commit f03c063). No logic that feeds only the assertions survives: the flow reads the RTL with the assertions ignored, the three registers that only assertions read (`reuse_timer`, `jobs_due` and `lists_read` in `top_candidate_reader`) are removed before mapping, and the two designs are equal apart from names and one unloaded AND gate up to the input of synthesis's first ABC call, with the same flops, SRAMs and partitions. The difference is ABC's mapping of the same logic from a different input order: the identical pre-ABC design, written out and read back, maps to 32,695 instead of 32,783 cells. `make check-function-mps_top` (scripts/function_cone.tcl, run in `make signoff`) lists every cell whose output reaches no output port and no macro input, with scan connections left out of the traversal: both synthesized netlists pass with none. The top trial of run 005 was built before this change.

## Status

| Item | State | Run |
|---|---|---|
| RTL of both levels, `LANES` = 32 | frozen | 001, commit d674e6a |
| Testbench, 12 runs on the RTL | all pass; per-cycle check of `smp_ready` against the documented rule; `short_jobs` and `profile` carry tie and bank-0 jobs since run 008 | CI; 010 |
| Coverage, both levels | pass at both levels (partition 100% of lines and branches, top 99.8% of lines and branches) | CI; 010 |
| Mutants | bars pass at both levels; partition 30 of 30 and 20 of 20 caught, no survivor; top 27 of 30 and 20 of 20: survivors 1, 18 and 28, argued out of reach of legal inputs (arguments, not proofs; run 010's record corrects run 002's on mutant 1), have no better test | 002, 010 |
| Gate-level runs | 24 of 24 pass at each level on the routed netlists | 010 |
| Partition flow | synthesis to GDS from an empty `build/`; global route +15.8 ps with no overflow; detailed routing converged (0 violations after 9 iterations); the ECO stage read setup +17.2 ps and hold +1.9 ps on its own extraction, repaired nothing and kept all 68,772 routed nets' wires | 010 |
| Top flow | synthesis to GDS on the routed partition's GDS, on one partition LEF from global route to GDS, with 15 ps more hold margin on its data inputs in the flow only; 0 routing violations; the ECO stage read setup +22.5 ps and hold +5.4 ps on its own extraction, repaired nothing and kept all 37,444 routed nets' wires | 010 |
| Sign-off, `mps_part` | **SIGNOFF PASS**: 26 checks pass, 8 not applicable (`lock` only because the run's clone stood outside the working folder) | 010 |
| Sign-off, `mps_top` | SIGNOFF OPEN: 26 checks pass; `rtl` and `equiv` open on `tool:` rows only | 010 |
| Own checks | reset, scan shift of both levels, targets, channels, clock report, the undecided-register proof and flat timing pass | 010 |

## Targets against measured results

Figures name the run that made them. Timing figures are the sign-off command's at SS with 5% OCV and 30 ps setup uncertainty, hold at FF, on extracted parasitics, unless stated.

| Target (requirements) | Measured | Run |
|---|---|---|
| 128 hypotheses per cycle, sustained at N >= 64 | 128.00 (workload run, three back-to-back jobs) | CI bench, 010 |
| No idle cycle between queued 64-chip jobs | none (run `short_jobs`) | CI bench |
| Partition about 26,000 cells (estimate) | 67,432 synthesized, 69,422 final; within the sign-off size bar of 78,000 | 010 |
| Top about 15,000 cells (estimate) | 32,782 synthesized, 37,107 final | 010 |
| Starting utilization 54% in the partition | 54% set; 58.8% of the core final (cells 50.9%, banks 7.9%) | 010 |
| Setup at SS | partition +21.9 ps, top +22.5 ps (on the partition's Liberty view); flat across both levels +21.9 ps (the partition's own worst path) | 010 |
| Hold at SS and FF | partition +2.2 ps at FF (one scan input), top +5.4 ps at FF; flat +20.7 ps at SS and +3.9 ps at FF | 010 |
| Input 470/420 ps, output 380 ps | in the SDC; the `constrained`, `sdc` and `slack` checks of the partition's ports pass | 010 |
| One set of port budgets in all four placements, flat timing on extracted parasitics | flat timing on extracted parasitics, every loaded driver annotated: the budgets hold in all four placements | 010 |
| SLVT at most 25% of cells | 0% at both levels (LVT and RVT only) | 010 |
| Taps matched within 15 ps at SS and FF | 11.6 ps at SS (201.2 to 212.8 ps), 11.1 ps at FF | 010 |
| Insertion at most 595 ps | 519.2 ps at SS, 330.3 ps at FF | 010 |
| Skew at most 100 ps across both levels | 62.5 ps at SS, 52.0 ps at FF | 010 |
| Hold buffers at most 10% of standard-cell area | partition 2.05% (2,559 buffers), top 5.17% (3,702 buffers) | 010 |
| Static IR drop at most 3% (partition share 0.5%, top 2.5%) | partition 0.273% VDD, 0.289% VSS; top 2.226% VDD, 2.332% VSS (limit 2.5%) | 010 |
| Channel at most 12 um, aspect ratio 1.0 to 1.2 | widest plain channel 9.99 um; die 342.95 x 343.17 um (1.00) | 010, 005 |
| Layers M1-M5 partition, M1-M7 top, M8-M9 power | set in the flows; both levels route with no router violations, and no net is open | 010 |

The clock figures come from `scripts/clock_report.tcl` on the final databases of run 010 with their extracted parasitics; the tap tables are `runs/010/taps_mps_top_slow.csv` and `runs/010/taps_mps_top_fast.csv`.

## Sign-off

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. `make signoff` runs it on both levels after building them, and then the project's own checks of what the command does not measure: the four-state reset simulation, the scan shift simulation of each level, SLVT share, hold-buffer share, utilization and channel widths, tap arrivals, insertion delay and skew across both levels, the proof of the points that the top's `rtl` check leaves undecided, and flat timing of both levels with each partition copy's parasitics. Each of these scripts was seen to fail on a bad input, and each fails when its input is missing.

Where the command cannot serve the design, the pending row starts with `tool:` and an own check stands in. Three rows of the top are of that kind: `[[inserted]]` takes only ports, so the inputs of `u_part0` that the top's own scan chains drive by design (`scan_in[0]` to `[7]`) cannot be declared, and `rtl` and `equiv` compare them with the RTL's direct port connection (8 of 847 macro inputs); the top's scan shift simulation stands in for them. With those differences, `rtl` leaves 2 of 6,544 registers undecided at its 100-conflict limit; `scripts/rtl_rest_proof.sh` proves both equal on the check's remaining miter at 2,000,000 conflicts, and `make signoff` runs it after the top.

Run 010 is the record of the latest `make signoff` (`runs/010_signoff.rst`), built from an empty `build/` in a clean clone. `runs/signoff.csv` holds the figures that it recorded with `--record`, and `signoff/pending` lists every known miss with its figure. Known weaknesses besides the pending rows: hold slack at FF is thin in the partition (+2.2 ps, on the scan input `scan_in[0]`), and the extra input hold margin is a setting of the top's flow only; the ECO stage repairs setup only, and its hold repair (`ECO_REROUTE=1`) needs a full detailed route, which has not been run; the top's mutant survivors 1, 18 and 28 are argued out of reach of legal inputs, not proved, and have no better test; the top's ECO stage and sign-off read the partition as its Liberty view, and the flat timing script is the only timing of both levels together.

## Using the repository

You need the tools of this machine: the sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case check, four-state reset simulation, bench, coverage and mutants, the partition flow through global placement with its flow and floorplan checks, and the early sign-off checks of both levels (26.5 minutes in run 009's record, 10.4 minutes in run 010's, by machine) |
| `make signoff` | builds both levels from the sources to GDS (`make -j2`, so that the top is built while the partition routes; 8 threads a run by default, `NUM_CORES` sets it), runs `signoff run` on the partition and then the top, then the project's own checks, and ends with one `VERDICT` line an item (`SIGNOFF_RECORD=1` adds `--record`) |
| `make mps_part-STAGE`, `make mps_top-STAGE` | one level through a stage: `synth`, `floorplan`, `gp` (pinned to 4 threads), `place`, `cts`, `grt` (global route), `route` (detailed route), `final` (GDS), `eco`; a stage reruns when the content of its inputs changes. The `eco` stage times the routed level on its extracted wires and repairs setup only by threshold-voltage swaps in place, chosen in an OpenROAD session of their own and made with plain swaps, and it fails if any routed net lost its wires; `ECO_REROUTE=1` repairs setup and hold with new cells and routes the level again |
| `make mps_part-abstract`, `make mps_part-abstract_grt` | the partition's LEF (obstructing its whole outline on M1 to M5, so that both LEFs are the same) and its slow, typical and fast Liberty views, one OpenROAD session a corner, from its SDC without `set_driving_cell`: from its ECO database (the top's ECO stage, GDS and checks read these), or from its global-route database (the top is placed, clocked and routed on these, beside the partition's detailed routing) |
| `make release` | `make signoff`, then `signoff run signoff/NAME.toml --release` on each level into `build/release/NAME`, then `make handoff`, ending with one `RELEASE` line an item (`RELEASE_RUN` names the run) |
| `make handoff` | the hand-off views of the signed-off databases into `build/handoff/`: GDS of both levels (the top's with the partition's layout), netlists with and without physical-only cells, SPEF at SS, TT and FF and per partition copy, SDC per mode, LEF and Liberty of both levels, and `MANIFEST.txt` with the run and commit; it stops when a database or report is missing or differs from the one sign-off judged (`make handoff-test-missing` shows it) |
| `make picture-gds` | the layout picture of the routed top from its merged GDS, partitions included, with a 640 x 640 copy |
| `python3 scripts/handover_tables.py --run NAME` | the hand-over tables of a run (port budgets, flat timing excerpt, taps, insertion, skew, hold-buffer share, H-tree) from `build/reports` and `build/signoff` |
| `make scan-sim-mps_part`, `make scan-sim-mps_top` | scan shift simulation through every chain of a level's final netlist (Verilator); the top's trace also checks the chain order |
| `make check-function-mps_part`, `make check-function-mps_top` | every cell whose output reaches no output port and no macro input, scan connections left out (`scripts/function_cone.tcl`) |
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
| `doc/` | the plan (*Cleome-MPS design*), the interface, the integration notes and the review table |
| `runs/` | run records and the layout picture |
