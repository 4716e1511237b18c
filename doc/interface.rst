Cleome-MPS interface
====================

Cleome-MPS takes antenna samples on one stream, search jobs on a second, and sends path reports on a third. Every port is synchronous to the rising edge of ``clk``. A transfer on a valid/ready stream takes place at a rising edge at which both valid and ready are 1. Once a source asserts valid, it must keep valid and data unchanged until the transfer. Ready may change at any cycle.

The sizing parameter ``LANES`` (package ``mps_pkg``) is 32 in this release. Where a rule below depends on it, it is written in terms of ``LANES`` (``L`` in formulas).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock, 1.0625 GHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, held for at least 4 cycles
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 32
     - Antenna samples, one chip per transfer
   * - ``smp_ready``
     - out
     - 1
     - Sample buffer can take a chip
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 1, 64
     - Configuration packet words
   * - ``cfg_ready``
     - out
     - 1
     - Decoder can take a word
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 64
     - Path, profile, job-end and error reports
   * - ``rpt_ready``
     - in
     - 1
     - Finger manager takes the report
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains

In mode ``shift`` (``scan_en`` 1, 100 MHz) each of the eight chains shifts one bit a cycle. Chain i runs from ``scan_in[i]`` through chain i of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3``, then through the top's own flops of chain i, to ``scan_out[i]``. Every scan flop passes its value on inverted (the flops' ``QN`` feeds the next ``SI``), and the chain lengths and polarities of a netlist are those that the scan shift simulation prints. ``scan_in`` is read only in mode ``shift``, so in mode ``func`` its hold is timed and its setup is not, at both levels (*Cleome-MPS design*, section Partition ports).

Reset
-----

``rst_n`` is registered twice at the top and once more in each partition. Call E0 the first rising edge at which ``rst_n`` is sampled 1 after a reset. Call Er the first edge that samples ``rst_n`` low. ``smp_ready``, ``cfg_ready`` and ``rpt_valid`` are 0 in every cycle from the one that begins at edge Er up to the one that ends at edge E0+2, so no transfer takes place at the edges after Er up to and including E0+2. A transfer can still take place at edge Er itself, and a configuration word transferred there is dropped, as given below. ``smp_ready`` and ``cfg_ready`` are 1 in the cycle that follows edge E0+2, so the first transfer on either port can take place at edge E0+3. A reset ends every job, running or pending, clears the staging set, the sample count, the pass parity, the candidate lists and every pointer, and drops reports that have not been transferred. Every configuration word transferred up to and including the first edge that samples ``rst_n`` low is dropped, among them a start word waiting in the decoder and the word behind it, and so is an error report that has not been transferred. No report sent after the reset refers to a word or job from before it. The contents of the SRAMs are not cleared. Every lane clock gate is enabled while reset is asserted.

Samples
-------

Each transfer carries one chip: two antennas, each with an on-time sample and a sample half a chip later. Every value is 4-bit two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``, ``[7:4]``
     - Antenna 0 on-time I, Q
   * - ``[11:8]``, ``[15:12]``
     - Antenna 0 late I, Q
   * - ``[19:16]``, ``[23:20]``
     - Antenna 1 on-time I, Q
   * - ``[27:24]``, ``[31:28]``
     - Antenna 1 late I, Q

The sample count C is the number of chips accepted since reset, modulo 2\ :sup:`24`. Chip number c (the chip accepted when C was c) is stored at word ``c[11:2]`` of the sample buffer, which holds 4,096 chips. The chips held are the 4,096 accepted before the last four-chip word boundary, so chip c is held until the four-chip word that holds chip ``c + 4096`` has been filled.

``smp_ready`` is 0 when accepting the next chip would begin a word that overwrites a chip of a protected window. A window is protected from the cycle after the check cycle of its start word (section Configuration words) up to and including the cycle in which the job's last chip is stamped. In each cycle, let C count the chips transferred up to the edge that begins the cycle, and let W be the start of the word being filled (C rounded down to a multiple of 4). ``smp_ready`` is 0 while, for some protected job with start S and length N x M, ``(W - 4096 - S) mod 2^24 < N x M``.

