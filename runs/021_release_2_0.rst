Run 021: release 2.0 with outputs timed into their hop loads and views held to the input budgets
================================================================================================

Run 020's flat timing found two budget misses at the copies' pins. ``scan_out[6]`` left ``u_part1`` 34.3 ps after its 700 ps output budget of mode ``func``, because the partition was timed into 5 fF while the top put up to 35.8 fF of wire on its outputs, and the flow had sized and placed its port buffers for 5 fF. ``rst_n`` reached ``u_part2`` 23.2 ps after its 400 ps input budget, because the top is timed by the partition's views, which carry the partition's own constraints, and the partition had 165.8 ps to spare on that path. Run 021 carries three changes:

- Every partition output is timed into 45 fF in release 2.0 (``PART_OUTPUT_LOAD``), which covers the hop wires and the receiving pins (commit 0887c29).
- The abstract stage raises each input's setup and hold constraint in the partition's views to what its budget asks (``scripts/view_budgets.py``, commit 0887c29).
- The partition's clock stage moves each output's last buffer beside its pin before its repair (commit 17e1b9f).

How it ran
----------

``SIGNOFF_RECORD=1 make signoff NUM_CORES=12`` in a clean clone, into an empty build, from 17:13. The first start, at 0887c29, was stopped after the partition's clock stage: its repair ended at -17.6 ps on ``dl_out_sample[2]`` with 30 outputs below zero, because the placer had left the port buffers up to 50 um inside, and that wire's resistance before 45 fF cost up to 90 ps. The second start, at 17e1b9f, ran in the same build from 17:33 to 19:30. Synthesis, floorplan and placement kept their databases, since their inputs' content was unchanged, and every stage from the partition's clock stage on ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``mps_part_compact``
     - ``mps_top_compact``
   * - synthesis
     - 109 s (first start)
     - 31 s
   * - floorplan
     - 42 s (first start)
     - 21 s
   * - global placement
     - 278 s (first start)
     - 122 s
   * - clock tree
     - 152 s (1,227 hold endpoints, 2,066 hold buffers)
     - 196 s (2,820 hold endpoints, 3,184 hold buffers)
   * - global route
     - 394 s
     - 189 s
   * - detailed route
     - 2,545 s (0 violations, 23.3 GB)
     - 1,359 s (0 violations, 15.6 GB)

With the buffers moved, the partition's clock stage ended at +13.1 ps of setup (placement estimate). The top's clock stage repaired ``u_part0/rst_n`` to +4.1 ps against the raised view, where run 020's top had 165.8 ps of real slack and missed the budget. The abstract stage raised 84 of 86 setup edges and all 102 hold edges of the slow view of the routed partition (insertion 288.7 ps).

The flow's own figures
----------------------

.. code-block:: text

   mps_part_compact  FLW-0972 ECO: worst setup slack 7.15, hold 9.61 on extracted wires.
   mps_part_compact  FLW-0977 ECO: worst hold slack from scan_en 33.79 at the fast corner, at u_collector.group_sums[377]$_DFF_P_/SE, on extracted wires.
   mps_part_compact  FLW-0973 ECO: worst setup slack 8.70 after 1 swaps.
   mps_top_compact   FLW-0972 ECO: worst setup slack 25.50, hold -6.55 on extracted wires.
   mps_top_compact   FLW-0977 ECO: worst hold slack from scan_en 7.15 at the fast corner, at u_sample_input.chip[31]$_DFF_P_/SE, on extracted wires.
   mps_top_compact   FLW-0974 ECO: misses are left that need new or resized cells; ECO_REROUTE=1 repairs them and routes the level again.

Sign-off of the second start
----------------------------

.. code-block:: text

   SIGNOFF PASS mps_part_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.006547 ns (at least 0), u_sample_buffer.enable[1]$_DFF_P_/QN to u_sample_buffer.g_ram[1].u_ram.u_ram/ce_in; 1 of 13914 endpoints miss
           fail hold/shift/FF: -0.006547 ns (at least 0), the same path; 1 of 20462 endpoints miss
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row mps_top_compact:levels: remove the row
   SIGNOFF FAIL mps_top_compact (not signed off): 27 passed; failed: slack, levels

The partition passed with setup +8.7 ps and hold +9.6 ps. The top's setup was +25.5 ps, and its one miss is a path of its own, from a sample buffer register through an inverter to an SRAM's chip enable, which the ECO stage read at the same -6.55 ps but could not mend by swaps alone. Its ``levels`` item failed only on the pending row of run 020, whose cause is gone. Flat timing, on these databases:

.. code-block:: text

   check setup SS  worst 8.7 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  SS  worst 27.6 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  FF  worst -6.5 ps  total -6.5 ps  failing endpoints 1  FAIL
   budgets u_part0: PASS   budgets u_part1: PASS   budgets u_part2: PASS   budgets u_part3: PASS
   shift budgets u_part0: PASS   ...   shift budgets u_part3: PASS

Every copy now meets every budget of both modes:

.. list-table:: Worst budget margins of the copies, ps, latest pin at SS / earliest at FF
   :header-rows: 1

   * - Pins
     - Run 020 with the partition's ECO
     - Run 021, second start
   * - ``scan_out``
     - -34.3 / +43.4
     - +39.2 / +30.9
   * - ``rst_n``
     - -23.2 / +194.6
     - +75.9 / +101.0
   * - ``dl_out_sample``
     - +26.1 / +36.6
     - +36.7 / +38.2

