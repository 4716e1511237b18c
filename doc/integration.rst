Cleome-MPS integration
======================

Cleome-MPS is one of the two multipath searchers of the baseband SoC. You place it as one hard macro, ``mps_top``, which holds four copies of the hardened correlator partition ``mps_part`` and the top's own logic and SRAMs. It runs on one clock, ``clk``, at 1.0625 GHz (941 ps) in mode ``func`` and at 100 MHz in mode ``shift``, and it has no asynchronous input. What the ports carry and when is specified in *Cleome-MPS interface*, and the design behind them in *Cleome-MPS design*. This guide covers what you need to place, clock, power and test the block in the SoC.

Release 1.0 is the build of run 012, in which both levels gave SIGNOFF PASS. Run 013 rebuilt it from an empty build with every figure equal, every check passing and the release bars of the sign-off command met at both levels, and its hand-off views differ from release 1.0's only in the clock tree paths of the top's Liberty views (see Hand-off views). Every figure below names the run that measured it.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which drops filler words (*Cleome-MPS interface*, section Filler words). A configuration word of type 0 no longer gives an error report of code 5. It is taken when ``cfg_valid`` and ``cfg_ready`` are both 1 and then discarded, and every output behaves as if ``cfg_valid`` had been 0 at that edge. The configuration path can therefore pad each packet to a whole burst with words of all zeros, and the report stream toward the RAKE finger manager carries no error report for them. Words of types 6 to 15 still give code 5.

Nothing else changes for the SoC. The outline, the pins and their order, the clock tree, the power grid and the four partitions are those of release 1.0, and the LEF views of both levels are unchanged. The top's netlist has two more cells, an OR4 of ``cfg_data[63:60]`` and an AND2 at the D input of the decoder's port flag, and seven of its nets are routed again, all within the area from the west edge to x = 139.9 um and from y = 180.5 um to y = 237.8 um. The paths from ``cfg_data[63:60]`` into the top gain one load each, and the top's Liberty views of 1.1 carry the new arcs from those pins. Take the hand-off views of 1.1, whose manifest names the release, the run and the commit.

Release 2.0
-----------

Release 2.0 has the function of release 1.1 in a smaller outline, built again from the sources (*Cleome-MPS design*, section Release 2.0: compact outline and timed scan enable). In run 021 both levels gave SIGNOFF PASS and flat timing across both levels passed in modes ``func`` and ``shift``, with every copy within the partition's budgets. Its clock insertion of 598.4 ps at SS misses the 595 ps target by 3.4 ps, so check your clock budget against that figure before you take 2.0 in place of release 1.1. What changes for the SoC:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - Die
     - 342.954 x 343.170 um
     - 309.960 x 348.840 um
   * - Partition outline
     - 164.312 x 112.423 um
     - 147.960 x 124.200 um
   * - Band, channel
     - 113.8 um, 9.99 um
     - 96.12 um, 9.72 um
   * - Side pins
     - on M4 along the band's height on the west and east edges
     - the same order, layer and edges, spread over the band from 130.36 to 218.48 um above the south edge, 4 um inside the band
   * - Clock pin
     - M7 on the south edge, 6 um east of the core's west edge
     - the same place relative to the core
   * - ``scan_en`` in mode ``shift``
     - held, not timed
     - an input with the 4,000 ps budget of mode ``shift``, timed for setup and hold (see Scan)

The LEF of 2.0 is that of the new outline, so take the pin positions from it. The bump pattern is unchanged (16 um bumps on a 25 um checkerboard), which puts 12 x 14 bumps on the new die.

Outline and orientation
-----------------------

The die is 342.954 um wide and 343.17 um high (aspect ratio 1.00), with the core 2.16 um inside each edge. The partitions sit 2 x 2 around a central cross. Its wide arm is a horizontal band from y = 114.583 um to y = 228.401 um that holds the top's logic and its five SRAMs, and its narrow arm is a plain channel 9.99 um wide between the partition columns. The figures in this guide hold for the block as built, with north up.

