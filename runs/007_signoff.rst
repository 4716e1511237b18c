First make signoff: both levels routed from a clean checkout
============================================================

``make signoff`` was run on a new machine with an empty ``build/``, at commit c53b8a7 (8 threads a run, global placement at 4). It built the partition and the top to GDS, ran the sign-off command on each level and then the project's own checks. Timing figures from the flow are OpenROAD's, at SS with 5% OCV and 30 ps setup uncertainty; hold at FF.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``mps_part``
     - ``mps_top``
   * - Synthesis, floorplan
     - 244 s, 219 s
     - 125 s, 138 s (6,544 flip-flops)
   * - Global placement, placement
     - 810 s, 397 s
     - 429 s, 222 s
   * - Clock tree and repair
     - 422 s; setup +19.6 ps, hold +14.7 ps, 2,138 hold buffers
     - 567 s; setup +1.7 ps, hold +13.2 ps, 3,311 hold buffers; the own tree left 33.1 ps ahead of the partitions' registers by the 595 ps insertion limit (FLW-0962)
   * - Global route
     - 1,253 s; no overflow (M2 50.3%, M3 44.7%, M4 31.1%, M5 12.3%, 504,349 um); setup repair ended at -11.4 ps (bank 0's ``sum[13]``), hold +15.1 ps with 526 more buffers
     - 568 s; no overflow (300,090 um), clock slack +2.8 ps, 198 more hold buffers
   * - Detailed route
     - 7,956 s; violations after each iteration 26,454, 3,915, 3,134, 196, 22, 6, 6, 0; 394,124 um, 752,595 vias
     - 4,561 s; 9,841, 969, 481, 8, 0; 237,562 um, 349,857 vias
   * - ECO stage on extracted wires
     - 530 s; setup +6.1 ps, hold +8.2 ps; nothing to repair, database written unchanged
     - 491 s; setup +15.7 ps, hold +3.1 ps; nothing to repair
   * - Partition views (slow, typical, fast), internal clock insertion
     - global route: 294.9, 224.7, 184.3 ps; routed with SPEF: 262.1, 199.2, 163.3 ps
     -

The partition's detailed routing converged for the first time. Against run 006 the clock nets were routed on M4 and M5 and each bank's clock pin is driven by a BUFx12; on the global-route database the register and gated-lane pins then lay between 330 and 375 ps at SS (from 330 to 409 ps) and the worst setup slack without the flow's margin was -10.9 ps (from -35.4 ps), in the scratch analysis of run 006.

The top was built on the views of the partition's global route, beside the partition's detailed routing, and its ECO stage on the views of the routed partition.

Sign-off command
----------------

``make signoff`` ran ``signoff run signoff/mps_part.toml`` first. It gave SIGNOFF FAIL with 20 items passed. Seven groups failed only because their ``signoff/pending`` rows, written for run 005, now stood over nothing that fails (routing, DRC, LVS, parasitics, slack, electrical), and one failed for real:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.55629 % (at most 0.5), 3.89 mV at clkbuf_1_1_0_clk (112.482, 65.61)
         fail drop/VSS: 0.53071 % (at most 0.5), 3.71 mV at clkbuf_0_clk (90.126, 56.7)

The stale rows were removed, the IR-drop miss was listed, and the command was run again on the same build, with ``--record`` and a folder of its own (``--out build/signoff-rerun/mps_part``):

.. code-block:: text

   SIGNOFF OPEN mps_part (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: bench_hypotheses_per_cycle=128 bench_cycles=2125 synth_cells=67432 die_area_um2=18472 core_area_um2=17858
            cell_area_um2=9106.8 wire_length_um=3.9412e+05 power_mw=47.96 period_ns=0.941 setup_slack_ns=0.006076
            hold_slack_ns=0.00816 timed_endpoints=28864 exceptions=1 excepted_endpoints=0

Every check of the partition passed but the static IR drop, which exceeds the partition's 0.5% share of the 3% limit by 0.056 points on VDD and 0.031 points on VSS, at the clock tree's root buffers in the middle of the block. DRC ran on 41 of the die's 204 windows, as the command draws them. The mutant check passed its bars with two survivors (``part_bank.sv:63``, ``sum[20]`` stuck at 0; ``part_candidates.sv:40``, ``on_time[2]`` inverted), which still need a better test. ``runs/signoff.csv`` holds the figures of this second run.

``signoff run signoff/mps_top.toml`` followed, on the pending rows of run 005 for the top:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4259 s
         fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (278.11, 2.96) in mps_top, (278.11, 3.12) in mps_top; stock blocks have none
         note: the deck ran on 245 of the die's 1225 windows; --seed draws others
   OPEN  levels       0 of 1 items passed
         fail mps_part: build/signoff/mps_part/report.json says FAIL
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for mps_top: run once with --record, and commit it
   figures: bench_hypotheses_per_cycle=128 bench_cycles=2125 synth_cells=32782 die_area_um2=1.1769e+05
            core_area_um2=1.1475e+05 cell_area_um2=5196 wire_length_um=2.3756e+05 power_mw=251.58 period_ns=0.941
            setup_slack_ns=0.015709 hold_slack_ns=0.003625 timed_endpoints=27978 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL mps_top (not signed off): 19 passed; failed: equiv, rtl, macros, grid, power, ir, drc, lvs, goals, record; open: levels

Item by item:

* passed: lock, size, placement, structure, design, electrical, parasitics, slack (36 of 36), corners, crossings, exceptions, bench, clocks, constrained, sdc, gatesim (24 of 24), coverage, routing, mutants (bars; survivors 1, 18 and 28, as in run 002);
* failed only on stale ``signoff/pending`` rows (their items pass): grid (the 20 supply pins of run 005 are connected), power (251.6 mW), IR drop, goals;
* ``drc``: two markers of M5.AUX.3 near the die's south edge, not yet analysed;
* ``levels``: open, since the partition's run in ``build/signoff/mps_part`` is the first one, which failed on its stale rows;
* ``record``: no row for the top in ``runs/signoff.csv``; the top has not been run with ``--record``;
* ``macros``: ``lef/mps_part``, 9 differences from the LEF that the layout was made with. The top was placed and routed on the LEF written from the partition's global route (``make mps_part-abstract_grt``), whose obstructions start at (1.08, 1.057) um; the routed partition's LEF starts them at (1.075, 0.181) um, since its routing reaches into the strip along its south edge;
* ``lvs``: one short, VDD to the inside of ``u_part0`` and ``u_part3``, not yet analysed; the LEF difference above is one candidate cause;
* ``rtl`` and ``equiv``: stopped, since ``[[inserted]]`` listed ``u_part*/scan_in*``, which names instance pins and matches no port. The pattern is removed from ``signoff/mps_top.toml``; neither check has been run since.

Own checks
----------

The own checks were run by hand with the make targets that ``make signoff`` calls, on the same final databases, while the top's sign-off run was in its DRC. ``make signoff`` was still running them again after the top's run when this record was closed, so it has printed no verdict lines in this record:

.. code-block:: text

   check slvt         pass  0.00% of cells (0 of 69570), limit 25%                          (mps_part)
   check hold         pass  2.13% of standard-cell area (2664 buffers, 194.2 um2), limit 10%
   check utilization  pass  58.9% of 17857.8 um2 core (cells 51.0%, macros 7.9%), limit 65%
   check slvt         pass  0.00% of cells (0 of 36859), limit 25%                          (mps_top)
   check hold         pass  4.92% of standard-cell area (3509 buffers, 255.8 um2), limit 10%
   check utilization  pass  74.4% of 114746.1 um2 core (cells 4.5%, macros 69.9%), limit 80%
   CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
   check taps       pass  spread 9.1 ps, from 213.5 to 222.6 ps, limit 15 ps                (SS)
   check insertion  pass  max 537.1 ps at the latest register of u_part3, limit 595 ps
   check skew       pass  64.1 ps across both levels, limit 100 ps
   check taps       pass  spread 8.6 ps, from 138.5 to 147.2 ps, limit 15 ps                (FF)
   check insertion  pass  max 339.1 ps at the latest register of u_part3, limit 595 ps
   check skew       pass  56.1 ps across both levels, limit 100 ps
   RESET_X PASS: no unknown control output in 400 cycles after reset
   SCAN PASS (mps_part: 8 chains of 886 or 887 flops; mps_top: 8 chains of 4,362 or 4,366)
   check setup SS  worst 6.1 ps  total 0.0 ps  failing endpoints 0  PASS                    (flat)
   check hold  SS  worst 20.5 ps  total 0.0 ps  failing endpoints 0  PASS
   FLAT SS FAIL: 3910 drivers without parasitics, 11 partly without
   check hold  FF  worst 5.5 ps  total 0.0 ps  failing endpoints 0  PASS
   FLAT FAIL: 3910 drivers without parasitics, 11 partly without

The flat timing fails its own parasitics check: the top's SPEF names nets inside ``u_sample_input.u_ready`` hierarchically (``u_sample_input.u_ready/_01_``), which the script's reading of the top netlist does not match, so 3,910 drivers went unannotated and the flat slacks above are not taken as results. The tap tables, a hand-off item, are committed as ``runs/007/taps_mps_top_slow.csv`` and ``runs/007/taps_mps_top_fast.csv`` (written by ``make clock-report-mps_top``).

Later, on the same databases
----------------------------

After the script read the top's SPEF with ``/`` as its divider and counted only drivers whose net reaches a load (commit 2747982), ``make flat-sta`` was run again on run 007's final netlists and extracted parasitics: 0 loaded drivers without parasitics (3,903 drivers with no load left out), setup +6.1 ps at SS, hold +20.5 ps at SS and +5.5 ps at FF, and the partition's port budgets hold in all four placements; FLAT PASS. The excerpt is ``runs/007/flat_timing.txt``. With the top's SPEF missing one loaded net, the same script gave FLAT SS FAIL (1 loaded driver without parasitics).

``signoff run signoff/mps_top.toml --only rtl,equiv`` on run 007's top left both checks open on the same 8 inputs of ``u_part0`` (``scan_in[0]`` to ``[7]``), which the top's own scan chains drive while the RTL connects them to the top's ``scan_in`` ports; ``rtl`` also left 2 of 6,544 registers undecided "with differences elsewhere" (``u_config.stage_distance[21]``, ``u_fingers.eligible_path``). ABC's ``&sat`` at 2,000,000 conflicts proved both of those equal on the check's remaining miter (``scripts/rtl_rest_proof.sh``).

What is open
------------

* Static IR drop of the partition (0.556% against 0.5%), at its clock root buffers.
* The top's LEF of the partition: build the top's layout on a LEF that the routed partition will not change, or keep the partition's routing out of the strip along its edges; then LVS of the top again.
* ``rtl`` and ``equiv`` of the top, with the corrected ``[[inserted]]`` entry.
* The flat timing's reading of the top's hierarchical SPEF names.
* Two partition mutants survive and need a better test.
* The top's DRC markers, and a top run with the pending rows brought up to date and with ``--record``.
* The first complete ``make signoff`` verdict lines.