``smp_ready`` is also 0 in the check cycle of every start word, whether the start passes or not. No chip can therefore be transferred between the check and the start of the protection, and check 4 uses W of the check cycle. If ``(W - S) mod 2^24 = 4096`` in the check cycle, with S from the last window word decoded before the check and rounded down to a multiple of 4, ``smp_ready`` is also 0 in the cycle after the check, even if the start fails. If no window word has been decoded since reset, ``smp_ready`` can be 0 in that cycle. In all other cycles after edge E0+2, ``smp_ready`` is 1.

Configuration words
-------------------

Bits ``[63:60]`` give the word type. Fields not listed are written as 0 and ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Word
     - Fields
   * - 0
     - Filler
     - none (section Filler words)
   * - 1
     - Seed state
     - ``[59:58]`` partition p, ``[49:25]`` y state, ``[24:0]`` x state
   * - 2
     - Seed position
     - ``[59:58]`` partition p, ``[55:32]`` scrambling code number n, ``[31:16]`` base offset B (chips), ``[15:0]`` code index I (even, below 38,400)
   * - 3
     - Job window
     - ``[23:0]`` start chip S (a multiple of 4), ``[25:24]`` coherent length code (0 to 3 for N = 64, 128, 256, 512), ``[32:26]`` noncoherent count M (1 to 64), ``[37:33]`` passes W
   * - 4
     - Job paths
     - ``[23:0]`` threshold T, ``[31:24]`` minimum separation D (half chips), ``[35:32]`` finger count F (1 to 8), ``[40:36]`` path-table slot, ``[41]`` profile flag
   * - 5
     - Start
     - none

Words of types 1 to 4 are written into a staging set and overwrite any earlier word of the same type (and partition). A start word is checked against the staging set. The checks are made in this order, and the first that fails gives the error code of the report:

.. list-table::
   :header-rows: 1

   * - Code
     - Check
   * - 1
     - Since the last start word, a word of type 3 and of type 4 and, for each of the four partitions, a word of type 1 and of type 2 have been accepted
   * - 2
     - S is a multiple of 4, 1 <= M <= 64, N x M <= 4,096, W >= 1, W x 2 x L <= 1,024, 1 <= F <= 8
   * - 3
     - Each partition's code index is even and below 38,400
   * - 4
     - The window is written and still held: ``N x M <= (W - S) mod 2^24 <= 4096``, with W of the check cycle (section Samples), and ``(W - S) mod 2^24 <= W`` while fewer than 4,096 chips have been accepted since reset

A word of type 6 to 15 is dropped with an error report of code 5. A word of type 0 is a filler word and is dropped without a report (section Filler words). A start word that passes every check makes the job pending. The job's window, paths word and seeds are copied out of the staging set at that point, so words sent after the start word go to the next job and never change a pending or running job. A start word that fails sends one error report and starts nothing. Either way, the staging set is marked empty, so the next start needs a complete set again.

The decoder registers each word before it reads its type, and it handles the word in its decode cycle, which for a start word is called its check cycle. With the word transferred at edge T, the decode cycle is the one that ends at the latest of these edges:

- T + 2.
- D + 1, where the decode cycle of the word transferred ahead of it (filler words left out) ends at edge D.
- R + 4, if the word transferred at edge T - 1 gave an error report and that report was transferred at edge R.
- P + 2, if the word transferred at edge T - 1 is a start word that passed, with its check cycle ending at edge P.
- For a start word, F - 4, where the first chip of the job of the last start word that passed before it is stamped in the cycle that ends at edge F.
- For a start word, L, where the last chip of the job of the start word that passed before that one is stamped in the cycle that ends at edge L.

Cycle stamp s belongs to the cycle that ends at edge E0 + 2 + s. A word therefore takes effect only after the word ahead of it has been checked and any error report that the word ahead gave has been transferred on ``rpt_``, so at most one error report is outstanding. ``cfg_ready`` can still be 1 in the cycle after a start word or a word of an unknown type has been transferred, so one more word can be transferred behind it. Apart from that cycle, ``cfg_ready`` stays 0 until the word has been decoded and any error report that it gave has been transferred. A start word can therefore wait in the decoder for a long time, for example while a job is pending. Otherwise ``cfg_ready`` is 1, at the latest from the third cycle after every word transferred has been decoded and every error report transferred.

A start word transferred directly behind another start word waits as given above and is then refused with error code 1. The checks of the first start word mark the staging set empty, and no word can enter the staging set between the two.

