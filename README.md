# Cleome-MPS

Cleome-MPS is the multipath searcher of a WCDMA base-station baseband SoC. It buffers antenna samples, correlates them against the uplink long scrambling code at 4 x 32 chip offsets per cycle in four copies of one hardened correlator partition (`mps_part`), adds the energies of each offset noncoherently, and reports the strongest paths to the RAKE finger manager. The top (`mps_top`) holds the sample buffer, the code generators, the configuration decoder, the peak sorter and the finger assignment. It is built in ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top of release 2.0 (run 021): the four partitions 2 x 2 around the 96.12 um band, the sample buffer SRAMs at the band's west end, the path table at its east end, and the 9.72 um channel between the partition columns](runs/mps_top_compact_routed_021.png)

The picture is drawn from the merged GDS of release 2.0 (`make picture-gds`), with the partitions' routed layout in their four instances. Runs 017 and 020 have their pictures in `runs/mps_top_compact_routed_017.png` and `runs/mps_top_compact_routed_020.png`. Release 1.1's picture stays in `runs/mps_top_routed_014.png`.

## Releases

| Release | Commit and run | What it is | State |
|---|---|---|---|
| 1.0 | 779e80b, run 012; rebuilt in runs 013, 014, 015, 018 and 019 | both levels from the RTL to GDS | SIGNOFF PASS at both levels in runs 012 to 015, 018 and 019; the top's final database of run 019 is byte for byte that of run 012 |
| 1.1 | c337d01, run 015; rebuilt in runs 018 and 019 | ECO 1 on the routed top of 1.0: a configuration word of type 0 is a filler word, dropped without a report (*Cleome-MPS interface*, section Filler words) | SIGNOFF PASS on all three configurations and `--release` in run 015; in runs 018 and 019 the ECO's database is byte for byte run 015's, and all three pass again; run 019's flat timing times `scan_en` in mode `shift` and passes (see the targets below) |
| 2.0 | 40ee065, run 021 | 1.1's function in the compact outline, `scan_en` timed in mode `shift`, output hold budgets that cover the input budgets they feed, outputs timed into 45 fF, and the partition's views held to its input budgets | SIGNOFF PASS at both levels and flat timing PASS in run 021, with every copy within the partition's budgets in both modes; the clock insertion of 598.4 ps misses its 595 ps target by 3.4 ps (see Status) |

## Release 2.0

Release 2.0 implements release 1.1 again from the sources: the same RTL (`rtl/` with `eco/decoder.patch`), bench, limits, pins, port budgets, clock and modes. It is built by the levels `mps_part_compact` and `mps_top_compact` beside those of 1.x, which still rebuild their databases (`make signoff-1.1`). What the SoC sees change:

- The die is 309.96 x 348.84 um (108,126.4 um2), 8.1% less than 1.1's 342.95 x 343.17 um. The band keeps the 96.12 um that the sample SRAMs need, and the partition is 147.96 x 124.2 um, an odd multiple of 0.216 um by an odd multiple of 1.08 um, so that every copy, mirrored or not, stands on the top's sites, rows and M4 and M5 tracks (*Cleome-MPS design*, section Release 2.0: compact outline and timed scan enable).
- The pins keep their order and edges, at new positions along the shorter west and east edges of the band; the LEF is that of the new outline.
- `scan_en` is an input of mode `shift` with the 4.0 ns budget of every port there, timed for setup and hold at 100 MHz to every scan-enable pin in each level's sign-off and in flat timing. In releases 1.0 and 1.1 only flat timing times it, with the same budget and rule (*Cleome-MPS integration*, section Scan).
- A partition output must hold until 18 ps after the sending copy's mean clock (output minimum -10 ps), so that the output budgets cover the input minimum of -35 ps of whatever they feed. The frozen constraints of 1.x keep +10 ps, and their hops are measured in flat timing (*Cleome-MPS integration*, section Port budgets).
- A partition output is timed into 45 fF, which covers the wire of every hop and of the top's readers, and is driven from a buffer beside its pin. The partition's timing views by which the top is timed carry each input's budget where it is tighter than the partition's own paths, so the top delivers every input within budget (*Cleome-MPS design*, section Partition ports). 1.x keeps its frozen 5 fF.

`runs/016_outline_trials.rst` records how the outline was chosen, `runs/017_release_2_0.rst` the first build and sign-off of 2.0, `runs/020_release_2_0.rst` the second, and `runs/021_release_2_0.rst` the third, in which both levels and flat timing passed.

## Status

