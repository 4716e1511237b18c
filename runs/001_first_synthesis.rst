First synthesis and the choice of LANES
=======================================

Both levels were synthesized with the ASAP7 flow's Yosys script at the WC corner, LVT and RVT cells, an empty adder map, and the SRAMs as macros. The top was synthesized with ``mps_part`` as a black box. Counts include buffers and ties.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - ABC script
     - Cells
   * - ``mps_part``
     - 24
     - speed
     - 58,479
   * - ``mps_part``
     - 24
     - area
     - 53,663
   * - ``mps_part``
     - 32
     - speed
     - 74,198
   * - ``mps_part``
     - 32
     - area
     - 67,654
   * - ``mps_part``
     - 40
     - speed
     - 89,869
   * - ``mps_top``
     - 32
     - speed
     - 31,713

No allowed lane count comes near the requirements' estimate of 26,000 cells per partition. The lanes take 58,368 of the 74,198 cells at 32 lanes (1,823 a lane, 123 of them flops), because each 15-bit accumulator with its despread term maps to about 143 logic cells under ABC's speed script. The energy unit takes 5,063, the candidate lists 3,878, the collector 3,567, the banks 1,696 and the delay line 1,195.

LANES stays at 32. At 24 lanes the partition would be nearest the estimate, but the block would then test 96 hypotheses per cycle, below the 128 that the requirements ask for and that the sign-off goal ``bench_hypotheses_per_cycle`` holds. At 32 lanes the partition lies within 1.5 times the planned size of 52,000 cells in the sign-off limits (78,000), with 5% to spare under the speed script.

The top is about twice the plan's 15,000 cells. ASAP7 flip-flops have no enable, so every held register costs about three cells. The code generators take 6,630 cells (their p x LANES output delay lines are 960 flops), the decoder 4,640 (the staging set and a pending copy, about 1,030 flops), the path sets 6,520, finger assignment 3,970 and the job records 3,690, which hold the parameters of up to 32 jobs that can wait for ``rpt_ready``. No function was cut and no logic was added to reach a size.