.. list-table:: Instances of the top (run 012)
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Outline (um)
   * - ``u_part0``
     - southwest
     - R0
     - 2.160, 2.160 to 166.472, 114.583
   * - ``u_part1``
     - northwest
     - MX
     - 2.160, 228.401 to 166.472, 340.824
   * - ``u_part2``
     - northeast
     - R180
     - 176.464, 228.401 to 340.776, 340.824
   * - ``u_part3``
     - southeast
     - MY
     - 176.464, 2.160 to 340.776, 114.583
   * - Sample buffer, 4 x ``fakeram_256x128``
     - west end of the band
     - MY and R0 in facing pairs
     - x from 14.148 to 121.264, y from 129.6 to 213.6
   * - Path table, ``fakeram_256x64``
     - east end of the band
     - R0
     - 310.068, 149.040 to 326.788, 191.040

The clock pin is on the south edge near the southwest corner, where the SoC's clock spine arrives. Samples, configuration words, reset and the scan inputs enter on the west edge, and path reports and the scan outputs leave on the east edge. The north edge has no pin. Every layer is in use across the whole die. The partitions route on M1 to M5, the top routes signals on M1 to M7 and runs its M6 and M7 straps and its clock over the partitions, and M8 and M9 hold the supply mesh.

Ports
-----

The signal pins stand within the band, 4 um clear of its edges, from y = 118.572 um to y = 224.604 um. Each is a 0.2 x 0.024 um rectangle on M4 at the die edge. The clock pin is a 0.032 x 0.2 um rectangle on M7. Pin positions below are centres in um from the die's lower left corner.

.. list-table:: Signal pins by edge, from north to south (run 012)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - y (um)
     - Pitch
   * - west, x = 0
     - M4
     - ``cfg_valid``, ``cfg_data[63]`` to ``[0]``, ``cfg_ready``, ``rst_n``, ``scan_en``, ``scan_in[7]`` to ``[0]``, ``smp_valid``, ``smp_data[31]`` to ``[0]``, ``smp_ready`` (110 pins)
     - 224.604 to 118.572
     - 0.960 or 1.008 um, 0.973 um on average
   * - east, x = 342.954
     - M4
     - ``rpt_valid``, ``rpt_data[63]`` to ``[0]``, ``rpt_ready``, ``scan_out[7]`` to ``[0]`` (74 pins)
     - 224.604 to 118.572
     - 1.440 or 1.488 um, 1.452 um on average
   * - south, y = 0
     - M7
     - ``clk``
     - x = 8.128
     - single pin
   * - north
     -
     - none
     -
     -

.. list-table:: Pin groups on the side edges (run 012)
   :header-rows: 1

   * - Edge
     - Group
     - y of the highest bit (um)
     - y of bit 0 (um)
   * - west
     - ``cfg_valid``
     - 224.604
     -
   * - west
     - ``cfg_data``
     - 223.596
     - 162.348
   * - west
     - ``cfg_ready``, ``rst_n``, ``scan_en``
     - 161.388, 160.380, 159.420
     -
   * - west
     - ``scan_in``
     - 158.460
     - 151.644
   * - west
     - ``smp_valid``
     - 150.684
     -
   * - west
     - ``smp_data``
     - 149.724
     - 119.580
   * - west
     - ``smp_ready``
     - 118.572
     -
   * - east
     - ``rpt_valid``
     - 224.604
     -
   * - east
     - ``rpt_data``
     - 223.116
     - 131.676
   * - east
     - ``rpt_ready``
     - 130.188
     -
   * - east
     - ``scan_out``
     - 128.748
     - 118.572

The supply pins are the M9 straps described under Power.

Clock
-----

Both modes use the one ``clk`` pin. The block's timing assumes the following of the clock that you deliver there:

- The pin is driven as by a ``BUFx4_ASAP7_75t_R`` (the driver set in the constraints). Into the pin's load this gives a transition of about 61 ps at SS, 39 ps at TT and 27 ps at FF. The insertion and skew figures below rest on it, so your edge at the pin must be no slower.
- The load is the wire from the pin to the port buffer, a ``BUFx12f_ASAP7_75t_L`` on the band's south edge at (8.100, 116.640) um, about 130 um of wire, 117 um of it on M7 north over ``u_part0``. It was timed at 12.8 to 13.8 fF.
- Jitter and any other uncertainty that you add must fit within the 30 ps of setup and 8 ps of hold uncertainty that the block's timing holds back on ``clk``.

