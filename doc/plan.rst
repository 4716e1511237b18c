Cleome-MPS design
=================

Cleome-MPS is the multipath searcher of a base-station baseband SoC. It correlates buffered antenna samples against the WCDMA uplink long scrambling code at 4 x L chip offsets per cycle, adds up the energy of each offset over several coherent rounds, and reports the strongest paths to the RAKE finger manager. It is built in ASAP7 for 1.0625 GHz (941 ps) as one top level, ``mps_top``, and four copies of one hardened correlator partition, ``mps_part``, named ``u_part0`` to ``u_part3`` in chain order. The ports, packets and reports are specified in *Cleome-MPS interface*, and this document does not repeat them.

L is the sizing parameter ``LANES`` of the package ``mps_pkg``, the number of lanes in each partition. It is 32 in this release. It can be set to 24, 40 or 48 after trial synthesis, and throughput scales with it. It must be a multiple of 8, because the collector works in groups of eight lanes and an odd count would put two bins on one bank address. All four copies of the partition are the same GDS, instantiated with no parameter override.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - SRAMs
   * - top
     - ``mps_top``
     - 1
     - 15,000
     - 4 x ``fakeram_256x128`` (sample buffer), 1 x ``fakeram_256x64`` (path table)
   * - partition
     - ``mps_part``
     - 4
     - 26,000
     - 4 x ``fakeram7_256x32`` (energy banks)

The block therefore holds about 119,000 cells and 21 SRAMs.

Data flow
---------

Samples arrive on ``smp_``, one chip per transfer, and are packed four to a 128-bit word into the sample buffer, which holds the last 4,096 chips. A job names a window of the buffer (start chip S and N x M chips) and a number of passes W. In each pass the replay reads the window once, one chip per cycle, into the delay line, which runs through ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in turn with L stages in each.

Lane k of a partition despreads the chip at its stage against the code chip that the top broadcasts to the partition, and sums N chips coherently. At the end of each round the partition's energy unit squares the sums and adds them into one bin per lane and sample phase in the energy banks. On the last round of each pass the stronger bin of each lane enters the partition's list of the eight strongest candidates. As soon as a partition has finished a job, the top reads its list. The peak sorter merges the four lists into the job's slot of the path table, and finger assignment reports the paths that pass the job's threshold and separation rules on ``rpt_``.

A cycle in which all 4 x L lanes hold a chip tests 4 x L hypotheses. A job waits for the job-end report of the last job before it on its path-table slot. Rounds, passes and jobs therefore follow each other with no idle cycle for as long as jobs without a profile are queued, each on a slot that none of the floor(L/16) + 2 jobs before it uses (four at 32 lanes, five at 48). The block then sustains 128 hypotheses per cycle at 32 lanes for any N of 64 or more.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Level
     - Unit
     - Contents and pipeline
   * - partition
     - Delay line
     - L stages of 34 bits (sample and tag). Stage 0 is the ``dl_in`` register, stage L-1 drives ``dl_out``. The stages are never clock-gated.
   * - partition
     - Lanes
     - Lane k works on stage k. It holds eight 15-bit accumulators (two antennas, two sample phases, I and Q), a pass-parity flop and the selected code chip.
   * - partition
     - Clock gates
     - One ``ICGx1_ASAP7_75t_R`` per lane behind the wrapper ``clock_gate``.
   * - partition
     - Collector
     - A registered 8:1 select for each group of eight lanes, then a registered final select. It takes one lane a cycle.
   * - partition
     - Energy unit
     - Scale, square and add, in registered steps. It gives an on-time and a late 24-bit energy per lane.
   * - partition
     - Banks
     - Four ``fakeram7_256x32`` with their read-add-write logic, 1,024 bins.
   * - partition
     - Candidate lists
     - Two sorted lists of eight entries (24-bit energy, 10-bit bin), used by alternate jobs.
   * - partition
     - Controller
     - Follows the tags and ``cg_job`` at stage 0 and knows the job, pass and round of each lane as it reaches the collector. Answers ``cl_cmd``.
   * - top
     - Reset
     - Two registers on ``rst_n``, driving the top and the partitions.
   * - top
     - Sample buffer
     - The packer, four ``fakeram_256x128`` with buffer words interleaved across them, and a holding register for a write that meets a replay read.
   * - top
     - Replay
     - Reads the running job's window one word at a time and shifts one chip a cycle, with its tag, into ``dl_in`` of ``u_part0``.
   * - top
     - Decoder
     - The staging set, the start checks, the waiting start word and the error reports.
   * - top
     - Job control
     - The running and the pending job, pass and round counts, tags, ``cg_job``, cycle stamps and window protection.
   * - top
     - Code generators
     - One per partition, each with LFSR pairs A and B and a look-ahead register.
   * - top
     - Candidate reader
     - Four buffers of eight entries, one per partition, filled over ``cl_``. It also reads the profile.
   * - top
     - Peak sorter
     - Merges the buffers into three sets of eight paths and writes each job's set into its slot.
   * - top
     - Path table
     - One ``fakeram_256x64``, 32 slots of eight paths.
   * - top
     - Finger assignment
     - Walks a slot and keeps paths by threshold, minimum separation and finger count.
   * - top
     - Reports
     - Path, profile, job-end and error reports onto ``rpt_``.

A chip that enters ``dl_in`` of ``u_part0`` in cycle t is at stage k of partition p in cycle t + p x L + k. The hop from stage L-1 of one partition to stage 0 of the next is the next stage, flop to flop with no logic, and the chain is 4 x L stages long. A register added in a hop would shift all later offsets, and none is allowed.

Delay-line tags
---------------

The tag travels with the sample from stage to stage:

.. list-table::
   :header-rows: 1

   * - Tag
     - Meaning
     - Effect at a lane
   * - 0
     - idle
     - After a chip, ends the round. Otherwise nothing.
   * - 1
     - chip
     - Adds the chip to the round.
   * - 2
     - first chip of a round
     - Ends the round in progress, if any, and starts a new one with this chip.
   * - 3
     - first chip of a pass
     - As tag 2, and toggles the lane's pass parity.

The first chip of a job carries tag 3, and the top also marks it on the partition's ``cg_job``, aligned with ``dl_in``. A lane that sees a tag after idle only starts a round. Because lane k lags lane 0 by exactly k cycles, the controller tells the job, pass and round of every lane's sums from the tags and ``cg_job`` at stage 0. The idle tag that follows the last chip of a job ends the last round, so the last pass reaches the banks and the list even when no job follows.

Code generation
---------------

Each partition despreads against the uplink long scrambling code of 3GPP TS 25.213, section 4.3.2.2, started from the partition's seed. The top holds one generator per partition. Generator p runs p x L cycles behind generator 0, because the partition's chips arrive that much later, and it sends its chips on ``cg_code`` aligned with the partition's ``dl_in``. The recurrences, the chip formula and the code index of each lane are given in *Cleome-MPS interface*, section Code.

Pairs
  For L - 1 cycles after a pass starts, the tail lanes still hold chips of the old pass while the head lanes work on the new one. Each generator therefore runs two LFSR pairs, A and B, each with x and y registers and a code index, and sends the chips of both. The pair of the current pass carries index I + w x L + j while ``dl_in`` carries chip j of pass w. The other pair continues the previous pass for the tail lanes and then waits.

Pass parity
  The first pass after reset uses pair A, and passes alternate from there, counted across jobs. The generators and the lanes keep the same parity, and reset clears both. A lane toggles its parity flop at each pass tag at its tap. During the tag it selects with the flop inverted, that is, with the value that the flop takes at the next edge, so the first chip of a pass already uses the new pair.

Look-ahead
  Pass w + 1 starts L chips further along the code than pass w. A look-ahead register is loaded with the start state of each pass and steps L times during it, and then holds the start state of the next pass before that pass begins. A pass of at least 64 chips leaves time for this at any allowed L. At the pass boundary the waiting pair is loaded from the look-ahead. At the first pass of a job it is loaded from the job's seed instead, which lets a pending job follow the running one with no idle cycle.

Frame restart
  The code index runs from 0 to 38,399. The seed-position word of each partition carries the scrambling code number n and the code index I of its seed state. Each pair and the look-ahead keep a code index and, on the step after index 38,399, reload x with {1, n} and y with all ones and restart at index 0. A window can therefore cross a frame boundary anywhere, in any pass. The seed state must be that of code n at index I. The block cannot check this.

Even code index
  The imaginary chip at an odd index uses c2 of the even index before it, which a pair loaded at an odd index has never produced. A seed must therefore be the state at an even index. Pass starts (I + w x L, with L even) and the frame restart are then at even indices too. A start word whose staging set holds an odd code index, or one of 38,400 or more, is refused with error 3 and starts nothing.

Energies, bins and banks
------------------------

At the end of a round the collector takes each lane's sums in the cycle after its last chip. Because lanes finish one cycle apart, the collector takes one lane a cycle with no stall. The energy unit shifts each sum right by log2(N/64), squares the eight values and adds the four squares of each sample phase. A despread term lies in -16 to 16, so 512 chips stay within the 15-bit accumulators, and after the shift every value lies within -1,024 to 1,024, so the sum of four squares fits in 24 bits.

