Run 015: one clean ``make signoff`` of releases 1.0 and 1.1
===========================================================

Run 015 is one uninterrupted ``make signoff`` from an empty ``build/``, in a clean clone of commit c337d01 beside the locked files (the lock copied in changed no file). It rebuilt release 1.0 at both levels, applied ECO 1 to the top's final database, ran the sign-off command on ``mps_part``, ``mps_top`` and ``mps_top_eco1`` and every own check, and every item passed. Then ``signoff run --release`` on ``mps_top_eco1`` and ``make handoff`` ran on the same build.

How it ran
----------

``SIGNOFF_JOBS_TOP=6 make signoff NUM_CORES=8 SIGNOFF_RECORD=1``, from 15:51 to 18:34 (2 h 42 min):

- 15:51 to 17:19: both levels of 1.0 to GDS (``make -j2 mps_part-abstract mps_top-eco``). Stage times: partition detailed route 2,791 s, top detailed route 1,619 s.
- 17:19 to 17:27: ECO 1 (sources, register difference, resynthesis, the ECO script at 4 threads, final report and GDS), beside the partition's sign-off (10 jobs), which ended at 17:32.
- 17:32 to 18:21: the sign-off runs of ``mps_top`` and ``mps_top_eco1`` side by side at 6 jobs each (the script's default is 7; the job count does not change the command's results), with the own checks of both tops. DRC took 2,885 s and 2,912 s.
- 18:21 to 18:34: flat timing of 1.0 and of 1.1.

Beside the run, from 15:55 to 18:20, trials of the ECO script's hold repair ran on a copy in another build folder (4 threads, up to 10 GB each). A guard stopped a trial whenever the machine's available memory fell below 7 GB, which it did twice; no process of the run was stopped.

The top's final database of 1.0 is byte for byte that of runs 012, 013 and 014 (SHA-256 65af39e5...), and the ECO's final database that of run 014 (6a7b2783...).

Verdicts
--------

.. code-block:: text

   VERDICT build                  PASS
   VERDICT build_eco1             PASS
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
   VERDICT reset_x_eco1           PASS  RESET_X PASS: no unknown control output in 400 cycles after reset
   VERDICT scan_mps_top_eco1      PASS  SCAN PASS
   VERDICT function_mps_top_eco1  PASS  FUNCTION CHECK PASS
   VERDICT targets_mps_top_eco1   PASS  CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
   VERDICT clocks_mps_top_eco1    PASS  CLOCK REPORT PASS: mps_top fast
   VERDICT signoff mps_top        PASS
   VERDICT signoff mps_top_eco1   PASS
   VERDICT flat_timing            PASS  FLAT PASS
   VERDICT flat_timing_eco1       PASS  FLAT PASS

The command's own lines:

.. code-block:: text

   SIGNOFF PASS mps_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mps_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       9 of 9 items passed, 117 s
   PASS  goals        6 of 6 items passed, 0 s

``record`` is not judged in a run with ``--record``, which writes the figures. It wrote ``runs/signoff.csv`` unchanged: every recorded figure of the three levels equals that of run 014. The ``frozen`` figures are 2 cells added, 0 removed, 0 moved and 7 nets rerouted.

Flat timing of 1.1, both netlists with the parasitics that the sign-off runs extracted, all four placements: setup +17.7 ps at SS and hold +7.4 ps at FF in mode ``func`` (``u_part0``'s ``stage_sample[228]`` to a lane's scan input), and every partition pin within its budget in modes ``func`` and ``shift``.

Release bars
------------

``signoff run signoff/mps_top_eco1.toml --release -j 8 --out build/release/mps_top_eco1`` on the same build, from 18:36 to 19:08, beside the hand-off and the ECO script checks below:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 123 s
   PASS  drc          3 of 3 items passed, 1952 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mps_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``record`` compared the run's figures with ``runs/signoff.csv`` as this run's ``make signoff`` left it, which is the file of commit c337d01.

Hand-off
--------

``make handoff HANDOFF_RUN=015`` on the same build, 18:53 to 18:55: ``HANDOFF PASS: 32 views``. The manifest names release 1.1 (ECO 1 on the top of release 1.0), run 015 and commit c337d01 (clean), and both levels' SIGNOFF PASS from this run. The top's final database in it is the ECO's (SHA-256 6a7b2783...). The top's clock tree paths of its fast Liberty view are 0.45 to 0.85 of the slow ones, and its clock-to-output 0.52 to 0.60, as the hand-off's check requires.

The netlist change
------------------

As in run 014: ``scripts/eco1_diff.sh`` reported ``changed register port_new`` and nothing else, and the ECO script added the OR4 ``eco1_type_or`` of the type bits (nets net8551, net56, net57, net58) and the AND2 ``eco1_port_new_and`` between the old D net net4028 and the D pin of ``u_config.port_new``, both on fill, and routed those seven nets with every other net held (0 router violations). On the extracted wires the worst setup slack stayed +17.74 ps and the worst hold slack +8.55 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command, run 015)
     - Release 1.0 (``mps_top``)
     - Release 1.1 (``mps_top_eco1``)
   * - Cells added, removed, moved
     - 
     - 2, 0, 0 (fill cells not counted)
   * - Nets rerouted
     - 
     - 7
   * - Placed cells
     - 36,810
     - 36,812
   * - Setup slack at SS
     - +17.7 ps
     - +17.7 ps
   * - Hold slack at SS and at FF
     - +33.2 ps, +8.56 ps
     - +33.2 ps, +8.55 ps
   * - Static IR drop, worst rail
     - 1.965%
     - 1.965%
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - Frozen keys
     - 
     - ports, pins, pin_order, outline, clock_tree, placement, M8, V8, M9: 9 of 9 unchanged
   * - Power at TT (estimate)
     - 252.34 mW
     - 252.35 mW