Inside the block a scripted trunk runs from the port buffer along the band's south edge to the H centre, and an H reaches the four partition taps. The top's own registers and SRAMs hang on a tree of their own below the H centre (*Cleome-MPS design*, section Clock tree). The arrivals below count from the clock edge at the constraints' driver, so they include its delay into the pin's load, 30 to 35 ps at SS and 18 to 20 ps at FF. They are taken midway between the early and the late arrival.

.. list-table:: Clock arrivals inside the block, from the clk pin (run 012)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Partition taps
     - 213.7 to 219.6 ps
     - 141.6 to 147.3 ps
     - matched within 15 ps
   * - Mean arrival at the top's port registers
     - 485.1 ps
     - 291.8 ps (361.6 ps at TT)
     -
   * - Top's own registers and SRAMs
     - 473.5 to 524.5 ps
     - 283.7 to 320.8 ps
     -
   * - Partition registers, all four copies
     - 470.3 to 550.5 ps
     - 290.8 to 353.9 ps
     -
   * - Insertion, latest register or SRAM
     - 550.5 ps
     - 353.9 ps
     - 595 ps
   * - Skew across both levels
     - 80.2 ps
     - 70.2 ps
     - 100 ps

The port budgets below count from the clock's mean arrival at the top's port registers, not from the pin. When you balance your clock tree, treat the ``clk`` pin as a sink with that insertion (485.1 ps at SS and 291.8 ps at FF in run 012), so that your interface registers are clocked together with the block's port registers. Any difference between the two comes out of the budgets. The hand-over tables give the taps and the H-tree of each run (see Hand-off views).

Port budgets
------------

Each budget is the share of the cycle that the outside of a port may use, counted from the mean clock arrival at the top's port registers (``at_mean_arrival`` in the constraints). An input budget of 470 ps means that your data may reach the pin up to 470 ps after the clock reaches the port registers, and a minimum of 0 means that it must not change before then. An output budget of 380 ps is the part of the cycle that your side takes after the pin, your register's setup included, and a minimum of 0 means that the outputs do not change before the clock reaches the port registers, so the shortest path on your side must cover your register's hold time. The block keeps its port registers close to the mean, and within the budgets it meets its own setup and hold on every corner.

.. list-table:: Port budgets of mps_top
   :header-rows: 1

   * - Ports
     - Mode
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``smp_valid``, ``smp_data``, ``smp_ready``
     - ``func``
     - 470 ps
     - 0
     - 380 ps
     - 0
   * - ``cfg_valid``, ``cfg_data``, ``cfg_ready``
     - ``func``
     - 420 ps
     - 0
     - 380 ps
     - 0
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - ``func``
     - 470 ps
     - 0
     - 380 ps
     - 0
   * - ``rst_n``, ``scan_in``, ``scan_en``, ``scan_out``
     - ``func``
     - 470 ps
     - 0
     - 380 ps
     - 0
   * - every port
     - ``shift``
     - 4,000 ps
     - 0
     - 4,000 ps
     - 0

``scan_en`` is held at 0 in mode ``func``, so its row of that mode is not used. In release 2.0 it is timed in mode ``shift`` with the budget of that mode, and in releases 1.0 and 1.1 by flat timing alone (see Scan). ``scan_in`` is timed for hold only in mode ``func``, because it is read only while ``scan_en`` is 1, and its setup budget is that of mode ``shift``.

.. list-table:: Port figures of mps_top at sign-off, mode func (run 012)
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - Port registers off the mean arrival
     - 31.8 ps at SS, 25.8 ps at FF (232 registers)
     - 47.1 ps
   * - Worst output setup slack, SS
     - +96.8 ps (``rpt_data[24]``)
     - 0
   * - Worst output hold slack, FF
     - +65.1 ps (``scan_out[1]``)
     - 0
   * - Worst setup and hold slack of the top
     - +17.7 ps at SS, +8.6 ps at FF
     - 0

