Release run: both levels signed off from an empty build
========================================================

``make release NUM_CORES=8 SIGNOFF_RECORD=1 RELEASE_RUN="run 012"`` was run in a clean clone of commit 779e80b, with an empty ``build/`` of its own and the locked files beside it, so that ``lock`` was judged. It ran ``make signoff`` (every stage of both levels from the sources, both sign-off runs and the own checks), then ``signoff run --release`` on each level and ``make handoff``. Against run 010 the design changed in four ways:

- The top's scan order (commit f03c063). Chain i now runs from ``scan_in[i]`` through chain i of ``u_part0`` to ``u_part3`` and then through the top's own flops to ``scan_out[i]``, so every partition scan input has the same driver in the RTL and the netlist, and ``rtl`` and ``equiv`` of the top no longer need their three ``tool:`` rows.
- The top's grid (commits 0aeb885 and 902d687). Sign-off feeds it at the bump points (``signoff/mps_top_bumps.toml``) instead of along every M9 strap, and M8 and M9 straps are 1.6 um on a 4 um pitch, M7 straps 0.544 um on a 5.4 um pitch.
- The partition's ``scan_in`` (commits 0698199 and 0009a8f). In mode ``func`` ``scan_en`` is 0, which deselects every ``SI`` pin, so setup from ``scan_in`` is declared false there and its hold is kept. The scan trace proves the exception on each final netlist. In mode ``shift`` ``scan_in`` has 4,500 ps and ``scan_out`` 5,700 ps, so that the budgets compose across a hop. This closes design review row U1: the top's ``scan_in`` reaches ``u_part0`` about 627 ps after the mean clock arrival, beyond the 400 ps budget that was timed in mode ``func`` until now.
- Flat timing times mode ``shift`` as well (commit 0009a8f).

Two earlier starts were lost. Run 011, a ``make release`` of commit 902d687, had reached the top's sign-off when its machine was stopped. Before run 012, two ``make release`` runs were started side by side (commit 3a961d7 before the ``scan_in`` change, and the change itself), and the kernel stopped both partitions' detailed routing for lack of memory (each took about 21 GB, beside two top routes). Their records were not kept, and every figure below is from run 012. A release run needs the whole machine.

Timing figures from the flow are OpenROAD's, at SS with 5% OCV and 30 ps setup uncertainty, hold at FF.

Trials before the run
---------------------

These trials were run on run 010's databases or on scratch copies of the flow, and decided the changes above. None is part of run 012.

- Scan order: a top built with the new stitch gave ``rtl`` and ``equiv`` 6 of 6 items each, setup +27.2 ps and hold +7.7 ps at its ECO stage, chains of 4,362 and 4,366 flops in the scan shift simulation in the order ``u_part0`` to ``u_part3`` and then the top's flops, and no cell outside the function cone (0 of 36,680).
- Grid: run 010's grid fed at the bump points read 2.521% on VDD and 2.620% on VSS, over the top's 2.5% share. Halving one layer's resistance at a time moved the VDD drop from 17.65 mV to 16.35 (M6), 16.85 (M7), 17.22 (M8), 16.90 (M9), 17.40 (V6) and 17.53 mV (V7). Straps of 3.2 um on M8 and M9 were refused by the grid generator (PDN-0107, at most 2 um). M7 straps of 1.088 um with M8 and M9 at 1.6 um on a 4 um pitch read 2.071%, but broke rule M7.W.2 at 64 places, so M7 went to 0.544 um on a 5.4 um pitch.
- Partition ``scan_in`` at 650 ps in mode ``func``: the flow's hold repair stopped at -12.9 ps after global route, and sign-off missed hold by 9.7 ps at FF on ``scan_in[1]`` (4 endpoints), so the budget was withdrawn in favour of the exception above.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``mps_part``
     - ``mps_top``
   * - Synthesis, floorplan, global placement, placement
     - 132 s, 61 s, 292 s, 86 s
     - 33 s, 23 s, 114 s, 58 s
   * - Clock tree and repair
     - 180 s; setup +21.7 ps, hold +15.0 ps, 2,044 hold buffers (2,022 in run 010)
     - 179 s; setup +17.7 ps, 3,287 hold buffers (3,527); own tree 38.3 ps ahead of the partitions' registers (FLW-0962)
   * - Global route
     - 534 s; no overflow (M2 51.1%, M3 45.3%, M4 31.3%, M5 13.0%, 510,906 um); 1,176 more hold buffers (537)
     - 349 s; no overflow (M2 12.8%, M3 10.5%); setup +11.4 ps, hold +12.5 ps, 157 more hold buffers (175)
   * - Detailed route
     - 2,534 s; violations after each iteration 26,957, 4,009, 3,043, 162, 24, 8, 2, 2, 0; 400,774 um, 758,409 vias
     - 1,476 s; 9,296, 957, 441, 1, 0; 230,255 um, 346,250 vias
   * - ECO stage on extracted wires
     - setup +2.1 ps (``scan_out[0]``), hold +9.5 ps; nothing to repair; all 69,521 routed nets keep their wires
     - setup +17.7 ps, hold +8.6 ps; nothing to repair; all 37,181 routed nets keep their wires
   * - Partition views (slow, typical, fast), internal clock insertion
     - global route: 296.8, 226.4, 185.8 ps; routed with SPEF: 265.4, 202.6, 166.5 ps
     -