Hold repair
-----------

The release ECO repaired nothing (no setup miss, no hold slack under the margin of 0). The ECO script's own hold repair was rewritten in this run and shown on a copy (variant ``eco1_hold``, hold margin 10 ps, above the start's worst hold slack of 8.55 ps) on this run's build. It ran the flow command that ``make mps_top-eco1-hold-demo`` runs, with the script of the commit that records this run (one comment line was reworded after it); the make target itself would first have rebuilt the release ECO, since the script's content changed. Its lines:

.. code-block:: text

   [INFO FLW-0993] ECO1: pass 1, hold endpoint u_sample_buffer.g_ram[0].u_ram.u_ram/wd_in[54] at 8.55 ps, delay buffer in front of hold5199/A.
   [INFO FLW-0993] ECO1: pass 1, hold endpoint u_sample_buffer.g_ram[0].u_ram.u_ram/addr_in[5] at 8.68 ps, delay buffer in front of place4455/A.
   [INFO FLW-0993] ECO1: pass 1, hold endpoint u_sample_buffer.g_ram[0].u_ram.u_ram/wd_in[53] at 9.23 ps, delay buffer in front of hold5203/A.
   [INFO FLW-0994] ECO1: hold buffer eco1_hold1 in front of hold5199/A (worst slack behind it 8.55 ps).
   [INFO FLW-0994] ECO1: hold buffer eco1_hold2 in front of place4455/A (worst slack behind it 8.68 ps).
   [INFO FLW-0994] ECO1: hold buffer eco1_hold3 in front of hold5203/A (worst slack behind it 9.23 ps).
   [INFO FLW-0983] ECO1: eco1_hold28638 placed at (94338, 209250) in ROW_767_5.
   [INFO FLW-0983] ECO1: eco1_hold18637 placed at (38394, 185490) in ROW_679_5.
   [INFO FLW-0983] ECO1: eco1_hold38639 placed at (37152, 183870) in ROW_673_2.
   [INFO FLW-0989] ECO1: pass 1 touched 6 nets.
   [INFO FLW-0991] ECO1: routing 6 nets in the window (21018, 168870) to (117384, 224520).
   [INFO FLW-0992] ECO1: 37182 nets held, 62732 obstructions.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0990] ECO1: worst setup slack 17.74 ps, hold 10.03 ps on extracted wires after pass 1.
   [INFO FLW-0985] ECO1: 16 cells added, 7 removed, 0 moved, 0 resized, 13 nets with new wires.

Each of the three endpoints is an SRAM input driven by a buffer whose other load is the same input of the facing SRAM (``g_ram[1]``), with setup room, so the delay buffer went in front of the driving buffer, midway along that buffer's input net, and no SRAM pin lost its wire. The repair's six nets routed with no violation, and one pass brought the worst hold slack above the margin without moving a start cell. The 16 cells that the script counts as added are the edit's two, the three buffers and 11 fill cells in the gaps at their ends; the 7 removed are fill cells under the new cells. The 13 nets with new wires are the edit's seven and the repair's six. The script's count of rerouted nets now compares every wire shape; before, it compared length and shape count, and it missed ``net5222``, which the copy had routed again.

What changed in the script, and how it was found:

- In run 014 the repair put each buffer beside its SRAM pin, and routing the new nets there left 22 violations (end-of-line keep-outs and shorts at the pins).
- Inserting buffers in several rounds on one extraction lost the parasitics of the nets whose pins changed: the facing SRAM's inputs then read 6.3 to 8.2 ps, where they had read 11.3 to 14.6 ps. Each pass now extracts before it looks again.
- With the buffer beside the driving buffer, one short on M2 remained, which the router named only as an obstruction. Routing the two held nets beside it again (the script's retry) left two; the buffer placed midway along the net routed clean. The retry stays in the script but has not cleared a violation in any run.
- A second fill after a repair pass placed fill over the first fill's cells (DPL-0005); fill is now placed once, at the end.

The script was changed after the run's ECO stage (commit c337d01). The ECO stage of the changed script (the same copy), run on the same start in a separate variant of the same build, wrote a ``6_1_fill.odb`` byte for byte equal to the run's (SHA-256 6a7b2783...), with the same counts (6 cells added with fill, 2 fill cells removed, 0 moved, 7 nets with new wires). Its ``6_1_fill.sdc`` lists two ``set_timing_derate`` lines of the path-table SRAM in another order, with the same content; sign-off reads ``constraints/mps_top.sdc``, not that file.

Open
----

- The retry with the held nets beside a violation has not been seen to clear one.
- As before: thin hold at FF (+7.4 ps inside the copies in flat timing), the top's mutant survivors 1, 18 and 28 argued rather than proved, typical-only SRAM views, ``scan_en`` transitions untimed.

CI
--

``.ci/run`` with an empty ``HOME`` and a bare environment, in a clean clone of commit d5a180e, from 19:10 to 19:20: 14 of 14 steps passed (``failed steps: none``).