Run 021 rebuilt release 2.0 with `SIGNOFF_RECORD=1 make signoff NUM_CORES=12` (commit 40ee065 for its last stages, see the run record for its two starts and the top's ECO stage). Both levels gave SIGNOFF PASS (partition setup +8.7 ps, hold +9.6 ps at FF; top setup +21.5 ps, hold +9.8 ps at FF), and flat timing across both levels passed in modes `func` and `shift` with `scan_en` timed: setup +8.7 ps at SS, hold +27.6 ps at SS and +9.8 ps at FF, and every copy within every partition budget of both modes. Open items, which `signoff/pending` lists:

- The own clock report reads the clock insertion at 598.4 ps at SS to the latest register of `u_part0`, 3.4 ps over the 595 ps target. The taps match within 1.4 ps and skew is 89.4 ps. The partition placed for 45 fF outputs put its latest register 25 ps later behind its tap than run 020's did. Not met.

`signoff run --release` passed on both levels of run 021 (the top's run reading the partition's sign-off run for `levels`), and `make handoff` wrote release 2.0's views from run 021 (`HANDOFF PASS`, 32 views). `make release` as one command was not run.

Open from 1.x: the top's mutant survivors 1, 18 and 28 (on release 1.0's RTL, and the same three on ECO 1's, which CI now runs) are argued out of reach of legal inputs, not proved; the SRAMs have typical timing views only, so their paths and the power figures are estimates; the ECO script's hold repair is shown on a copy only.

## Targets against measured results

Timing is the sign-off command's at SS with 5% OCV and 30 ps setup uncertainty, hold at FF, on extracted parasitics. The figures are release 2.0's, from run 021, with release 1.1's (run 019) in parentheses.

| Target (requirements) | Measured, 2.0 (1.1) |
|---|---|
| 128 hypotheses per cycle, sustained at N >= 64 | 128 (128) |
| Setup at SS | partition +8.7 ps, top +21.5 ps, flat +8.7 ps (+19.8 ps, +17.7 ps) |
| Hold at SS and FF | partition +9.6 ps at FF; top +9.8 ps at FF; flat +27.6 ps at SS, +9.8 ps at FF (partition +9.5 ps, top +8.6 ps at FF) |
| Input 420/470 ps, output 380 ps; one set of port budgets in all four placements | flat timing passes in modes `func` and `shift`, and every copy meets every partition budget of both modes, by at least 36.7 ps at SS and 30.9 ps at FF; `scan_en` setup +4,798.2 ps at SS, hold +39.8 ps at FF (1.1: passes in both modes, with `scan_en` timed in mode `shift`: setup +4,928.3 ps at SS, hold +106.2 ps at SS and +67.1 ps at FF) |
| SLVT at most 25% of cells | 0% at both levels (0%) |
| Taps within 15 ps, insertion at most 595 ps, skew at most 100 ps | 1.4 ps, 598.4 ps (not met, 3.4 ps over), 89.4 ps at SS (5.9 ps, 550.5 ps, 80.2 ps) |
| Hold buffers at most 10% of cell area | partition 2.28%, top 4.61% (partition 2.56%, top 4.84%) |
| Static IR drop at most 3% (partition 0.5%, top 2.5%) | partition 0.407%, top 2.370% (0.337%, 1.965%) |
| Channel at most 12 um, aspect ratio 1.0 to 1.2 | 9.72 um, 1.125 (9.99 um, 1.001) |
| Layers M1-M5 partition, M1-M7 top, M8-M9 power | both levels routed with no violation; DRC and LVS pass at both levels |
| Power (estimate) | 48.61 mW a partition, 254.15 mW for the block at TT (48.17 mW, 252.35 mW) |

## Using the repository

You need the tools of this machine: the sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` installs what it needs and calls it): model, cases, reset simulation, the benches of 1.0's top and the partition, ECO 1's patched sources with bench, coverage and mutants on them (the RTL that 1.1 and 2.0 ship), the partition flows of 1.x and 2.0 through global placement with their checks, and the early sign-off checks of all four levels |
| `make signoff` | release 2.0: builds `mps_part_compact` and `mps_top_compact` from the sources, runs `signoff run` on both and every own check (flat timing with `scan_en` timed in mode `shift`, and the grid check of the copies), and ends with one `VERDICT` line an item (`SIGNOFF_RECORD=1` adds `--record`), with its reports in `build/reports/compact/` |
| `make signoff-1.1` | releases 1.0 and 1.1: builds both levels of 1.0 from the sources, applies ECO 1, runs `signoff run` on `mps_part`, `mps_top` and `mps_top_eco1` and every own check (flat timing of both releases with `scan_en` timed in mode `shift`), with the same `VERDICT` lines |
| `make release`, `make release-1.1` | `make signoff` (or `signoff-1.1`), the `--release` bars of each configuration, then the hand-off of that release |
| `make handoff` | the views of release 2.0 in `build/handoff-2.0/` (GDS with the partitions merged, netlists, SPEF, SDC, LEF, Liberty) with a manifest that names the release, run and commit |
| `make handoff-1.1` | the same views of release 1.1 in `build/handoff/` |
| `make mps_top-eco1` | ECO 1 alone: the patched sources (`eco/*.patch` on a copy under `build/eco1/src`), their register difference, the patched RTL synthesized again, and the ECO script `eco/eco1.tcl` on the top's final database |
| `make mps_top-eco1-hold-demo` | the ECO script's hold repair on a copy, with a hold margin above the start's worst hold slack |
| `make mps_part-STAGE`, `make mps_top-STAGE` | one level through a stage (`synth`, `floorplan`, `gp`, `place`, `cts`, `grt`, `route`, `final`, `eco`); a stage reruns when its inputs' content changes. The levels of 2.0 are `mps_part_compact` and `mps_top_compact`. |
| `make picture-gds`, `make picture-gds-1.1` | the layout picture of the routed top of 2.0, or of 1.1 |

Release 1.0's RTL, testbench, constraints and flow are frozen, and `make` still rebuilds its databases. The 1.1 changes of the RTL, model, cases and testbench are patches in `eco/`. `build/` holds every result and is not committed.

The plan is *Cleome-MPS design* (`doc/plan.rst`), the ports and rules are in *Cleome-MPS interface*, the review table is *Cleome-MPS design review*, and *Cleome-MPS integration* gives the SoC's view. Earlier analyses (run 012's flat timing fault, the assertion enable at RTL freeze, the Liberty clock tree paths of 1.0) are in the run records under `runs/`.
