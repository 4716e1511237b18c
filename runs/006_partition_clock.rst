Partition lanes, scan-out buffers and the partition's clock after global route
==============================================================================

The partition was built with the lane regions of commit 61f92cb (one rectangle a lane, a whole number of lanes on each side of the ring), a buffer at each ``scan_out`` and a slew margin of 20 ps, and the top with its flip-flops mapped before the generic optimizations (commit c98dc75) and its clock patch (commit 2163c03). Timing figures are OpenROAD's, at SS with 5% OCV and 30 ps setup uncertainty, on global-route parasitics unless stated.

The run was made twice. The first time, in scratch work folders, the partition was taken to its third detailed-routing iteration and the top to its second; the machine was then replaced and both databases were lost, so there is no routed database, GDS or sign-off run from it. The second time, ``make signoff`` was started from a clean checkout at commit f8aa9ed and stopped by hand after the partition's global route, for the reasons below. Both times gave the same figures up to global route, which the second run confirms for the partition: same hold-buffer counts, same slacks, same congestion.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Global placement (4 threads, ``MAX_PLACE_STEP_COEF`` 1.02)
     - converged in 810 s; density at most 71% in any 10 um bin (76% after global route). With the flow's default step of 1.05 at 8 threads it had diverged (GPL-0307).
   * - Clock tree and repair
     - setup +7.1 ps, hold +14.6 ps at FF, 2,236 hold buffers
   * - Global route
     - no overflow (M2 50.4%, M3 44.7%, M4 31.0%, M5 12.2%, 504,760 um); setup repair ended at -30.8 ps (bank 0's read-add path), hold +15.0 ps with 931 more buffers
   * - Detailed route, first run only
     - 26,265 violations after iteration 0 and 3,945 after iteration 1, against 38,527 and 12,909 in run 005; lost in iteration 2

Partition clock after global route
----------------------------------

A scratch analysis of the global-route database (every clock pin's late arrival at SS, and the clock path of the latest pins, walked back to the port) gave:

.. code-block:: text

   sinks 7129   min 216.4 ps (lane 1's clock gate)   max 409.2 ps (lane 11, acc_i[13])
   330-339 ps 1071   340-349 2142   350-359 872   360-369 780
   370-379 752       380-389 496    390-399 53    400-409 931

   path to g_lane[11].u_lane.g_value[0].acc_i[13]
     clk port -> clkbuf_0_clk (89.8, 56.4)           35.2 ps
              -> clkbuf_1_0_0_clk (53.1, 56.4)      111.0 ps
              -> clkbuf_leaf_1_clk (28.7, 98.5)     217.1 ps
              -> lane 11's clock gate (7.9, 98.5)   286.0 ps
              -> two buffers of the lane's tree     368.9 ps
              -> flop                               409.2 ps

The gated lane trees end about 70 ps after the register tree, and the 931 latest pins all lie below lane clock gates. The wires from the root to the gates cost 76 ps for 37 um and 106 ps for 66 um. The tree is built on clock-wire estimates of M5 (0.0193 ohm/um in the platform's layer table), but the partition named no clock layers, so the global router put its clock nets on M2 to M5 like signals, and M2 has 0.0462 ohm/um, 2.4 times as much. At the tree stage the same tree had read a mean of 299 ps with every bank within 4 ps of it.

The two worst setup paths both come from this clock:

* ``scan_out[0]`` from lane 11's ``acc_i[10]`` (-35.4 ps): the launch flop is one of the late gated pins (409 ps).
* Bank 0's read-add path to ``sum[4]`` (-35.2 ps): the bank's clock pin arrives at 387.5 ps and the capturing flop at 303.8 ps. The bank's own BUFx4 drives about 25 fF at a slew of 86 ps and takes 81 ps, where the leaf buffer that it stands in for takes about 37 ps; the 84 ps of lateness is more than the miss. The message that the clock script prints for each bank (FLW-0908, "-3 ps from the mean") gives the arrival of the leaf beside which the bank is hung, not the bank's own, so the claim in run 005's record that each bank's clock pin arrived within 1 ps of the mean was read from the wrong figure.

Changes for the next run
------------------------

* ``flow/common/pre_grt.tcl`` routes the clock nets from the platform's lowest clock layer (M4) up to the top signal layer where a level names no clock layers, so that the routed clock matches the estimate that the tree was built on (commit 303b6e9). The top keeps M6 and M7.
* ``flow/mps_part/post_cts.tcl`` drives each bank's clock pin from a BUFx12 (commit c53b8a7).
* ``make signoff`` builds the top through detailed routing on the views of the partition's global route, beside the partition's detailed routing; the top's ECO stage, GDS and checks take the views of the routed partition (commit f8aa9ed). Global placement is pinned to 4 threads.

A scratch trial from the same placement, with both changes and the bank hung instead beside the leaf that clocks most of the flops that its read data reaches, ended global route's setup repair at -19.5 ps on bank 0's ``sum[13]``, against -11.1 ps with the bank beside a leaf near the mean (the flow as committed, in the ``make signoff`` run that followed, run 007). Each bank's read data reaches 48 flops over 15 to 18 leaves, so no single leaf stands for them; the trial's script was not kept. It ran at 2 threads, the flow at 8.

What was not run
----------------

No routed database, ECO stage, GDS, view of a routed partition, sign-off command run, clock report on routed databases, flat timing or scan simulation came from this run. The top's figures of the first run (6,544 flip-flops; after global route no overflow, setup +2.9 ps, hold +15.0 ps; its own tree delayed to a mean of 568.4 ps against the partition's 582.2 ps) were made on partition views with the clock problems above.
