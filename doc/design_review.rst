Cleome-MPS design review
========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it step by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Findings R1 to R10 come from the first review. S1 to S5 come from a second review of the revised plan. T1 to T7 come from a third review, of the change that registers each configuration word before its type is read and gives the report output two registers. U1 to U5 come from a fourth review, of the change of the top's scan order that puts the top's own flops behind ``u_part3``. P1 to P3 come from a fifth review, of the change that feeds the top's grid at the bump points in sign-off and doubles the density of its M7, M8 and M9 straps. V1 to V5 come from a sixth review, of the change that times the partition's ``scan_in`` for hold only in mode ``func`` and gives it 4,500 ps in mode ``shift``. W1 to W6 come from a seventh review, of ECO 1, which drops filler words in the decoder's port register of release 1.1 (*Cleome-MPS design*, section ECO 1: filler words). X1 to X7 come from an eighth review, of release 2.0's compact outline and of timing ``scan_en`` in mode ``shift`` (*Cleome-MPS design*, section Release 2.0: compact outline and timed scan enable). Y1 to Y7 come from a ninth review, of release 2.0's output load of 45 fF and of the partition's timing views held to its input budgets (*Cleome-MPS design*, section Partition ports). Each row gives the failing case, its severity, the fix now in *Cleome-MPS design* and *Cleome-MPS interface* (or the reason for none), and the testbench run, model test or sign-off check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lane's pass-parity flop toggled at every pass tag and was never aligned with the generator. After a job with W = 1, the next job's first pass was despread against pair B while the generator sent it on pair A, so every energy of that job was noise. The first chip of each pass also used the old pair, because the flop changes after the tag cycle.
     - serious
     - The pass parity counts every pass since reset, across jobs, in the generators and in every lane, and reset clears both. During a pass tag a lane selects with its flop inverted.
     - Bench run ``parity`` (W = 1 then W = 2, back to back), energies and reports against the model
   * - R2
     - With bin = 2 x lane + phase and the late phase as 1, bins 20 to 23 tested code advances 10, 9.5, 11 and 10.5 chips. One path at advance 10 lit bins 20, 21 and 23 and got two fingers 1.5 chips apart. Two paths at 10 and 8.5 chips gave bins 20 and 19, and the second was dropped by the separation rule.
     - serious
     - Bin b = 2 x (w x L + k) + h with h = 1 on-time and 0 late, so bins are monotonic in half chips. The offset is 2 x B + b, with the partition's base offset B in its seed-position word.
     - Model unit test of the bin axis. Bench run ``paths`` (one path, and two paths 1.5 chips apart across a partition boundary)
   * - R3
     - The throughput figure, counted from the first chip into ``u_part0`` to the last dump, could reach only 128 x 4,096 / 4,223 = 124.2. A job could start only after every list had been read, about 150 cycles after its predecessor's last chip, so back-to-back jobs with N = 64, M = 4, W = 1 gave about 81 hypotheses per cycle.
     - serious
     - Jobs follow each other with no idle cycle: one pending job whose seeds load into the waiting LFSR pairs, a sorted list and a holding list per partition, so the next job can insert while the top reads the last one, and ``cg_job`` marking a job's first chip. The figure is counted over three back-to-back jobs in the window in which every lane holds a chip, with 4 x L as the ideal.
     - Bench run ``workload``, ``FIGURE hypotheses_per_cycle`` at least 128 at 32 lanes
   * - R4
     - Lanes ended a round only at a round or pass tag. After a job's last chip the tag is idle and the lane clock was gated off, so the last round of the last pass never reached the banks or the list, and the next job's first tag took stale sums as a finished pass.
     - serious
     - An idle tag after a chip ends the round, and a tag after idle only starts one. The gate enable covers a round still being integrated. The controller follows job, pass and round from the tags and ``cg_job`` at stage 0.
     - Bench runs ``idle_end`` (one job, then idle) and ``workload`` (jobs back to back)
   * - R5
     - The synchronous reset reached gated flops only through an enabled clock gate. At power-up about one lane in eight had its gate off while reset was held, so its accumulators and parity kept random values and the lane despread against the wrong pair in every later job.
     - serious
     - Every lane clock gate is enabled while reset is asserted. The delay-line stages are not gated. Reset is held for at least four cycles.
     - Sign-off ``gatesim`` (random starts and all ones). Bench run ``reset`` (reset in mid-job)
   * - R6
     - A sample window was protected only while its job ran and was never checked. A second job on the window of a finished W = 1 job replayed chips 2,048 to 4,095 newer than the rest. A start whose window was not yet written held ``smp_ready`` low, waiting for chips that never came.
     - serious
     - S is an absolute chip count. The running and the pending windows are protected from the cycle after their start word passes. A start whose window is not wholly written and held is refused with error 4.
     - Bench run ``window`` (two jobs on one window with fast input, and a start on an unwritten window: error report, no job, samples still flowing)
   * - R7
     - The job-start rule ignored the profile readout and ``rpt_`` back-pressure. A profile job with ``rpt_ready`` low for 10,000 cycles had its energy map rewritten by the next job. A next job on the same slot overwrote paths not yet reported. After a rejected parameter word, a start word ran a job with the previous parameters.
     - serious
     - Checks apply to the whole staging set at the start word, which needs a complete set since the last start. A profile job holds the next job until its map has been sent. A job waits while an earlier job on its slot has reports to send. The finger parameters travel with the job.
     - Bench runs ``profile`` (``rpt_ready`` held low, then a second job), ``errors`` (a rejected word, then a start) and ``random``
   * - R8
     - With an odd L (25 to 47 were allowed), pass w's last lane and pass w + 1's lane 0 shared a bank address (L = 33: bins 64 and 66 at bank 0, address 16), so the first round of the next pass overwrote an energy of the map.
     - moderate
     - L is 24, 32, 40 or 48.
     - Model unit test of the bin-to-bank map at each allowed L
   * - R9
     - At about 1.7 W/mm\ :sup:`2` (57 mW of SRAMs and about 42,000 flops on 0.07 mm\ :sup:`2`), one source point per bump at a 50 um pitch gave 2.7% of drop against a top share of 2.0%, while the partition, fed at its M5 pins everywhere, needed far less than its 1.0%.
     - moderate
     - The shares are 0.5% in the partition and 2.5% in the top. The top's sources are points along the M9 straps under each bump, at a pitch of at most 50 um.
     - Sign-off ``ir`` at both levels
   * - R10
     - The chain hop hold estimate took 25 ps of OCV for every hop. For ``u_part1`` to ``u_part2`` the common clock point is the H centre, which gives about 31 ps at SS.
     - moderate
     - The hop hold budget counts 25 to 31 ps by hop, and the receiving partition's hold delay is sized for the worst.
     - Flat timing at SS and FF, hold on the 102 hop bits
   * - S1
     - The seed words carried no scrambling code number, and nothing restarted the code at the frame boundary. A seed at code index 38,336 with N = 128 passed index 38,399 after 64 chips, and the LFSRs kept stepping while the code restarts, so the rest of the job was despread against the wrong code.
     - serious
     - The seed-position word carries the code number n and the code index I. Each LFSR pair and the look-ahead reload x with {1, n} and y with all ones after index 38,399.
     - Bench run ``frame``. Model unit test of the code generator across the frame boundary
   * - S2
     - A seed at an odd code index left the pair without the c2 of the even index before it, so the imaginary chip at the start of every pass was wrong. A code index of 38,400 or more never met the frame restart.
     - moderate
     - A seed must be the state at an even code index. An odd index, or one of 38,400 or more, is refused with error 3 at the start word.
     - Bench runs ``frame`` and ``errors``
   * - S3
     - With a job running and another pending, a third start word was neither queued nor refused. Checked on arrival, its window was not protected until it could start and could be overwritten first. Taken as the pending job, it replaced a job that then never ran and was never reported.
     - serious
     - The start word waits in the decoder until the pending job has started, with ``cfg_ready`` at 0 after the one word that its port register can still take. Its checks, the window check included, are made when it leaves the wait, and its window is protected from the next cycle.
     - Bench run ``pending``
   * - S4
     - Counted from the ``clk`` pin, the port budgets would lose the 430 ps insertion delay. An output would keep 941 - 380 - 430 - 30 = 101 ps for its clock-to-output and wire, and an input with a minimum delay of 0 would need about 430 ps of hold delay.
     - none
     - Does not apply. The budgets count from the mean clock arrival at the port registers, as ``at_mean_arrival`` defines them, so the insertion delay is outside them. The timing budget gained input and output rows at SS and FF for the top's ports, the hold side with a minimum input delay of 0.
     - Sign-off ``sdc`` and ``clocks`` (budgets and port registers against the mean). Flat timing at SS and FF
   * - S5
     - With a job able to start only after the list it will use had been read, and lists read after the job's last pass in every partition, 64-chip jobs (N = 64, M = 1, W = 1) back to back made job J + 2 wait for job J's list in ``u_part3``. It started about 215 cycles after job J instead of 128, which gave about 76 hypotheses per cycle instead of 128.
     - serious
     - The top reads each partition's list as soon as that partition's list is complete and merges it straight into the job's path set, so the list is free 117 - L cycles before the job after next inserts into it (69 cycles measured at 48 lanes). No job waits for a list. The peak sorter keeps two path sets at up to 32 lanes and three above, and an assertion in the reader fires if a list is still unread when its reuse could begin.
     - Bench runs ``short_jobs`` and ``workload``
   * - T1
     - A start word transferred at edge t with W - S = 4096 at its check, and a chip accepted in the check cycle, completes the buffer word over the window's first four chips after check 4 has passed. The Samples and Configuration sections gave different first cycles of protection.
     - serious
     - No fault in the design: ``smp_ready`` is 0 in the check cycle of every start word, so no chip is transferred between the check and the start of protection. Both sections now state one rule, with the check cycle given exactly and check 4 taken with W of the check cycle.
     - Bench run ``window`` (checks at W - S = 4096 with C mod 4 = 0 to 3, and 4100), per-cycle ``smp_ready`` check in every run
   * - T2
     - A word behind a failing start word could, as written, raise a second error report while the first still waited.
     - moderate
     - No fault in the design. The text now says that a word takes effect only after the word ahead has been checked and any error report it gave has been transferred on ``rpt_``.
     - Assertion in the decoder that no error is raised while one waits
   * - T3
     - The priority of error reports over path, profile and job-end reports depended on when a report was loaded, which the ports do not show.
     - moderate
     - The rule is now a bound at the ports: an error report goes ahead of every other report except at most two transferred after the edge that ends the decode cycle of its word.
     - Error placement check in every bench run. Bench runs ``pending`` (a refused start word and a word of type 0, each while other reports are held) and ``profile`` (error reports during a profile readout)
   * - T4
     - A profile read issued while one output register was free could lose its answer if an error report took that register first.
     - moderate
     - No fault in the design: answers go into a four-word report queue whose places are reserved when a read is issued, and error reports have a register of their own. The interface now states that no report is lost while ``rpt_ready`` is 0.
     - Bench run ``pending`` (54 reports held back for 1,500 cycles, all arrive in order). Bench run ``profile`` (a word of type 0 and a refused start word during a repeated profile readout, every report compared and each error report placed)
   * - T5
     - A start word directly behind another start word had two readings of when it waits and when it is refused.
     - minor
     - It waits as any start word does and is then refused with error code 1, since the first start word's checks mark the staging set empty.
     - Bench run ``pending`` (a start word taken directly behind a waiting start word is refused with code 1, and not before its own decode cycle)
   * - T6
     - The documents did not say that reset drops a word held behind a waiting start word, or a waiting error report.
     - minor
     - No fault in the design. The interface now states that every word transferred up to the first edge that samples ``rst_n`` low is dropped, with any error report not yet transferred.
     - Bench run ``reset`` (resets with jobs running, a job paths word held behind a waiting start word at the first reset, and a word held behind an unsent error report at a second reset, after which the words and chips since the first reset are sent again and give the same reports)
   * - T7
     - The pending job's seeds could have been read from the staging set after the next job's words changed it.
     - minor
     - No fault in the design: the job's fields are copied at the check and the seeds into each code generator one cycle later. The plan states it.
     - Bench runs ``pending`` and ``short_jobs``
   * - U1
     - ``u_part0``'s ``scan_in`` is now driven by the top's ``scan_in`` port across about 130 um of the band. With the top's port budget of 470 ps in mode ``func`` (4,000 ps in ``shift``), about 110 ps for the input buffer and the hop and 46 ps of clock difference, the outside at the pin is about 627 ps (4,157 ps), against the partition's ``scan_in`` budget of 400 ps in every mode. Flat timing passes, but the budgets no longer hold in ``u_part0``'s placement.
     - moderate
     - A partition ``scan_in`` budget of 650 ps in mode ``func`` (4,500 ps in ``shift``) was tried on the partition first: its hold repair stopped against setup at SS and hold missed by 9.7 ps at FF. The fix is to time ``scan_in`` for hold only in mode ``func``, where ``scan_en`` at 0 deselects every ``SI``, with a proof in the scan trace, and to give it 4,500 ps in mode ``shift``. Flat timing applies the same exception (see V1 to V5). In run 012 the budgets held in all four placements, with ``scan_in`` at +65.4 ps of hold margin or more at FF in mode ``func`` and +375.6 ps of setup margin at SS in mode ``shift``.
     - Flat timing's budget check of every partition pin in all four placements, both modes. Partition sign-off timing in both modes. Scan trace (proof)
   * - U2
     - The plan did not say which registers stand behind the scan ports. The first register behind ``scan_in[i]`` is now ``u_part0``'s first flop of chain i, clocked by the partition's tree, and the last one before ``scan_out[i]`` is known only once the top's flops are stitched.
     - minor
     - No fault in the design. ``scan_in`` ends at a partition pin, so its budget counts into ``u_part0`` (U1). The last top flop of each chain is clocked by the top's tree as any other, and sign-off measures the skew at the port registers.
     - Sign-off timing (port budgets and skew at port registers) of the top
   * - U3
     - No budget covered the hop from ``u_part3``'s ``scan_out`` to the first top flop. At FF in mode ``shift`` the hop needs 62 ps of hold (8 ps of hold, 8 ps of uncertainty, 46 ps of clock difference) and the southern chains get about 42 ps from the clock-to-output and a short wire.
     - minor
     - No fault in the design. The top's hold repair adds the missing delay at the first top flop of each chain. The plan states it, with the longest hop of the top's part (up to the band's height for chain 7).
     - Sign-off hold of the top in mode ``shift`` at FF. Flat timing
   * - U4
     - The paragraph on the top's port hold margin cited a hold path from ``scan_in[7]`` into a top register, which the new order removes.
     - minor
     - No fault in the design. The text says that runs 009 and 010 had the earlier order, and that the figures are measured again.
     - None (text only)
   * - U5
     - The ``scan_out`` pin positions were not stated. If ``scan_out[i]`` stood away from stripe i, the last hop could run about 100 ps.
     - minor
     - No fault in the design. The pins stand at the south end of the band's east edge, ``scan_out[0]`` lowest, and the plan gives the longest last hop (the band's height), which fits in the 386 ps left after the clock-to-output.
     - Sign-off timing of the top's outputs in both modes
   * - P1
     - The plan gave the drop sensitivities of run 010's grid on VDD only. On VSS (18.34 mV against a 17.5 mV share) the 0.84 mV needed is about the largest single-layer saving, and savings of layers that share the spreading (M8 with M9) add less than their sum, so the plan did not show that the new grid meets the share.
     - moderate
     - The drop of the new grid is measured with the bump points on both rails before the grid is adopted, and the plan gives both figures and the run that made them.
     - Sign-off ``ir`` of the top, fed at the bump points
   * - P2
     - The power behind the drop figures was the first estimate (125 mW over 0.075 mm\ :sup:`2`), while the die is 0.118 mm\ :sup:`2` and the drop scales with current.
     - moderate
     - The plan states the power that the drop analysis uses, the workload run's 251.8 mW at TT in run 010, and where it comes from.
     - Sign-off ``power`` and ``ir`` of both levels
   * - P3
     - The plan said that the partition needs far less than its 0.5% share, while it used 2.03 of its 3.5 mV in runs 009 and 010, and went over it in run 007.
     - minor
     - No fault in the design. The plan gives the measured figure.
     - Sign-off ``ir`` of the partition
   * - V1
     - The partition's timing view is written from its mode ``func`` constraints, so it has no setup arc on ``scan_in``, and the top's sign-off of mode ``shift`` times no setup into any copy's ``scan_in``. Flat timing timed mode ``func`` only, so the 4,500 ps budget of mode ``shift`` and the 32 scan entries (eight chains into four copies) were checked nowhere at setup.
     - moderate
     - Flat timing times mode ``shift`` as well, setup at SS and hold at FF, applies the exception in mode ``func`` only, and holds every partition pin to its budget of each mode. The SI pin keeps an unconditional hold arc in the cell library, so the view keeps its hold arc under the case analysis.
     - Flat timing, modes ``func`` and ``shift``
   * - V2
     - The exception holds only while ``scan_en`` is 0 at every edge that follows another by 941 ps. With launch-on-shift at speed, a first chain flop whose ``SE`` is still 1 at the capture edge reads ``SI``, and the ``scan_en`` transition is timed in neither mode, since both hold it by case analysis.
     - moderate
     - No fault in the design, which supports shift and capture at the test clock and launch-on-capture at speed. *Cleome-MPS integration*, section Scan, states that ``scan_en`` must change at least one shift period (10 ns) before the next clock edge, and that launch-on-shift at speed is not supported.
     - None (usage rule in the integration notes)
   * - V3
     - The budgets did not compose across a scan hop in mode ``shift``. The sender's ``scan_out`` budget of 700 ps let its inside reach 10,000 - 700 - 30 = 9,270 ps, while the receiver's 4,500 ps assumed at most 4,500 - 122 - 46 = 4,332 ps, so two copies could each pass their own sign-off and miss the hop.
     - minor
     - ``scan_out`` has an output budget of 5,700 ps in mode ``shift``, which leaves the sender at most 4,270 ps inside and the receiver an outside of at most 4,438 ps.
     - Partition sign-off in mode ``shift``. Flat timing in mode ``shift``
   * - V4
     - The top's port table still put ``scan_in`` in the 470 ps row, although no setup is timed from those ports in mode ``func``. The ports and the copies' ``SI`` pins fed only from ``scan_in`` could be reported as unconstrained endpoints.
     - minor
     - The plan's top port table says that ``scan_in`` has no setup in mode ``func``. The ports keep their input delays, and their paths keep the hold check, which the top's sign-off counts as a constraint. The top's ``constrained`` check of each run shows whether it agrees.
     - Top sign-off ``constrained`` and ``sdc`` checks
   * - V5
     - The structural proof was described for the partition only, while the exception also depends on the top's connections of ``scan_en`` and ``scan_in`` to each copy, and a hierarchical pin is no valid start point for a flat exception.
     - minor
     - No fault in the design. The scan trace runs the same proof on the top netlist, where ``scan_in`` must reach only ``u_part0``'s ``scan_in`` and every copy's ``scan_en`` pin must be driven from the ``scan_en`` port through buffers only, and the chain trace checks that each copy's ``scan_in`` comes from the previous copy's ``scan_out``. Flat timing applies the exception with ``-through`` at the copies' pins.
     - Scan shift simulation of both levels (its trace). Flat timing
   * - W1
     - The filler rule is relative (every output as if ``cfg_valid`` had been 0 at the filler's edge), and the ``cfg_ready`` rules it refers to say only when ``cfg_ready`` can be 1 or stays 0. A word of type 7 at T0, a filler at T0 + 1 and the error report transferred at R leave open whether ``cfg_ready`` must be 1 at R + 1, R + 2 or R + 3.
     - moderate
     - The filler rule stays relative, and the testbench checks it as such: after the run it resets the block, drives the recorded inputs again with ``cfg_valid`` at 0 at every filler edge, and compares ``smp_ready``, ``cfg_ready``, ``rpt_valid`` and valid ``rpt_data`` cycle by cycle. The absolute ``cfg_ready`` rule of release 1.0 is not made exact, so a testbench written from the interface alone still cannot require the cycle at which ``cfg_ready`` returns to 1.
     - Bench runs ``errors``, ``reset``, ``pending`` and ``random`` (the rerun)
   * - W2
     - The reset text said that ``cfg_ready``, ``smp_ready`` and ``rpt_valid`` are 0 from the first edge that samples ``rst_n`` low, while words and reports transferred at that edge are dropped. A filler transferred at that edge with ``cfg_ready`` 1 before it could be read as a fault.
     - moderate
     - *Cleome-MPS interface*, section Reset, now says in which cycles the three outputs are 0 and that a transfer can still take place at the first edge that samples ``rst_n`` low, where it is dropped.
     - Bench run ``reset`` (mid-traffic reset)
   * - W3
     - The plan counted two more gates on the type-bit path than on the ``cfg_valid`` path, left out that the paths from ``cfg_valid`` and from the ``cfg_ready`` flop into ``port_new`` gain the AND2, and gave no figure against the 420 ps input budget.
     - minor
     - The plan lists the four changed path groups and gives their slack on extracted wires from the ECO's own report.
     - ECO stage report; sign-off ``slack`` of ``mps_top_eco1``
   * - W4
     - A hold repair after the edit would add buffers, so the cell and net counts of the plan would no longer hold, and a legalization after it would move start cells and fail the ``[frozen]`` placement check.
     - minor
     - Every cell that the ECO adds, repair buffers included, goes onto fill cells that the script removes under it, with no legalization of start cells. The sign-off command counts no fill cell, so the ``[frozen]`` table needs no exception for them. The type bits are taken behind their input and hold buffers. The repair was run on a copy with a hold margin above the start's worst hold slack. In run 014 it placed six buffers beside SRAM pins and left 22 routing violations there; since run 015 a macro input keeps its wire, the buffer goes in front of the buffer that drives it, midway along that net, and the copy routed clean with the worst hold slack above the margin after one pass.
     - ``[frozen]`` ``placement``; goals ``cells_moved`` and ``cells_removed``; the repair run on a copy
   * - W5
     - Nothing in the ``[frozen]`` table holds the power grid, so an ECO route that cut a strap would pass every kept key.
     - minor
     - The ``[frozen]`` table also keeps the wires and vias of M8 and M9, the grid's top layers, which no signal uses. The grid on M1 to M7 is judged by the ``grid``, ``ir`` and ``lvs`` checks, since signal wires change on those layers.
     - ``[frozen]`` ``layers``; sign-off ``grid`` and ``ir``
   * - W6
     - The ECO section did not name its start database or that database's sign-off.
     - minor
     - The plan names the start: the final top database of release 1.0 as ``make`` rebuilds it, which passed sign-off in run 013 and again in the run that builds ECO 1.
     - ``[frozen]`` ``start``; sign-off of ``mps_top`` in the same run
   * - X1
     - The goals on ``die_area_um2`` were the outlines' areas rounded to the nearest 0.1 um\ :sup:`2`: 18,346.3 against an exact 18,346.3056 um\ :sup:`2` and 109,932.0 against 109,932.0336 um\ :sup:`2` (the outline reviewed then). As upper bounds they would fail the outlines they were meant to admit.
     - serious
     - Each goal is the exact area of the chosen outline rounded up in its second decimal: 18,376.64 um\ :sup:`2` for the partition (147.96 x 124.2 um) and 108,126.45 um\ :sup:`2` for the die (309.96 x 348.84 um).
     - Sign-off ``goals`` of ``mps_part_compact`` and ``mps_top_compact``
   * - X2
     - The plan said that the current per bump rises by the share by which the die shrinks. On a 25 um checkerboard the bump count falls faster than the area (196 bumps on 1.x's die, 169 on the 331.56 um die reviewed, 168 on the chosen one), so the current per bump rises by about 16.7%, and run 015's 1.965% top drop scales to about 2.29% against the 2.5% share.
     - minor
     - The plan gives the bump count and the scaled drop. The bump pattern stays the SoC's (16 um bumps, 25 um checkerboard) rather than a 24 um pitch that would keep 196 bumps, because the block's bump pattern is the SoC's, and the drop is measured on the new feed points at sign-off.
     - Sign-off ``ir`` of ``mps_top_compact`` on ``signoff/mps_top_compact_bumps.toml``
   * - X3
     - The plan put the sample SRAMs 5.94 um above the band's south edge. At that height every pin centre of a ``fakeram_256x128`` (0.060 + k x 0.288 um from its origin) lies 0.012 um off the top's M4 tracks, and the path table's pins likewise. It also said that the strips beside the SRAMs hold their input hold buffers, while their pins face the gaps between them.
     - minor
     - The plan states what the placement script does: each SRAM starts about 6 um above the band's edge and moves by whole rows until every pin centre lies on an M4 track. The strips carry the clock arms, and the hold buffers stand in the 20 um gaps in front of the pins.
     - Floorplan log of ``mps_top_compact`` (placement of each SRAM); sign-off ``drc`` and ``routing``
   * - X4
     - Read from the 1.x text of the clock tree (a bar along the middle of the band with legs to the taps), the west junction of the H and the west legs fall on sample SRAM C in the compact band, where no tree buffer can stand.
     - minor
     - No buffer stands on an SRAM: the bar runs north and south from the centre buffer, and each arm runs along its band edge, below or above the SRAMs. In 2.0 the arm buffers stand at the taps, 3 um inside the band, in the rows between the partitions' edges and the SRAMs' halos, since an arm routed as a leaf net left the clock layers (the 2.0 section of the plan gives the case). The plan describes the H as built.
     - Clock stage log of ``mps_top_compact`` (tree buffer places); clock report and tap table
   * - X5
     - Neither candidate of the plan was the grid outline nearest 54% (the square candidate, at 54.21%, was more than one width step above it and had an aspect ratio of exactly 1.000), and the plan did not say which candidate it chose.
     - minor
     - The plan states a rule (the smallest die on the grids whose partition core is at least 54% and under 54% one width step wider, with an aspect ratio of 1.0 to 1.2 and a lane ring that fits beside the banks), lists the outlines it compares, and names the chosen one: 147.96 x 124.2 um, die 309.96 x 348.84 um.
     - Floorplan logs of the outlines compared (lane ring) and placement trials at both ends of the range
   * - X6
     - A grid check written in microns with ``fmod`` stops on a correct floorplan: ``fmod(213.84, 2.16)`` is 2.1599999 in floating point, not 0.
     - minor
     - The floorplan's grid stop and the grid check of the routed top compute in database units.
     - ``make check-grid`` on the routed top and ``make check-grid-test`` on a copy placed one site off its grid point
   * - X7
     - The plan's count of ``scan_en`` loads cited a trial that the plan did not contain.
     - minor
     - The plan names the trial that counted them (the placement trial at 142.776 um).
     - Plan text
   * - Y1
     - The views are raised with the period and budgets of mode ``func`` and serve mode ``shift`` too. There the top's check with a setup constraint of 227.0 ps lets ``rst_n`` or ``dl_in`` arrive 9,459 ps after the mean, and ``scan_en`` about 9,359 ps, against budgets of 400 and 4,500 ps, so the statement that the top's own timing of a pin is its budget fails in mode ``shift``.
     - major
     - The plan states that the top is held to each input's budget of mode ``func`` in both modes. Every input but ``scan_en`` and ``scan_in`` has the same paths and budget in both modes, so it is held there too. The 4,500 ps budgets of ``scan_en`` and ``scan_in`` in mode ``shift`` are checked by flat timing alone, since sign-off takes one view a corner for both modes.
     - Flat timing, budgets of mode ``shift`` at each copy's pins
   * - Y2
     - A 45 fF load contradicts the rule that the last stage and the last scan flop drive their pins directly. An ``SDFHx1`` at SS gives about 11 ps/fF, so into 45 fF it would take about 555 ps against the 181 ps inside of ``dl_out``.
     - major
     - The plan states that every output is its register followed by a port buffer that the flow sizes for 45 fF, and that the register feeds it through no logic beyond a ``QN`` inverter and hold buffers. The inside of ``dl_out`` is the clock-to-output into the buffer and the buffer's delay into 45 fF.
     - Sign-off ``output_setup`` of ``mps_part_compact``; flat timing, budgets of ``dl_out``
   * - Y3
     - The plan said that the partition had 166 ps to spare on ``rst_n``, while the view's own arc of -24.3 ps at I = 284.0 ps gives 251.3 ps at the 400 ps budget.
     - minor
     - The 165.8 ps is the setup slack that flat timing read on the path, with OCV and the top's launch clock. The plan names it so.
     - Plan text
   * - Y4
     - One insertion I, midway between the early and late means, serves both setup and hold, while flat timing counts the maximum from the late mean and the minimum from the early one. With 5% OCV at SS these differ by about 28 ps, so the views hold the top about 14 ps tighter than the budget on each side.
     - minor
     - None. The deviation is on the safe side on both sides, and the top's capture clock, early for setup and late for hold, adds to it. The plan says that the top is held a little tighter than flat timing holds it.
     - Sign-off ``hold`` of ``mps_top_compact`` (hold buffers); flat timing
   * - Y5
     - The setup arc of ``scan_en`` in mode ``func`` is tighter than its 300 ps budget, so the partition misses its own budget there.
     - minor
     - None. Sign-off holds ``scan_en`` at 0 in mode ``func`` at both levels, so that arc is never timed there. The plan says why the two ``scan_en`` edges stay.
     - Sign-off ``mode`` settings of both levels
   * - Y6
     - Outputs keep the views' own arcs, so the top may build a hop that uses the sender's unused output budget (up to 239 ps after a ``dl_out`` with 115 ps of clock-to-output, where the budgets leave 143 ps), and a partition rebuilt to its full output budget would then fail in that placement.
     - minor
     - Not changed. One Liberty table gives both the early and the late arrival of an output, so raising it to the budget would hide hold at the receiver. The hops of the floorplan are at most about 150 um, and flat timing measures every sender's output and every receiver's input against its budget in each placement. The plan states the limit.
     - Flat timing, budgets of ``dl_out``, ``dl_in``, ``scan_out``, ``scan_in``
   * - Y7
     - The evidence for the load is ``scan_out[6]`` in mode ``func``, whose budget protects nothing there, since no copy reads ``SI`` in that mode.
     - minor
     - The plan gives the loads of ``dl_out`` (26.3 fF) and ``cl_data`` (20.1 fF) as well, and keeps the ``func`` budget of ``scan_out``, since the partition is timed into the load that it drives.
     - Plan text