Bin b = 2 x (w x L + k) + h holds pass w, lane k and phase h, with h = 1 for the on-time sample and 0 for the late one. Lane k's late sample tests a code advance half a chip below its on-time sample, so b is twice the code advance plus one, in half chips, and the bins of all passes form one monotonic axis. The offset 2 x B + b adds the partition's base offset B from its seed-position word, so the minimum separation is measured on one axis across the four partitions.

Bin b lives in bank {k[0], h} at address b / 4. Lanes reach the energy unit one cycle apart and alternate k[0], and each bank therefore receives one read-modify-write every two cycles. A bank reads in one cycle and writes in the next, each bank with its own phase. The read data (218 ps from the SRAM), its wire and a 24-bit saturating add fit in the read cycle and are registered, and the sum is written in the bank's next free cycle, three cycles after the read. The first round of a pass writes without reading. A bin is read again only in the next round, at least 64 cycles later, so no bypass is needed. At N = 64 the energy unit and each bank port are busy L/64 of the cycles (50% at 32 lanes, 75% at 48). Bins 0 to 2 x W x L - 1 are used, which is why the decoder refuses W x 2 x L above 1,024.

Candidate lists and readout
---------------------------

On the last round of each pass, the larger energy of each lane's two bins (the on-time bin if equal) enters the partition's sorted list of eight, one insertion per cycle, below entries of equal energy. When the last lane of a job's last pass has been inserted, the list is complete. It then moves into a holding list, from which the top reads it, and the sorted list is free for the next job. ``cl_done`` is 1 while a complete list waits to be read. If the job's last chip is in stage 0 in cycle T, ``cl_done`` first rises in cycle T + L + 10 (42 at 32 lanes), one cycle after the job's last bank write.

The top's candidate reader reads each partition's list as soon as ``cl_done`` rises, with eight reads on ``cl_cmd`` that are answered three cycles later, and merges the answers straight into the job's set of eight paths in the peak sorter. It never waits on ``rpt_``. The list must be read before the job after next makes its first insertion, and it is, with room to spare:

- Let the last chip of job J be at ``u_part0.dl_in`` in cycle e. Its list in partition p is complete at e + (p + 1) x L + 10, and the reader has taken all eight entries within 12 cycles more.
- Job J + 1 has at least 64 chips, as does the first round of job J + 2. Job J + 2 therefore makes its first insertion in partition p no earlier than 129 - L cycles after job J's last one.
- The list is therefore free 117 - L cycles before it is needed. The testbench measured 93, 85, 77 and 69 cycles at 24, 32, 40 and 48 lanes with ``rpt_ready`` held low, and an assertion in the reader fires if a list is still unread when its reuse could begin.

No job waits for a candidate list.

A job's entries merge in the order of partition number and then list position, because partitions finish in chain order, and a new entry goes below entries of equal energy. The four lists of a job complete over 3 x L cycles, while jobs start at least 64 cycles apart, so a set of paths is busy for about 3 x L + 19 cycles. The sorter keeps two sets at up to 32 lanes and three above. After the last partition's list, the set is written into the job's slot of the path table, and the job joins the queue of the finger assignment.

Finger assignment takes jobs in the order they started. It walks the slot from the strongest path, applies the job's threshold T, minimum separation D and finger count F, and sends the reports in the order given in *Cleome-MPS interface*, section Paths and reports. A job's T, D, F, slot, profile flag and cycle stamps travel with it. If the job asked for a profile, the reader then reads every used bin of partitions 0 to 3 with ``cl_cmd`` = 2, and issues each read only when the report path has room for its answer.

Path, profile and job-end reports pass through a report queue of four words into two output registers, from which ``rpt_`` is driven. Each path read and each profile read reserves a place in the queue when it is issued, so its answer always has room. An error report waits in its own register and takes the next free output register ahead of the queue, so it never takes a place promised to an answer. It overtakes every report still in the queue, and the bound on the reports that go ahead of it is given in *Cleome-MPS interface*, section Paths and reports.

Jobs and configuration
----------------------

You configure a job with packet words on ``cfg_``: a seed-state and a seed-position word for each partition, a job-window word, a job-paths word and a start word. The formats, the checks and their error codes are given in *Cleome-MPS interface*, section Configuration words. Words of types 1 to 4 go into the staging set, and a later word of the same type and partition replaces an earlier one. A start word is checked against the whole staging set, and the first check that fails gives the error code. A start word that passes makes the job pending. Its window, paths word and seeds are copied out of the staging set at the check, the seeds into each code generator's own pending registers one cycle later, when no word can enter the staging set. Words for the next job can therefore follow the start word at once, and none of them changes the pending or the running job. A start word that fails sends one error report and starts nothing. Either way the staging set is marked empty, and the next start needs a complete set again. ``cfg_ready`` is 0 while an error report waits to be sent, and no word behind the one that gave it is decoded until it has left, so at most one error report is outstanding.

At most one job runs and one is pending. A pending job starts only when both of these hold, with the latency given in *Cleome-MPS interface*, section Jobs:

- The running job did not ask for a profile, or its last profile report has been transferred, because the next job rewrites the banks.
- No earlier job that uses the same path-table slot still has reports to send.

At the pending job's first chip, each generator loads the job's seed into its waiting pair, and ``cg_job`` marks the chip to the partitions in turn.

If you send a start word while a job is pending, the decoder holds it until the pending job has started, and ``cfg_ready`` is 0 from the cycle after next until then (the decoder registers each word before it reads the type, so one more word can be taken and waits behind it). Its checks, the window check included, are made when it leaves the wait. If it passes, it becomes the pending job, and its window is protected from the next cycle. While the word waits, its window is not protected, and the sample stream can overwrite it, in which case the job is refused with error 4.

A window is protected from the cycle after the check cycle of its start word up to and including the cycle in which the job's last chip is stamped. The decoder predicts the check one cycle ahead and holds ``smp_ready`` at 0 in the check cycle, so that no chip is taken between the check and the start of the protection, and the count that the check sees is the one that the protection starts from. At most two windows are protected at a time, those of the running and the pending job. ``smp_ready`` is 0 while accepting the next chip would begin a buffer word that overwrites a chip of a protected window (the exact rule is in *Cleome-MPS interface*, section Samples). The replay reads one of the four sample SRAMs in one cycle of every four, and the packer writes at most one word every four cycles. Replay reads have priority, and a write that meets a read waits one cycle in the holding register.

Reset
-----

``rst_n`` is synchronous and active low, and you must hold it low for at least four cycles. The top registers it twice and drives the four partitions, and each partition registers it once more before its fan-out. No flop has an asynchronous reset, since the ASAP7 scan flops have none. Every lane clock gate is enabled while reset is asserted, so that the gated flops are cleared.

A reset ends the running and the pending job and drops every word held in the decoder, a waiting start word and the word behind it included, as well as an error report that waits to be sent. It empties the staging set and clears the sample count, the cycle count, the pass parity in the generators and in the lanes, the partitions' candidate lists, the reader's buffers, the sorter's sets and all pointers. Reports that have not been transferred are dropped. The SRAM contents are not cleared.

Let E0 be the first rising edge that samples ``rst_n`` high. The top's logic runs from edge E0+2 and the partitions' from edge E0+3. ``smp_ready``, ``cfg_ready`` and ``rpt_valid`` are forced to 0 from the first register stage and fall at the first edge that samples ``rst_n`` low. ``smp_ready`` and ``cfg_ready`` are set at edge E0+2, so the first sample or configuration word is transferred at edge E0+3 at the earliest, when the logic behind both ports is out of reset. No job can reach a partition before then.

Clocks, modes and scan
----------------------

There is one clock, ``clk``, and no asynchronous domain. Both modes run on the same pin:

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
   * - ``func``
     - 941 ps (1.0627 GHz)
     - 0
   * - ``shift``
     - 10 ns (100 MHz)
     - 1

Scan is full. Each partition has eight chains. Top chain i starts at ``scan_in[i]`` on the west edge, runs through chain i of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3``, then through the top's own flops of chain i, and ends at ``scan_out[i]`` on the east edge. The RTL connects ``scan_in`` to ``u_part0``, each partition's ``scan_out`` to the next partition's ``scan_in``, and ``u_part3`` to ``scan_out``, so every partition scan input has the same driver in the RTL and in the netlist, and the flow inserts the top's flops only between ``u_part3`` and the ``scan_out`` ports, which sign-off names as inserted. The flow stitches the top's flops by location after global placement. It cuts them into eight horizontal stripes of equal count, one a chain from the south. Each chain leaves ``u_part3``'s ``scan_out`` pin on the band's south edge, runs west along the upper half of the stripe's flops west of that pin and back east along the lower half, then east through the stripe's flops east of the pin, and ends at a port buffer beside ``scan_out[i]``. The hops between partitions follow the delay line and join neighbours. The hop from ``scan_in`` crosses about 130 um of the band to ``u_part0``'s scan pins; its hold is the partition's ``scan_in`` budget, and its setup counts only in mode ``shift`` (see Partition ports). A chain holds four partition chains of equal length, within one flop, and an eighth of the top's flops, within one, so the eight chains differ by at most five flops. With about 42,000 flops in the block, a chain holds about 5,300 flops and a load takes about 53 us in mode ``shift``.