The top's worst hold path ends at a data pin of a sample buffer SRAM, whose timing view is typical only, so that figure is an estimate.

Inside the block each partition's outputs feed the next copy or the top's reader, and the partition's budgets are set so that a sender that just meets its output budget still meets the receiver's input budget (*Cleome-MPS design*, section Partition ports). In release 2.0 a partition output must hold until 18 ps after the sending copy's mean clock (output minimum -10 ps), which the receiver's input minimum of -35 ps covers across 46 ps of clock difference. Each output is timed into 45 fF, which covers the wire of every hop and of the top's readers, and the partition's timing views by which the top is timed carry each input's budget where it is tighter than the partition's own paths, so that the top delivers every input within its budget. The frozen constraints of releases 1.0 and 1.1 keep an output minimum of +10 ps, which does not cover it by itself. Their hops meet hold on the real pins, and flat timing of both releases (run 019, equal figures) measured the worst hold slack at FF of the paths that leave each copy:

.. list-table:: Hold across the partition hops of releases 1.0 and 1.1 at FF (run 019)
   :header-rows: 1

   * - Outputs
     - Receiver
     - Worst hold slack
   * - ``dl_out``
     - next copy's ``dl_in``
     - +127.0 ps (``u_part1`` to ``u_part2``)
   * - ``cl_valid``, ``cl_data``, ``cl_done``
     - the top's reader
     - +40.1 ps (``u_part3``)
   * - ``scan_out``
     - next copy's ``scan_in``, or the top's first scan flop after ``u_part3``
     - +48.9 ps (``u_part3`` to the top), +129.1 ps between copies

Reset
-----

``rst_n`` is synchronous and active low, and it is timed as a data input with the budget above. You must hold it low for at least four cycles. The top registers it twice, and each partition once more. The first transfer on ``smp_`` or ``cfg_`` can take place at the third edge after the first edge that samples ``rst_n`` high (*Cleome-MPS interface*, section Reset). The block has no asynchronous reset, and a reset does not clear the SRAMs.

Scan
----

Scan is full, with eight chains that shift in mode ``shift`` at 100 MHz with ``scan_en`` at 1. ``scan_en`` is also the test enable of every lane clock gate. Top chain i starts at ``scan_in[i]`` on the west edge, runs through chain i of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3``, then through the top's own flops of chain i, and ends at ``scan_out[i]`` on the east edge (*Cleome-MPS design*, section Clocks, modes and scan). Every scan flop passes its value on inverted, so a chain with an even number of flops passes it on unchanged.

Shift and capture at the test clock are supported, and so is launch-on-capture at speed. Launch-on-shift at speed is not supported. The timing of ``scan_en`` depends on the release:

.. list-table:: Timing of scan_en
   :header-rows: 1

   * - Release
     - Mode
     - ``scan_en``
     - Input max
     - Input min
     - Timed paths from the pin
   * - 2.0
     - ``func``
     - 0
     -
     -
     - none (held at 0)
   * - 2.0
     - ``shift``
     - 1 while shifting, 0 in a capture cycle
     - 4,000 ps
     - 0
     - setup and hold to every scan flop's ``SE`` pin and every lane clock gate's test enable, in the four partitions and the top
   * - 1.0, 1.1
     - ``func``
     - 0
     -
     -
     - none (held at 0)
   * - 1.0, 1.1
     - ``shift``
     - 1 while shifting, 0 in a capture cycle
     - 4,000 ps
     - 0
     - setup and hold to every ``SE`` pin and clock gate test enable, in flat timing only

