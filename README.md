# Cleome-MPS

Cleome-MPS is the multipath searcher of a WCDMA base-station baseband SoC. It buffers antenna samples, correlates them against the uplink long scrambling code at 4 x 32 chip offsets per cycle in four copies of one hardened correlator partition (`mps_part`), adds the energies of each offset noncoherently, and reports the strongest paths to the RAKE finger manager. The top (`mps_top`) holds the sample buffer, the code generators, the configuration decoder, the peak sorter and the finger assignment. The design is built in ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top of run 013: the four partitions as routed, 2 x 2 around the central band, the sample buffer SRAMs at the band's west end, the path table at its east end, and the top's logic and wiring in the band](runs/mps_top_routed_013.png)

The picture is the top of run 013 drawn from its merged GDS (`make picture-gds`), with the partitions' routed layout in their four instances. The design is **signed off**: in run 013, a `make signoff` from an empty `build/` in a clean clone of commit 6ae6c98, both levels gave **SIGNOFF PASS**, with `lock`, `goals` and `record` judged, and every own check passed, flat timing of both modes included; `signoff run --release` then passed at both levels on the same build. The partition reads setup +19.8 ps at SS, hold +9.5 ps at FF and static drop 0.337% VDD and 0.305% VSS. The top reads setup +17.7 ps at SS, hold +8.6 ps at FF and static drop 1.856% VDD and 1.965% VSS, fed at the bump points, and its `rtl` and `equiv` checks pass with no pending row. Every figure equals that of run 012, the release run of the same design, whose flat timing of mode `shift` had failed on a fault of the script (fixed in commit ee4250c). The figures below name the run that made them; `runs/013_signoff.rst` and `runs/012_release.rst` are the records.

## Release 1.0

Release 1.0 is commit 779e80b, built and signed off by run 012. The later commits change only the flat timing script, the hand-over tables' generator, the hand-off scripts, the documents and the run records; none of them is an input of any flow stage or of the sign-off command. Run 013 rebuilt the release from an empty `build/` at commit 6ae6c98 with every figure equal and every own check passing, `signoff run --release` passed at both levels on its build, and its hand-off views, written at commit e6bd5c5, differ from release 1.0's only in the clock tree paths of the top's Liberty views (see below). In run 012, `make release` ran `make signoff`, then `signoff run --release` on each level and then `make handoff`:

```
VERDICT build                  PASS
VERDICT signoff mps_part       PASS
VERDICT reset_x                PASS  RESET_X PASS: no unknown control output in 400 cycles after reset
VERDICT scan_mps_part          PASS  SCAN PASS
VERDICT scan_mps_top           PASS  SCAN PASS
VERDICT function_mps_part      PASS  FUNCTION CHECK PASS
VERDICT function_mps_top       PASS  FUNCTION CHECK PASS
VERDICT targets_mps_part       PASS  TARGETS CHECK PASS: mps_part
VERDICT targets_mps_top        PASS  CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
VERDICT clocks_mps_part        PASS  CLOCK REPORT PASS: mps_part fast
VERDICT clocks_mps_top         PASS  CLOCK REPORT PASS: mps_top fast
VERDICT signoff mps_top        PASS
VERDICT flat_timing            FAIL  FLAT FAIL: shift budgets of u_part0, shift budgets of u_part1, shift budgets of u_part2, shift budgets of u_part3
RELEASE release mps_part       SIGNOFF PASS mps_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
RELEASE release mps_top        SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
RELEASE handoff                PASS
```

`make release` therefore ended with exit status 1, on the flat timing line alone. The `--release` runs judged `record` against the figures that the run had recorded (16 of 16 items each), and `make handoff` wrote 32 views with a manifest that names run 012 and commit 779e80b (marked dirty for the one file that `--record` rewrote, `runs/signoff.csv`, committed since).

Release 1.0's hand-off Liberty of the top gave `max_clock_tree_path` of 503.2 ps in the slow view and 138.2 ps in the fast one. The ranges that `write_timing_model` gave do not follow the block's sinks: at FF and TT they lay within the partitions' clock pins alone, below every register of the block, and at SS the maximum was a flop's. Since commit e6bd5c5 the hand-off writes the clock latency of the same session, with the partitions' internal latency, into the top's clock tree paths (SS 391.5 to 528.3 ps, TT 306.6 to 404.2 ps, FF 255.7 to 344.4 ps, rise, in run 013), and its Liberty check requires every fast clock tree path to be 0.45 to 0.85 of the slow one; the check fails on release 1.0's views. Take the hand-off views of run 013, or run `make handoff` on a build of a later commit.

