Run 020: release 2.0 with scan_en's hold repaired and composed output budgets
==============================================================================

Run 020 is the second ``make signoff`` of release 2.0 from an empty build. It carries every constraint and flow change made after run 017: the hold of ``scan_en`` kept in the repair of the partition's clock stage (``SCAN_EN_HOLD_REPAIR``) with 15 ps more flow hold margin on ``scan_en`` and ``scan_in``, the same setup-only exclusion in the ECO stage and the top's clock stage, the ECO stage's report of its hold from ``scan_en`` at FF, and the partition's output minimum of -10 ps (``PART_OUTPUT_MIN``), so that an output holds until 18 ps after the sending copy's mean clock and covers the next copy's -35 ps input minimum.

How it ran
----------

``SIGNOFF_RECORD=1 make signoff NUM_CORES=12`` in a clean clone of commit 82731c1, from 14:06, with run 019's flat timing and one CI run beside it (the CI run was stopped while both detailed routes ran, to keep memory free, and run again afterwards).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``mps_part_compact``
     - ``mps_top_compact``
   * - synthesis
     - 118 s
     - 30 s
   * - floorplan
     - 42 s
     - 20 s
   * - global placement
     - 256 s
     - 131 s
   * - clock tree
     - 135 s (1,221 hold endpoints, 2,079 hold buffers)
     - 179 s (2,936 hold endpoints, 3,245 hold buffers)
   * - global route
     - 385 s
     - 221 s
   * - detailed route
     - 2,580 s (0 violations, 22.9 GB)
     - 1,698 s (0 violations, 15.5 GB)

The partition's synthesized netlist is again release 1.0's (cf914967...). The final databases are ``mps_part_compact`` 8df26550... and ``mps_top_compact`` 555b447a....

The flow's own figures
----------------------

The ECO stage now reports its worst hold slack from ``scan_en`` at FF on its own extraction:

.. code-block:: text

   mps_part_compact  FLW-0972 ECO: worst setup slack 4.04, hold 7.81 on extracted wires.
   mps_part_compact  FLW-0977 ECO: worst hold slack from scan_en 46.17 at the fast corner, at u_energy.request_offset[6]$_DFF_P_/SE, on extracted wires.
   mps_top_compact   FLW-0972 ECO: worst setup slack 31.50, hold 5.61 on extracted wires.
   mps_top_compact   FLW-0977 ECO: worst hold slack from scan_en 15.06 at the fast corner, at u_sample_input.write_word[16]$_DFF_P_/SE, on extracted wires.

In run 017 the flow excluded these paths and the partition's sign-off found them at -4.05 ps.

Partition sign-off
------------------

