# Cleome-MPS

Cleome-MPS is the multipath searcher of a WCDMA base-station baseband SoC. It buffers antenna samples, correlates them against the uplink long scrambling code at 4 x 32 chip offsets per cycle in four copies of one hardened correlator partition (`mps_part`), adds the energies of each offset noncoherently, and reports the strongest paths to the RAKE finger manager. The top (`mps_top`) holds the sample buffer, the code generators, the configuration decoder, the peak sorter and the finger assignment. The design is built in ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed top: four partitions around the central band with the sample buffer SRAMs (west) and the path table (east)](runs/mps_top_placed.png)

The picture is the top after detailed placement on a placed-partition abstract (run 003). The design is **not signed off**. The RTL is frozen. The partition has been routed (run 004); the top has been placed and given its H-tree on the partition's views, and has been routed only in a trial on the views of an earlier partition database. No full `signoff run` has reached a verdict on either level, so `signoff/pending` does not exist yet. The figures below name the run that made them.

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
| Partition flow | routed (run 004) | 004 |
| Top flow | placed and clock tree on the partition's views; routed only in a trial | 003, 004 |
| Sign-off of either level | not reached this far | |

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