The repository keeps no tags, so the release is named by its commit and run.

## RTL freeze

The RTL is frozen at commit d674e6a ("Top: shrink the protection slots to 11-bit distances and state the sample hold during a start check"). From there on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in its commit message. Coverage and mutants run in CI from the freeze on. Since the freeze, one change was made: the top's assertions are also held off while `rst_n` is low (commit 5ea60cd), because the partition's gate-level runs from the all-ones start failed on them (run 005). The enable is read only by assertions, yet the synthesized top changes with it (32,783 cells, against 32,675 with `check_enable = port_open`, in the flow's synthesis at commit f03c063). No logic that feeds only the assertions survives: the flow reads the RTL with the assertions ignored, the three registers that only assertions read (`reuse_timer`, `jobs_due` and `lists_read` in `top_candidate_reader`) are removed before mapping, and the two designs are equal apart from names and one unloaded AND gate up to the input of synthesis's first ABC call, with the same flops, SRAMs and partitions. The difference is ABC's mapping of the same logic from a different input order: the identical pre-ABC design, written out and read back, maps to 32,695 instead of 32,783 cells. `make check-function-mps_top` (scripts/function_cone.tcl, run in `make signoff`) lists every cell whose output reaches no output port and no macro input, with scan connections left out of the traversal: both synthesized netlists pass with none. The top trial of run 005 was built before this change.

## Status

| Item | State | Run |
|---|---|---|
| RTL of both levels, `LANES` = 32 | frozen | 001, commit d674e6a |
| Testbench, 12 runs on the RTL | all pass; per-cycle check of `smp_ready` against the documented rule; `short_jobs` and `profile` carry tie and bank-0 jobs since run 008 | CI; 013 |
| Coverage, both levels | pass at both levels (partition 100% of lines and branches, top 99.8% of lines and branches) | CI; 013 |
| Mutants | bars pass at both levels; partition 30 of 30 and 20 of 20 caught, no survivor; top 27 of 30 and 20 of 20: survivors 1, 18 and 28, argued out of reach of legal inputs (arguments, not proofs, in run 010's record), have no better test | 002, 010, 013 |
| Gate-level runs | 24 of 24 pass at each level on the synthesized and routed netlists | 013 |
| Partition flow | synthesis to GDS from an empty `build/`; no overflow at global route; detailed routing converged (0 violations after 9 iterations); the ECO stage read setup +2.1 ps and hold +9.5 ps on its own extraction, repaired nothing and kept all 69,521 routed nets' wires | 013 |
| Top flow | synthesis to GDS on the partition's global-route views, then its routed views; 0 routing violations; the ECO stage read setup +17.7 ps and hold +8.6 ps, repaired nothing and kept all 37,181 routed nets' wires | 013 |
| Sign-off, `mps_part` | **SIGNOFF PASS**: 29 checks pass with `lock`, `goals` and `record` (run 013); `signoff run --release`: SIGNOFF PASS, 29 pass | 013 |
| Sign-off, `mps_top` | **SIGNOFF PASS**: 30 checks pass with `lock`, `levels`, `goals` and `record` (run 013); `signoff run --release`: SIGNOFF PASS, 30 pass | 013 |
| `signoff/pending` | empty | 013 |
| Own checks | reset, scan shift and the `scan_in` proof of both levels, function cones, targets, channels, the clock report and flat timing of both modes with the budgets in all four placements pass in one `make signoff` from an empty `build/` | 013 |
| Hand-off views | `make handoff` PASS: 32 views in `build/handoff/` (GDS, netlists, SPEF, SDC, LEF and Liberty of both levels), listed in its manifest with run 013 and commit e6bd5c5; the top's Liberty clock tree paths from the session's clock latency | 013 |

## Targets against measured results

Figures name the run that made them. Timing figures are the sign-off command's at SS with 5% OCV and 30 ps setup uncertainty, hold at FF, on extracted parasitics, unless stated.

| Target (requirements) | Measured | Run |
|---|---|---|
| 128 hypotheses per cycle, sustained at N >= 64 | 128 (workload run, three back-to-back jobs) | CI bench, 013 |
| No idle cycle between queued 64-chip jobs | none (run `short_jobs`) | CI bench |
| Partition about 26,000 cells (estimate) | 67,432 synthesized, 70,185 final; within the sign-off size bar of 78,000 | 013 |
| Top about 15,000 cells (estimate) | 32,782 synthesized, 36,810 final | 013 |
| Starting utilization 54% in the partition | 54% set; 59.1% of the core final (cells 51.3%, banks 7.9%) | 013 |
| Outline at RTL freeze (goal) | partition 18,472 um2 (at most 18,650), top 117,690 um2 (at most 118,800) | 013 |
| Setup at SS | partition +19.8 ps, top +17.7 ps (on the partition's Liberty view); flat across both levels +17.7 ps | 013 |
| Hold at SS and FF | partition +9.5 ps at FF, top +8.6 ps at FF; flat +25.7 ps at SS and +7.4 ps at FF (inside the copies) | 013 |
| Input 470/420 ps, output 380 ps | in the SDC; the `constrained`, `sdc` and `slack` checks pass; output setup +96.8 ps at SS, output hold +65.1 ps at FF | 013 |
| One set of port budgets in all four placements, flat timing on extracted parasitics | every loaded driver annotated; the budgets hold in all four placements in modes `func` and `shift` | 013 |
| SLVT at most 25% of cells | 0% at both levels (LVT and RVT only) | 013 |
| Taps matched within 15 ps at SS and FF | 5.9 ps at SS (213.7 to 219.6 ps), 5.7 ps at FF | 013 |
| Insertion at most 595 ps | 550.5 ps at SS, 353.9 ps at FF | 013 |
| Skew at most 100 ps across both levels | 80.2 ps at SS, 70.2 ps at FF | 013 |
| Hold buffers at most 10% of standard-cell area | partition 2.56% (3,220 buffers), top 4.84% (3,444 buffers) | 013 |
| Static IR drop at most 3% (partition share 0.5%, top 2.5%) | partition 0.337% VDD, 0.305% VSS; top 1.856% VDD, 1.965% VSS, fed at the bump points | 013 |
| Channel at most 12 um, aspect ratio 1.0 to 1.2 | widest plain channel 9.99 um; die 342.95 x 343.17 um (1.00) | 013 |
| Layers M1-M5 partition, M1-M7 top, M8-M9 power | set in the flows; both levels route with no router violations, and no net is open | 013 |
| Power (estimate) | 48.17 mW a partition, 252.3 mW for the block on the workload at TT | 013 |

The clock figures come from `scripts/clock_report.tcl` on the final databases of run 013 with their extracted parasitics. The hand-over tables of the run, with the tap arrivals, are `runs/013/handover.rst`.

## Sign-off

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. `make signoff` runs it on both levels after building them, and then the project's own checks of what the command does not measure: the four-state reset simulation; the scan shift simulation of each level, whose trace also proves the `scan_in` exception; the function cones; SLVT share, hold-buffer share, utilization and channel widths; tap arrivals, insertion delay and skew across both levels; and flat timing of both levels in both modes with each partition copy's parasitics and the partition's budgets in all four placements. Each of these scripts was seen to fail on a bad input, and each fails when its input is missing. `signoff/pending` is empty: no check of the command is left open.

Besides the case analysis on `scan_en`, one timing exception is the project's own: setup from the partition's `scan_in` is false in mode `func`, because `scan_en` is 0 there and deselects every `SI` pin. The scan trace proves it on each final netlist (the fan-out of every `scan_in` reaches only `SI` pins, partition scan inputs or `scan_out` through combinational cells, and every scan flop takes `SE` from `scan_en` through buffers only), and `scripts/scan_proof_test.sh` shows the proof failing on two bad netlists (*Cleome-MPS design*, section Partition ports; *Cleome-MPS design review*, rows U1 and V1 to V5).

Known weaknesses: hold at FF is +9.5 ps in the partition and +7.4 ps inside the copies in flat timing; the ECO stage repairs setup only, and its hold repair (`ECO_REROUTE=1`) needs a full detailed route, which has not been run; the top's mutant survivors 1, 18 and 28 are argued out of reach of legal inputs, not proved, and have no better test; the top's ECO stage and sign-off read the partition as its Liberty view, which has no setup arc on `scan_in`, so flat timing is the only setup timing of the scan hops; the transitions of `scan_en` are timed in neither mode, so the integration notes state how it must change; the SRAMs' timing views are typical only, so paths that touch them and the power figures are estimates; the partition's hand-off Liberty views keep the clock tree paths that `write_timing_model` gave, 7 to 15 ps narrower at each end than the partition's own clock latency, since the top was built and signed off on them (the top's views carry the session's clock latency since commit e6bd5c5).

## Using the repository

You need the tools of this machine: the sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case check, four-state reset simulation, the hand-off's missing-database test, the `scan_in` proof's test, bench, coverage and mutants, the partition flow through global placement with its flow and floorplan checks, and the early sign-off checks of both levels (about 14 minutes on this machine) |
| `make signoff` | builds both levels from the sources to GDS (`make -j2`, so that the top is built while the partition routes; 8 threads a run by default, `NUM_CORES` sets it), runs `signoff run` on the partition and then the top, then the project's own checks, and ends with one `VERDICT` line an item (`SIGNOFF_RECORD=1` adds `--record`) |
| `make mps_part-STAGE`, `make mps_top-STAGE` | one level through a stage: `synth`, `floorplan`, `gp` (pinned to 4 threads), `place`, `cts`, `grt` (global route), `route` (detailed route), `final` (GDS), `eco`; a stage reruns when the content of its inputs changes. The `eco` stage times the routed level on its extracted wires and repairs setup only by threshold-voltage swaps in place, chosen in an OpenROAD session of their own and made with plain swaps, and it fails if any routed net lost its wires; `ECO_REROUTE=1` repairs setup and hold with new cells and routes the level again |
| `make mps_part-abstract`, `make mps_part-abstract_grt` | the partition's LEF (obstructing its whole outline on M1 to M5, so that both LEFs are the same) and its slow, typical and fast Liberty views, one OpenROAD session a corner, from its SDC without `set_driving_cell`: from its ECO database (the top's ECO stage, GDS and checks read these), or from its global-route database (the top is placed, clocked and routed on these, beside the partition's detailed routing) |
| `make release` | `make signoff`, then `signoff run signoff/NAME.toml --release` on each level into `build/release/NAME`, then `make handoff`, ending with one `RELEASE` line an item (`RELEASE_RUN` names the run) |
| `make handoff` | the hand-off views of the signed-off databases into `build/handoff/`: GDS of both levels (the top's with the partition's layout), netlists with and without physical-only cells, SPEF at SS, TT and FF and per partition copy, SDC per mode, LEF and Liberty of both levels, and `MANIFEST.txt` with the run and commit; it stops when a database or report is missing or differs from the one sign-off judged (`make handoff-test-missing` shows it) |
| `make picture-gds` | the layout picture of the routed top from its merged GDS, partitions included, with a 640 x 640 copy |
| `python3 scripts/handover_tables.py --run NAME` | the hand-over tables of a run (port budgets, flat timing excerpt, taps, insertion, skew, hold-buffer share, H-tree) from `build/reports` and `build/signoff` |
| `make scan-sim-mps_part`, `make scan-sim-mps_top` | scan shift simulation through every chain of a level's final netlist (Verilator); the trace also proves the `scan_in` exception, and at the top checks the chain order |
| `make check-function-mps_part`, `make check-function-mps_top` | every cell whose output reaches no output port and no macro input, scan connections left out (`scripts/function_cone.tcl`) |
| `make check-targets-mps_part`, `make check-targets-mps_top` | SLVT share, hold-buffer share and utilization of a level, and the top's channel widths |
| `make clock-report-mps_part`, `make clock-report-mps_top` | tap arrivals, insertion delay and skew across both levels at SS and FF |
| `make flat-sta` | flat timing of both final netlists with each copy's parasitics (OpenSTA), modes `func` and `shift`, setup at SS, hold at SS and FF, and the partition's port budgets of each mode in all four placements |
| `scripts/scan_proof_test.sh` | the `scan_in` proof of the scan trace on three small netlists (`tests/scan_proof/`): it must pass on one and fail on two |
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
| `tests/scan_proof/` | small netlists for the `scan_in` proof's test |
| `constraints/` | one SDC per level, modes `func` and `shift` |
| `flow/` | ORFS configurations and hooks of both levels, the H-tree script |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `doc/` | the plan (*Cleome-MPS design*), the interface, the integration notes and the review table |
| `runs/` | run records and the layout picture |