Filler words
~~~~~~~~~~~~

The SoC's configuration path pads each packet to a whole burst with words of all zeros, which are words of type 0. Since release 1.1 such a filler word is dropped in the decoder's port register, which takes every word at its transfer. A filler word is transferred like any other word, at an edge at which ``cfg_valid`` and ``cfg_ready`` are both 1, and is then discarded. It sends no report, leaves the staging set, the pending job and the running job as they are, and costs no cycle.

The rule that you can check cycle by cycle is this: every output of the block, ``cfg_ready`` included, is in every cycle what it would be if ``cfg_valid`` had been 0 at the edge that transferred the filler word. So a filler word can be transferred in any cycle in which ``cfg_ready`` is 1, any word can be transferred at the next edge if ``cfg_ready`` is 1 there, and filler words can follow each other at every edge. The rules of this section that name the word transferred at edge T - 1 leave filler words out, so a filler word at edge T - 1 counts as no transfer at that edge. For example, with a start word transferred at edge T and a filler word at edge T + 1, ``cfg_ready`` is 0 from edge T + 2 until the start word has been decoded, as it is with no transfer at edge T + 1, and the next word can be of any type.

In release 1.0 a word of type 0 was a word of an unknown type. It was dropped with an error report of code 5 and type 0, and ``cfg_ready`` followed the rule for a word of an unknown type given above. Words of types 6 to 15 are still handled that way.

Jobs
----

A job replays chips S to S + N x M - 1, one per cycle, W times. Each replay is a pass, and each pass consists of M coherent rounds of N chips. Passes follow each other with no idle cycle. A pending job starts only when all of these hold:

- The job before it did not ask for a profile, or its last profile report has been transferred.
- No earlier job that uses the same path-table slot still has reports to send.

A pending job's first chip is stamped in the cycle that ends at the latest of these edges:

- E + 1, where the running job's last chip is stamped in the cycle that ends at edge E.
- P + 6, where the check cycle of its start word ends at edge P.
- R + 8, where R transfers the job-end report of an earlier job on its slot or the last profile report of the job before it.

With every queued job at N >= 64 and no profile, each on a slot that none of the floor(L/16) + 2 jobs before it uses (four at 32 lanes, five at 48), jobs follow each other with no idle cycle as long as ``rpt_ready`` is 1, at 4 x L hypotheses per cycle.

Code
----

Partition p despreads against the uplink long scrambling code of 3GPP TS 25.213, section 4.3.2.2. Its generator holds the 25-bit states x and y, with bit b the sequence value b chips ahead, and steps them once per chip:

