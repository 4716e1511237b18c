Sign-off run: both levels and every own check pass from an empty build
=======================================================================

``make signoff NUM_CORES=8`` was run in a clean clone of commit 6ae6c98, with an empty ``build/`` of its own and the locked files beside it, alone on the machine apart from the trials below. It built both levels from the sources to GDS, ran the sign-off command on the partition and then on the top, and ran every own check. Against run 012 no input of a flow stage, of the sign-off configuration or of the constraints changed: the commits after 779e80b change the flat timing script (ee4250c, which fixed its mode ``shift``), the hand-over tables' generator and the documents.

The run was made without ``SIGNOFF_RECORD=1``. With ``--record`` the command writes the figures to ``runs/signoff.csv`` and compares none of them (``record`` then reads "N/A, 14 figures were written to runs/signoff.csv, not compared", as in run 012), so ``record`` would not be judged. Without it, ``record`` compared the run's figures with those that run 012 recorded from the same sources, and ``lock``, ``goals`` and ``record`` were all judged.

Timing figures from the flow are OpenROAD's, at SS with 5% OCV and 30 ps setup uncertainty, hold at FF.

Build
-----

The build took 1 h 37 min (03:27:41 to 05:04:36 on the machine's clock), against 1 h 17 min in run 012; for about 20 minutes of its first hour, one or two OpenROAD sessions of two threads each ran beside it on run 012's databases (the hand-off trial below). The partition took 9 s of synthesis, 6 min 25 s of global placement, 4 min 0 s of clock tree, 12 min 54 s of global route and 52 min 50 s of detailed route; the top 10 s, 2 min 28 s, 4 min 8 s, 7 min 54 s and 29 min 45 s. The ECO stages read the figures of run 012:

.. code-block:: text

   [INFO FLW-0972] ECO: worst setup slack 2.11, hold 9.54 on extracted wires.          (mps_part)
   [INFO FLW-0970] ECO: 0 cells added, 0 swapped in place, 0 nets touched.
   [INFO FLW-0976] ECO: all 69521 routed nets keep their wires.
   [INFO FLW-0972] ECO: worst setup slack 17.74, hold 8.56 on extracted wires.         (mps_top)
   [INFO FLW-0970] ECO: 0 cells added, 0 swapped in place, 0 nets touched.
   [INFO FLW-0976] ECO: all 37181 routed nets keep their wires.

The top's final database is byte for byte that of run 012 (SHA-256 65af39e5...), and so is its sign-off netlist; the GDS files differ in their time stamps.

Sign-off command
----------------

``signoff run signoff/mps_part.toml`` (14 jobs) and ``signoff run signoff/mps_top.toml`` (11 jobs), version 1.6d. Item texts are taken from each run's ``report.json``:

.. code-block:: text

   PASS  lock         2 of 2 items passed                                             (mps_part)
   PASS  slack        36 of 36 items passed; setup +19.8 ps at SS (u_energy.energy_late[17] to
                      u_banks.g_bank[2].u_bank.sum[21]), hold +9.5 ps at FF (to g_lane[6]...acc_q[2]/SI)
   PASS  exceptions   3 of 3 items passed (0 of 2 exceptions without a reason or a path)
   PASS  routing      0 of 69553 signal nets open, 0 violations, 0 shorts
   PASS  electrical   13 of 13 items passed; worst slew 0.3091 ns at SS (at most 0.32)
   PASS  ir           drop/VDD 0.33671 % (at most 0.5), 2.36 mV; drop/VSS 0.30529 %, 2.14 mV
   PASS  coverage     lines 100% (281 of 281), branches 100% (104 of 104)
   PASS  mutants      30 of 30 caught, 20 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  power        48.17 mW on the workload at TT
   PASS  goals        die_area_um2 18472 (at most 18650)
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mps_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed                                             (mps_top)
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed; setup +17.7 ps at SS (u_peak_sort.write_set to
                      u_peak_sort.pick_energy[1]), hold +8.6 ps at FF (u_sample_input.write_word[54] to
                      u_sample_buffer.g_ram[0].u_ram.u_ram/wd_in[54]), +33.2 ps at SS
   PASS  routing      0 of 37183 signal nets open, 0 violations, 0 shorts
   PASS  electrical   13 of 13 items passed; worst slew 0.2991 ns at SS (at most 0.32)
   PASS  ir           drop/VDD 1.8561 % (at most 2.5), 13 mV at u_part0; drop/VSS 1.9646 %, 13.8 mV at u_part0
   PASS  drc          3 of 3 items passed (1,639 s)
   PASS  levels       1 of 1 items passed
   PASS  coverage     lines 99.8% (1011 of 1013), branches 99.8% (471 of 472); not rtl/top_fingers.sv:179 and 180
   PASS  mutants      27 of 30 caught (90%, at least 85), 20 of 20 in control logic; survivors 1, 18 and 28
   PASS  power        252.3 mW on the workload at TT
   PASS  goals        bench_hypotheses_per_cycle 128 (at least 128); die_area_um2 1.1769e+05 (at most 1.188e+05)
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   figures (mps_part): synth_cells=67432 die_area_um2=18472 core_area_um2=17858 cell_area_um2=9156.7
            wire_length_um=4.0077e+05 power_mw=48.171 setup_slack_ns=0.019792 hold_slack_ns=0.009545
            timed_endpoints=28856 exceptions=2 excepted_endpoints=8
   figures (mps_top):  synth_cells=32782 die_area_um2=1.1769e+05 core_area_um2=1.1475e+05 cell_area_um2=5187.4
            wire_length_um=2.3026e+05 power_mw=252.34 setup_slack_ns=0.01774 hold_slack_ns=0.00856
            timed_endpoints=27914 exceptions=1 excepted_endpoints=0

Both levels give SIGNOFF PASS with ``lock``, ``goals`` and ``record`` judged, and ``signoff/pending`` holds no row. Every figure equals run 012's.

Own checks
----------

.. code-block:: text

   RESET_X PASS: no unknown control output in 400 cycles after reset
   proof mps_part: scan_in reaches 8 scan inputs through combinational cells only, 7093 scan flops
                   and partitions take SE from scan_en: PASS
   proof mps_top: scan_in reaches 8 scan inputs through combinational cells only, 6548 scan flops
                  and partitions take SE from scan_en: PASS
   SCAN PASS     mps_part: 8 chains of 886 or 887 flops; mps_top: chains of 4,362 and 4,366 stages,
                 u_part0 to u_part3, then 818 of the top's flops each
   FUNCTION CHECK PASS (both levels, both netlists)
   check slvt         pass  0.00% of cells (0 of 70185), limit 25%                          (mps_part)
   check hold         pass  2.56% of standard-cell area (3220 buffers, 234.7 um2), limit 10%
   check utilization  pass  59.1% of 17857.8 um2 core (cells 51.3%, macros 7.9%), limit 65%
   check slvt         pass  0.00% of cells (0 of 36810), limit 25%                          (mps_top)
   check hold         pass  4.84% of standard-cell area (3444 buffers, 251.1 um2), limit 10%
   check utilization  pass  74.4% of 114746.1 um2 core (cells 4.5%, macros 69.9%), limit 80%
   CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
   check taps       pass  spread 5.9 ps, from 213.7 to 219.6 ps, limit 15 ps                  (SS)
   check insertion  pass  max 550.5 ps at the latest register of u_part0, limit 595 ps
   check skew       pass  80.2 ps across both levels, limit 100 ps
   check taps       pass  spread 5.7 ps, from 141.6 to 147.3 ps, limit 15 ps                  (FF)
   check insertion  pass  max 353.9 ps at the latest register of u_part0, limit 595 ps
   check skew       pass  70.2 ps across both levels, limit 100 ps
   check setup SS  worst 17.7 ps  total 0.0 ps  failing endpoints 0  PASS                   (flat, func)
   check hold  SS  worst 25.7 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  FF  worst 7.4 ps  total 0.0 ps  failing endpoints 0  PASS
   flat shift SS: scan_en held at 1 on the SE pins of 34916 scan flops
   shift check setup SS  worst 5056.0 ps  total 0.0 ps  failing endpoints 0  PASS           (flat, shift)
   shift check hold  SS  worst 25.7 ps  total 0.0 ps  failing endpoints 0  PASS
   shift check hold  FF  worst 7.4 ps  total 0.0 ps  failing endpoints 0  PASS
   budgets u_part0: PASS   budgets u_part1: PASS   budgets u_part2: PASS   budgets u_part3: PASS
   shift budgets u_part0: PASS   shift budgets u_part1: PASS   shift budgets u_part2: PASS   shift budgets u_part3: PASS
   FLAT PASS

In mode ``shift`` the flat timing clocked all 7,093 registers of each copy (mean arrival in ``u_part0`` 469.9 ps early and 539.4 ps late at SS); in run 012's first ``make signoff`` it clocked 3,157.

Verdict lines
-------------

The run ended with exit status 0 at 06:01:58, 2 h 34 min after it started:

.. code-block:: text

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
   VERDICT flat_timing            PASS  FLAT PASS

Against run 010
---------------

Run 012 changed the design; run 013 rebuilt it with the same figures. The changes and their reasons are in run 012's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 013 (equal to run 012)
   * - Partition setup at SS, hold at FF (sign-off)
     - +21.9 ps, +2.2 ps (``scan_in[0]``)
     - +19.8 ps, +9.5 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +22.5 ps, +5.4 ps
     - +17.7 ps, +8.6 ps
   * - Top ``rtl`` and ``equiv``
     - open on three ``tool:`` rows
     - pass, no pending row
   * - ``lock``, ``goals``, ``record``
     - not applicable (clone outside the folder of the locked files), pass, pass
     - pass, pass, pass at both levels
   * - Hold buffers, share of standard-cell area
     - partition 2,559 (2.05%), top 3,702 (5.17%)
     - partition 3,220 (2.56%), top 3,444 (4.84%)
   * - Static drop, VDD and VSS
     - partition 0.273%, 0.289%; top 2.226%, 2.332% (fed along every M9 strap)
     - partition 0.337%, 0.305%; top 1.856%, 1.965% (fed at the bump points)
   * - Power on the workload at TT
     - partition 47.95 mW, top 251.8 mW
     - partition 48.17 mW, top 252.3 mW
   * - Insertion at SS and FF, skew across both levels
     - 519.2 and 330.3 ps, 62.5 and 52.0 ps
     - 550.5 and 353.9 ps, 80.2 and 70.2 ps
   * - Flat timing
     - mode ``func`` only: setup +21.9 ps, hold +20.7 and +3.9 ps
     - both modes pass; ``func`` setup +17.7 ps, hold +25.7 and +7.4 ps; ``shift`` setup +5,056 ps
   * - Final cells
     - partition 69,422, top 37,107
     - partition 70,185, top 36,810

Hand-off views
--------------

Run 012's hand-off Liberty of the top gave ``max_clock_tree_path`` of 503.2 ps in the slow view and 138.2 ps in the fast view. Before this run's sign-off finished, the cause was read on run 012's databases, with the hand-off script's session at SS and at FF and ``report_clock_latency -include_internal_latency`` beside ``write_timing_model``:

.. code-block:: text

   SS: partition clock pins 170.9 to 201.3 ps (rise, early to late); top's flops 413.1 to 521.6 ps;
       latest SRAM clock pin 528.3 ps; with the partitions' internal latency 391.5 to 528.3 ps
   FF: partition clock pins 122.5 to 145.1 ps; top's flops 255.7 to 328.8 ps;
       with the partitions' internal latency 255.7 to 344.4 ps
   model (write_timing_model): SS 179.8 to 503.2 ps, FF 128.9 to 138.2 ps, TT 147.3 to 157.7 ps (rise)

At FF and TT the model's range lies within the partitions' clock pins alone, below every register of the block; at SS its maximum is a flop's. The model's clock tree paths do not follow the block's sinks, so commit e6bd5c5 writes the session's clock latency, with the partitions' internal latency, into the ``clk`` pin's ``min_clock_tree_path`` and ``max_clock_tree_path``, and the hand-off's Liberty check now requires every fast clock tree path to lie between 0.45 and 0.85 of the slow one (the fast clock-to-output arcs are 0.50 to 0.63 of the slow ones). The check fails on run 012's views (ratio 0.27 on ``max_clock_tree_path``) and passes on the new ones. The partition's views are kept as its flow wrote them, since the top was built and signed off on them; there the model's range is 7 to 15 ps narrower at each end than the partition's own clock latency (SS 220.6 to 305.9 ps against 209.6 to 321.2 ps, FF 135.6 to 199.3 ps against 128.8 to 209.2 ps, rise).

After the sign-off, the clone was brought to commit e6bd5c5 (hand-off scripts only) and ``make handoff HANDOFF_RUN="run 013"`` ran on this run's build in 3 min 18 s:

.. code-block:: text

   handoff: min clock tree path of clk rise: 391.5 ps (model 179.8 ps)     (slow view)
   handoff: max clock tree path of clk rise: 528.3 ps (model 503.2 ps)
   handoff: min clock tree path of clk rise: 306.6 ps (model 147.3 ps)     (typical view)
   handoff: max clock tree path of clk rise: 404.2 ps (model 157.7 ps)
   handoff: min clock tree path of clk rise: 255.7 ps (model 128.9 ps)     (fast view)
   handoff: max clock tree path of clk rise: 344.4 ps (model 138.2 ps)
   handoff: clock-to-output of mps_part_fast.lib is 0.50 to 0.63 of mps_part_slow.lib at 78 outputs
   handoff: clock tree paths of mps_part_fast.lib are 0.45 to 0.85 of mps_part_slow.lib (4 values)
   handoff: clock-to-output of mps_top_fast.lib is 0.52 to 0.60 of mps_top_slow.lib at 75 outputs
   handoff: clock tree paths of mps_top_fast.lib are 0.45 to 0.85 of mps_top_slow.lib (4 values)
   HANDOFF PASS: 32 views in build/handoff, listed in build/handoff/MANIFEST.txt

The manifest names run 013 and commit e6bd5c5 (clean). Against run 012's views, only the four clock tree path values of each of the top's three Liberty views differ; the SDC files hold the same lines (two derate lines in another order), the SPEF files differ only in their date, and the GDS files in their time stamps. These clock tree paths are taken as every arc of the views is, with the constraints' derates and without a driving cell at ``clk``; the clock table of the integration notes, from flat timing with the driver of the constraints, reads 470.3 to 550.5 ps at SS.

The layout picture, ``runs/mps_top_routed_013.png``, was drawn from this run's merged GDS by ``make picture-gds`` (640 x 640), and the hand-over tables, ``runs/013/handover.rst``, by ``scripts/handover_tables.py`` from this run's reports; their figures equal run 012's tables.

Release bars
------------

After the hand-off, at commit 4855643 (documents only since e6bd5c5), ``signoff run --release`` ran on each level of this build into a folder of its own (14 jobs, 06:49 to 07:29):

.. code-block:: text

   PASS  lock         2 of 2 items passed                                             (mps_part)
   PASS  goals        1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mps_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed                                             (mps_top)
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Continuous integration
----------------------

``.ci/run``, with an empty ``HOME`` and a bare environment, in a clean clone of commit 01ac004 (this record, on the code of e6bd5c5) with an empty ``build/``, passed all 11 steps in 15 min 40 s on this machine, alone on it.

What is open
------------

* Hold at FF is thin: +9.5 ps in the partition, +7.4 ps inside the copies in flat timing, +8.6 ps at the top.
* The top's mutant survivors 1, 18 and 28 have no better test; the arguments of run 010's record are not proofs.
* The ECO stage's hold repair (``ECO_REROUTE=1``) has not been run.
