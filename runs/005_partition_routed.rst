Partition floorplan for routing, routed partition and top
=========================================================

The partition was taken from synthesis to detailed routing at commit 029966c (``make mps_part-route``, 8 threads). Timing figures are OpenROAD's, at SS with 5% OCV and 30 ps setup uncertainty, unless stated.

Bank pins and straps
--------------------

In run 004 the detailed router found no path to ten pins of banks 1 and 2. The run-004 floorplan had an M5 strap pair 1.93 um in front of bank 1's pin edge and 2.63 um in front of bank 2's, against 4.95 um for bank 0 and 4.25 um for bank 3, which routed. Every strap pair stands on a column of M2 to M5 via stacks, one at each rail, so the pins of banks 1 and 2 had to escape on M4 into a pocket of about 2 um between the macro edge and that column. Every pin centre was also 12 nm off the M4 track grid.

``flow/mps_part/macros.tcl`` now places each bank with a strap pair 0.15 um inside its own pin edge, so the next strap stands 4.94 um in front of every bank. The channels are five strap pitches (26.39 um, from 18.0 um) and the backs of the two pairs three pitches apart, and the banks' bottom edge puts every pin centre on an M4 track. ``flow/mps_part/bank_pockets.tcl`` runs after the grid and stops the floorplan if a strap stands less than 4.5 um in front of a pin edge or a pin is off track. On the run-004 floorplan it failed, as it should:

.. code-block:: text

   [INFO FLW-0908] Bank pocket u_banks.g_bank\[1\].u_bank.u_sram.u_ram: 1.93 um, 75 pins off track.
   [INFO FLW-0908] Bank pocket u_banks.g_bank\[2\].u_bank.u_sram.u_ram: 2.63 um, 75 pins off track.
   Error: q4.tcl, 3 bank_pockets: ... strap 1.93 um in front of the pins; ...

On the new floorplan it reports 4.94 um and no pin off track for all four banks.

Placement
---------

With the wider channels, global placement diverged (GPL-0305) at a target density of 0.62, again at 0.66 and again at 0.62 without routability-driven placement (the last two in scratch runs). In the first two, the top-level region's overflow stayed near 0.58 from the point where the 32 lane regions finished, while the lane regions reported minimum feasible densities of 0.62 to 0.66 after timing-driven inflation. At 0.70 it converged (overflow 0.10, timing-driven area +1.6%). A trial with the banks also on the site and row grid was started and stopped once 0.70 had converged, so whether the grid matters was not settled.

Clock tree
----------

After the tree and its repair, setup is -3.3 ps (TNS -5.8 ps) and hold +11.6 ps, with 2,170 hold buffers. Each bank's clock pin now arrives within 1 ps of the mean leaf arrival (298 ps), against about 50 ps late in run 004. ``make check-targets-mps_part`` on the database after the tree:

.. code-block:: text

   check slvt         pass  0.00% of cells (0 of 68794), limit 25%
   check hold         pass  1.75% of standard-cell area (2170 buffers, 158.2 um2), limit 10%
   check utilization  pass  58.5% of 17857.8 um2 core (cells 50.6%, macros 7.9%), limit 65%

Global route
------------

Global routing found no overflow (M2 52.7%, M3 48.4%, M4 34.9%, M5 15.9% used, 553,039 um). Setup repair started from -112.0 ps on 313 endpoints and ended at -41.2 ps on 48, all in the read-add path of bank 2 (``u_banks.g_bank[2].u_bank.sum``). Hold repair, now run after global route with a cap of 1,000 iterations, inserted 7 buffers and stopped at one scan input (``u_delay_line.stage_sample[836]``, 9.8 ps short of its 15 ps margin). The flow's metrics then gave a clock slack of -65.6 ps.

Detailed route
--------------

The detailed router passed the banks this time: no DRT-0255 in any iteration. It did not converge, however. After its first iteration (36 min) it reported 38,527 violations, after the second (45 min) 12,909 and after the third (50 min) 12,172, and it was stopped in its fourth. About 11,600 M2 to M5 via stacks stand under the partition's straps (30 strap pairs at a 5.4 um pitch, one stack at each rail of the strap's own supply, the bank areas aside), so a fault that repeats at each stack would give a count of this size. That guess was wrong. A second, scratch detailed route from the same global route, limited to two iterations and run on 14 threads, reproduced the counts exactly (38,527 and 12,909) and wrote its violation report:

.. code-block:: text

   5966 Lef58EolKeepOut   2460 Short   1979 Metal Spacing   1369 Lef58SpacingEndOfLine
    807 Lef58CutSpacingTable   244 Recheck   83 Cut Short   1 Corner Spacing
   by layer: M1 117, M2 4602, M3 3534, M4 3357, M5 409, V2 58, V3 472, V4 360

Every violation is between signal nets, and they gather at the corners of the lane ring. In 20 um squares, the southwest corner holds 2,603 and the square above it 890, the northwest corner 1,835, and the two southeast squares 1,426 and 1,008, against fewer than 400 in most of the die. The corner cells of the ring were packed densest in placement, where two sides of lane regions meet, and the density of 0.70 that the placer needed let them pack further. The next floorplan must give the ring's corners room (a deeper ring or padding in the corner regions) so that the density can come back down; the placer's divergence at 0.62 has to be understood first.

Top trial on the new partition
------------------------------

While the partition routed, the top was built in a trial on views written from the partition's database after global route (one OpenROAD session a corner, as ``make mps_part-abstract`` does). The LEF written from it is identical to the one of run 003, and the partition's mean internal clock arrival is 246.5 ps at SS, 183.4 ps typical and 147.2 ps at FF. On 6 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Notes
   * - After the tree
     - +2.1 ps
     - +14.4 ps
     - 5 min 34 s
   * - After global route
     - +0.2 ps
     - repaired to margin
     - 112 hold buffers, no overflow, 296,383 um
   * - After detailed route, extracted (ECO stage)
     - +19.8 ps
     - +1.6 ps
     - 0 violations after 7 iterations (9,647, 908, 508, 13, 9, 9, 0), 1 h 26 min