In release 2.0, ``scan_en`` is an input of mode ``shift`` like the others. Drive it from a register of your test controller on ``clk``, as by a ``BUFx4_ASAP7_75t_R``. It may change up to 4,000 ps after the clock reaches the block's port registers and must not change before then, as for any input (see Port budgets). The block's timing checks that a change within that budget reaches every scan-enable pin in time for the next edge of the 100 MHz test clock, for setup at SS and for hold at SS and FF. Every functional path of the block is timed at the 10 ns period as well, so the capture cycle of a stuck-at test at the test clock is covered. Any clock edge that follows a change of ``scan_en`` by less than 10 ns, such as the pulses of an at-speed test, is outside this timing, so keep ``scan_en`` stable for one shift period before such a pulse. The flat timing report of a sign-off run of release 2.0 gives the worst setup and hold slack of the paths from ``scan_en``, its arrival at each partition's pin against the partition's budget of mode ``shift``, and the worst transition at the scan-enable pins.

In releases 1.0 and 1.1 the sign-off of each level holds ``scan_en`` by case analysis in both modes, and flat timing across both levels times it in mode ``shift`` as in release 2.0. On run 019's databases, with ``scan_en`` changing at the mean clock arrival of the top's port registers at the earliest and 4,000 ps after it at the latest, its worst setup slack is +4,928.3 ps at SS and its worst hold slack +106.2 ps at SS and +67.1 ps at FF, at the scan-enable pins of the top's sample buffer, in both releases. Each copy's ``scan_en`` pin meets the partition's budget of mode ``shift`` by at least 120.7 ps at FF. The rule of 2.0 therefore holds for 1.0 and 1.1 as well: change ``scan_en`` from a register on ``clk``, no earlier than the clock's arrival at the block's port registers and no later than 4,000 ps after it. Because ``scan_en`` deselects every ``SI`` pin in mode ``func``, no setup is timed from ``scan_in`` in that mode (its hold is), and its setup budget is that of mode ``shift``.

.. list-table:: Scan chains (run 012)
   :header-rows: 1

   * - Chains
     - Flops
     - Made of
     - Load at 100 MHz
   * - 0, 2, 5
     - 4,362
     - 4 x 886 in the partitions, 818 of the top
     - 43.62 us
   * - 1, 3, 4, 6, 7
     - 4,366
     - 4 x 887 in the partitions, 818 of the top
     - 43.66 us

The scan shift simulation of run 012's netlist (``make scan-sim-mps_top``) traced every chain in this order and shifted 512 random bits through each. Every chain passed its value on unchanged.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V. Its supply pins are the M9 straps of its mesh. They run north to south over the whole core height (y = 2.151 to 341.019 um), 1.6 um wide, with VDD and VSS alternating every 2 um, so each rail has a strap every 4 um. The 84 VDD straps stand at x = 4.36 + 4k um and the 85 VSS straps at x = 2.36 + 4k um (left edges, run 012). M8 carries straps of the same size and pitch east to west, and the mesh reaches the partitions through M7 straps (0.544 um on a 5.4 um pitch) and M6 straps onto their M5 supply pins.

Feed the block from bumps over it. The power plan assumes pads of 16 um on a 25 um checkerboard, VDD and VSS alternating, so that each rail has a bump every 50 um along rows and columns (98 bumps a rail), each on the M9 straps of its rail below it (*Cleome-MPS design*, section Power grid and IR drop).

The 3% limit on static drop per rail is shared out between the two levels of the block, because their drops add. The whole 3% is taken by the block, so none of it is left for the SoC. The drop of your package, bumps and supply network up to the M9 straps is outside these figures and must be budgeted by the SoC.

.. list-table:: Static IR drop by level (run 012)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - ``mps_part``, fed at its M5 pins
     - 0.5%
     - 0.337% (2.36 mV)
     - 0.305% (2.14 mV)
   * - ``mps_top``, fed at the bump points on its M9 straps
     - 2.5%
     - 1.856% (13.0 mV)
     - 1.965% (13.8 mV)
   * - Both levels added
     - 3.0%
     - 2.19%
     - 2.27%

The top's figure is computed with a source under each bump of the plan, 98 a rail, at the strap points below the pad (``signoff/mps_top_bumps.toml``), and its worst point lies in ``u_part0``. The block drew 252.3 mW on the workload run at TT, about 360 mA at 0.7 V. This figure is an estimate, since it takes the SRAMs at their assumed powers (2 mW for each ``fakeram7_256x32``, 5 mW for each ``fakeram_256x128`` and ``fakeram_256x64``).

