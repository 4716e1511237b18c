Third make signoff: ECO stage that keeps its wires, partition clock tree of commit ff85136, top slew margin
=========================================================================================================

``make signoff SIGNOFF_RECORD=1`` was run in a clone of commit dcbe011 (8 threads a run, global placement at 4), whose ``build/`` was a copy of run 008's. Every stage whose inputs had not changed since run 008 was therefore taken from run 008: the partition's synthesis, floorplan, global placement and placement. Everything after them, and the whole top, was built again. Against run 008 it changed four things:

* The partition's clock tree (commit ff85136): only the tree's two top levels and the banks' own buffers, 10 buffers, move under the M5 straps, and each bank's BUFx12 hangs from the net two levels above its leaf.
* The ECO stage. In run 008, the 11 open nets of the partition were the ECO stage's doing: its repair ran with incremental global routing, and the router's end of that mode dropped the detailed wires of every net on a changed cell, threshold-voltage swaps in place included. Its 2 swaps and 2 set-back resizes left exactly the 11 nets of the sign-off run without wires (read from the databases before and after the stage). Without incremental global routing the repair crashed (signal 11 in ``GlobalRouter::addDirtyNet``). The stage now chooses its swaps in an OpenROAD session of its own, makes them with plain swaps, which keep every wire, and fails when a routed net has lost its wires. On run 008's routed partition the new stage kept all 69,972 routed nets, and sign-off's ``routing`` and ``parasitics`` checks on its result found no open net; the same check in the old stage failed, naming the 11 nets. This run's clone was fast-forwarded to commit 066291b, which holds this form of the stage, before its partition reached the ECO stage.
* The top repairs slew 20% under the 320 ps limit, as the partition does.
* ``signoff/pending``: the clone was fast-forwarded to commit b3a40d3 before the sign-off stage, which changes only that file. It drops the rows of the partition's opens, parasitics and slack and the top's slew and levels, and adds the top's hold miss, which a ``--only slack`` run of the top had read on this run's databases while the partition's sign-off ran.

Timing figures from the flow are OpenROAD's, at SS with 5% OCV and 30 ps setup uncertainty; hold at FF.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``mps_part``
     - ``mps_top``
   * - Synthesis to placement
     - from run 008
     - 130 s, 98 s, 333 s, 275 s
   * - Clock tree and repair
     - 388 s; 10 clock buffers under the straps; setup +25.4 ps, hold +15.0 ps, 2,022 hold buffers
     - 493 s; setup +2.0 ps, hold +12.7 ps, 3,432 hold buffers
   * - Global route
     - 1,070 s; no overflow (M2 50.3%, M3 44.6%, M4 31.1%, M5 12.1%, 504,155 um); clock slack +15.8 ps, 537 more hold buffers
     - 570 s; no overflow; clock slack +2.5 ps, 167 more hold buffers
   * - Detailed route
     - 7,423 s; violations after each iteration 27,072, 4,092, 3,013, 173, 64, 31, 21, 21, 0; 393,624 um, 754,260 vias
     - 3,451 s; 9,366, 996, 452, 8, 0; 237,937 um, 350,812 vias
   * - ECO stage on extracted wires
     - 488 s; setup +17.2 ps, hold +1.9 ps; nothing to repair; all 68,772 routed nets keep their wires
     - 458 s; setup +17.6 ps, hold -1.3 ps (``u_config.port_word[47]/SI``); left, since hold repair needs a new route; all 37,341 routed nets keep their wires
   * - Partition views (slow, typical, fast), internal clock insertion
     - global route: 286.1, 216.2, 176.2 ps; routed with SPEF: 258.7, 195.6, 159.5 ps
     -

Sign-off command
----------------

``signoff run signoff/mps_part.toml`` (``--record``):

