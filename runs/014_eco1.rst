Run 014: ECO 1 (filler words) on the top of release 1.0, release 1.1
=====================================================================

Run 014 rebuilt release 1.0 from an empty ``build/`` in a clean clone beside the locked files, applied ECO 1 to its final top database and ran the sign-off command on ``mps_part``, ``mps_top`` and ``mps_top_eco1`` with every own check. It was not one uninterrupted ``make signoff``, and the steps are given here as they ran.

How it ran
----------

1. ``make signoff NUM_CORES=8`` at commit c565517 (release 1.0's sources) started at 10:21 in a clone with an empty ``build/``. At 11:11 the kernel's out-of-memory killer stopped the partition's detailed route (21.6 GB), because two trial ECO routes of 16 GB each ran beside it. The make ended with ``VERDICT build FAIL``.
2. ``make -j2 mps_part-abstract mps_top-eco NUM_CORES=8`` resumed the build at 11:51 in the same folder. Only the partition's detailed route and the stages after it ran again, since every other stage's input hashes were unchanged, and the build ended at 12:38. The top's final database is byte for byte that of runs 012 and 013 (SHA-256 65af39e5...).
3. At commit 5d2dd18, ``scripts/signoff.sh`` built ECO 1 and started the partition's sign-off, and it was stopped after seven minutes so that the run could record its figures. The ECO stage had finished by then and was kept.
4. ``make signoff NUM_CORES=8 SIGNOFF_RECORD=1`` at commit 776a4be, from 12:59 to 14:08. The 1.0 stages and the ECO stage were up to date. The commits after 5d2dd18 change only the ECO's sign-off configuration and documents, not the ECO script.

In step 4 the top's ``routing`` check failed with "openroad exited with -9", because the out-of-memory killer stopped one of its tile sessions (10.6 GB) while both top-level sign-off runs, their own checks and the hold-repair trial below ran together. The top's sign-off was then run again alone (see Open below).

Verdicts of step 4
------------------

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
   VERDICT signoff mps_top        FAIL  SIGNOFF FAIL mps_top (not signed off): 28 passed; failed: routing
   VERDICT signoff mps_top_eco1   PASS
   VERDICT flat_timing            PASS  FLAT PASS
   VERDICT flat_timing_eco1       PASS  FLAT PASS

``mps_part`` gave SIGNOFF PASS with 28 checks passed and ``mps_top_eco1`` gave SIGNOFF PASS with 30, ``frozen`` and ``goals`` among them. ``record`` was not judged, because ``--record`` writes the figures and compares none. The 14 figures of ``mps_top_eco1`` are in ``runs/signoff.csv``, and those of the other two levels were written unchanged.

The netlist change
------------------

``scripts/eco1_diff.sh`` compared ``top_config`` of release 1.0 and of the patched RTL by SAT, with the registers cut, and reported ``changed register port_new`` and nothing else. The ECO script (``eco/eco1.tcl``) made that change on the routed top:

.. code-block:: text

   [INFO FLW-0981] ECO1: type bit 60 is taken from net net8551.
   [INFO FLW-0981] ECO1: type bit 61 is taken from net net56.
   [INFO FLW-0981] ECO1: type bit 62 is taken from net net57.
   [INFO FLW-0981] ECO1: type bit 63 is taken from net net58.
   [INFO FLW-0982] ECO1: the port flag's D input is net net4028, with no other load.
   [INFO FLW-0983] ECO1: eco1_port_new_and placed at (123390, 196020) in ROW_718_5.
   [INFO FLW-0983] ECO1: eco1_type_or placed at (123390, 195480) in ROW_716_5.
   [INFO FLW-0984] ECO1: 2 fill cells removed under the new cells: FILLER_294_2245 FILLER_292_2245
   [INFO FLW-0991] ECO1: routing 7 nets in the window (0, 180480) to (139902, 237750).
   [INFO FLW-0992] ECO1: 37178 nets held, 130476 obstructions.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0988] ECO1: worst setup slack 17.74 ps, hold 8.55 ps on extracted wires after the edit.
   [INFO FLW-0985] ECO1: 6 cells added, 2 removed, 0 moved, 0 resized, 7 nets with new wires.

The ECO stage ran with the script of commit 5d2dd18. The script's hold repair was rewritten afterwards (commit 562dfa0), and the ECO stage of that script, built in another folder from the same start database, gave a final database byte for byte equal to the one signed off (SHA-256 6a7b2783...).

