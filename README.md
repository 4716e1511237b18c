# Cleome-MPS

Cleome-MPS is the multipath searcher of a WCDMA base-station baseband SoC. It buffers antenna samples, correlates them against the uplink long scrambling code at 4 x 32 chip offsets per cycle in four copies of one hardened correlator partition (`mps_part`), adds the energies of each offset noncoherently, and reports the strongest paths to the RAKE finger manager. The top (`mps_top`) holds the sample buffer, the code generators, the configuration decoder, the peak sorter and the finger assignment. The design is built in ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed top: four partitions around the central band with the sample buffer SRAMs (west) and the path table (east)](runs/mps_top_placed.png)

The picture is the top after detailed placement on a placed-partition abstract (run 003). The design is **not signed off**. Both levels are placed at full size and the RTL passes its testbench. Setup at SS after placement is within 5% of the period at both levels, and the flow has not yet routed either level. No full `signoff run` has been made, so `signoff/pending` does not exist yet. The figures below come from the commit that carries this README.

## Status

| Item | State | Run |
|---|---|---|
| RTL of both levels, `LANES` = 32 | complete, not frozen | 001 |
| Testbench, 12 runs on the RTL | all pass, 4.7 s of simulation | CI `signoff_top_bench` |
| Gate-level runs on the synthesized partition | all 12 pass from random and all-ones starts | `signoff --only gatesim` on `mps_part` |
| Mutants (top) | 27 of 30 and 20 of 20 caught; three survivors out of reach of any legal input | 002 |
| Partition flow | placed; one clock-tree trial | 003 |
| Top flow | placed on the partition abstract; clock-tree trial with the H-tree script | 003 |
| Routing, GDS, sign-off of either level | not run | |

## Targets against measured results

Figures come from commit-tagged runs in `runs/`; where nothing was measured, the row says so.

| Target (requirements) | Measured | Run |
|---|---|---|
| 128 hypotheses per cycle, sustained at N >= 64 | 128.00 (workload run, three back-to-back jobs) | CI bench |
| No idle cycle between queued 64-chip jobs | none (run `short_jobs`) | CI bench |
| Partition about 26,000 cells (estimate) | 67,432 synthesized, 65,083 placed; within the sign-off size bar of 78,000 | 001, 003 |
| Top about 15,000 cells (estimate) | 31,713 synthesized | 001 |
| Starting utilization 54% in the partition | 54% set; 52.8% standard cells after placement | 003 |
| Setup at SS with 5% OCV, 30 ps uncertainty | partition +0.3 ps after the clock tree and repair (estimate before routing); top -25.1 ps after placement in mode func (decoder enable paths from `cfg_valid`), -87 ps on functional endpoints after its tree trial | 003 |
| Hold at SS and FF, 8 ps uncertainty | partition +30.6 ps SS, +12.5 ps FF after repair; top +15.0 ps after its tree trial (estimates before routing) | 003 |
| Input 470/420 ps, output 380 ps | in the SDC; early checks pass at both levels | CI early |
| SLVT at most 25% of cells | 0% (LVT and RVT only) | 003 |
| Insertion at most 595 ps, skew at most 100 ps, taps within 15 ps | taps within 1.5 ps at SS and FF (H-tree trial); partition registers at about 555 ps at SS, top's own flops latest 570.9 ps; skew across both levels not yet measured | 003 |
| Hold buffers at most 10% of cell area | partition 2.16%, top 4.8% after their tree trials | 003 |
| Static IR drop at most 3% | not run | |
| Channel at most 12 um, aspect ratio 1.0 to 1.2 | 9.99 um; die 342.95 x 343.17 um (1.00) | 003 |
| Layers M1-M5 partition, M1-M7 top, M8-M9 power | set in the flows; nothing routed yet | |

## Using the repository

You need the tools of this machine: the sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case check, four-state reset simulation, bench and mutants, the partition flow through global placement with its flow and floorplan checks, and the early sign-off checks of both levels (about 25 minutes) |
| `make mps_part-place` | the partition flow through detailed placement (stages rerun when their inputs' content changes) |
| `make -f Makefile -f flow/mps_top/top.mk top-place` | the partition abstract and the top flow through detailed placement |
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