Each lane is clock-gated. Its gate is enabled while a chip is at the lane's tap or still being integrated, and during reset, and its test enable is ``scan_en``. Lanes that hold no job are therefore stopped. The delay-line stages are never gated, because a gated stage could not take the first chip of a job from the stage before it. The collector, energy unit, banks and lists run ungated.

Floorplan
---------

The partitions sit 2 x 2 around a central cross. Its wide arm is a horizontal band across the die that holds all the top's logic and SRAMs, and its narrow arm is a plain channel between the two partition columns.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_part0``
     - southwest
     - R0
   * - ``u_part1``
     - northwest
     - MX
   * - ``u_part2``
     - northeast
     - R180
   * - ``u_part3``
     - southeast
     - MY

In each copy the partition's north edge faces the band and its east edge faces the channel, which puts its northeast corner at the centre of the die. ``dl_in`` sits on the north edge and ``dl_out`` on the east edge, both at that corner, and the three chain hops meet at the centre. ``u_part0`` to ``u_part1`` and ``u_part2`` to ``u_part3`` cross the band beside the channel (about 100 um), and ``u_part1`` to ``u_part2`` crosses the channel at the band's top edge (about 15 um). The clock pin is at the southwest corner, samples and packets enter on the west edge, and reports leave on the east edge.

Inside the partition the lanes run around the perimeter in delay-line order, from ``dl_in`` at the northeast corner west along the north side, down the west side, east along the south side and back up to ``dl_out``. At 32 lanes each lane gets about 13 um of the 430 um perimeter. The collector, energy unit, bank logic, lists and the four banks, in two facing pairs, fill the middle. Each pair faces across a channel of five M5 strap pitches (26.4 um), and the two pairs stand back to back. A bank's pins are 24 nm squares on one edge at a 0.528 um pitch, reached on M4 from the halo in front of them, and every M5 strap pair stands on a wall of M2 to M5 via stacks across the rows. A strap less than about 4 um in front of a pin edge leaves too little room for the escapes (run 004), so each bank is placed with a strap pair over its own pin edge, 0.15 um inside it, which puts the next strap 4.9 um in front of the pins. The banks' bottom edges put every pin centre on an M4 track. The floorplan stage checks both rules after the grid is built. The ``clk`` pin is at the middle of the north edge, and ``rst_n``, ``cg_``, ``cl_`` and scan pins are on the inner half of the north edge.

Along the band, from west to east, lie the input pins, the packer and the four sample SRAMs in two facing pairs with the write and replay logic between them, the decoder, then the job control and the four code generators near the centre, each beside its partition's ``cg_`` pins, with the replay's last register beside ``u_part0``'s ``dl_in``. The candidate reader, peak sorter, finger assignment, the path table and the output pins follow to the east. SRAM pins face logic, and each SRAM keeps room for hold buffers on its inputs.

The sizes below use an average cell area of 0.18 um\ :sup:`2`, taking about a third of the cells as scan flops (``SDFHx1_ASAP7_75t_R``, 0.36 um\ :sup:`2`) and the rest at about 0.09 um\ :sup:`2` on average. This estimate will be replaced by the synthesized area, and the outline will follow it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Arithmetic
     - Result
   * - Partition cells
     - 26,000 x 0.18 um\ :sup:`2`
     - 4,680 um\ :sup:`2`
   * - Energy banks
     - 4 x 8.36 x 42 um
     - 1,404 um\ :sup:`2`
   * - Partition outline at 54%
     - (4,680 + 1,404) / 0.54 = 11,268 um\ :sup:`2`
     - 128 x 88 um (54.0%)
   * - Band height
     - 84 um of sample SRAM + 2 x 6 um of rows, halo and hop crossings
     - 96 um
   * - Channel
     - limit 12 um
     - 10 um
   * - Core
     - (2 x 128 + 10) x (2 x 88 + 96)
     - 266 x 272 um
   * - Die
     - core + 2 x 2.16 um (eight rows) on each axis
     - 270.3 x 276.3 um
   * - Aspect ratio
     - 276.3 / 270.3 (height over width), limit 1.0 to 1.2
     - 1.02
   * - Band SRAMs
     - 4 x 16.72 x 84 + 16.72 x 42 um
     - 6,320 um\ :sup:`2`
   * - Band use
     - (6,320 + 15,000 x 0.18) / (266 x 96)
     - 35%

The first synthesis replaced the estimate (run 001 and run 003). The partition synthesizes to 67,436 cells and 9,626 um\ :sup:`2` with its banks, so at 54% it is 164.3 x 112.4 um, and its placed standard cells fill 57% of the core. Four such copies with a 96 um band would give an aspect ratio of 0.95, below the limit, so the top's floorplan grows the band until the die is square.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Measured (run 003)
   * - Partition outline
     - 164.3 x 112.4 um
   * - Die
     - 342.95 x 343.17 um, aspect ratio 1.00
   * - Band height
     - 113.8 um
   * - Channel
     - 9.99 um
   * - Top cells placed
     - 31,925, 17.4% of the band's rows

A partition with an aspect ratio of at least 0.73 would bring the band back to 96 um on a die of about 328 x 336 um. The partition's width and height are also not multiples of the site and track pitches (0.432 and 2.16 um), so the mirrored copies cannot sit on both grids at once. Both are open for the next floorplan.

The band's height is set by the standing sample SRAMs, not by its area. The space left takes the hop repeaters, the hold buffers and the clock tree. The sample buffer uses about 120 um of the band from the west edge (a 12 um input zone, four SRAMs of 16.72 um and two 20 um gaps between the facing pairs), and the path table sits 14 um from the east edge. The partition's north edge carries 96 pins over 128 um and its east edge 34.

Clock tree
----------

A scripted trunk runs from the clock pin at the southwest corner north on M7 over ``u_part0`` to the middle of the band, then east on M6 to the centre of the die. From there an H on M6 and M7 reaches the four partition ``clk`` pins, which lie at the middle of each partition's band edge. The bar runs along the middle of the band to 69 um each side of the centre, and the legs run 48 um north and south to the pins. Each tap is therefore 117 um from the centre through the same buffers, and the H is symmetric. The top's own flops and SRAMs get their tree from the H centre, with an insertion delay that matches the partitions' (60 + 250 ps).

.. list-table::
   :header-rows: 1

   * - Segment
     - Length
     - Budget at SS
   * - Trunk, pin to die centre
     - 138 um north + 127 um east
     - 120 ps
   * - H, centre to a partition tap
     - 69 um + 48 um
     - 60 ps
   * - Partition, tap to farthest clock pin
     - up to 64 + 88 um
     - 250 ps
   * - Total
     -
     - 430 ps of 595 ps, 165 ps to spare

The four taps must match within 15 ps at SS and at FF. The H gives each tap the same length, the same buffers and the same layers, and the copies of the partition share one internal tree. The taps therefore differ only by their surroundings. Flat timing gives the table of tap arrivals at both corners. Skew across both levels must stay within 100 ps.

As built, the flow's script buffers the clock port where it enters, places the trunk and H buffers, routes clock nets on M6 and M7, and hangs each SRAM on a buffer of its own fed from the net above a leaf of the register tree. The first measurement after the tree, on global-route parasitics, missed this budget at both ends: the taps arrive at about 309 ps at SS, and the partition's registers at 316 to 403 ps after its tap, which gives 714.5 ps of insertion and 220.8 ps of skew at SS (run record 004). The taps match within 5.1 ps.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, all with 5% OCV, 30 ps setup and 8 ps hold uncertainty. The figures below use ``SDFHx1_ASAP7_75t_R``: clock-to-output 93 ps at SS and 45 ps at FF into 3 fF (115 and 54 ps into 5 fF, and 40 ps at FF into 1.5 fF), setup 36 and 18 ps, hold 6 and 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Path
     - Budget at SS
     - Total
   * - Logic between flops
     - about 600 ps of cells and wire + 115 + 36 + 30, with the rest for local skew
     - 781 ps
   * - Bank read, add and register
     - 218 ps x 1.10 (the SRAM Liberty is a typical view only) + 40 ps wire + 250 ps add and saturate + 36 + 30
     - 596 ps
   * - Code broadcast from the ``cg_`` register to L lanes
     - 115 + 250 ps of buffering + 36 + 30
     - 431 ps
   * - Chain hop, setup
     - 115 + 100 ps hold delay + 70 ps of hop + 36 + 30 + 46 ps of clock difference
     - 397 ps

Chain hop hold
~~~~~~~~~~~~~~

A chain hop is timed between two partition taps. The launching and capturing partitions share the clock only up to the end of an H leg, or up to the H centre for ``u_part1`` to ``u_part2``. For the hops within one leg, OCV acts on about 250 ps on each side: the leg (about 25 ps) and the partition's tree up to the chain flops (about 225 ps, because they lie 64 um from the tap and the farthest flop 152 um). For ``u_part1`` to ``u_part2`` the table takes the whole H and the partition's full 250 ps, 310 ps on each side. The OCV is taken at its SS size, which is more than it is at FF.