The six cells that the script counts as added are the OR4, the AND2 and four fill cells in the gaps at their ends. The sign-off command counts no fill cell, and its ``frozen`` figures agree with the script: 2 cells added, none removed, resized or moved, 7 nets rerouted. On the extracted wires the setup slack at ``u_config.port_new`` went from 207.7 ps to 161.7 ps at SS (from ``cfg_data[61]``), and the hold slack from the type bits is 36.9 ps at FF.

Routing only the seven nets took three tries on this database. With incremental global routing and every other net's wires kept, the detailed router found 47 violations spread over the die in its first pass and stopped with DRT-1231 on a scan-enable pin that the change never touched, after 16 minutes and 16 GB. Marking every other net special hid it from both routers, but the router then stopped with DRT-0300 while writing pin access points back, before its wires. The script now takes every other net off its cell pins, detaches its wire, sets its guides aside and copies its wires near the change into obstructions, and restores all of it after the route, which took 40 s.

Hold repair
-----------

The release ECO repaired nothing, since no slack was below the hold margin of 0 or below zero for setup. The script's own hold repair, which replaces ``repair_timing -hold`` (that command had not left its first iteration after ten minutes on three endpoints), was run once on a copy with ``make mps_top-eco1-hold-demo`` and a hold margin of 10 ps, above the start's worst hold slack of 8.55 ps. It found six endpoints below the margin, all on the sample buffer's SRAM inputs, and put a BUFx2 in front of each on fill beside the pin:

.. code-block:: text

   [INFO FLW-0994] ECO1: hold buffer eco1_hold4 in front of u_sample_buffer.g_ram[1].u_ram.u_ram/addr_in[5] (slack 6.28 ps).
   [INFO FLW-0994] ECO1: hold buffer eco1_hold5 in front of u_sample_buffer.g_ram[1].u_ram.u_ram/wd_in[54] (slack 7.96 ps).
   [INFO FLW-0989] ECO1: the repair touched 9 nets.
   [INFO FLW-0991] ECO1: routing 9 nets in the window (0, 114600) to (101994, 228600).
   Error: eco1.tcl, 418 ECO1: 22 routing violations left

The routing of those nine nets beside the SRAMs' pins ended with 22 violations (14 end-of-line keep-out, 7 shorts, 1 spacing), and the script stopped there, so the repair is shown placing its buffers but not routing them clean. The ``eco`` stage's ``ECO_REROUTE=1`` path was not run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Release 1.0 (``mps_top``, run 013)
     - Release 1.1 (``mps_top_eco1``, run 014)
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
   * - Hold slack at FF (worst of SS and FF)
     - +8.6 ps
     - +8.6 ps
   * - Static IR drop, worst rail
     - 1.965%
     - 1.965%
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - Frozen keys
     - 
     - ports, pins, pin_order, outline, clock_tree, placement, M8, V8, M9: 9 of 9 unchanged
   * - Synthesized cells
     - 32,782
     - 32,857 (the patched RTL synthesized again, for ``equiv``)

The top's run again
-------------------

``signoff run signoff/mps_top.toml -j 6 --record`` on the same build, from 14:37 to 15:19, beside the release run below and the hand-off, and with nothing else:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 611 s
   PASS  drc          3 of 3 items passed, 2440 s
   SIGNOFF PASS mps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures that it recorded equal those of step 4 and of run 013 (``runs/signoff.csv`` did not change). So every level has a SIGNOFF PASS on the databases of run 014, but not from one invocation of ``make signoff``.

Release bars
------------

``signoff run signoff/mps_top_eco1.toml --release -j 8 --out build/release/mps_top_eco1`` on the same build, from 14:37 to 15:09:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mps_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``record`` compared the run's figures with those that step 4 had recorded.

Hand-off
--------

``make handoff HANDOFF_RUN=014`` on the same build passed at 14:52 and wrote 32 views. Its manifest names release 1.1 (ECO 1 on the top of release 1.0), run 014 and commit 776a4be, marked dirty for ``runs/signoff.csv``, which ``--record`` had rewritten and which is committed since. The top's clock tree paths of its fast Liberty view are 0.45 to 0.85 of the slow ones, as the hand-off's check requires.

Open
----

- The hold repair leaves routing violations beside the SRAM pins (above).

CI
--

``.ci/run`` with an empty ``HOME`` and a bare environment, in a clean clone of commit e28a15a, passed 14 of 14 steps in 15 min 10 s, the new ones being ``eco1_sources``, ``eco1_model`` and ``signoff_eco1_bench`` (``lock``, ``design`` and ``bench`` of ``mps_top_eco1``).
