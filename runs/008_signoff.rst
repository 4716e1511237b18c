Second make signoff: whole-outline partition LEF, clock buffers under the straps
===============================================================================

``make signoff SIGNOFF_RECORD=1`` was run from a clean clone of commit da6adc3, with an empty ``build/`` of its own (8 threads a run, global placement at 4). Against run 007 it changed three things: the partition's LEF obstructs its whole outline on M1 to M5, in the views of the global route and of the routed block alike; after the tree is built, every BUFx8 and BUFx12 clock buffer of the partition is moved under the nearest M5 strap pair; and the sign-off command runs on 14 jobs for the partition and 11 for the top, beside the own checks. The bench cases ``short_jobs`` and ``profile`` carry the new tie and bank-0 jobs, and the flat timing script reads the top's SPEF with ``/`` as its divider. Before the sign-off stage began, the clone was fast-forwarded to commit 0ff91c4, which changes only ``signoff/pending``, the own-check script ``scripts/rtl_rest_proof.sh`` and ``scripts/signoff.sh``; the running ``make signoff`` kept the script that it had started with, so ``rtl_rest_proof.sh`` was run by hand. No stage's input changed with the fast-forward.

Timing figures from the flow are OpenROAD's, at SS with 5% OCV and 30 ps setup uncertainty; hold at FF.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``mps_part``
     - ``mps_top``
   * - Synthesis, floorplan
     - 359 s, 315 s
     - 117 s, 133 s
   * - Global placement, placement
     - 1,004 s, 443 s
     - 306 s, 298 s
   * - Clock tree and repair
     - 459 s; 990 clock buffers moved under strap pairs; setup +20.1 ps, hold +14.5 ps, 2,115 hold buffers
     - 536 s; setup +20.3 ps, hold +13.7 ps, 3,359 hold buffers; own tree 23.1 ps ahead of the partitions' registers (FLW-0962)
   * - Global route
     - 1,643 s; no overflow (M2 51.3%, M3 45.4%, M4 30.3%, M5 12.0%, 507,902 um); setup repair ended at -38.3 ps (bank 0's ``sum[13]``), 1,606 more hold buffers
     - 443 s; no overflow; clock slack +4.9 ps, 159 more hold buffers
   * - Detailed route
     - 6,870 s; violations after each iteration 26,695, 3,806, 3,010, 125, 19, 9, 9, 0; 397,729 um, 761,843 vias
     - 3,627 s; 9,434, 826, 482, 3, 0; 237,419 um, 349,295 vias
   * - ECO stage on extracted wires
     - 571 s; setup -17.8 ps (bank 0's ``sum[7]``), hold -17.3 ps (scan input of ``g_lane[10]``); two threshold swaps, the rest left (FLW-0974: needs new or resized cells and a new route)
     - 489 s; setup +27.3 ps, hold +3.6 ps; nothing to repair
   * - Partition views (slow, typical, fast), internal clock insertion
     - global route: 310.5, 240.1, 199.2 ps; routed with SPEF: 277.4, 214.1, 177.6 ps
     -

The machine ran the continuous-integration command in another clone during the first 31 minutes, and a flow experiment beside the sign-off stage, so the stage times are longer than run 007's where they overlapped.

Sign-off command
----------------

``signoff run signoff/mps_part.toml`` (``--record``):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail opens: 11 of 70006 nets open: scan_port_net_scan_out_1 (scan_port_buf_scan_out_1/Y on M1 at 96.803 111.006 um
              does not reach port scan_out[1]), scan_port_net_scan_out_4 (...), _010386_ (rebuffer4938/A on M1 at
              36.639 110.510 um does not reach rebuffer4939/A), net4901 (...), u_banks.g_bank[0].u_bank.ram_read_data[9]
              (_121313_/A on M1 at 98.577 41.230 um does not reach _123014_/B) and 6 more
   FAIL  routing      5 of 6 items passed     (the same 11 nets open)
   FAIL  parasitics   (the same 11 nets without full parasitics, at SS, TT and FF)
   FAIL  slack
         fail setup/func/SS: -0.00225 ns, bank 0's rd_out[11] to sum[22]; 9 of 14354 endpoints miss, by 0.006364 ns in all
         fail hold/func/FF and hold/shift/FF: -0.002649 ns, scan_in[1] to g_lane[10].u_lane.g_value[1].acc_q[11]/SI; 1 endpoint
   PASS  ir           drop/VDD 0.18014 % (at most 0.5), 1.26 mV; drop/VSS 0.21329 %, 1.49 mV
   PASS  mutants      30 of 30 caught, 20 of 20 in control logic
   SIGNOFF FAIL mps_part (not signed off): 22 passed; failed: routing, lvs, parasitics, slack

The static IR drop, the partition's one miss in run 007 (0.556%), is now 0.180% on VDD and 0.213% on VSS, and no mutant survives. The router reported no violation, but 11 nets do not reach a pin on M1; why was not analysed in this run. Setup misses by 2.3 ps and hold by 2.6 ps, where run 007 had +6.1 and +8.2 ps.

``signoff run signoff/mps_top.toml`` (``--record``), on the pending rows of commit 0ff91c4:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 21 pins over; worst _33748_/A1 0.3269 ns (at most 0.32), _33744_/A1 0.3269 ns (at most 0.32)
         fail slew/shift/SS: the same 21 pins
   FAIL  levels       fail mps_part: build/signoff/mps_part/report.json says FAIL
   OPEN  equiv        5 of 6 items passed; macros: 8 of 847 macro inputs differ (u_part0/scan_in[0] to [7])
   OPEN  rtl          4 of 6 items passed; the same 8 inputs, and 2 of 6544 registers undecided
   PASS  macros       15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed (245 of the die's 1225 windows)
   PASS  ir           drop 2.2376 % on VDD, 2.3449 % on VSS (at most 2.5), 16.4 mV at u_part0
   PASS  slack        36 of 36 items passed; setup +27.3 ps at SS, hold +5.1 ps at FF
   figures: synth_cells=32782 cell_area_um2=5194.2 wire_length_um=2.3742e+05 power_mw=252.49 setup_slack_ns=0.027303 hold_slack_ns=0.005066
   SIGNOFF FAIL mps_top (not signed off): 24 passed; failed: electrical, levels; open: equiv, rtl;
                not applicable: lock, frozen, antenna, rebuilt, faults, record

The three failures of run 007 that came from the partition's LEF are gone: the LEF comparison, LVS (the short of VDD into ``u_part0`` and ``u_part3``) and DRC (the two M5.AUX.3 markers at x = 278.11 um) all pass. In run 007 the top's grid had left 1 um stubs of its M5 straps in the strip under the partitions' rows, which the global-route LEF did not obstruct and the routed partition used; with the whole outline obstructed, no stub is drawn there. The new failure is one net: ``place4629``, a BUFx6f, drives 112 loads of ``net4629`` with 0.327 ns of slew at SS against the 0.32 ns limit. ``levels`` fails since the partition's run fails. ``rtl`` and ``equiv`` stand open on their ``tool:`` rows. ``lock`` is not applicable, since the clone stood outside the folder that holds the locked files; the CI clone and the working copy compare it. The top's mutant survivors are 1, 18 and 28, as in run 002.

Own checks
----------

``make signoff`` ran the own checks beside the top's sign-off run, on the flow's final databases, and flat timing after it, on the parasitics that the two runs extracted:

.. code-block:: text

   RESET_X PASS: no unknown control output in 400 cycles after reset
   SCAN PASS     mps_part: 8 chains of 886 or 887 flops; mps_top: 8 chains of 4,362 to 4,366 stages through the partitions
   check slvt         pass  0.00% of cells (0 of 70622), limit 25%                          (mps_part)
   check hold         pass  2.95% of standard-cell area (3721 buffers, 271.3 um2), limit 10%
   check utilization  pass  59.3% of 17857.8 um2 core (cells 51.4%, macros 7.9%), limit 65%
   check hold         pass  4.94% of standard-cell area (3518 buffers, 256.5 um2), limit 10% (mps_top; SLVT 0%)
   check utilization  pass  74.4% of 114746.1 um2 core (cells 4.5%, macros 69.9%), limit 80%
   CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
   check taps       pass  spread 10.4 ps, from 205.7 to 216.1 ps, limit 15 ps                (SS)
   check insertion  pass  max 558.7 ps at the latest register of u_part0, limit 595 ps
   check skew       pass  80.1 ps across both levels, limit 100 ps
   check taps       pass  spread 9.9 ps, from 134.1 to 144.0 ps, limit 15 ps                  (FF)
   check insertion  pass  max 363.2 ps at the latest register of u_part0, limit 595 ps
   check skew       pass  68.1 ps across both levels, limit 100 ps
   RTL REST PASS: 2 outputs proved equal, 0 differ, 0 undecided at 2000000 conflicts         (run by hand)
   flat SS: 44 loaded drivers without full parasitics, 3928 drivers with no load left out      (flat)
   check setup SS  worst -2.2 ps  total -25.5 ps  failing endpoints 36  FAIL
   check hold  SS  worst 27.1 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  FF  worst -0.8 ps  total -1.6 ps  failing endpoints 2  FAIL
   budgets u_part0: PASS   budgets u_part1: PASS   budgets u_part2: PASS   budgets u_part3: PASS
   FLAT FAIL: 44 loaded drivers without full parasitics, setup at SS, 44 loaded drivers without full parasitics, hold at FF

The 44 unannotated drivers are the partition's 11 open nets in each of its four copies. Flat setup fails on the partition's bank-0 read path in every copy (9 endpoints each), and flat hold at FF fails on 2 endpoints by 0.8 ps; the port budgets hold in all four placements.

The tap tables, a hand-off item, are ``runs/008/taps_mps_top_slow.csv`` and ``runs/008/taps_mps_top_fast.csv`` (written by ``make clock-report-mps_top``). ``scripts/rtl_rest_proof.sh`` was run by hand on ``build/signoff/mps_top/rtl/abc.rest.aig``, since the running ``make signoff`` had started before it was added.

Verdict lines
-------------

``make signoff`` ended after 4 h 54 min (19:08 to 00:02 on the machine's clock) with one line an item (exit 1), shortened here by their log paths and not-applicable lists:

.. code-block:: text

   VERDICT build                  PASS
   VERDICT signoff mps_part       FAIL  SIGNOFF FAIL mps_part (not signed off): 22 passed; failed: routing, lvs, parasitics, slack
   VERDICT reset_x                PASS  RESET_X PASS: no unknown control output in 400 cycles after reset
   VERDICT scan_mps_part          PASS  SCAN PASS
   VERDICT scan_mps_top           PASS  SCAN PASS
   VERDICT targets_mps_part       PASS  TARGETS CHECK PASS: mps_part
   VERDICT targets_mps_top        PASS  CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
   VERDICT clocks_mps_part        PASS  CLOCK REPORT PASS: mps_part fast
   VERDICT clocks_mps_top         PASS  CLOCK REPORT PASS: mps_top fast
   VERDICT signoff mps_top        FAIL  SIGNOFF FAIL mps_top (not signed off): 24 passed; failed: electrical, levels; open: equiv, rtl
   VERDICT flat_timing            FAIL  FLAT FAIL: 44 loaded drivers without full parasitics, setup at SS, 44 loaded drivers without full parasitics, hold at FF (exit 2, log build/reports/flat_timing.log)

What the clock-buffer move cost
-------------------------------

Moving all 990 clock buffers under the straps cured the IR drop but cost timing. It was judged only after the tree (+20.1 ps, against +19.6 ps in run 007), and the experiment that carried it to global route was stopped to free the cores for this run; the global route then read -38.3 ps where run 007 read -11.4 ps. On the read path of bank 0 (``rd_out`` to ``sum[13]``) the capture flops' clock, through the other half of the tree (``clkbuf_1_1_0_clk_regs``), arrived 13.1 ps earlier than in run 007, and the data 14.1 ps later, on the same cells. The bank itself is clocked about 70 ps after those flops: its buffer hangs from the net above a leaf near the bank, on the first half of the tree. Banks 1 to 3 met their read paths by 22 to 37 ps at global route, and every bank's inputs had 276 ps of setup and 99 ps of hold slack at SS.

The flow was then changed (commit ff85136): only the tree's two top levels (``clkbuf_0_clk*``, ``clkbuf_1_*_clk*``) and the banks' own buffers move under the straps, 10 buffers, and each bank's BUFx12 hangs from the net two levels above the chosen leaf rather than one. Rebuilt from run 008's placement through global route (4 threads, beside the sign-off stage):

.. list-table::
   :header-rows: 1

   * - Partition
     - Run 007
     - Run 008
     - Experiment
   * - Clock buffers under the straps
     - 0
     - 990
     - 10
   * - After the tree, setup / hold
     - +19.6 / +14.7 ps
     - +20.1 / +14.5 ps
     - +25.4 / +15.0 ps
   * - Global route, clock slack; hold buffers added
     - -11.4 ps; 526
     - -38.3 ps; 1,606
     - +15.8 ps; 537
   * - Static drop, VDD / VSS
     - 0.556% / 0.531% (sign-off)
     - 0.180% / 0.213% (sign-off)
     - 0.27% / 0.27% (1.91 / 1.89 mV, the sign-off run's script on the global-route database)

The experiment's drop was computed with run 008's instance powers: cells that run 008 does not have, such as its own hold buffers, draw none there, so it is an estimate. It has not been routed or signed off.

What is open
------------

* The partition's timing: rebuild it with the flow of commit ff85136 (10 clock buffers under the straps, banks clocked two levels up), which read +15.8 ps at global route on run 008's placement, and judge its drop and hold after routing.
* The 11 nets of the partition that do not reach a pin on M1, though the router reported none: not analysed.
* The top's slew on ``net4629`` (one BUFx6f to 112 loads, 0.327 ns against 0.32 ns).
* ``levels`` of the top, which follows the partition's run.
* ``rtl`` and ``equiv`` of the top stay open on their ``tool:`` rows; the scan shift simulation and ``scripts/rtl_rest_proof.sh`` stand in.
* ``make signoff`` runs ``scripts/rtl_rest_proof.sh`` from the next run on; in this run it was run by hand.