.. code-block:: text

   PASS  slack        36 of 36 items passed; setup +21.9 ps at SS (u_control.dump_shift[1] to u_energy.magnitude[32]),
                      hold +2.2 ps at FF, +22.9 ps at SS
   PASS  routing      0 of 68804 signal nets open, 0 violations, 0 shorts
   PASS  lvs          7 of 7 items passed; 0 of 68806 nets open
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed; worst slew 0.2873 ns (at most 0.32)
   PASS  ir           drop/VDD 0.27271 % (at most 0.5), 1.91 mV at clkbuf_leaf_185_clk_regs; drop/VSS 0.28943 %, 2.03 mV
   PASS  mutants      30 of 30 caught, 20 of 20 in control logic
   PASS  power        47.95 mW on the workload at TT
   figures: synth_cells=67432 cell_area_um2=9093.4 wire_length_um=3.9362e+05 power_mw=47.953 setup_slack_ns=0.021944 hold_slack_ns=0.002151
   SIGNOFF PASS mps_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off. Bank 0's read path, which missed by 2.3 ps at SS in run 008, is no longer the worst setup path at SS; it is the worst at TT (+204.3 ps, ``rd_out[10]`` to ``sum[15]``) and at FF (+300.6 ps). The worst hold at FF is again a scan input, ``scan_in[0]`` to the first flop of a chain, at +2.2 ps. The static drop rose from 0.180% to 0.273% on VDD and from 0.213% to 0.289% on VSS, within the 0.5% share; the worst drops are at clock buffers of the register tree (``clkbuf_5_4_0_clk_regs``, ``clkbuf_leaf_185_clk_regs``), which this flow no longer moves under the straps. The global-route estimate of the same flow on run 008's placement, 0.27% on both rails, was close. ``lock`` is not applicable, since the clone stood outside the folder that holds the locked files; the CI clone and the working copy compare it.

``signoff run signoff/mps_top.toml`` (``--record``):

.. code-block:: text

   OPEN  slack        34 of 36 items passed; setup +17.6 ps at SS (u_peak_sort.g_set[1].chosen_q[0] to
                      u_peak_sort.g_set[1].u_list.energies[67])
         fail hold/func/FF and hold/shift/FF: -0.003611 ns, scan_in[7] to u_config.port_word[47]$_DFF_P_/SI;
              1 of 13914 endpoints miss [open: the mps_top:slack row]
   OPEN  equiv        5 of 6 items passed; macros: 8 of 847 macro inputs differ (u_part0/scan_in[0] to [7]) [open: tool: row]
   OPEN  rtl          4 of 6 items passed; the same 8 inputs, and 2 of 6544 registers undecided [open: tool: rows]
   PASS  electrical   13 of 13 items passed; worst slew 0.2567 ns at SS (at most 0.32)
   PASS  routing      0 of 37351 signal nets open, 0 violations
   PASS  lvs          7 of 7 items passed
   PASS  drc          deck ran 258 rules, 3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  levels       mps_part: build/signoff/mps_part/report.json says PASS
   PASS  ir           drop/VDD 2.2256 % (at most 2.5), 15.6 mV at u_part0; drop/VSS 2.3321 %, 16.3 mV
   PASS  mutants      27 of 30 caught (90%, at least 85), 20 of 20 in control logic; survivors 1, 18 and 28
   PASS  power        251.7 mW on the workload at TT
   figures: synth_cells=32782 cell_area_um2=5211.1 wire_length_um=2.3794e+05 power_mw=251.74 setup_slack_ns=0.017609 hold_slack_ns=-0.003611
   SIGNOFF OPEN mps_top (not signed off): 25 passed; open: equiv, rtl, slack;
                not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's slew, its one failure in run 008, passes with repair aimed 20% under the limit (worst 0.2567 ns at SS), and ``levels`` passes on the partition's PASS. One hold miss is left: ``scan_in[7]`` reaches ``u_config.port_word[47]/SI``, the first flop of a top scan chain, through one hold buffer, and that flop's clock arrives 39 ps after the flop that the input delay refers to. The top's ECO stage saw it at -1.3 ps on its own extraction; sign-off reads -3.6 ps at FF. Repairing it needs a new cell and therefore the ECO stage's reroute, a full detailed route of the top, which was not run. ``rtl`` and ``equiv`` were tried again in this run and stay open on their ``tool:`` rows; ``scripts/rtl_rest_proof.sh`` proved the two undecided registers equal again (below). The top's mutant survivors are 1, 18 and 28, as in runs 002 and 008.

Own checks
----------