.. list-table::
   :header-rows: 1

   * - Hold at FF (ps)
     - ``u_part0`` to ``u_part1``
     - ``u_part1`` to ``u_part2``
     - ``u_part2`` to ``u_part3``
   * - OCV, 5% of the uncommon tree on both sides
     - 25
     - 31
     - 25
   * - Hold uncertainty
     - 8
     - 8
     - 8
   * - Tap mismatch
     - 15
     - 15
     - 15
   * - Hold time of stage 0
     - 8
     - 8
     - 8
   * - Needed after the launching edge
     - 56
     - 62
     - 56
   * - Clock-to-output of stage L-1
     - 40
     - 40
     - 40
   * - Hold delay needed in the receiving partition
     - 16
     - 22
     - 16

The hold delay is put inside the partition, between ``dl_in`` and stage 0, where all four copies carry it, and the top keeps each hop as wire and repeaters. The partition's input budget below makes the partition's hold repair place at least 35 + 8 + 8 = 51 ps there at FF, which leaves 29 ps or more on every hop for the skew between the partition's first and last stages. That skew is the same in every copy. Scan hops in mode ``shift`` get the same treatment at ``scan_in``.

Top ports
~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, as the sign-off command's ``at_mean_arrival`` defines them, so the 430 ps of insertion delay is outside them. The port registers are kept within 30 ps of that mean. The inside figures are derated delays, and every minimum port delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 26 8 36 30

   * - Ports (budget)
     - Corner
     - Setup: delay left inside
     - Hold: delay needed inside
   * - ``smp_``, ``rpt_ready``, ``rst_n``, ``scan_in`` in (470 ps)
     - SS
     - 941 - 470 - 30 - 36 - 30 = 375 ps
     - 0 + 8 + 6 + 30 = 44 ps
   * -
     - FF
     - 941 - 470 - 30 - 18 - 30 = 393 ps
     - 0 + 8 + 8 + 30 = 46 ps
   * - ``cfg_`` in (420 ps)
     - SS
     - 941 - 420 - 30 - 36 - 30 = 425 ps
     - 44 ps
   * -
     - FF
     - 941 - 420 - 30 - 18 - 30 = 443 ps
     - 46 ps
   * - outputs (380 ps)
     - SS
     - 941 - 380 - 30 - 30 = 501 ps, 386 ps after a clock-to-output of 115 ps
     - 8 + 30 = 38 ps, covered by the clock-to-output of 93 ps
   * -
     - FF
     - 501 ps, 447 ps after a clock-to-output of 54 ps
     - 38 ps, covered by the clock-to-output of 45 ps

The input hold figures are met by the input buffer and, where needed, hold buffers that repair places. In mode ``shift`` each port has 4.0 ns of the 10 ns period outside, which leaves more than 5 ns inside. ``scan_in`` ends at ``u_part0``'s scan pins, so its inside is the hop and ``u_part0``'s own (see Partition ports), and the hold delay of that path is inside the partition. Its setup is timed in mode ``shift`` only, so the 470 ps row holds it for hold alone in mode ``func``. The register behind ``scan_out[i]`` is the last top flop of chain i, which the top's tree clocks as any other. The first top flop of each chain is fed by ``u_part3``'s last scan flop, whose clock-to-output at FF (about 40 ps) can fall short of the hold it needs there (8 ps of hold, 8 ps of uncertainty and up to 46 ps of clock difference), so the top's hold repair adds about 20 ps on the short hops of the southern chains. The ``scan_out`` pins stand at the south end of the band's east edge, ``scan_out[0]`` lowest, so the last hop of the northern chains runs up to the band's height (about 114 um), which fits in the 386 ps left after the clock-to-output.

Hold repair in the top's flow aims 15 ps past zero on every path, and 15 ps further on the paths from the data inputs (``FLOW_PORT_HOLD_MARGIN``, which the flow turns into a minimum input delay of -15 ps and which sign-off and the ECO stage leave out). Global route estimates the long nets from the ports slow at FF. In run 009, with the earlier chain order, in which ``scan_in`` fed the top's own flops, the hold slack from ``scan_in[7]`` to ``u_config.port_word[47]`` fell from +18.7 ps at global route to -8.0 ps on the extracted wires, because its hold buffer's net was estimated at 14.7 fF on a detour over M2 and M3 and built at 7.9 fF, while the top's endpoints lost 1.7 ps on average. That register was also clocked 39 ps after the reference register of ``at_mean_arrival``, which is more than the 30 ps assumed above. In run 010, with the extra margin, the top's worst hold at FF on the extracted wires was +5.4 ps inside the sample buffer, and in each mode and corner the worst hold path started at a register, not at a data input; the margin cost 103 more hold buffers (3,702 against 3,599). With the present chain order no ``scan_in`` path ends at a top flop, and these figures are measured again in the next sign-off run.

Partition ports
~~~~~~~~~~~~~~~

Each partition port is registered at the boundary. The inside of an input is therefore a buffer (and, on ``dl_in``, the hold delay) and the inside of an output is its register's clock-to-output. The orientations put each pin group on the same side of the band or channel in every copy, so one set of budgets holds in all four placements. It is sized for the longest outside path on the setup side and the shortest on the hold side. The budgets count from the mean clock arrival at the partition's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``rst_n``
     - 400 ps
     - -35 ps
     -
     -
   * - ``dl_in_sample``, ``dl_in_tag``
     - 400 ps
     - -35 ps
     -
     -
   * - ``scan_in``
     - no setup (``func``), 4,500 ps (``shift``)
     - -35 ps
     -
     -
   * - ``cg_code``, ``cg_job``, ``cl_cmd``
     - 300 ps
     - -35 ps
     -
     -
   * - ``scan_en``
     - 300 ps (``func``), 4,500 ps (``shift``)
     - -35 ps
     -
     -
   * - ``dl_out_sample``, ``dl_out_tag``
     -
     -
     - 700 ps
     - -10 ps (1.x: 10 ps)
   * - ``scan_out``
     -
     -
     - 700 ps (``func``), 5,700 ps (``shift``)
     - -10 ps (1.x: 10 ps)
   * - ``cl_valid``, ``cl_data``, ``cl_done``
     -
     -
     - 600 ps
     - -10 ps (1.x: 10 ps)

The outside of an input is the launching register's clock-to-output, the wire, and up to 46 ps of clock difference (31 ps of OCV and 15 ps of tap mismatch, or the match between the top's tree and the taps):

- ``dl_in``: 115 ps + 70 ps for the 100 um hop + 46 ps = 231 ps, within 400 ps. The replay into ``u_part0`` starts beside its pins.
- ``scan_in`` of ``u_part1`` to ``u_part3``: the previous partition's last scan flop, 115 ps + up to 122 ps for the hop of at most 174 um along the band's north edge + 46 ps = 283 ps, within 400 ps, which no longer binds (see ``u_part0``).
- ``scan_in`` of ``u_part0``: the top's ``scan_in`` port, whose budget is 470 ps in mode ``func`` and 4,000 ps in mode ``shift``. With 20 ps for the input buffer, 91 ps for the hop of about 130 um from the west edge and 46 ps, that is 627 ps in mode ``func`` and 4,157 ps in mode ``shift``. ``scan_in`` is read only while ``scan_en`` is 1: in mode ``func`` ``scan_en`` is 0, which deselects the ``SI`` pin of every scan flop (the flop's next state is its ``D``), so the partition's SDC declares setup from ``scan_in`` false in mode ``func`` and keeps its hold check; in mode ``shift`` the budget is 4,500 ps, which holds 4,157 ps. The exception rests on a proof that the scan trace makes on each final netlist: the fan-out of every ``scan_in`` ends at ``SI`` pins (or at ``scan_out``) through combinational cells only, and every scan flop takes ``SE`` from ``scan_en`` through buffers only. Flat timing applies the same exception at each copy's ``scan_in`` in mode ``func`` only and leaves those pins' setup budget out there. It times mode ``shift`` as well, setup at SS and hold at FF, with every partition pin held to its budget of that mode. In mode ``shift`` ``scan_out`` has an output budget of 5,700 ps, so that the sending copy keeps at most 10,000 - 30 - 5,700 = 4,270 ps inside, and the receiver's outside of 4,270 + 122 + 46 = 4,438 ps stays within its 4,500 ps. The partition's timing view of mode ``func`` therefore has only a hold arc on ``scan_in``, so the top's own timing has no setup into ``scan_in`` of any copy, in either mode. The partition's sign-off times the inside against 4,500 ps in mode ``shift``, and flat timing times the whole path from the top's port or the previous copy's last scan flop. A budget of 650 ps in mode ``func`` was tried before (run 011's trial of the partition): the partition's hold repair then stopped against setup at SS and hold missed by 9.7 ps at FF on ``scan_in[1]``, because the first flop of each partition chain is a lane flop clocked up to 34 ps after the mean at FF and needs about 80 ps of delay there; with no setup from ``scan_in`` the hold repair is free to add it (*Cleome-MPS design review*, U1).
- ``cg_``, ``cl_cmd``: 115 ps + 30 ps + 46 ps = 191 ps, within 300 ps. Each generator and the reader sit beside their partition's pins.
- ``rst_n``: 115 ps + 100 ps of buffered fan-out to four partitions + 46 ps = 261 ps, within 400 ps.
- Minimum: 40 ps of clock-to-output at FF less 46 ps is -6 ps, which the -35 ps budget covers with 29 ps to spare.