.. code-block:: text

   FAIL  slack        35 of 38 items passed, 142 s
           fail output_setup/func/SS: -0.003955 ns (at least 0), g_lane[1].u_lane.g_value[0].acc_q[14]$_DFF_P_/QN to scan_out[6]; 1 of 78 endpoints miss, by 0.003955 ns in all
           fail pending/hold/func/FF: nothing fails under the pending row mps_part_compact:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row mps_part_compact:slack:hold/shift/FF: remove the row
   SIGNOFF FAIL mps_part_compact (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both hold misses of run 017 are gone: hold is +6.8 ps at FF in both modes and +26.5 ps at SS. The new miss is the setup of one output in mode ``func``, by 4.0 ps. The path from the last flop of chain 6 to ``scan_out[6]`` now holds two hold buffers, which the clock stage added for the output minimum of -10 ps (18 ps after the mean, plus the flow's hold margin), and the flow's extraction read it 8 ps better than sign-off (+4.04 ps):

.. code-block:: text

   0.3160 ^ g_lane[1].u_lane.g_value[0].acc_q[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.4060 v g_lane[1].u_lane.g_value[0].acc_q[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.4669 v hold8034/Y (BUFx2_ASAP7_75t_R)
   0.5052 v scan_port_buf_scan_out_6/Y (BUFx4_ASAP7_75t_L)
   0.5485 v hold8035/Y (BUFx2_ASAP7_75t_R)
   0.5451   data required time (700 ps output budget)
  -0.0040   slack (VIOLATED)

The ECO stage acted only below 0 ps of setup on its own extraction, so it left the path alone.

The partition's ECO stage run again
-----------------------------------

Commit 73c502b makes the compact partition's ECO stage swap threshold voltages wherever its own extraction reads less than 15 ps of setup, up to 15 ps, since sign-off read this path 8 ps below the flow. The stage was run again on a copy of run 020's build (``make mps_part_compact-eco``, 4 threads; only that stage, the partition's views and the top's ECO stage reran), and both levels were signed off there with ``signoff run``, without ``--record``:

.. code-block:: text

   FLW-0972 ECO: worst setup slack 4.04, hold 7.81 on extracted wires.
   FLW-0973 ECO: worst setup slack 15.93 after 1 swaps.     (hold8034 to BUFx2_ASAP7_75t_L)
   SIGNOFF PASS mps_part_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition then has setup +11.5 ps at SS and hold +6.8 ps at FF and +26.5 ps at SS. Its final database is 9f94b307.... The top's ECO stage on the new partition views changed nothing, and its final database is run 020's (555b447a...). Run 020's sign-off of the partition, timed again with its own script and one added report of the paths from ``scan_en`` in mode ``shift`` at FF, reads +38.0 ps at ``u_energy.request_offset[6]``'s ``SE`` pin, the same flop as the ECO stage's +46.2 ps, so the flow's figure is 8 ps optimistic there, as on the setup path above. The swap touches no path from ``scan_en``.

Flat timing
-----------

Flat timing of that copy with ``scan_en`` timed passes setup and hold in both modes and all four placements, and fails its check of the copies' pins against the partition's budgets:

.. code-block:: text

   check setup SS  worst 15.9 ps  total 0.0 ps  failing endpoints 0  PASS
   check hold  FF  worst 5.6 ps  total 0.0 ps  failing endpoints 0  PASS
   shift check setup SS  worst 4683.1 ps  total 0.0 ps  failing endpoints 0  PASS
   scan_en worst hold slack at FF: 30.4 ps at u_sample_input.write_word[16]$_DFF_P_/SE
     scan_out        output -10..700     -34.3 scan_out[6]          43.7 scan_out[5]      (u_part1)
     rst_n           input  -35..400     -23.2 rst_n                233.7 rst_n           (u_part2)
   FLAT FAIL: budgets of u_part0, budgets of u_part1, budgets of u_part2, shift budgets of u_part2

``scan_out[6]`` misses its 700 ps output budget of mode ``func`` in ``u_part0`` to ``u_part2`` (-2.9, -34.3 and -0.1 ps). In the block the pin drives the hop's wire to the next copy, not the 5 fF load of the partition's constraints, behind the two hold buffers. ``rst_n`` reaches ``u_part2`` 23.2 ps after its 400 ps input budget, which run 017's top met. Neither was traced further. Every output's hold margin against the new minimum is positive (at least +34.3 ps, at ``cl_data[8]``), and the hops hold at FF by at least +39.0 ps (``cl_`` of ``u_part3``) and +48.3 ps (``scan_out`` of ``u_part3`` to the top).

Not done
--------

- Run 020's own ``make signoff`` did not end with a top verdict: its top sign-off was stopped when the partition had failed, to give the machine to the sign-off of the copy.
- The top's sign-off on the copy ended in SIGNOFF FAIL for a cause of the run, not of the design: it was started before the partition's sign-off had written its report, so three items stopped on the missing file and ``record`` missed the power figure. Its other 26 items passed (setup +31.5 ps at SS, hold +5.6 ps at FF, DRC, LVS, mutants). The top of 2.0 is not signed off.

  .. code-block:: text

     ERROR power        0 of 1 items passed, 995 s
             error run: macro.report: there is no file build/signoff/mps_part_compact/report.json
     ERROR levels       0 of 1 items passed, 0 s
     SIGNOFF FAIL mps_top_compact (not signed off): 26 passed; failed: power, ir, levels, record; not applicable: frozen, antenna, rebuilt, faults
- The own checks of ``make signoff`` other than flat timing (scan shift, function, targets, clocks, grid) ran on run 020's build before the partition's ECO stage was run again, and not on the copy; the swap changes one buffer's threshold voltage only.
- ``--release`` and the hand-off views were not run. ``runs/signoff.csv`` holds run 020's recorded figures of the partition from ``make signoff`` (setup -4.0 ps), not those after its ECO.

CI
--

``.ci/run`` with an empty HOME in a clean clone passed all 18 steps at commit ce18723 (13 min 25 s) and at commit 73c502b (37 min 36 s, beside three sign-off runs). Coverage and mutants now run on ECO 1's patched RTL, which 1.1 and 2.0 ship: 90% of all mutants caught (27 of 30, survivors 1, 18 and 28 as on 1.0's RTL) and 100% of the control mutants (20 of 20), in 4 min 50 s on a quiet machine.
