First routing of the partition
==============================

The partition was taken from its clock-tree database through global and detailed routing (``make mps_part-final``, 8 threads) at commit f24ca62. Timing figures are OpenROAD's, at SS with 5% OCV and 30 ps setup uncertainty, on global-route parasitics unless stated.

Clock skew at global route
--------------------------

The first global route read setup -224 ps on 503 endpoints and 1,285 hold misses, against +0.3 ps and +12.5 ps after the tree on placement parasitics. The flow's metrics gave 198 ps of clock skew. Hold repair after global route stalled twice at the same endpoint (iteration 520, worst -34.0 ps on ``u_banks.result_offset[0]``), and both runs were stopped.

Two causes were found in the paths:

- Two bank clock pins hung on one leaf (``clknet_leaf_155_clk_regs``, 8 flops) by the tree hook. The wire to the pins on the banks' west edges loaded the leaf, and its flops were clocked about 90 ps after the mean. These flops head the hold misses (-67.9 ps at ``u_candidates.held[223]`` on ``SE``, -24.1 ps on ``SI`` of ``u_banks.result_offset[0]``).
- Nets of the candidate list that span a bank detour around it. The banks block M1 to M4, so a net with pins on both sides of a bank can cross only at its ends. The output of ``u_candidates.candidate[3]`` spans 18.5 x 6.2 um, and its route runs 26 um south and back: 17.7 fF against 2.5 fF estimated at placement, and 151 ps for the flop and 172 ps for the inverter after it. The worst path goes through two such nets.

Routing the clock on M4 and M5 only, as the tree was estimated, left setup at -224 ps, so the clock layers were not the cause, and the partition's clock nets are routed on the signal layers again.

Bank pins in the channels
-------------------------

The detailed router stopped in its first iteration with DRT-0255 in all three runs that reached it, finding no path to the same ten pins of banks 1 and 2 (``rd_out[1]``, ``rd_out[13]``, ``wd_in[11]``, ``wd_in[28]``, ``addr_in[6]`` of bank 1, ``rd_out[0]``, ``rd_out[12]``, ``wd_in[7]``, ``wd_in[23]``, ``addr_in[5]`` of bank 2). Banks 0 and 3 routed. The fakeram pins are 24 nm squares on the edge of a macro whose M1 to M4 are one obstruction, so each pin is reached on M4 from the 1.5 um halo in front of it. Two banks face each other across each 18 um channel, and the channels are full of the banks' datapath and its hold buffers.

Two changes were tried and did not help: clock nets on the signal layers instead of M4 and M5, and a step that moved each bank by at most 20 nm so that an M5 track runs through the centre of its pin column (before, bank 1 and 2 had a track only at the edge of their pins, bank 0 none, bank 3 one 6 nm off centre). A scratch trial that cleared 4 um in front of every pin edge had to move 1,732 cells, and 624 of them found no row in the channels, so the channels have no room to spare.

The partition therefore has no routed database in this run, and nothing after global route (final GDS, ECO, views, sign-off) was reached.

Global route of the last run
----------------------------

.. list-table::
   :header-rows: 1

   * - Global route, SS, flow metrics
     - First run (banks on leaves)
     - Last run (banks on own buffers)
   * - Setup WNS / TNS
     - -66.8 ps / -6.53 ns
     - -36.3 ps / -0.96 ns
   * - Setup endpoints failing
     - 237
     - 69
   * - Hold WNS / TNS
     - -57.0 ps / -10.2 ns
     - -43.4 ps / -4.00 ns
   * - Hold endpoints failing
     - 678
     - 227
   * - Clock skew (setup / hold)
     - 198 / 183 ps
     - 205 / 134 ps
   * - Overflow
     - 0
     - 0

Setup repair after global route started from -211.9 ps on 492 endpoints in the last run, so the detours around the banks remain.

Clock and cell figures after the tree
-------------------------------------