.. code-block:: text

   RESET_X PASS: no unknown control output in 400 cycles after reset
   SCAN PASS     mps_part: 8 chains of 886 or 887 flops; mps_top: 8 chains of 4,362 to 4,366 stages through the partitions
   check slvt         pass  0.00% of cells (0 of 69422), limit 25%                          (mps_part)
   check hold         pass  2.05% of standard-cell area (2559 buffers, 186.6 um2), limit 10%
   check utilization  pass  58.8% of 17857.8 um2 core (cells 50.9%, macros 7.9%), limit 65%
   check slvt         pass  0.00% of cells (0 of 37004), limit 25%                          (mps_top)
   check hold         pass  5.03% of standard-cell area (3599 buffers, 262.4 um2), limit 10%
   check utilization  pass  74.4% of 114746.1 um2 core (cells 4.5%, macros 69.9%), limit 80%
   CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
   check taps       pass  spread 11.6 ps, from 201.2 to 212.8 ps, limit 15 ps                (SS)
   check insertion  pass  max 519.2 ps at the latest register of u_part0, limit 595 ps
   check skew       pass  62.5 ps across both levels, limit 100 ps
   check taps       pass  spread 11.1 ps, from 130.8 to 141.9 ps, limit 15 ps                (FF)
   check insertion  pass  max 330.3 ps at the latest register of u_part0, limit 595 ps
   check skew       pass  52.4 ps across both levels, limit 100 ps
   RTL REST PASS: 2 outputs proved equal, 0 differ, 0 undecided at 2000000 conflicts
   flat SS: 0 loaded drivers without full parasitics, 3947 drivers with no load left out       (flat)
   check setup SS  worst 17.6 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  SS  worst 3.2 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  FF  worst 3.9 ps  total 0.0 ps  failing endpoints 0  PASS
   budgets u_part0: PASS   budgets u_part1: PASS   budgets u_part2: PASS   budgets u_part3: PASS
   FLAT PASS

Flat timing passes for the first time: every driver with a load has full parasitics, and setup at SS, hold at SS and FF and the partition's port budgets in all four placements hold. Its ten worst hold paths at FF are all inside the partition copies (delay line to the lanes' scan inputs, +3.9 to +5.4 ps). The top's hold miss of its own sign-off run, ``scan_in[7]`` to ``u_config.port_word[47]/SI`` at -3.6 ps, is not among them, though the flat script reads the same top SDC in mode ``func``; why the two differ on this top-level path was not analysed.

The tap tables, a hand-off item, are ``runs/009/taps_mps_top_slow.csv`` and ``runs/009/taps_mps_top_fast.csv`` (written by ``make clock-report-mps_top``).

Verdict lines
-------------

``make signoff`` ended after 4 h 13 min (00:48 to 05:01 on the machine's clock) with one line an item (exit 0):

.. code-block:: text

   VERDICT build                  PASS
   VERDICT signoff mps_part       PASS
   VERDICT reset_x                PASS  RESET_X PASS: no unknown control output in 400 cycles after reset
   VERDICT scan_mps_part          PASS  SCAN PASS
   VERDICT scan_mps_top           PASS  SCAN PASS
   VERDICT targets_mps_part       PASS  TARGETS CHECK PASS: mps_part
   VERDICT targets_mps_top        PASS  CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
   VERDICT clocks_mps_part        PASS  CLOCK REPORT PASS: mps_part fast
   VERDICT clocks_mps_top         PASS  CLOCK REPORT PASS: mps_top fast
   VERDICT signoff mps_top        OPEN  (every miss is in signoff/pending)
   VERDICT rtl_rest_mps_top       PASS  RTL REST PASS: 2 outputs proved equal, 0 differ, 0 undecided at 2000000 conflicts (build/signoff/mps_top/rtl/abc.rest.aig)
   VERDICT flat_timing            PASS  FLAT PASS

The machine also ran, beside this run, the ECO-stage trials on run 008's partition (two at 4 threads, in the first 40 minutes), a ``--only routing,parasitics`` sign-off run on the result of one of them (2 jobs, during the partition's detailed route) and a ``--only slack`` run of the top (2 jobs) beside the partition's sign-off.

What is open
------------

* The top's hold miss at FF (-3.6 ps, ``scan_in[7]`` to ``u_config.port_word[47]/SI``): it needs a hold buffer and therefore the ECO stage's reroute of the top (``ECO_REROUTE=1``), or a repair before routing that holds a wider margin at this input.
* Both levels' hold slack at FF is thin on scan inputs (partition +2.2 ps); the ECO stage cannot repair hold without a new route.
* ``rtl`` and ``equiv`` of the top stay open on their ``tool:`` rows; the scan shift simulation and ``scripts/rtl_rest_proof.sh`` stand in.
* The top's mutant survivors 1, 18 and 28 have no better test yet.
* This run took the partition's synthesis to placement from run 008; the last build from an empty ``build/`` was run 008.

Continuous integration
----------------------

``.ci/run``, with an empty ``HOME``, in a clean clone of commit e142d33 with an empty ``build/``, passed all 9 steps in 26 min 30 s.