The outside of an output is the wire, the receiving side's inside and setup, and the clock difference:

- ``dl_out``: 70 ps + 100 ps of hold delay at SS + 36 ps + 46 ps = 252 ps, within 700 ps. Inside, 941 - 700 - 30 - 30 = 181 ps covers a clock-to-output of 93 ps into the port buffer and the buffer's delay into 45 fF. This is the tightest partition budget, so the last stage and the last scan flop feed their port buffers through no logic beyond the inverter that a ``QN`` output needs and the hold buffers that repair adds.
- ``cl_``: 30 ps + 36 ps + 46 ps = 112 ps, within 600 ps, with 281 ps inside.
- Minimum: an output minimum of -10 ps holds the output until 8 + 10 = 18 ps after the sending copy's mean clock arrival. At a receiver clocked up to 46 ps later, that is -28 ps, which its input minimum of -35 ps covers, and at the top's reader of ``cl_`` it is covered in the same way by the top's own hold timing. The clock-to-output of 40 ps at FF covers the 18 ps. Releases 1.0 and 1.1 keep the frozen +10 ps, which only asks the output to hold until -2 ps, so a partition that just meets it could present new data at -48 ps of the receiver's mean, 13 ps earlier than the receiver's budget allows. Their hops are met because each output is a flop whose clock-to-output is about 40 ps, and flat timing measures them (*Cleome-MPS integration*, section Port budgets).

Each budget holds with the partition's driver on every input, a ``BUFx4_ASAP7_75t_R``, and with a load on every output. In release 2.0 that load is 45 fF, which covers the top's wire of a hop or of the reader of ``cl_`` and the receiving side's pin and inner wire: in run 020 the top's wire reached 35.8 fF on ``scan_out`` of ``u_part1`` (its hop to ``u_part2`` runs about 150 um, because mirroring reverses the order of the scan pins), 26.3 fF on ``dl_out`` and 20.1 fF on ``cl_data``. Every output is its register followed by a port buffer that the flow sizes for that load and that the clock stage moves beside its pin before its repair, because into 45 fF the wire from a buffer left near its input, up to 50 um inside, cost up to 90 ps (run 021's first clock stage). Timed into 5 fF, as in 1.x, the flow left ``BUFx2`` port buffers about 30 um from their pins and, behind hold buffers, drove ``scan_out[6]`` from a ``BUFx2``, and flat timing of run 020 found that pin 34.3 ps past its 700 ps budget of mode ``func`` in ``u_part1``. No copy reads ``scan_out`` in mode ``func``, since ``scan_en`` at 0 deselects every ``SI`` pin, but ``dl_out`` and ``cl_`` carry the same loads, and the partition is timed into the load that it drives. Releases 1.0 and 1.1 keep their frozen 5 fF. Their flat timing measures every pin under its real load.

The top is timed by the partition's timing views, which ``write_timing_model`` gives the constraints of the partition's own paths. Where the partition has slack inside, the top could then deliver an input later or earlier than its budget, and the budget would not hold in that placement: run 020's top brought ``rst_n`` to ``u_part2`` 23.2 ps after its 400 ps budget, while flat timing read 165.8 ps of setup slack on that path inside the partition. In release 2.0 the abstract stage therefore raises each input's setup and hold constraint in every view to what its budget of mode ``func`` asks, where that is tighter (``scripts/view_budgets.py``). With I the view's insertion (the partition's mean clock arrival at its registers from its clock pin, midway between early and late, at that corner), P = 941 ps, 30 ps of setup and 8 ps of hold uncertainty, an input with budget [min, max] gets a setup constraint of at least P - 30 - I - max and a hold constraint of at least I + min - 8, relative to the clock pin. The top then times each input against its budget of mode ``func``, a little tighter than flat timing does, because the top takes the capture clock early for setup and late for hold and I lies midway between the partition's early and late means. On run 020's slow view (I = 284.0 ps) that raised 84 of the 86 setup edges (``rst_n`` from -24.3 to 227.0 ps) and all 102 hold edges. The two that stayed are ``scan_en``'s, whose setup in mode ``func`` is not judged, since sign-off holds ``scan_en`` at 0 there. In mode ``shift`` the views are the same, so the top's own timing holds every input only to its budget of mode ``func``, which the mode's equal paths meet for every input but ``scan_en`` and ``scan_in``. Their budgets of 4,500 ps in mode ``shift`` are checked by flat timing alone. Outputs keep the views' own arcs, because one Liberty table serves both the early and the late arrival, and raising it to the budget would hide hold at the receiver. The top could thus build a hop longer than the budgets leave after a sender at its full output budget, which flat timing shows as a miss at the receiver's pin. The hops of the floorplan are at most about 150 um.

Across a hop the two budgets leave room for each other. With the sending partition at its 181 ps limit and the receiving one at 941 - 400 - 30 - 30 = 481 ps including setup, a hop of up to 941 - 30 - 46 - 181 - 481 = 203 ps of wire still meets setup. Flat timing on extracted parasitics across both levels proves every one of these figures.

Power grid and IR drop
----------------------

The partition's grid is M1 and M2 rails with M5 straps, which are its supply pins and cross the banks' M4 supply bars. The top has rails in the band, M6 and M7 straps that reach the partitions' M5 pins and the band, and an M8 and M9 mesh. M8 and M9 carry power only. The top's sources are points along the M9 straps under each bump pad, on a bump pitch of at most 50 um, because one point per bump would overstate the drop. The flow writes these points for the grid it builds, and the floorplan stage stops unless they equal the ones that the top's sign-off configuration reads (``signoff/mps_top_bumps.toml``), so the drop is judged at the feed that the grid was built for.

The drops of the two levels add, so the 3% limit on static drop is shared out between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - SRAM power
     - Fed from
   * - ``mps_part``
     - 0.5%
     - 3.5 mV
     - 4 x 2 mW = 8 mW
     - M5 pins across its whole area
   * - ``mps_top``
     - 2.5%
     - 17.5 mV
     - 4 x 5 mW + 5 mW = 25 mW
     - points on the M9 straps under the bumps

As built, the partition's strongest current sinks are its clock buffers, and along the 0.018 um rails the drop at a cell grows with its distance from the nearest strap pair's via stacks. In run 007 the worst drop, 3.89 mV (0.556%) on VDD, stood at a BUFx12 of the tree's second level 2.4 um from a pair at a row's end beside a bank, while clock buffers within 1 um of a pair dropped 0.6 mV on average. After the tree is built, the flow therefore moves each BUFx8 and BUFx12 clock buffer under the nearest strap pair in a row within 5 um, and legalizes the other cells around it. On run 007's partition rebuilt from placement, with the sign-off run's instance powers, the worst VDD drop fell to 1.25 mV (0.18%). Moving all 990 of them cost the timing of bank 0's read path, which missed setup by 2.3 ps in run 008, so the flow now moves only the tree's two top levels and the banks' own buffers, 10 buffers, and feeds each bank's buffer from two levels above its leaf. In run 009 the partition's worst drop is 2.03 mV (0.289%) on VSS, at a buffer of the register tree, within its 0.5% share, and its timing passes sign-off.

The top's M6 straps are 0.288 um wide on a 5.4 um pitch, its M7 straps 0.544 um wide on a 5.4 um pitch, and its M8 and M9 straps 1.6 um wide on a 4 um pitch, a strap of each rail every 4 um. In the top's drop analysis the largest currents below M8 flow through the M6 to M7 vias of one M6 strap across the middle of each partition (up to 2.9 mA a via), so each partition's current appears to enter at its middle rather than spread over its M5 pins. Up to run 010 the configuration held every M9 strap at the supply along its whole length, and the top's drop read 2.23% on VDD and 2.33% on VSS. Fed at the bump points instead, run 010's grid (M7 0.544 um wide, M8 and M9 on an 8 um pitch) read 2.52% and 2.62%, above the 2.5% share, and halving the sheet resistance of one layer at a time in that analysis took the VDD drop from 17.65 mV down by 1.30 mV for M6, 0.80 mV for M7, 0.43 mV for M8 and 0.75 mV for M9. The M6 straps are kept, since M6 carries most of the band's horizontal routing, and the grid doubles the metal of M7, M8 and M9 instead, each by halving its pitch. The straps keep their widths, because the DRC deck allows at most 0.64 um of M7 width (rule M7.W.2, which a trial with 1.088 um M7 straps broke 64 times) and pdngen at most 2 um on M8 and M9.

The SRAMs of the block count 4 x 8 + 25 = 57 mW. The partition is fed at its M5 pins everywhere, and in runs 009 and 010 used 2.03 mV of its 3.5 mV share. The top carries the whole block's current from the bumps to the partitions' pins: 251.8 mW at TT in run 010's workload run on the final netlists (about 48 mW for each partition, SRAMs included, and 25 mW for the top's SRAMs), which is the power that the drop analysis of both levels uses.

