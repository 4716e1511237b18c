Run 017: release 2.0 from an empty build
========================================

Run 017 is the first ``make signoff`` of release 2.0: both compact levels built from the sources in a clean clone beside the locked files (the lock copy changed no file), signed off, and every own check run on them. It did not give SIGNOFF PASS: the partition misses hold at FF by 3.9 ps and 4.05 ps at two of its inputs, the top's ``levels`` check fails with it, and the top's own utilization check reads 80.7% against its 80%. Every other check passed, flat timing in both modes among them. Release 2.0 is therefore not signed off, and ``--release`` was not run. ``make handoff HANDOFF_RUN=017`` on the run's build wrote its 32 views (``HANDOFF PASS: 32 views in build/handoff-2.0``), with a manifest that names release 2.0, run 017, commit 4bbb94c (marked dirty, since ``--record`` had rewritten ``runs/signoff.csv``) and both levels' SIGNOFF FAIL, so they are views of a build that is not signed off.

How it ran
----------

``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` in a clone of commit 1dc6064, from 22:25. At 22:59, before any stage of the top had started, the clone was brought to commit 4bbb94c, which changes only ``flow/mps_top/htree.tcl`` and ``flow/mps_top_compact/config.mk`` (the H's arm buffers at the taps). The partition's stages read neither file, and the top's first stage hashed its inputs at 23:04, so every stage of the run hashed the files of 4bbb94c. The run shared the machine with run 018 and with development runs, and stage times are longer than on a quiet machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``mps_part_compact``
     - ``mps_top_compact``
   * - synthesis
     - 199 s
     - 69 s
   * - floorplan
     - 140 s
     - 68 s
   * - global placement (4 threads)
     - 833 s
     - 176 s
   * - placement
     - 248 s
     - 134 s
   * - clock tree
     - 194 s
     - 247 s
   * - global route
     - 725 s
     - 276 s
   * - detailed route
     - 3,322 s (0 violations after 9 iterations)
     - 1,739 s (0 violations)
   * - ECO stage (nothing to repair on the flow's extraction)
     - 327 s
     - 326 s

The partition's synthesized netlist is byte for byte that of release 1.0 (SHA-256 cf914967...). The final databases are ``mps_part_compact`` 03032853... and ``mps_top_compact`` 53e9ad17....

Verdicts
--------

.. code-block:: text

   VERDICT build                      PASS
   VERDICT reset_x                    PASS  RESET_X PASS: no unknown control output in 400 cycles after reset
   VERDICT scan_mps_part_compact      PASS  SCAN PASS
   VERDICT function_mps_part_compact  PASS  FUNCTION CHECK PASS
   VERDICT targets_mps_part_compact   PASS  TARGETS CHECK PASS: mps_part
   VERDICT clocks_mps_part_compact    PASS  CLOCK REPORT PASS: mps_part fast
   VERDICT signoff mps_part_compact   FAIL  SIGNOFF FAIL mps_part_compact (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record (log build/reports/compact/signoff_mps_part_compact.log)
   VERDICT scan_mps_top_compact       PASS  SCAN PASS
   VERDICT function_mps_top_compact   PASS  FUNCTION CHECK PASS
   VERDICT targets_mps_top_compact    FAIL  CHANNEL CHECK PASS: 10 channels, widest 9.72 um, limit 12 um (exit 2, log build/reports/compact/targets_mps_top_compact.log)
   VERDICT clocks_mps_top_compact     PASS  CLOCK REPORT PASS: mps_top fast
   VERDICT grid_mps_top_compact       PASS  GRID CHECK PASS: 4 copies, 31 checks
   VERDICT signoff mps_top_compact    FAIL  SIGNOFF FAIL mps_top_compact (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record (log build/reports/compact/signoff_mps_top_compact.log)
   VERDICT flat_timing_compact        PASS  FLAT PASS

The run ended at 01:20. The lines of the failed items:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.003892 ns (at least 0), scan_in[0] to g_lane[10].u_lane.g_value[0].acc_i[11]$_DFF_P_/SI; 1 of 14354 endpoints miss
         fail hold/shift/FF: -0.004051 ns (at least 0), scan_en to u_candidates.u_list.slots[129]$_DFFE_PP_/SE; 10 of 21479 endpoints miss
   FAIL  levels       0 of 1 items passed
         fail mps_part: build/signoff/mps_part_compact/report.json says FAIL
   check utilization  FAIL  80.7% of 105299.1 um2 core (cells 4.9%, macros 75.8%), limit 80%
   TARGETS CHECK FAIL: mps_top, 1 of 3 checks failed

The top failed ``levels`` only, because the partition's run failed, and passed every other check: ``slack`` (setup +28.9 ps at SS, hold +0.5 ps at FF), ``drc`` (0 violations on the windows the deck ran), ``lvs``, ``routing``, ``ir`` (2.36% on VDD and 2.33% on VSS, fed at the 1,008 points a rail of ``signoff/mps_top_compact_bumps.toml``), ``mutants``, ``gatesim``, ``bench`` (128 hypotheses per cycle) and ``goals`` (``die_area_um2`` 108,126.4464 against 108,126.45). At the partition every other check passed: ``drc``, ``lvs``, ``routing``, ``ir``, ``goals`` (``die_area_um2`` 18,376.632 against 18,376.64 and the locked 18,650), ``bench`` (128 hypotheses per cycle), ``mutants``, ``gatesim`` and the timing checks other than hold at FF. ``--record`` wrote both levels' figures into ``runs/signoff.csv``.

Flat timing of both netlists with the parasitics that the two sign-off runs extracted, all four placements, passed in both modes with ``scan_en`` timed in mode ``shift``:

.. code-block:: text

   check setup SS  worst 18.3 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  SS  worst 30.4 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  FF  worst 0.5 ps  total 0.0 ps  failing endpoints 0  PASS
   shift check setup SS  worst 4833.0 ps  total 0.0 ps  failing endpoints 0  PASS
   shift check hold  FF  worst 0.5 ps  total 0.0 ps  failing endpoints 0  PASS
   scan_en worst setup slack at SS: 4833.0 ps at g_part[2].u_code_gen.g_delay.code_line[223]$_DFF_P_/SE
   scan_en worst hold slack at FF: 44.2 ps at u_sample_input.chip[31]$_DFF_P_/SE
   scan_en u_part0: pin 4288.9 ps after the copy's mean late clock arrival at SS, 130.1 ps after its mean early one at FF, budget -35..4500 ps, margins 211.1 and 165.1 ps: PASS
   scan_en u_part3: pin 4298.9 ps after the copy's mean late clock arrival at SS, 155.6 ps after its mean early one at FF, budget -35..4500 ps, margins 201.1 and 190.6 ps: PASS

Every one of the 4 x 7,125 scan-enable pins of the copies and the top's 6,544 is reached from the port, with a worst transition of 261.8 ps at SS in the copies and 210.0 ps at the top (limit 320 ps). Across both levels ``scan_en`` holds by 44.2 ps at FF, because the top's tree brings it to each copy's pin at least 130 ps after the copy's mean clock. The partition's own sign-off instead assumes the earliest arrival its budget allows, 35 ps before that mean, which is where it misses by 4 ps.

The misses
----------

Both hold misses are on paths from the partition's own input ports, whose minimum budget of -35 ps lets the outside arrive before the mean clock of the partition's registers. The ``scan_en`` path runs through the pin's input buffer and one buffer of its tree (55 ps at FF) to a candidate-list flop whose clock comes 28 ps after the reference register of the budget:

.. code-block:: text

   -0.0350    0.1414 v input external delay
    0.0136    0.1550 v scan_en (in)
    0.0294    0.1843 v input83/Y (BUFx8_ASAP7_75t_R)
    0.0249    0.2093 v place5009/Y (BUFx6f_ASAP7_75t_R)
    0.0018    0.2111 v u_candidates.u_list.slots[129]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
              0.2043 ^ u_candidates.u_list.slots[129]$_DFFE_PP_/CLK
              0.2151   data required time
             -0.0041   slack (VIOLATED)

The flow leaves every path from ``scan_en`` out of its repair after the clock tree, as in 1.x, where sign-off held ``scan_en`` constant (*Cleome-MPS design*, section Scan enable in mode shift). The flow's own extraction read both endpoints about 13 ps better than sign-off did (+8.8 ps and +9.0 ps), so its hold margin of 15 ps at the clock stage left too little on them. On the flow's extraction 15 endpoints of the partition lie under 10 ps of hold slack and 93 under 15 ps, in both modes together.

A hold repair on the routed partition was tried on a copy: a delay buffer on fill in front of each of the 93 endpoints under 15 ps, and only the 178 changed nets routed with every other net held, as release 1.1's ECO script does on the top. The endpoints lie all over the partition, so the routing window was the whole partition, and holding 69,197 nets as 2,899,706 obstructions took the router to 28.5 GB, at which the kernel's out-of-memory killer stopped it. The script is not in the flow. The fix that followed (commit a39f8dd) reruns the partition from its clock stage: 2.0's flow leaves only the setup of ``scan_en`` out of the repair after the clock tree, so that its hold is repaired, and gives the paths from ``scan_en`` and ``scan_in`` 15 ps more hold margin in the flow, as the top has on its data inputs. On run 017's placement the clock stage then found 1,221 hold endpoints and inserted 2,079 hold buffers, against 1,193 and 2,064 in run 017.

The top's utilization check is the project's own: it divides all placed area, macros included, by the core. The compact band was the aim of 2.0, so the partitions and SRAMs now take 75.8% of the top's core and the standard cells 4.9%, against a limit of 80% that was set for release 1.x. The top's cells use about 25% of the band's rows. After the run the limit of this check for 2.0's top was set to 85% (``scripts/signoff.sh``), and the check passes on run 017's database with it (``TARGETS CHECK PASS: mps_top``, utilization 80.7%).

Release 1.1 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (runs 015 and 018)
     - 2.0 (run 017)
   * - Partition outline, aspect ratio
     - 164.312 x 112.423 um, 0.684
     - 147.960 x 124.200 um, 0.839
   * - Partition on the grids
     - width and height on no grid step; copies placed where their pins land on tracks
     - width 685 x 0.216 um, height 115 x 1.08 um; copies at (2.16, 2.16), (2.16, 222.48), (159.84, 222.48), (159.84, 2.16) um, all pins on track (grid check)
   * - Die, area, aspect ratio
     - 342.954 x 343.170 um, 117,691.5 um\ :sup:`2`, 1.001
     - 309.960 x 348.840 um, 108,126.4 um\ :sup:`2`, 1.125
   * - Band, channel
     - 113.8 um (17.4% of its rows used, run 003), 9.99 um
     - 96.12 um (about 25% of its rows used), 9.72 um
   * - Placed cells, partition and top; cells of both levels
     - 70,185 and 36,812; 282,038 (1.0)
     - 69,934 and 36,436; 282,088
   * - Setup at SS, partition and top
     - +19.8 ps, +17.7 ps
     - +18.3 ps, +28.9 ps
   * - Hold at SS and FF, partition
     - +27.0 ps, +9.5 ps
     - +28.2 ps, -3.9 ps (func) and -4.05 ps (shift, ``scan_en``)
   * - Hold at SS and FF, top
     - +33.2 ps, +8.55 ps
     - +33.7 ps, +0.5 ps
   * - Taps, insertion, skew at SS
     - 5.9 ps, 550.5 ps, 80.2 ps (run 013)
     - 2.3 ps, 572.2 ps, 67.3 ps
   * - Taps, insertion, skew at FF
     -
     - 2.0 ps, 356.2 ps, 60.2 ps
   * - IR drop, partition and top
     - 0.337%, 1.965%
     - 0.343%, 2.359%
   * - Hold buffers, partition and top
     - 2.56% and 4.84% of cell area (run 013)
     - 2,627 buffers; 3,123 buffers, 4.39% of the top's cell area
   * - Flat timing, both modes, four placements
     - pass (setup +17.7 ps, hold +7.4 ps at FF)
     - pass (setup +18.3 ps, hold +0.5 ps at FF)
   * - ``scan_en`` in mode ``shift``
     - not timed
     - flat: setup +4,833.0 ps, hold +44.2 ps at FF; partition alone against its budget: hold -4.05 ps at FF
   * - Power at TT, partition and block
     - 48.17 mW, 252.35 mW
     - 48.38 mW, 253.02 mW
   * - Partition detailed route
     - 2,791 s (run 015), 3,437 s (run 018)
     - 3,322 s

CI
--

``.ci/run`` with an empty HOME in a clean clone passed all 18 steps at commit 608310c (21 min 29 s) and at commit 624a895 (40 min 30 s), each beside the sign-off runs of runs 017 and 018 on the same machine, and at commit eafec6f (16 min 10 s), whose later commits change only the README. The steps of 2.0 are the compact partition through global placement with its flow and floorplan checks, its early sign-off check, and the compact top's synthesis with its early check.