The build took 1 h 17 min, and ``make signoff`` 2 h 02 min in all (22:14 to 00:16 on the machine's clock). The partition's hold repair now adds 661 more buffers than in run 010, because the paths from ``scan_in`` have no setup check to hold it back: the first flop of each chain is a lane flop clocked up to 34 ps after the mean at FF. The ECO stage's worst setup path is ``scan_out[0]`` in mode ``func`` (+2.1 ps against the 700 ps output budget); sign-off reads +20.2 ps there.

Sign-off command
----------------

``signoff run signoff/mps_part.toml`` (``--record``, 14 jobs):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed; setup +19.8 ps at SS (u_energy.energy_late[17] to
                      u_banks.g_bank[2].u_bank.sum[21]), hold +9.5 ps at FF (to g_lane[6]...acc_q[2]/SI)
   PASS  exceptions   3 of 3 items passed (2 exceptions, 8 excepted endpoints)
   PASS  routing      0 of 69553 signal nets open, 0 violations, 0 shorts
   PASS  electrical   13 of 13 items passed; worst slew 0.3091 ns at SS (at most 0.32)
   PASS  ir           drop/VDD 0.33671 % (at most 0.5), 2.36 mV; drop/VSS 0.30529 %, 2.14 mV
   PASS  coverage     lines 100% (281 of 281), branches 100% (104 of 104)
   PASS  mutants      30 of 30 caught, 20 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  power        48.17 mW on the workload at TT
   PASS  goals        die_area_um2 18472 (at most 18650)
   figures: synth_cells=67432 die_area_um2=18472 cell_area_um2=9156.7 wire_length_um=4.0077e+05 power_mw=48.171
            setup_slack_ns=0.019792 hold_slack_ns=0.009545 timed_endpoints=28856 exceptions=2 excepted_endpoints=8
   SIGNOFF PASS mps_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/mps_top.toml`` (``--record``, 11 jobs):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rtl          6544 of 6544 registers and 847 of 847 macro inputs proved equal to the RTL
   PASS  equiv        6544 of 6544 registers and 847 of 847 macro inputs proved equal to the synthesised netlist
   PASS  slack        36 of 36 items passed; setup +17.7 ps at SS (u_peak_sort.write_set to
                      u_peak_sort.pick_energy[1]), hold +8.6 ps at FF (u_sample_input.write_word[54] to
                      u_sample_buffer.g_ram[0].u_ram.u_ram/wd_in[54]), +33.2 ps at SS
   PASS  routing      0 of 37183 signal nets open, 0 violations, 0 shorts
   PASS  electrical   13 of 13 items passed; worst slew 0.2991 ns at SS (at most 0.32)
   PASS  ir           drop/VDD 1.8561 % (at most 2.5), 13 mV at u_part0; drop/VSS 1.9646 %, 13.8 mV at u_part0
   PASS  drc          3 of 3 items passed (1,344 s)
   PASS  levels       1 of 1 items passed (the partition's PASS)
   PASS  coverage     lines 99.8% (1011 of 1013), branches 99.8% (471 of 472); not rtl/top_fingers.sv:179 and 180
   PASS  mutants      27 of 30 caught (90%, at least 85), 20 of 20 in control logic; survivors 1, 18 and 28
   PASS  power        252.3 mW on the workload at TT
   PASS  goals        die_area_um2 1.1769e+05 (at most 1.188e+05)
   figures: synth_cells=32782 cell_area_um2=5187.4 wire_length_um=2.3026e+05 power_mw=252.34
            setup_slack_ns=0.01774 hold_slack_ns=0.00856 timed_endpoints=27914 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS mps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off, with ``lock`` and ``goals`` judged. ``record`` wrote the figures of both levels to ``runs/signoff.csv`` and compared nothing, as ``--record`` does. The top's ``rtl`` and ``equiv`` pass with no pending row, so the scan order has removed their cause. The top's drop fell from 2.23% in run 010, fed along every strap, to 1.86% fed at the bump points, with the denser straps.

Own checks
----------

.. code-block:: text

   RESET_X PASS: no unknown control output in 400 cycles after reset
   proof mps_part: scan_in reaches 8 scan inputs through combinational cells only, 7093 scan flops
                   and partitions take SE from scan_en: PASS
   proof mps_top: scan_in reaches 8 scan inputs through combinational cells only, 6548 scan flops
                  and partitions take SE from scan_en: PASS
   SCAN PASS     mps_part: 8 chains of 886 or 887 flops; mps_top: chains of 4,362 (0, 2, 5) and 4,366 stages,
                 u_part0 to u_part3, then 818 of the top's flops each
   FUNCTION CHECK PASS (both levels, both netlists)
   check hold         pass  2.56% of standard-cell area (3220 buffers, 234.7 um2), limit 10%   (mps_part)
   check utilization  pass  59.1% of 17857.8 um2 core (cells 51.3%, macros 7.9%), limit 65%
   check hold         pass  4.84% of standard-cell area (3444 buffers, 251.1 um2), limit 10%   (mps_top)
   check utilization  pass  74.4% of 114746.1 um2 core (cells 4.5%, macros 69.9%), limit 80%
   CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
   check taps       pass  spread 5.9 ps, from 213.7 to 219.6 ps, limit 15 ps                  (SS)
   check insertion  pass  max 550.5 ps at the latest register of u_part0, limit 595 ps
   check skew       pass  80.2 ps across both levels, limit 100 ps
   check taps       pass  spread 5.7 ps, from 141.6 to 147.3 ps, limit 15 ps                  (FF)
   check insertion  pass  max 353.9 ps at the latest register of u_part0, limit 595 ps
   check skew       pass  70.2 ps across both levels, limit 100 ps

Both levels have 0% SLVT. Flat timing of mode ``func`` passed: setup +17.7 ps at SS, hold +25.7 ps at SS and +7.4 ps at FF, and every partition pin within its budget in all four placements, with ``scan_in`` timed for hold only (worst +65.4 ps at ``u_part0``'s ``scan_in[1]`` at FF). Its mode ``shift`` failed:

.. code-block:: text

   budgets shift: u_part0 clock arrival at 3157 registers, mean early 459.1 ps, late 524.3 ps at SS
     scan_out        output 10..5700     no arrival scan_out[0]     no arrival scan_out[0]
   shift budgets u_part0: FAIL at 14 pins
   FLAT FAIL: shift budgets of u_part0, shift budgets of u_part1, shift budgets of u_part2, shift budgets of u_part3

The cause is in the script. It held ``scan_en`` at 1 at the port, the case value reached the test enable of every lane clock gate, and OpenSTA passes no clock edge through a gate whose test enable is held at 1. Only 3,157 of each copy's 7,093 registers had a clock, and the scan pins, whose registers are lane flops, had no arrival. Commit ee4250c holds the scan flops' ``SE`` pins at 1 instead. Run on the same databases and parasitics, the fixed script gave:

.. code-block:: text

   check setup SS  worst 17.7 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  SS  worst 25.7 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  FF  worst 7.4 ps  total 0.0 ps  failing endpoints 0  PASS
   flat shift SS: scan_en held at 1 on the SE pins of 34916 scan flops
   shift check setup SS  worst 5056.0 ps  total 0.0 ps  failing endpoints 0  PASS
   shift check hold  SS  worst 25.7 ps  total 0.0 ps  failing endpoints 0  PASS
   shift check hold  FF  worst 7.4 ps  total 0.0 ps  failing endpoints 0  PASS
   budgets u_part0: PASS   budgets u_part1: PASS   budgets u_part2: PASS   budgets u_part3: PASS
   shift budgets u_part0: PASS   (scan_in 375.6 ps at SS, 54.9 ps at FF; scan_out 4076.1 ps, 46.6 ps)
   shift budgets u_part1: PASS   shift budgets u_part2: PASS   shift budgets u_part3: PASS
   FLAT PASS

Verdict lines
-------------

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
   VERDICT flat_timing            FAIL  FLAT FAIL: shift budgets of u_part0, shift budgets of u_part1,
                                        shift budgets of u_part2, shift budgets of u_part3

Against run 010
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 012
   * - Partition setup at SS, hold at FF (sign-off)
     - +21.9 ps, +2.2 ps (``scan_in[0]``)
     - +19.8 ps, +9.5 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +22.5 ps, +5.4 ps
     - +17.7 ps, +8.6 ps
   * - Top ``rtl`` and ``equiv``
     - open on three ``tool:`` rows
     - pass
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
   * - Tap spread at SS and FF
     - 11.6 and 11.1 ps
     - 5.9 and 5.7 ps
   * - Flat timing, mode ``func``
     - setup +21.9 ps, hold +20.7 and +3.9 ps, budgets pass (earlier scan order)
     - setup +17.7 ps, hold +25.7 and +7.4 ps, budgets pass
   * - Flat timing, mode ``shift``
     - not timed
     - fails in the run (script); passes with the fixed script on the same databases
   * - Final cells
     - partition 69,422, top 37,107
     - partition 70,185, top 36,810

Second make signoff on the final scripts
----------------------------------------

After the release, the clone was brought to commit b1f52f3 (the fixed flat timing script of ee4250c and the hand-over tables' generator; no input of a flow stage changed), and ``make signoff NUM_CORES=8`` was run there without ``--record``, so that ``record`` was judged. Make rebuilt nothing, since no stage's inputs had changed, and the run took 48 minutes (00:58 to 01:46):

.. code-block:: text

   PASS  record       16 of 16 items passed                                       (mps_part)
   SIGNOFF PASS mps_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed                                       (mps_top)
   SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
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

The sign-off figures of both levels equal those of the first run, and flat timing gave the figures of the fixed script above.

Release and hand-off
--------------------

After ``make signoff``, ``make release`` ran ``signoff run --release`` on each level into a folder of its own (14 jobs), then ``make handoff``:

.. code-block:: text

   PASS  record       16 of 16 items passed                                       (mps_part)
   SIGNOFF PASS mps_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed                                       (mps_top)
   SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff: clock-to-output of mps_part_fast.lib is 0.50 to 0.63 of mps_part_slow.lib at 78 outputs
   handoff: clock-to-output of mps_top_fast.lib is 0.52 to 0.60 of mps_top_slow.lib at 75 outputs
   HANDOFF PASS: 32 views in build/handoff, listed in build/handoff/MANIFEST.txt
   RELEASE release mps_part       SIGNOFF PASS
   RELEASE release mps_top        SIGNOFF PASS
   RELEASE handoff                PASS

``make release`` ended with exit status 1, on the flat timing line of ``make signoff`` alone. The ``--release`` runs judged ``record`` against the figures that ``--record`` had just written. The manifest names run 012 and commit 779e80b, marked dirty for the one file that ``--record`` rewrote (``runs/signoff.csv``, committed with this record). The three extraction corners of ASAP7 share one set of rules, so the SS, TT and FF SPEF files of each level are the same file. The layout picture, ``runs/mps_top_routed_012.png``, was drawn from the top's merged GDS by ``make picture-gds`` (640 x 640), and the hand-over tables, ``runs/012/handover.rst``, were written by ``scripts/handover_tables.py`` from the run's reports, with the flat timing log of the fixed script.

What is open
------------

* Flat timing failed in the run's ``make signoff`` from the empty ``build/`` on a fault of the script. The fixed script passed in the second ``make signoff`` below, on the same databases, but no ``make signoff`` from an empty ``build/`` has yet run every own check to PASS.
* Hold at FF is thin: +9.5 ps in the partition, +7.4 ps inside the copies in flat timing, +8.6 ps at the top.
* The top's mutant survivors 1, 18 and 28 have no better test; the arguments of run 010's record are not proofs.
* The ECO stage's hold repair (``ECO_REROUTE=1``) has not been run.

Continuous integration
----------------------

``.ci/run``, with an empty ``HOME`` and a bare environment, in a clean clone of commit b1f52f3 (the code of ee4250c and the hand-over tables' generator) with an empty ``build/``, passed all 11 steps in 16 min 45 s on this machine, beside the top's ``--release`` run. The same, in a clean clone of commit f07780c (this record and the README on run 012's figures), passed all 11 steps in 10 min 48 s, alone on the machine.