ECO 1: filler words
-------------------

Release 1.1 changes one rule of the configuration decoder. A word of type 0 is a filler word, which the SoC's configuration path sends to pad a packet to a whole burst, and the decoder drops it without a report (*Cleome-MPS interface*, section Filler words). Release 1.0 answered each such word with an error report of code 5. The change is made as a functional ECO on the routed and signed-off top of release 1.0, so the partitions, the clock tree, the pins, the outline and the power grid stay as they were.

The RTL change is one term in the decoder's port register. ``port_new``, the flag that marks the port register as holding a new word, is set by ``cfg_valid & cfg_ready`` in 1.0 and by ``cfg_valid & cfg_ready & (cfg_data[63:60] != 0)`` in 1.1. A filler word is still taken into the word register, as every word is in a cycle in which ``cfg_ready`` is 1, but it is never marked valid, so it never moves on to the decoder register. In 1.0 the word register was also loaded in every ready cycle without a transfer, so the block's state after a filler word equals its state after an idle cycle with the same ``cfg_data``. No other register changes its next state, and no register is added.

The netlist change follows from that term. The ECO starts from the final top database of release 1.0 as ``make`` rebuilds it, which passed sign-off in run 013 and passes again in the run that builds ECO 1. There the D input of ``u_config.port_new`` is driven by the product of ``cfg_valid`` and ``cfg_ready``, and that net has no other load. The ECO adds two cells: an OR4 (``eco1_type_or``) whose inputs are the four type bits ``cfg_data[63:60]`` behind their input and hold buffers, and an AND2 (``eco1_port_new_and``) between the old D net and the D pin, with the OR4's output as its second input. Both cells are placed on fill beside ``u_config.port_new``: the script removes only the fill cells under them and fills the gaps at their ends again, so no start cell moves. Five existing nets change their pins (the four type-bit nets and the old D net) and two nets are new.

Only those seven nets are routed. The detailed router rips up and routes again any net near a violation that it finds, and on the routed top of 1.0 it found violations spread over the whole die in its first pass. So for the routing every other signal net is taken off its cell pins, with its wire detached and its guides set aside, and its wires near the change are copied into routing obstructions. Everything outside a window of 15 um around the pins of the seven nets is obstructed on M1 to M7. The nets, wires and guides are restored afterwards, and the script fails if any net but the seven has different wires.

Four groups of paths change timing: the type bits into ``port_new`` (new), the type bits into ``port_word[63:60]`` (one more load), and ``cfg_valid`` and the ``cfg_ready`` flop into ``port_new`` (one more gate). On the extracted wires of the ECO in run 014 the setup slack at ``port_new`` is 161.7 ps at SS (207.7 ps before), and the hold slack from the type bits is 36.9 ps at FF, so these paths do not bind. If extraction shows a setup miss, or a hold slack below the margin ``ECO1_HOLD_MARGIN`` (0 for the release), the script repairs it in passes, at most three, each on extracted wires. Setup is repaired by ``repair_timing`` with buffers and resizing only. Hold is repaired by the script itself, since ``repair_timing -hold`` on the routed top had not left its first iteration after ten minutes with three endpoints: a BUFx2 goes in front of each target pin, where the target of an endpoint is the endpoint itself, or, for a macro input driven by a buffer whose every load has at least 50 ps of setup slack (``ECO1_HOLD_SETUP_ROOM``), the input of that driving buffer, so that the macro pin keeps its wire. Each new cell goes on fill midway between its net's driver and the target pin, in the same way as the edit's cells, and only the nets of new or resized cells are routed, in the same way as the edit's nets. If the router leaves violations, the held nets with a wire within 0.1 um of one are set free and routed too, at most twice, and count as rerouted. The pass then extracts again, and the gaps beside all new cells are filled once at the end.

The repair was run on a copy with a hold margin of 10 ps, above the start's worst hold slack of 8.55 ps (run 015). Three endpoints lay under the margin, all on SRAM inputs of the sample buffer, and each got a buffer in front of the buffer that drives it, away from the SRAM edge. Six nets were routed with no violation, and after one pass the worst hold slack was 10.03 ps and the worst setup slack 17.74 ps, with no start cell moved. In run 014 the repair put its buffers beside the SRAM pins instead, and routing their nets there left 22 violations.

The ``[frozen]`` table of the ECO's sign-off keeps the ports, the pin shapes, the pin order, the outline, the clock tree and the placement of every start cell. It needs no exception, because the sign-off command counts no fill cell, so the two fill cells under the new cells are neither removed cells nor moved ones. It also keeps the wires and vias of M8 and M9, which carry only the power grid. ``logic`` and ``netlist`` are left out because the change is functional, and ``base_layers`` because cells are added.

Release 2.0: compact outline and timed scan enable
--------------------------------------------------