The own clock report found the clock insertion at 599.0 ps at SS to the latest register of ``u_part0``, 4.0 ps over the 595 ps target. The taps arrive at 236.8 to 238.6 ps and the partition's latest register (``u_collector.group_sums[407]``) 360.4 ps after its tap, against 334.9 ps in run 020, whose partition was placed for 5 fF outputs. The taps match within 1.8 ps and skew is 89.6 ps, within their limits.

The top's ECO stage with new cells
----------------------------------

Commit 40ee065 gives the compact top's ECO stage ``ECO_REROUTE=1``, which adds and resizes cells where its own extraction reads a miss and routes the top again from its guides. ``make signoff`` was run again in the same build, from 19:36 to 21:02, where only the top's ECO stage and what follows ran again (the partition's sign-off ran again on its unchanged database, with the same result).

.. code-block:: text

   mps_top_compact   FLW-0970 ECO: 18 cells added, 0 swapped in place, 36 nets touched.
   [INFO DRT-0199]   Number of violations = 0.

   VERDICT signoff mps_part_compact   PASS
   VERDICT clocks_mps_top_compact     FAIL  check insertion  FAIL  max 598.4 ps at the latest register of u_part0, limit 595 ps
   VERDICT signoff mps_top_compact    PASS
   VERDICT flat_timing_compact        PASS  FLAT PASS

Every other own check passed (reset, scan of both levels, function, targets, channels, grid). The top passed all 29 judged items with setup +21.5 ps and hold +9.8 ps at FF, after the pending row of run 020 was removed. Flat timing passed in both modes:

.. list-table:: Flat timing and budgets, run 021
   :header-rows: 1

   * - Figure
     - Second start
     - After the top's ECO stage
   * - Setup at SS, mode ``func``
     - +8.7 ps
     - +8.7 ps
   * - Hold at SS / FF
     - +27.6 / -6.5 ps
     - +27.6 / +9.8 ps
   * - ``scan_en`` setup at SS / hold at FF
     - +4,825.0 / +27.9 ps
     - +4,798.2 / +39.8 ps
   * - Worst budget margin of the copies, SS / FF
     - +36.7 / +30.9 ps
     - +36.7 / +30.9 ps
   * - ``rst_n`` margin, SS / FF
     - +75.9 / +101.0 ps
     - +73.2 / +100.0 ps

The flow's own hold figure from ``scan_en`` at FF agrees with sign-off at the same flop: the partition's ECO stage read +33.79 ps at ``u_collector.group_sums[377]$_DFF_P_/SE``, and the partition's sign-off, mode ``shift`` at FF, +39.7 ps there, its worst from ``scan_en``. The top's ECO stage read +7.15 ps at ``u_sample_input.chip[31]$_DFF_P_/SE`` before its repair (margin 10 ps), and the top's sign-off +20.8 ps at that flop after it.

The clock insertion stays over its target, at 598.4 ps (taps 236.6 to 238.0 ps). It is the one target of the requirements that run 021 misses, and ``signoff/pending`` lists it. The final databases are ``mps_part_compact`` 6c500791... and ``mps_top_compact`` 4b196f05...; the partition's synthesized netlist is again cf914967.... ``runs/signoff.csv`` holds the figures of the final sign-off of both levels, and ``runs/mps_top_compact_routed_021.png`` is the picture of the top's GDS (``make picture-gds``).

Release bars and hand-off
-------------------------

On the same build, ``signoff run signoff/mps_part_compact.toml --release -j 8`` and ``signoff run signoff/mps_top_compact.toml --release -j 8 -D partrun=build/signoff/mps_part_compact`` ran side by side from 21:01, with ``make handoff HANDOFF_RUN="run 021"`` beside them. The top's run read the partition's sign-off run of the same GDS and RTL for its ``levels`` item, not the partition's release run that ``make release`` would give it, so that both could run at once.

.. code-block:: text

   SIGNOFF PASS mps_part_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   HANDOFF PASS: 32 views in build/handoff-2.0, listed in build/handoff-2.0/MANIFEST.txt

The manifest names run 021 and commit 5ee0a9c, marked dirty for ``runs/signoff.csv``, which the sign-off's ``--record`` had rewritten in that checkout. ``make release`` as a whole was not run.

What was not done
-----------------

- The run is not one uninterrupted ``make signoff``. Its partition's synthesis, floorplan and placement databases are those of the first start, kept because their inputs' content did not change, and the top's ECO stage was set after the second start's sign-off. A rebuild from an empty build at the final commit runs the same stages with the same inputs, but was not run.
- The clock insertion target (595 ps) is missed by 3.4 ps, and no fix was tried.
- The shift budgets of ``scan_en`` and ``scan_in`` are held by flat timing only, since the views serve both modes (*Cleome-MPS design review*, Y1).

CI
--

``.ci/run`` with an empty environment passed 18 of 18 steps at commit cdd70fa (16.8 min, beside the top's sign-off) and at 73e3641 (12.2 min, beside the top's release run).