The ECO stage found nothing to repair, so it neither added cells nor routed again. Its picture is in the README (``runs/mps_top_routed_005.png``, drawn by ``flow/mps_top/picture.tcl`` and ``flow/mps_top/picture.py``).

Sign-off command on the top trial
---------------------------------

``signoff run signoff/mps_top.toml`` was run on the routed trial with its database, netlists and views named by ``-D``, every check but the bench's group, DRC and LVS (the partition has no GDS to merge). It ended in SIGNOFF FAIL with 14 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  routing      5 of 18 items passed
           fail rules/Min_Area/M2: 22834 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  grid         6 of 7 items passed
           fail pins: 20 supply pins are on no net of their kind: clk_port5460/VDD, ...
   FAIL  rtl          4 of 6 items passed
           fail registers: 994 of 6426 registers' next states differ from the RTL: g_part[0].u_code_gen.ahead_code_number[0], ...
   FIGURES setup_slack_ns=0.019783 hold_slack_ns=0.001681 wire_length_um=2.3421e+05 synth_cells=32434

Setup (+19.8 ps) and hold (+1.7 ps) agree with the ECO stage's own figures. The routing failures were made by the ECO stage, which extracted parasitics in the session that then wrote the database: extraction drops the router's min-area patches. The ECO stage now extracts in a session of its own and, when it changes nothing, writes the routed database unchanged. It also left the supply pins of the top's own clock buffers unconnected. Declaring the global connections again before ``global_connect`` did not help (a rerun of the grid check still found the 20 pins): the H-tree script marks those buffers dont_touch, and the global connection skips such cells. The ECO stage now lifts the mark while it ties the supplies, puts it back, and fails if any supply pin is left on no net; on the trial's database that check reports the 20 pins, and after the connection none. Neither fix has been through a sign-off run yet. The structure check found ``cfg_data[57:56]`` unread and ``rpt_data[63]`` constant, both by the interface's definitions, and they are now listed with their reasons. The ``rtl`` check's register mismatches (994 of 6,426, starting with the code generators) were not analysed in this run, although the final netlist equals the synthesized one register for register; they stand in ``signoff/pending``.

Own checks on the top trial
---------------------------

``make clock-report-mps_top`` and ``make check-targets-mps_top`` were run on the trial's ECO database, with the partition's tree on its global-route estimate:

.. code-block:: text

   check taps       pass  spread 10.5 ps, from 223.9 to 234.4 ps, limit 15 ps
   check insertion  pass  max 585.0 ps at the latest register of u_part3, limit 595 ps
   check skew       FAIL  155.3 ps across both levels, from 429.7 ps at g_part[2].u_code_gen.ahead_y[24]$_DFFE_PP_/CLK to 585.0 ps at the latest register of u_part3, limit 100 ps
   (fast) check skew FAIL 101.9 ps across both levels, limit 100 ps
   check hold         pass  4.86% of standard-cell area (3426 buffers, 249.8 um2), limit 10%
   check utilization  pass  74.4% of 114746.1 um2 core (cells 4.5%, macros 69.9%), limit 80%
   CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um

Not run
-------

The partition has no routed database from its own flow, so there is no partition ECO, GDS or view from a routed database, no sign-off run of the partition, no flat timing on extracted parasitics and no scan shift simulation of these netlists. The scratch database of two routing iterations was taken into the ECO stage. On its extracted wires, setup was -64.1 ps and hold -4.5 ps. Threshold-voltage swaps alone brought setup to -0.1 ps (118 swaps), but the repair also resized two cells and swapped the pins of 15, which touch 6 nets, and the stage stopped, as it must without ``ECO_REROUTE``. The stage now leaves pin swaps out and sets resized cells back, so that only in-place swaps remain. Run again, it made 117 swaps in place and set back 7 resized cells, which left setup at -64.1 ps on OpenROAD's extraction, and wrote the database with no net touched.

Sign-off command on the partition
---------------------------------

``signoff run signoff/mps_part.toml`` ran in full on that scratch database, its ECO output and GDS (named by ``-D``). It ended in SIGNOFF FAIL with 20 checks passed, among them equiv, rtl, structure, grid, macros, placement, clocks, sdc, constrained, exceptions, corners, power (48.4 mW) and ir (0.38%, 2.7 mV). The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, drc, lvs, parasitics
     - the unconverged routing: 338 open nets, 1,911 shorts, 687 DRC violations
   * - slack
     - setup -28.8 ps at SS on 18 endpoints (bank 2's read-add path, ``rd_out[4]`` to ``sum[21]``); hold -4.7 ps at FF on one scan input (``u_delay_line.stage_sample[836]/SI``)
   * - electrical
     - 216 pins over the 320 ps slew limit at SS (worst 395 ps); the eight ``scan_out`` ports have no buffer
   * - gatesim
     - every run from the all-ones start stopped at an assertion of the top's sample buffer, on the synthesized and on the final netlist; the runs from random starts passed
   * - record
     - ``runs/signoff.csv`` has no row yet

Every failure stands in ``signoff/pending`` with its figure. The gate-level failures are not the partition's: the bench simulates the top's RTL around the partition's netlist, and from the all-ones state ``port_open`` is 1 at the first edge of reset, which enables the top's assertions on power-up values. The top now gates its assertions with ``rst_n`` as well, and with that change ``signoff run signoff/mps_part.toml --only lock,gatesim`` on the same database passed all 24 items.