Release 2.0 implements the function of release 1.1 again from the sources in a smaller outline. The RTL is that of 1.1 (``rtl/`` with ECO 1's decoder patch), the partition's synthesized netlist is that of 1.0, and every limit, pin, port budget, clock and mode of 1.1 stands. Two things change: the partition's shape and its grid, and the timing of ``scan_en`` in mode ``shift``. The flow of 2.0 is a variant beside that of 1.x (levels ``mps_part_compact`` and ``mps_top_compact``, configurations ``signoff/mps_part_compact.toml`` and ``signoff/mps_top_compact.toml``), so ``make`` still rebuilds the databases of 1.0 and 1.1 as they were.

Outline
~~~~~~~

In 1.x the partition is 164.3 x 112.4 um (aspect ratio 0.68), and four such copies around a 96 um band would make the die wider than high, so the top grew the band to 113.8 um. In 2.0 the band keeps the height that the standing sample SRAMs need (84 um of SRAM and 6 um on each side for rows, halo and the hop crossings), and the partition takes the shape that puts the die within the aspect ratio limit of 1.0 to 1.2 around that band.

The die follows from the partition outline W x H, the channel C, the band B and a margin of eight rows (2.16 um) on each side:

- die width = 2 x W + C + 4.32 um
- die height = 2 x H + B + 4.32 um
- partition core = (W - 2.16) x (H - 2.16) um, which the synthesized netlist (9,626.4 um\ :sup:`2` with the banks) must fill to 54%, that is about 17,830 um\ :sup:`2`

The grid fixes the steps of W, H, C and B. The top's sites are 0.054 um wide and its rows 0.27 um high, its vertical tracks are M1 and M3 at 0.009 + k x 0.036 um and M5 at 0.012 + k x 0.048 um, and its horizontal tracks are M2 in a pattern of period 0.27 um and M4 at 0.012 + k x 0.048 um. The partition has the same tracks from its own origin. A copy mirrored about its vertical axis (``MY``, ``R180``) with its lower left corner at x0 maps a partition track at a to x0 + W - a. For M5 that is a top track when x0 + W is 0.024 um more than a multiple of 0.048 um, and for sites when x0 + W is a multiple of 0.054 um. With x0 on a grid of 0.432 um (the least common multiple of 0.054, 0.036 and 0.048 um), W must therefore be an odd multiple of 0.216 um. In the same way a copy mirrored about its horizontal axis (``MX``, ``R180``) with y0 on a grid of 2.16 um puts its M4 tracks and its rows on the top's when H is an odd multiple of 1.08 um. The M2 pattern is symmetric within its period and follows the rows.

A width that is a multiple of 0.432 um, as release 1.x's plan proposed, puts the M5 pins of the two x-mirrored copies 0.024 um off the top's tracks, and a height that is a multiple of 2.16 um puts the M4 pins of the two y-mirrored copies 0.024 um off. M1 and M3 cannot be brought onto the top's tracks together with M5 in an x-mirrored copy at any width, because M1 needs x0 + W to be an odd multiple of 0.018 um and M5 an odd multiple of 0.024 um, which are odd and even multiples of 0.006 um. The partition has no pin on M1 to M3, and its abstract blocks M1 to M5 over its whole area at the top, so those tracks of the mirrored copies meet no top wire. The grid check reports their offset and does not fail on it.

The copies stand at x0 = 2.16 um and 2.16 + W + C um, and y0 = 2.16 um and 2.16 + H + B um. Both are on the 0.432 and 2.16 um grids when C is an odd multiple of 0.216 um and B an odd multiple of 1.08 um, so the channel is 9.72 um and the band 96.12 um.

The outline is chosen by a rule: the smallest die among the outlines on these grids whose partition core is filled to at least 54% and to less than 54% one width step wider, whose die has an aspect ratio of 1.0 to 1.2, and whose lane ring fits beside the banks (section Partition inside the outline). For each height the first two conditions give one width, and the die grows as the partition gets wider:

.. list-table::
   :header-rows: 1

   * - Partition W x H (aspect)
     - Core use
     - Die (aspect)
     - Die area
     - Lane ring at the floorplan
   * - 143.208 x 128.520 um (0.897)
     - 54.0%
     - 300.456 x 357.480 um (1.190)
     - 107,407 um\ :sup:`2`
     - not tried; 142.776 um wide, it wanted 25.9 um and had 22.7 um
   * - 145.368 x 126.360 um (0.869)
     - 54.1%
     - 304.776 x 353.160 um (1.159)
     - 107,635 um\ :sup:`2`
     - wanted 25.8 um, had 24.8 um
   * - 147.960 x 124.200 um (0.839)
     - 54.1%
     - 309.960 x 348.840 um (1.125)
     - 108,126 um\ :sup:`2`
     - fits, 25.8 um deep, regions filled to 0.56 to 0.63
   * - 150.552 x 122.040 um (0.811)
     - 54.1%
     - 315.144 x 344.520 um (1.093)
     - 108,573 um\ :sup:`2`
     - fits, 25.7 um deep, regions filled to 0.58 to 0.62
   * - 156.168 x 117.720 um (0.754)
     - 54.1%
     - 326.376 x 335.880 um (1.029)
     - 109,623 um\ :sup:`2`
     - not tried; 158.760 um wide, it fits, 25.4 um deep, regions filled to 0.54 to 0.69

The partition of release 2.0 is therefore 147.960 x 124.200 um (aspect ratio 0.839, 18,376.6 um\ :sup:`2`), with its core filled to 54.1% by the synthesized netlist (54.3% as the floorplan counts it, in whole sites), and the die is 309.960 x 348.840 um (aspect ratio 1.125, 108,126.4 um\ :sup:`2`), 8.1% less than the 117,691.5 um\ :sup:`2` of release 1.1.

Two outlines at the ends of the range were placed in trials, each at 4 threads from the same netlist, and then routed globally (the partition's own placed report, ``make mps_part_compact-report``):

.. list-table::
   :header-rows: 1

   * - Trial outline
     - Setup WNS and TNS at SS after placement
     - Global route use, overflow
     - Wire length
   * - 158.760 x 115.560 um
     - -17.2 ps, -17.2 ps
     - 34.9%, 0
     - 492,713 um
   * - 142.776 x 128.520 um
     - -16.1 ps, -33.9 ps
     - 35.9%, 0
     - 500,064 um

Neither shape changed the timing or the congestion materially, so the choice rests on the die area and on the lane ring, whose fill sets how far each lane's cells spread. The chosen outline lies between the two trials.

Partition inside the outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's scripts are those of 1.x, which find their sizes from the outline: the banks stand in two facing pairs on the M5 strap grid at the middle of the core (a block 86.31 um wide and 42 um high), the lane ring is sized for its cells at a fill of 0.60 between the banks and the core's edge, each side of the ring takes a whole number of lanes, and the pins are placed by edge (``dl_in`` at the northeast corner of the north edge, ``dl_out`` on the east edge below it, ``clk`` at the middle of the north edge, and the control, code, candidate and scan pins along the inner half of the north edge). In the chosen outline the ring is 25.8 um deep, with 11, 7, 9 and 5 lanes on the north, west, south and east sides and regions filled to 0.56 to 0.63 (1.x: 25.1 um, 12, 6, 10 and 4 lanes, 0.55 to 0.63). A narrower partition leaves less room than the ring wants beside the banks, and the script then makes the ring shallower and its regions fuller (0.60 to 0.71 in the trial at 142.776 um), which is why the rule above asks for a ring that fits. The north edge carries 96 pins over 148 um, the east edge 34.

Top floorplan
~~~~~~~~~~~~~

The band is 96.12 um and the channel 9.72 um. The top's scripts are those of 1.x, with the channel and band as settings, and the floorplan stops if the die leaves the aspect ratio limit or a copy's corner misses its grid point. The check is made in database units, since a remainder taken in microns in floating point misses by a rounding error (``fmod(213.84, 2.16)`` gives 2.1599999). The sample SRAMs stand 84 um high in the band. The script that places them starts about 6 um above the band's south edge and moves each one by whole rows until every pin centre lies on an M4 track, as in 1.x, so about 6 um of rows stay below and above them. The clock arms run along those strips, below and above the SRAMs, and the SRAMs' input hold buffers stand in the 20 um gaps in front of their pins. The chain hops of ``u_part0`` to ``u_part1`` and ``u_part2`` to ``u_part3`` cross the band beside the channel, about 100 um (1.x: about 118 um), and ``u_part1`` to ``u_part2`` crosses the channel at the band's north edge, about 15 um. The hops keep the rule of 1.x: wire and repeaters at the top, hold delay inside the receiving partition (section Chain hop hold). A shorter hop has less wire delay, which helps setup and does not change hold, because the hold delay that the partition's input budget makes its repair place (at least 51 ps at FF) does not depend on the hop.

Clock tree
~~~~~~~~~~

The trunk and the H are placed by the script of 1.x from the tap positions. In 1.x the H's bar runs north and south from its centre buffer to four arm buffers beside it, 3 um inside the band's edges, and each arm runs along its band edge from its buffer to a tap. An arm drives a partition's clock pin, so the global router takes it for a leaf net and does not keep it on the clock layers (M6 and M7). On 2.0's first global route one arm went on M2 while the other three went on M4, and its tap came 30 ps after the others at SS, against the 15 ps limit. In 2.0 each arm buffer therefore stands at its tap, 3 um inside the band, and the arms belong to the bar's net, which drives only buffers and stays on M6 and M7. The arm buffers stand in the rows below and above the sample SRAMs, clear of their halos. Each tap is at the middle of a partition's band edge, 78.84 um east or west of the die's centre line and 48.06 um above or below the band's centre, so the arms are 78.8 um and the bar's halves 48.1 um (1.x: 87.2 um and 56.9 um). The trunk runs 129.4 um north from the clock pin to 3 um inside the band, then 146.8 um east and 45.1 um north to the H centre (1.x: 117.6, 163.3 and 54.0 um). The path from the clock pin to a tap is therefore about 448 um long against 479 um in 1.x, and the partition's own tree is about as deep (tap to farthest clock pin up to 72 + 122 um in its core, against 80 + 110 um). Run 015 measured 550.5 ps of insertion at SS against the cap of 595 ps, so 2.0 is expected to land within a few picoseconds of that, and the tap match within 15 ps and skew within 100 ps are measured again at SS and FF.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The partition's grid is that of 1.x. The top's grid keeps its straps, widths and pitches, and its bump array follows the die with the SoC's bump pattern: 16 um bumps on a 25 um checkerboard, each rail's bumps 50 um apart along rows and columns. The die of 309.96 x 348.84 um takes 12 x 14 = 168 bumps, against 14 x 14 = 196 on the 342.95 um die of 1.x. The block's power is unchanged, so the current per bump rises by 16.7% (84 bumps a rail against 98), more than the 8.1% by which the die shrinks. Scaled by that, run 015's top drop of 1.965% would become about 2.29% against the 2.5% share. The drop is measured at sign-off on the new feed points. The feed points that the flow writes for the new grid are kept in ``signoff/mps_top_compact_bumps.toml``, and the floorplan stage stops unless the two agree.

Scan
~~~~

The chains are those of 1.x. The top's own flops are stitched in eight stripes of equal count across the band, which is now 96.12 um high, so the last hop of the northern chains to ``scan_out`` is at most about 96 um.

Scan enable in mode shift
~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.x each level's sign-off holds ``scan_en`` at 1 in mode ``shift`` by case analysis, so its own transitions are timed only by flat timing across both levels, where the top's tree brings it to every partition pin well after the copy's mean clock (run 019: hold +67.1 ps at FF). In 2.0 it is an input of mode ``shift`` like the others, with the top's budget of that mode (0 to 4,000 ps), and its paths to the ``SE`` pin of every scan flop and to the test enable of every lane clock gate are timed for setup at SS and for hold at SS and FF at 100 MHz, in each level's sign-off and in flat timing in all four placements. Mode ``func`` still holds it at 0. Both SDCs read the variable ``SCAN_EN_TIMED``, which the sign-off configurations of 2.0 set to 1 for mode ``shift``. Left unset, it gives the constraints of 1.x.

Two other things follow from leaving ``scan_en`` free in mode ``shift``. Every functional path is timed at the 10 ns period as well, which covers the capture cycle of a stuck-at test at the test clock and adds no constraint, since the same paths meet 941 ps in mode ``func``. The lane clock gates also pass the clock in mode ``shift``, which they do not while ``scan_en`` is held at 1, since OpenSTA passes no edge through a clock gate whose test enable is held at 1. In the first flat timing of run 012, which held it so, only 3,157 of each copy's 7,093 registers were clocked in mode ``shift``.

*Loads.*

``scan_en`` drives every scan flop and every lane clock gate of the block:

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Clock gates
     - Loads
   * - partition, each copy
     - 7,093
     - 32
     - 7,125
   * - four copies
     - 28,372
     - 128
     - 28,500
   * - top
     - 6,544
     - 0
     - 6,544
   * - block
     - 34,916
     - 128
     - 35,044

The partition's figures are counted in its synthesized netlist, the netlist of 1.0 that 2.0 places again (7,093 flops and 32 ``ICGx1_ASAP7_75t_R``), whose flops the floorplan stage makes ``SDFHx1`` scan flops, and the placed partition of 2.0 holds 7,093 of them. The top's are counted in the synthesized netlist of 2.0's top, on 1.1's RTL (6,544 flops and no clock gate), which agrees with the eight chains of run 012 (818 top flops each). The block therefore has 35,044 scan-enable loads, fewer than the 42,000 flops of the estimate before synthesis.

*Tree at the top.*

The ``scan_en`` port is on the west edge in the control group, at y = 164.32 um in the placed top of 2.0. The partitions' ``scan_en`` pins are on M5 on the inner half of their north edges, 77.00 um from the partition's west edge, so they stand on the band's edges at two places:

.. list-table::
   :header-rows: 1

   * - Copy
     - Orientation
     - ``scan_en`` pin (um)
     - Route from the port
   * - ``u_part0``
     - R0
     - 79.16, 126.17
     - about 117 um
   * - ``u_part1``
     - MX
     - 79.16, 222.67
     - about 138 um
   * - ``u_part2``
     - R180
     - 230.80, 222.67
     - about 289 um
   * - ``u_part3``
     - MY
     - 230.80, 126.17
     - about 269 um

The flow's buffering after placement splits the port's net into a tree by location along the band, and the four partition pins hang on it among the top's 6,544 flops, on M2 to M7 as signal nets with no layer reserved. A branch of their own for the partition pins would keep the top's flops off their arrival; it is not built, because the budget below leaves room for the shared tree.

The partition pin's budget of mode ``shift`` sets the length of the first branch. Counted as for ``scan_in`` (see Partition ports), the outside at a copy's pin is 4,000 ps at the port, 20 ps for the input buffer, the buffered route at about 0.7 ps/um and 46 ps of clock difference:

- ``u_part0``: 4,000 + 20 + 82 + 46 = 4,148 ps, within 4,500 ps.
- ``u_part1``: 4,000 + 20 + 97 + 46 = 4,163 ps.
- ``u_part3``: 4,000 + 20 + 188 + 46 = 4,254 ps.
- ``u_part2``: 4,000 + 20 + 202 + 46 = 4,268 ps.

The branch may therefore take at most 4,500 - 4,000 - 20 - 46 = 434 ps at SS to any partition pin. On the hold side the outside at a copy's pin is 0 at the port plus the input buffer and the route at FF, less 46 ps of clock difference, so the budget of -35 ps holds once the buffer and the route take 11 ps, which the shortest route, 117 um, exceeds.

*Tree in the partition.*

The flow puts a buffer behind the pin, and the repair of the placement stage splits the pin's net into a tree by location, aiming every transition 20% under the limit (``SLEW_MARGIN``). The farthest scan flops lie in the south corners, about 200 um of route from the pin. The tree is routed on M2 to M5, the partition's signal layers, under the top's straps.

The Liberty of the kit gives every ``SE`` pin, of ``SDFHx1`` and of ``ICGx1``, a transition limit of 320 ps at every corner, which the sign-off of each level holds, and the flow aims at 256 ps. The transition moves the checks at ``SE`` only a little:

.. list-table::
   :header-rows: 1

   * - Check at ``SE``
     - Transition up to 80 ps
     - 160 ps
     - 320 ps
   * - Setup of ``SDFHx1`` (LVT) at SS
     - 61 ps
     - 72 ps
     - 89 ps
   * - Setup of ``ICGx1`` (RVT) at SS
     - 86 ps
     - 98 ps
     - 117 ps
   * - Hold of ``SDFHx1`` (LVT) at FF
     - 13 ps
     - 13 ps
     - 13 ps

The figures are the largest of the Liberty tables for a clock transition of up to 80 ps. The hold of ``ICGx1``'s test enable is negative at both corners.

*Hold at FF.*

``scan_en`` comes from a register of the SoC's test controller, so its hold is set by the port budgets, not by a clock-to-output inside the block. An ``SE`` pin needs its data after the late clock arrival of its register, plus 8 ps of hold uncertainty and its hold time, while the budget counts from the mean early clock arrival. The difference between the two is the spread of the registers above the mean plus the OCV of both clock paths. The figures below take it from the flat timing of release 1.x, whose partition and top trees 2.0 builds again: the latest partition register at 353.9 ps at FF (run 012, midway between early and late), 371.6 ps late, against a mean early arrival of 302.7 ps in ``u_part0`` (run 013), and the latest top register at 320.8 ps (336.8 ps late) against a mean of 291.8 ps at the top's port registers (277.2 ps early).

.. list-table::
   :header-rows: 1

   * - Hold at FF (ps)
     - Partition, from its pin
     - Top, from the port
     - Flat, from the port to a partition's flops
   * - Earliest outside arrival
     - -35
     - 0
     - 0
   * - Hold uncertainty
     - 8
     - 8
     - 8
   * - Hold time of ``SE``
     - 13
     - 13
     - 13
   * - Latest register, late, after the mean early arrival
     - 69
     - 60
     - 94
   * - Delay needed from the pin or port
     - 125
     - 81
     - 115

These figures take the latest register of the whole level against the earliest outside arrival, so they bound the need from above. The check is made per register, against that register's own clock. In 2.0 the flows of both levels leave only the setup of ``scan_en`` out of repair after the clock tree and in the ECO stage (``SCAN_EN_HOLD_REPAIR``), so that its hold is repaired after the clock tree and judged on extracted wires by the ECO stage, which reports its worst hold slack at FF (run 020: +46.2 ps in the partition, where sign-off read +38.0 ps at the same flop). Its setup has nanoseconds to spare in mode ``shift`` and is not judged in mode ``func``. Without that setting, as in 1.x, every path from ``scan_en`` is left out, and its hold rests on the delay of the tree that the placement stage's buffering builds. On a global route of 2.0's partition in a development build (the netlist, scripts and placement of run 017, wires estimated from the global route) the worst hold slack from ``scan_en`` at FF is +11.6 ps, at a candidate-list flop behind the pin's input buffer and one more buffer (55 ps of tree), and +54.1 ps at SS. On the top's global route it is +48.4 ps at FF. The routed partition of 1.1, timed the same way, misses by 12.5 ps at 15 flops, so the margin depends on where the tree's first branches land. Run 017's sign-off of the routed partition read -4.05 ps at FF at ten candidate-list flops, whose clock comes 28 ps after the mean and whose ``scan_en`` passes two buffers (55 ps), so the margin is not there. The paths from ``scan_en`` and ``scan_in`` also get 15 ps more hold margin in the clock stage (``FLOW_SCAN_HOLD_MARGIN``), since run 017's sign-off read them 13 ps below the flow's own extraction.

The partition's output minimum of -10 ps (see Partition ports) makes the clock stage add hold buffers on the short output paths, which costs them setup: in run 020 the path from the last flop of chain 6 to ``scan_out[6]`` took two, and sign-off read its setup in mode ``func`` at -4.0 ps, 8 ps below the flow's extraction. The partition's ECO stage of 2.0 therefore swaps threshold voltages wherever its own extraction reads less than 15 ps of setup, up to 15 ps (``ECO_SETUP_TRIGGER`` and ``ECO_SETUP_MARGIN``). These swaps keep every wire.

*Setup at 10 ns.*

The inside of the partition has 10,000 - 30 - 4,500 = 5,470 ps, less the setup at ``SE`` (at most 117 ps) and the spread between the mean late and the earliest early clock arrival at its registers (93 ps by the figures of runs 012 and 013), which leaves more than 5.2 ns for the tree and its hold delay. The top has 10,000 - 30 - 4,000 = 5,970 ps, less 89 ps of setup and 60 ps of spread (run 012), so more than 5.8 ns. Neither tree comes near these figures. Setup binds only at the partition pins, through the 434 ps left for the first branch at the top.

*Flat timing.*

With ``FLAT_SCAN_EN_TIMED`` at 1, flat timing leaves ``scan_en`` free in mode ``shift`` and times it from the top's port to every ``SE`` pin in the four copies and the top, setup at SS and hold at SS and FF. It holds each copy's ``scan_en`` pin to the partition's budget of mode ``shift`` from the partition's sign-off configuration, -35 to 4,500 ps from the copy's mean clock arrival, late at SS for the maximum and early at FF for the minimum, as it does every other partition pin. It prints the worst setup and hold slack of the paths from ``scan_en``, each copy's pin arrival against that budget, and the number of ``SE`` pins and their worst transition in each copy and the top, and it fails if any ``SE`` pin is not reached from the port.

Sign-off goals
~~~~~~~~~~~~~~

Each configuration of 2.0 adds a goal on ``die_area_um2`` to its level's locked limits, which allow 18,650 um\ :sup:`2` for the partition and 118,800 um\ :sup:`2` for the top. The partition's goal is its outline on the grid, 147.96 x 124.2 um = 18,376.632 um\ :sup:`2`, and the top's is the chosen die, 309.96 x 348.84 um = 108,126.4464 um\ :sup:`2`, below the 112,000 um\ :sup:`2` that 2.0 was asked to reach. Each goal is the exact area rounded up in its second decimal (18,376.64 and 108,126.45 um\ :sup:`2`), so that the outline itself passes and no larger one does.
