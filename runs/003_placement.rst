First placement of both levels
==============================

The partition ran through synthesis, floorplan, placement and a clock-tree trial with its own hooks (``make mps_part-cts``, 8 threads). The top ran through detailed placement on an abstract of the placed partition (``flow/mps_top/top.mk``, 4 threads). Timing figures are OpenROAD's estimates before routing, at SS with 5% OCV and 30 ps setup uncertainty.

Partition
---------

Flat synthesis gave 67,436 cells (7,093 flops). Hierarchical synthesis gave 83,775, over the size bar of 78,000, so the flow synthesizes flat. The kit's adder map cut the count to 57,801 but missed the bank read path by 367 ps before placement, so the map stays empty and adders are built as prefix trees.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Standard-cell area
     - Utilization
     - Setup WNS / TNS (SS)
     - Hold WNS
   * - Synthesis
     - 67,436
     - 9,626 um2 with banks
     - 53.9% at start
     - 
     - 
   * - Placed
     - 65,083
     - 8,611 um2
     - 57%
     - +3.8 ps / 0
     - -44.9 ps (ideal clocks)
   * - Clock tree and repair
     - 69,620
     - 9,104 um2
     - 59.3%
     - +0.3 ps / 0
     - +12.5 ps FF, +30.6 ps SS

The die is 164.3 x 112.4 um. Cells are 30% LVT and 70% RVT, with no SLVT. A global route of the placed design has no overflow (M2 52%, M3 48%, 38% in all). After the tree, the mean clock arrival is 283 ps at SS and 161 ps at FF, and 2,692 hold buffers take 2.16% of the standard-cell area. The scan check finds 8 chains of 886 or 887 flops, every flop on one.

Inclusive regions without groups had no effect on the lanes, which clustered in four groups of eight around the collector, 40 to 65 um apart. With a group for each lane and the logic of its input cone, the lanes lie in ring order from the northeast corner, within 7 um along the ring. The regions are removed after global placement.

Open after this run: ``dl_out`` has only 8.6 ps of setup slack against its 700 ps output budget; setup after the tree reads +0.3 ps in a fresh session, below the flow's 20 ps margin; the clock insertion of 283 ps is above the plan's 250 ps; the tree builder puts the 32 lane clock gates on a low-latency branch of their own, and the skew between registers has not been checked.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 342.95 x 343.17 um (aspect ratio 1.00)
   * - Band
     - 113.8 um high
   * - Channel between partition columns
     - 9.99 um
   * - Placed cells
     - 31,925 and 3,891 taps
   * - Setup WNS / TNS at SS
     - -220.7 ps / -186.6 ns
   * - Hold WNS
     - -31.5 ps (before the tree)
   * - Global route overflow
     - 0 (4.95% usage)

The flow's -220.7 ps is not the functional figure. The flow leaves ``scan_en`` free so that shift paths get hold repair, and its 470 ps input budget then reaches 6,330 scan-enable pins. Timed as sign-off times mode ``func`` (``scan_en`` held at 0 by case analysis, the same placed database, ``estimate_parasitics -placement``), the top reads:

::

   figure func_setup_wns_slow_ps -25.1
   figure func_hold_wns_slow_ps 19.4
   figure func_setup_tns_ps -394.2
   u_config.word[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  887.61  912.75  -25.14 (VIOLATED)

Setup at SS is therefore within 5% of the period at both levels after placement (-25.1 ps at the top, +3.8 ps in the partition). The worst paths run from ``cfg_valid``, after its 420 ps budget, through a buffer tree to the enables of the 64 bits of the decoder's word register. Registering ``cfg_valid`` once more before it fans out, or splitting the enable, is the fix for the next run.

A clock-tree trial of the top with the scripted H-tree (``flow/mps_top/htree.tcl``) followed. The four partition taps arrive within 1.5 ps of each other at both corners, far inside the 15 ps target:

.. list-table::
   :header-rows: 1

   * - Tap
     - SS rise (early : late)
     - FF rise (early : late)
   * - ``u_part0/clk``
     - 271.7 : 307.1 ps
     - 190.9 : 215.3 ps
   * - ``u_part1/clk``
     - 271.2 : 306.5 ps
     - 190.4 : 214.7 ps
   * - ``u_part2/clk``
     - 270.2 : 305.4 ps
     - 189.4 : 213.6 ps
   * - ``u_part3/clk``
     - 270.7 : 306.1 ps
     - 190.0 : 214.3 ps

With the partition's own 283 ps at SS, its registers are clocked at about 555 ps, under the 595 ps limit. The top's own tree has a mean arrival of 468.7 ps and a latest of 570.9 ps at SS. After the tree, the flow reads setup at SS as -290.5 ps (TNS -766 ns), again with ``scan_en`` free, and hold +15.0 ps with 3,410 hold buffers (4.8% of the standard-cell area). On functional endpoints 155 flops fail, worst -87 ps, in three groups: ``rpt_ready`` into the report queue, ``cfg_valid`` into the decoder, and the decoder into partition 1's code generator. The trunk takes 174 ps and the H 132 ps (120 and 60 planned), and the top's own registers are clocked about 85 ps ahead of the partitions' registers, close to the 100 ps skew limit.

Not run: routing, GDS and sign-off of either level, IR drop, and flat timing.