- ``x[24] <= x[3] ^ x[0]``, ``y[24] <= y[3] ^ y[2] ^ y[1] ^ y[0]``, and every other bit b takes bit b+1.
- ``c1 = x[0] ^ y[0]`` and ``c2 = x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17]``.
- The chip at code index i is ``cr = c1(i)`` and ``ci = c1(i) ^ i[0] ^ c2(2 x floor(i/2))``, where bit value 0 stands for +1 and 1 for -1.
- After index 38,399 the index returns to 0, x is reloaded with ``{1'b1, n}`` and y with all ones.

The seed words give the state at code index I. In pass w of a job, the chip at position j of the pass (0 <= j < N x M) meets code index ``I + w x L + j + k`` (modulo 38,400) in lane k. The despread of a sample with value ``a + jb`` against chip ``cr, ci`` is ``(a x cr + b x ci) + j(b x cr - a x ci)``.

Energies, bins and profile
--------------------------

Lane k of a partition sums the despread values of each coherent round in 15-bit accumulators, one for each antenna, sample phase, and I or Q. At the end of the round each sum is shifted right arithmetically by ``log2(N/64)``, the eight results are squared, and for each sample phase the four squares are added into a 24-bit energy. Over the M rounds of a pass the energies of a bin are added, saturating at 2\ :sup:`24` - 1.

Bin ``b = 2 x (w x L + k) + h`` holds pass w, lane k and phase h, with h = 1 for the on-time and h = 0 for the late sample. A bin lies at offset ``2 x B + b`` half chips, an 18-bit value. Bins 0 to 2 x W x L - 1 are used.

On the last round of each pass, the bin of the larger of lane k's two energies (the on-time bin if they are equal) enters the partition's list of the eight largest. Lanes enter in the order k = 0 to L - 1, pass by pass. A new entry goes below entries of equal energy. The top merges the four lists of a job into eight paths, largest energy first. Equal energies keep the order of partition number, then list position.

Paths and reports
-----------------

Finger assignment walks the eight paths in order. A path is kept when its energy is at least T, its offset differs by at least D from that of every path kept before it, and fewer than F paths have been kept. Each kept path is reported. If the job asked for a profile, every used bin of partition 0, then 1, 2 and 3 follows in ascending bin order. A job-end report closes the job.

.. list-table::
   :header-rows: 1

   * - Type ``[63:60]``
     - Report
     - Fields
   * - 1
     - Path
     - ``[59:55]`` slot, ``[54:52]`` rank among kept paths, ``[51:50]`` partition, ``[41:24]`` offset, ``[23:0]`` energy
   * - 2
     - Job end
     - ``[59:55]`` slot, ``[51:48]`` paths kept, ``[47:24]`` cycle stamp of the job's last chip, ``[23:0]`` cycle stamp of its first chip
   * - 3
     - Error
     - ``[59:56]`` code, ``[55:52]`` type of the word that gave it
   * - 4
     - Profile
     - ``[59:55]`` slot, ``[51:50]`` partition, ``[33:24]`` bin, ``[23:0]`` energy

Bits outside the listed fields are 0.

The cycle stamp is a 24-bit count of cycles since reset, taken in the cycle in which a chip is presented at ``dl_in`` of ``u_part0``. A job's first and last chips are those of its first and last passes, so for a job with no idle cycle, last minus first is W x N x M - 1, and the first chip of the next job is stamped one after the last of this one.

Reports of one job keep the order above. Jobs are reported in the order they started, and every report of a job is sent before any report of the next job. An error report is transferred ahead of every path, profile or job-end report, except at most two that are transferred after the edge that ends the decode cycle of its word. The order between error reports and the reports of a job is otherwise free. The latency from a word's decode cycle, or from a job's last chip, to its reports is free. No report is lost or overwritten while ``rpt_ready`` is 0, however long it stays 0, and only a reset drops reports.

Partition ports
---------------

``mps_part`` has the ports below. Each is registered at the partition boundary, except ``dl_out``, which is the last delay-line stage itself.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and registered reset from the top
   * - ``dl_in_sample``, ``dl_in_tag``
     - in
     - 32, 2
     - Delay line from the previous partition or the replay
   * - ``dl_out_sample``, ``dl_out_tag``
     - out
     - 32, 2
     - Last stage of the delay line
   * - ``cg_code``
     - in
     - 4
     - Code chip of pair A ``[1:0]`` and pair B ``[3:2]``, each as ``{ci, cr}``
   * - ``cg_job``
     - in
     - 1
     - First chip of a job, aligned with ``dl_in``
   * - ``cl_cmd``
     - in
     - 2
     - 0 none, 1 read the next list entry, 2 read the next profile bin
   * - ``cl_valid``, ``cl_data``
     - out
     - 1, 34
     - Answer to ``cl_cmd``, ``{bin[9:0], energy[23:0]}``
   * - ``cl_done``
     - out
     - 1
     - A complete candidate list is waiting to be read
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan

The tag is 0 for idle, 1 for a chip, 2 for the first chip of a coherent round, and 3 for the first chip of a pass. ``cg_code`` and ``cg_job`` are aligned with ``dl_in``: in the cycle in which ``dl_in`` carries chip j of pass w, ``cg_code`` carries code index ``I + w x L + j`` on the pair of that pass.

Passes use pair A and pair B alternately. A parity that reset sets to 0 and each pass start toggles selects the pair, so the first pass after reset uses pair A. A lane keeps its own copy of the parity and selects with it inverted while the tag at its tap is a pass start.

A lane ends a round when a tag of 0, 2 or 3 reaches its tap after a chip. A tag of 2 or 3 also starts a new round with that chip. Each command on ``cl_cmd`` is answered with ``cl_valid`` exactly three cycles later. A list entry leaves its list when it is read, and after the eighth the list is free for the job after next. A profile read returns the energy of the next bin, from bin 0 upward, of the partition's last job.
