Fourth make signoff, from an empty build: the top's extra hold margin on its data inputs
========================================================================================

``make signoff NUM_CORES=8 SIGNOFF_RECORD=1`` was run in a clean clone of commit 641c93c, with an empty ``build/`` of its own (8 threads a run, global placement at 4), on a new machine of the same kind. Every stage of both levels was built from the sources. Against run 009 it changes one thing in the design flow (commit 1464e64): the top's flow, not its sign-off, times the data inputs ``rst_n``, ``smp_valid``, ``smp_data``, ``cfg_valid``, ``cfg_data``, ``rpt_ready`` and ``scan_in`` with a minimum input delay 15 ps lower (``FLOW_PORT_HOLD_MARGIN``), so that its hold repair leaves these port paths 15 ps more than it needs on global-route parasitics. Run 009 had lost up to 27 ps of hold slack on them between global route and the extracted wires, and missed hold by 3.6 ps at ``scan_in[7]``. The ECO stage, the sign-off command and the flat timing script read the constraints without it. ``signoff/pending`` at 641c93c holds only the top's three ``tool:`` rows.

An earlier start of this run, on the machine this one replaced and on run 009's partition databases, reached the top's ECO stage and a ``--only slack`` sign-off run of the top (setup +22.5 ps, hold +5.4 ps; this is why 641c93c drops the top's slack row), and was lost with that machine before its full sign-off. Its records were not kept; the figures below are all from this run. Every figure compared between the two (hold buffers, slacks, violations per iteration, wire length, vias and kept nets of the top's stages and the partition's ECO stage) is the same, so the flow repeated exactly at a fixed thread count on the two machines.

Timing figures from the flow are OpenROAD's, at SS with 5% OCV and 30 ps setup uncertainty; hold at FF.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``mps_part``
     - ``mps_top``
   * - Synthesis, floorplan, global placement, placement
     - 125 s, 105 s, 295 s, 165 s
     - 43 s, 50 s, 117 s, 96 s
   * - Clock tree and repair
     - 168 s; 10 clock buffers under the straps; setup +25.4 ps, hold +15.0 ps, 2,022 hold buffers
     - 171 s; setup +2.0 ps, hold +13.9 ps, 3,527 hold buffers (3,432 in run 009); own tree 22.3 ps ahead of the partitions' registers (FLW-0962)
   * - Global route
     - 400 s; no overflow (M2 50.3%, M3 44.6%, M4 31.1%, M5 12.1%, 504,155 um); clock slack +15.8 ps, 537 more hold buffers
     - 188 s; no overflow (M2 12.9%, M3 11.5%); clock slack +2.5 ps, 175 more hold buffers
   * - Detailed route
     - 2,620 s; violations after each iteration 27,072, 4,092, 3,013, 173, 64, 31, 21, 21, 0; 393,624 um, 754,260 vias
     - 1,233 s; 9,351, 980, 382, 2, 0; 238,206 um, 350,870 vias
   * - ECO stage on extracted wires
     - 263 s; setup +17.2 ps, hold +1.9 ps; nothing to repair; all 68,772 routed nets keep their wires
     - 222 s; setup +22.5 ps, hold +5.4 ps; nothing to repair; all 37,444 routed nets keep their wires
   * - Partition views (slow, typical, fast), internal clock insertion
     - global route: 286.1, 216.2, 176.2 ps; routed with SPEF: 258.7, 195.6, 159.5 ps
     -

The partition's stages give run 009's figures: the two runs share its inputs and thread counts. On this machine the stage times are between a third and a half of run 009's.

Sign-off command
----------------

``signoff run signoff/mps_part.toml`` (``--record``, 14 jobs):

.. code-block:: text

   PASS  slack        36 of 36 items passed; setup +21.9 ps at SS (u_control.dump_shift[1] to u_energy.magnitude[32]),
                      hold +2.2 ps at FF
   PASS  routing      0 of 68804 signal nets open, 0 violations, 0 shorts
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed; worst slew 0.2873 ns at SS (at most 0.32)
   PASS  ir           drop/VDD 0.27271 % (at most 0.5), 1.91 mV; drop/VSS 0.28943 %, 2.03 mV
   PASS  coverage     lines 100% (281 of 281), branches 100% (104 of 104)
   PASS  mutants      30 of 30 caught, 20 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  power        47.95 mW on the workload at TT
   figures: synth_cells=67432 cell_area_um2=9093.4 wire_length_um=3.9362e+05 power_mw=47.953 setup_slack_ns=0.021944 hold_slack_ns=0.002151
   SIGNOFF PASS mps_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

``signoff run signoff/mps_top.toml`` (``--record``, 11 jobs):

.. code-block:: text

   PASS  slack        36 of 36 items passed; setup +22.5 ps at SS (u_peak_sort.g_set[1].chosen_q[0] to
                      u_peak_sort.g_set[1].u_list.energies[67]); hold +5.4 ps at FF (u_sample_buffer.row[1] to
                      u_sample_buffer.g_ram[0].u_ram.u_ram/addr_in[1]), +31.3 ps at SS
   OPEN  equiv        5 of 6 items passed; macros: 8 of 847 macro inputs differ (u_part0/scan_in[0] to [7]) [open: tool: row]
   OPEN  rtl          4 of 6 items passed; the same 8 inputs, and 2 of 6544 registers undecided
                      (u_config.stage_distance[21], u_fingers.eligible_path) [open: tool: rows]
   PASS  electrical   13 of 13 items passed; worst slew 0.2548 ns at SS (at most 0.32)
   PASS  routing      0 of 37454 signal nets open, 0 violations, 0 shorts
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  levels       1 of 1 items passed (the partition's PASS)
   PASS  ir           drop/VDD 2.2256 % (at most 2.5), 15.6 mV at u_part0; drop/VSS 2.3321 %, 16.3 mV
   PASS  coverage     lines 99.8% (1011 of 1013), branches 99.8% (471 of 472); not rtl/top_fingers.sv:179 and 180
   PASS  mutants      27 of 30 caught (90%, at least 85), 20 of 20 in control logic; survivors 1, 18 and 28
   PASS  gatesim      24 of 24 items passed
   PASS  power        251.8 mW on the workload at TT
   figures: synth_cells=32782 cell_area_um2=5218.6 wire_length_um=2.3821e+05 power_mw=251.77 setup_slack_ns=0.022512 hold_slack_ns=0.005424
   SIGNOFF OPEN mps_top (not signed off): 26 passed; open: equiv, rtl;
                not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition is signed off again, with run 009's figures. The top's hold miss of run 009 is gone: the worst hold at FF is now inside the sample buffer (+5.4 ps, a row register to an SRAM address pin), and in each mode and corner the worst hold path starts at a register, not at a data input; in run 009 the worst was ``scan_in[7]`` at -3.6 ps. The extra margin cost 95 more hold buffers at the clock-tree stage and 8 more after global route (3,702 in all against 3,599; 5.17% of the standard-cell area), and setup rose from +17.6 to +22.5 ps. The top's only open items are the three ``tool:`` rows of ``rtl`` and ``equiv``. ``lock`` is not applicable, since the clone stood outside the folder that holds the locked files.

The ``tool:`` rows were tried again. Besides the full run, a ``--only rtl,equiv`` run (4 jobs, its own output folder) of a scratch configuration, the top's with ``u_part0/scan_in*`` added to ``[[inserted]]`` ``ports``, was refused by version 1.6d of the command: ``[[inserted]] ports: u_part0/scan_in* matches no port of the final netlist`` (both checks ERROR). The pins that the top's own scan chains drive by design still cannot be declared; the scratch configuration was not committed.

Own checks
----------

.. code-block:: text

   RESET_X PASS: no unknown control output in 400 cycles after reset
   SCAN PASS     mps_part: 8 chains of 886 or 887 flops; mps_top: 8 chains of 4,362 to 4,366 stages through the partitions
   check slvt         pass  0.00% of cells (0 of 69422), limit 25%                          (mps_part)
   check hold         pass  2.05% of standard-cell area (2559 buffers, 186.6 um2), limit 10%
   check utilization  pass  58.8% of 17857.8 um2 core (cells 50.9%, macros 7.9%), limit 65%
   check slvt         pass  0.00% of cells (0 of 37107), limit 25%                          (mps_top)
   check hold         pass  5.17% of standard-cell area (3702 buffers, 269.9 um2), limit 10%
   check utilization  pass  74.5% of 114746.1 um2 core (cells 4.5%, macros 69.9%), limit 80%
   CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
   check taps       pass  spread 11.6 ps, from 201.2 to 212.8 ps, limit 15 ps                (SS)
   check insertion  pass  max 519.2 ps at the latest register of u_part0, limit 595 ps
   check skew       pass  62.5 ps across both levels, limit 100 ps
   check taps       pass  spread 11.1 ps, from 130.8 to 141.9 ps, limit 15 ps                (FF)
   check insertion  pass  max 330.3 ps at the latest register of u_part0, limit 595 ps
   check skew       pass  52.0 ps across both levels, limit 100 ps
   RTL REST PASS: 2 outputs proved equal, 0 differ, 0 undecided at 2000000 conflicts
   flat SS: 0 loaded drivers without full parasitics, 3947 drivers with no load left out       (flat)
   check setup SS  worst 21.9 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  SS  worst 20.7 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  FF  worst 3.9 ps  total 0.0 ps  failing endpoints 0  PASS
   budgets u_part0: PASS   budgets u_part1: PASS   budgets u_part2: PASS   budgets u_part3: PASS
   FLAT PASS

The tap tables, a hand-off item, are ``runs/010/taps_mps_top_slow.csv`` and ``runs/010/taps_mps_top_fast.csv`` (written by ``make clock-report-mps_top``); they differ from run 009's by 0.1 ps at ``u_part3`` at SS. Flat setup at SS is the partition's own worst path (+21.9 ps in each copy); flat hold at SS rose from +3.2 to +20.7 ps, at FF it stays at +3.9 ps inside the partition copies.

Verdict lines
-------------

``make signoff`` ended after 1 h 52 min (12:43 to 14:35 on the machine's clock) with one line an item (exit 0):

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

The machine also ran, beside this run, ``.ci/run`` in another clone (its first 10 minutes), the picture of the routed top (2 threads) and the scratch ``--only rtl,equiv`` run (4 jobs, during the flat timing).

Mutant survivors of the top
---------------------------

The top's survivors 1, 18 and 28 were worked through again on the RTL and the bench; no file of the design or the bench was changed, and the draw is the sign-off command's. What was run, before this run, on commit 641c93c's sources: the bench (12 runs, all pass), coverage (as above) and the mutants (27 of 30, 20 of 20 in control logic), and, in a scratch copy, each survivor's mutation made by hand and simulated on all 12 cases, comparing every value that a later stage uses. No used value differed. The arguments below are reasoning on the RTL, not proofs.

* Mutant 1 (``rtl/top_code_gen.sv:104``) forces bit 14 of pin A of the multiplexer in front of ``g_part[1].u_code_gen.ahead_index``, the register's own value fed back, to 0. The record of run 002 described it as holding the bit at 0 at all times, which is wrong: the bit is cleared only in a cycle with neither ``pending_load`` nor ``look_ahead``, when the register holds its value. A job's seed is loaded through ``pending_load`` unchanged; a pass copies the running pair's index through ``look_ahead`` and then holds it for some cycles before the next pair load, so each pair load takes the index with bit 14 cleared, 16,384 lower when the bit was set. The index decides only the frame restart at 38,399 and the chip parity (bit 0). The bit is set only for indices 16,384 to 32,767; a job moves the index by at most about 4,606 chips, so the true index stays below 37,400, neither index reaches the restart inside a job, and the next job's seed replaces both.
* Mutant 18 (``rtl/top_path_list.sv:24``) forces ``~restart`` to 1 in ``above`` of one entry of ``u_peak_sort.g_set[1].u_list``; run 002 read it as entry 3, and the entry was not read again here. Outside a restart ``~restart`` is 1 anyway. In the cycle of a restart it changes only what that entry and the next one hold, and a restart marks entries 1 to 7 empty, so their contents never reach a report before they are written again (as in run 002). Run 002 records the same mutation on entry 0 as caught.
* Mutant 28 (``rtl/sram_256x32.sv:12``) holds a bank's write enable at 1 in partition 2: the macro returns the old word on a write, a spurious write during a read is overwritten by the real write three cycles later, and a spurious write during a profile read hits a bin that the next job writes before it reads it (as in run 002).

By these arguments no legal input tells any of the three from the design, so none has a better test; they stay listed as survivors.

What is open
------------

* ``rtl`` and ``equiv`` of the top stay open on their three ``tool:`` rows; the scan shift simulation and ``scripts/rtl_rest_proof.sh`` stand in.
* Hold at FF is thin on the partition's scan input (``scan_in[0]``, +2.2 ps); the top's extra input margin is a setting of the top's flow only, and the partition's flow has none.
* The top's mutant survivors 1, 18 and 28 have no better test; the arguments above are not proofs.

Continuous integration
----------------------

``.ci/run``, with an empty ``HOME``, in a clean clone of commit 641c93c with an empty ``build/``, passed all 9 steps in 10 min 23 s on this machine, beside the first stages of this run. The same, in a clean clone of commit ad1806e (this record, the README and the plan on run 010's figures), passed all 9 steps in 10 min 37 s, alone on the machine.
