# Cleome-MPS

Cleome-MPS is the multipath searcher of a WCDMA base-station baseband SoC. It buffers antenna samples, correlates them against the uplink long scrambling code at 4 x 32 chip offsets per cycle in four copies of one hardened correlator partition (`mps_part`), adds the energies of each offset noncoherently, and reports the strongest paths to the RAKE finger manager. The top (`mps_top`) holds the sample buffer, the code generators, the configuration decoder, the peak sorter and the finger assignment. It is built in ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top of release 1.1 (run 014): the four partitions as routed, 2 x 2 around the central band, the sample buffer SRAMs at the band's west end, the path table at its east end](runs/mps_top_routed_014.png)

The picture is drawn from the merged GDS of release 1.1 (`make picture-gds-1.1`), with the partitions' routed layout in their four instances.

## Releases

| Release | Commit and run | What it is | State |
|---|---|---|---|
| 1.0 | 779e80b, run 012; rebuilt in runs 013, 014 and 015 | both levels from the RTL to GDS | SIGNOFF PASS at both levels in runs 012 to 015, `--release` passed in runs 012 and 013; the top's final database of run 015 is byte for byte that of run 012 |
| 1.1 | c337d01, run 015 (first built in run 014) | ECO 1 on the routed top of 1.0: a configuration word of type 0 is a filler word, dropped without a report (*Cleome-MPS interface*, section Filler words) | one clean `make signoff` of run 015: SIGNOFF PASS on `mps_part`, `mps_top` and `mps_top_eco1` (with `frozen` and `goals`) and every own check; `--release` on `mps_top_eco1` SIGNOFF PASS (31 passed, `record` 16 of 16); `make handoff` wrote its 32 views |

Release 1.1 changes no port, pin, outline, clock tree, power grid or partition. The top gains an OR4 of `cfg_data[63:60]` and an AND2 at the D input of the decoder's port flag, placed on fill, and seven nets are routed again while every other net is held (*Cleome-MPS design*, section ECO 1: filler words). The integration notes say what the SoC sees change; `runs/015_release_1_1.rst` records the release run and `runs/014_eco1.rst` the ECO's first build.

## Status

Open items, as of run 015 (commit c337d01; the ECO script's hold repair was changed after the run, at dbbb6af, and the changed script's ECO stage gives the signed-off database byte for byte):

- The ECO script's hold repair is shown on a copy with a hold margin of 10 ps: three buffers in front of the buffers that drive the sample buffer's SRAM inputs, routed clean, worst hold slack 10.03 ps after one pass. Its retry, which also reroutes the held nets beside a routing violation, has not been seen to clear one.
- Hold at FF is thin: +9.5 ps in the partition, +8.6 ps at the top, +7.4 ps inside the copies in flat timing (run 015).
- The top's mutant survivors 1, 18 and 28 are argued out of reach of legal inputs, not proved, and have no better test.
- The SRAMs have typical timing views only, so their paths and the power figures are estimates. The transitions of `scan_en` are timed in neither mode (integration notes give the rule).

`signoff/pending` is empty.

## Targets against measured results

Timing is the sign-off command's at SS with 5% OCV and 30 ps setup uncertainty, hold at FF, on extracted parasitics.

| Target (requirements) | Measured | Run |
|---|---|---|
| 128 hypotheses per cycle, sustained at N >= 64 | 128 on 1.0 and on 1.1 | 015 |
| Setup at SS | partition +19.8 ps; top 1.1 +17.7 ps; flat across both levels pass | 015 |
| Hold at SS and FF | partition +9.5 ps, top 1.1 +8.6 ps at FF; flat pass | 015 |
| Input 420/470 ps, output 380 ps; one set of port budgets in all four placements | flat timing of 1.0 and of 1.1 passes in modes `func` and `shift` | 015 |
| SLVT at most 25% of cells | 0% at both levels | 013 |
| Taps within 15 ps, insertion at most 595 ps, skew at most 100 ps | 5.9 ps, 550.5 ps, 80.2 ps at SS; the clock report passes on 1.1 | 013, 015 |
| Hold buffers at most 10% of cell area | partition 2.56%, top 4.84% | 013 |
| Static IR drop at most 3% (partition 0.5%, top 2.5%) | partition 0.337%, top 1.1 1.965% | 015 |
| Channel at most 12 um, aspect ratio 1.0 to 1.2 | 9.99 um; die 342.95 x 343.17 um | 015 |
| Layers M1-M5 partition, M1-M7 top, M8-M9 power | routed with no violation, no open net | 015 |
| Power (estimate) | 48.17 mW a partition, 252.3 mW for the block at TT | 015 |

## Using the repository

You need the tools of this machine: the sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` installs what it needs and calls it): model, cases, reset simulation, bench, coverage and mutants, the ECO's patched sources and bench, the partition flows of 1.x and 2.0 through global placement with their checks, and the early sign-off checks of all four levels |
| `make signoff` | release 2.0: builds `mps_part_compact` and `mps_top_compact` from the sources, runs `signoff run` on both and every own check (flat timing with `scan_en` timed in mode `shift`, and the grid check of the copies), and ends with one `VERDICT` line an item (`SIGNOFF_RECORD=1` adds `--record`), with its reports in `build/reports/compact/` |
| `make signoff-1.1` | releases 1.0 and 1.1: builds both levels of 1.0 from the sources, applies ECO 1, runs `signoff run` on `mps_part`, `mps_top` and `mps_top_eco1` and every own check, with the same `VERDICT` lines |
| `make release`, `make release-1.1` | `make signoff` (or `signoff-1.1`), the `--release` bars of each configuration, then the hand-off of that release |
| `make handoff` | the views of release 2.0 in `build/handoff-2.0/` (GDS with the partitions merged, netlists, SPEF, SDC, LEF, Liberty) with a manifest that names the release, run and commit |
| `make handoff-1.1` | the same views of release 1.1 in `build/handoff/` |
| `make mps_top-eco1` | ECO 1 alone: the patched sources (`eco/*.patch` on a copy under `build/eco1/src`), their register difference, the patched RTL synthesized again, and the ECO script `eco/eco1.tcl` on the top's final database |
| `make mps_top-eco1-hold-demo` | the ECO script's hold repair on a copy, with a hold margin above the start's worst hold slack |
| `make mps_part-STAGE`, `make mps_top-STAGE` | one level through a stage (`synth`, `floorplan`, `gp`, `place`, `cts`, `grt`, `route`, `final`, `eco`); a stage reruns when its inputs' content changes. The levels of 2.0 are `mps_part_compact` and `mps_top_compact`. |
| `make picture-gds`, `make picture-gds-1.1` | the layout picture of the routed top of 2.0, or of 1.1 |

Release 1.0's RTL, testbench, constraints and flow are frozen, and `make` still rebuilds its databases. The 1.1 changes of the RTL, model, cases and testbench are patches in `eco/`. `build/` holds every result and is not committed.

The plan is *Cleome-MPS design* (`doc/plan.rst`), the ports and rules are in *Cleome-MPS interface*, the review table is *Cleome-MPS design review*, and *Cleome-MPS integration* gives the SoC's view. Earlier analyses (run 012's flat timing fault, the assertion enable at RTL freeze, the Liberty clock tree paths of 1.0) are in the run records under `runs/`.