The project's own scripts were run on the partition's database after the tree of the last run and on the top's tree trial (``make check-targets-mps_part``, ``check-targets-mps_top``, ``clock-report-mps_top`` with the database paths given on the command line). The clock report estimates parasitics from a global route of its own, since no SPEF exists.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - Partition taps (spread)
     - 306.5 to 311.5 ps (5.1 ps)
     - 209.9 to 215.7 ps (5.7 ps)
     - within 15 ps
   * - Inside the partition, min / mean / max
     - 315.8 / 352.4 / 403.0 ps
     - 186.2 / 216.4 / 254.2 ps
     -
   * - Top's own registers and SRAMs, min / max
     - 493.7 / 565.6 ps
     - 306.8 / 353.3 ps
     -
   * - Insertion, worst register
     - **714.5 ps**
     - 469.9 ps
     - at most 595 ps
   * - Skew across both levels
     - **220.8 ps**
     - **163.0 ps**
     - at most 100 ps

The latest register of the partition is a bank clock pin (403.0 ps), about 50 ps after the mean of the flops, so the bank buffers do not yet give the banks the latency of their leaves. The plan budgets 180 ps for the trunk and H and 250 ps inside the partition, and both are exceeded, so the clock plan must be budgeted again (a shorter trunk path or larger trunk buffers, and a partition tree with less insertion and less spread) before the insertion and skew targets can be met.

The scan shift simulation (``scripts/scan_sim.sh``, Verilator) passed on both levels' netlists after the tree of run 003: the partition's 8 chains of 886 or 887 flops, and the top's 8 chains of 4,335 to 4,340 flops, each running through 791 or 792 of the top's flops and then chain i of ``u_part0`` to ``u_part3``. Every one of the 34,702 scan flops is on a chain.

The partition has 0% SLVT cells, 2.03% of its standard-cell area in 2,526 hold buffers and 58.8% utilization. The top's trial has 0% SLVT, 4.65% in 3,274 hold buffers and 74.4% utilization (mostly partitions and SRAMs), and its widest plain channel is 9.99 um.

Next floorplan
--------------

The floorplan must change before the partition can be routed, and these runs point to what it needs:

- Channels in front of the bank pins wide enough for the datapath, its hold buffers (about five per bank input, since the banks need about 50 ps of hold at every corner) and the pin escape, or banks turned so that their pins face open core rather than each other.
- Logic that is not the banks' own datapath, such as the candidate list, kept out of the channels, so that no net has to cross a bank.
- Banks placed on the track grid (x a multiple of 0.432 um, the common multiple of the site and the M5 pitch, with the pin offset of each orientation).

Top routing trial
-----------------

The top was routed in a trial with the frozen RTL, on the views of the partition after its tree trial of run 003 (4 threads). After global route it read setup +0.6 ps and hold +7.8 ps. The detailed router ended with no violations after 1 h 39 min (9,564 violations after its first iteration, 351, 5, then 0), with 237,320 um of wire and 347,987 vias. Timing after detailed routing was not measured, and no GDS was written.

.. image:: mps_top_routed_trial.png
   :width: 400

ECO stage on the routed top trial
---------------------------------

The ECO script (``flow/common/eco.tcl``) was run on the routed top trial (8 threads). With parasitics extracted from the routed wires it read setup +15.04 ps and hold +0.20 ps at the worst endpoints. Repair found no setup miss, found 19 endpoints under its 10 ps hold margin and inserted 5 hold buffers, and legalization moved only new and resized cells (14 cells added, 28 nets to reroute). Its detailed route then reported 370,730 violations at 30% of its first iteration and was stopped. The reroute step of the ECO does not work yet: it must route only the touched nets against the wires that stay, and it must be seen to leave the design clean before the stage can be used.

Not run
-------

Detailed routing of the partition did not complete, so there is no partition GDS, ECO, partition view from a routed database or sign-off run of either level. The top's trial ran on views that are not those of a routed partition.