Hand-off views
--------------

You build the hand-off views from a clean checkout with the installed tools. First run ``make signoff``, which builds both levels from the sources to GDS, runs the sign-off command on each and then the project's own checks. Then run ``make handoff``, which writes the views of that build into ``build/handoff/``:

- GDS
- netlists, with and without the physical-only cells
- SPEF, one per extraction corner and per partition copy
- SDC, one per mode (``func`` and ``shift``)
- LEF
- Liberty
- a manifest of the views

Beside these you get the H-tree script, ``flow/mps_top/htree.tcl``, and the hand-over tables of the run: the port budgets of both levels with the flat timing margins of the partition's budgets in all four placements, a flat timing excerpt, the tap arrivals with insertion, skew and hold-buffer share, and the H-tree as built. After ``make signoff``, ``python3 scripts/handover_tables.py --run "run NNN" --out FILE`` writes them from ``build/reports`` and ``build/signoff``, and stops with a line that starts with ``HANDOVER TABLES FAIL`` if a report or a figure that it needs is missing or unreadable.

Release 1.0 was built this way by ``make release`` in run 012, which ends with ``make handoff``. It wrote 32 views, and its manifest names the run and commit 779e80b. The hand-over tables of that run are *Hand-over tables, run 012*. Run 013 built the same design again by ``make signoff`` and wrote its views by ``make handoff`` at commit e6bd5c5; its hand-over tables are *Hand-over tables, run 013*, with the same figures. The ASAP7 kit has one set of extraction rules, so the SPEF files of the three corners are the same.

The top's Liberty views give ``clk`` a ``min_clock_tree_path`` and a ``max_clock_tree_path``: the earliest and latest clock arrival at any register, SRAM or partition register of the block, with the partitions' internal latency as their views give it, taken as every arc of the views is (with the constraints' derates and no driving cell at ``clk``). In run 013 they read, for a rising edge, 391.5 to 528.3 ps in the slow view, 306.6 to 404.2 ps in the typical view and 255.7 to 344.4 ps in the fast view. Release 1.0's views carried the values of ``write_timing_model``, which do not follow the block's sinks (138.2 ps as the fast maximum, within the partitions' clock pins alone): take run 013's views, or write them again with ``make handoff``. The hand-off check requires every fast clock tree path to lie between 0.45 and 0.85 of the slow one, and fails on release 1.0's views. For balancing your tree on the port registers, use the mean arrival of the clock table above.

Known weaknesses and open items
-------------------------------

These stand as of run 013.

- Hold at FF is thin: +9.5 ps in the partition's sign-off, +7.4 ps inside the copies in flat timing and +8.6 ps in the top's sign-off. The top's extra hold margin on its data inputs is a setting of the top's flow only.
- The ECO stage repairs setup only. Its hold repair needs a full detailed route, which has not been run.
- The top's ECO stage and sign-off read the partition as its Liberty view, which has no setup arc on ``scan_in``. Flat timing is the only timing of both levels together and the only setup timing of the scan hops in mode ``shift``. In the ``make signoff`` of run 012 its mode ``shift`` failed on a fault of the script, which left the lane registers unclocked. With the fixed script, run 013's ``make signoff`` passed it in both modes, with every partition budget met in all four placements.
- In releases 1.0 and 1.1 the transitions of ``scan_en`` are timed in mode ``shift`` by flat timing only, not by either level's own sign-off (see Scan).
- The partition's Liberty views keep the clock tree paths that ``write_timing_model`` gave, since the top was built and signed off on them: 7 to 15 ps narrower at each end than the partition's own clock latency (SS 220.6 to 305.9 ps against 209.6 to 321.2 ps, rise, on run 012's databases). Flat timing, which reads the partitions' netlists and parasitics, is the check of both levels together.
- The top's mutant survivors 1, 18 and 28 are argued to be out of reach of legal inputs, which is not proved, and have no better test.
- The SRAMs' timing views are typical only, so the paths that touch them are timed with a 10% derate, and their powers are assumed, so the power and drop figures are estimates.
