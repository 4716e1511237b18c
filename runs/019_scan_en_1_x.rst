Run 019: releases 1.0 and 1.1 rebuilt, and ``scan_en`` timed on them
=====================================================================

Releases 1.0 and 1.1 hold ``scan_en`` by case analysis in both modes of each level's sign-off, and until this run their flat timing did too, so the transitions of ``scan_en`` into the scan-enable pins were timed nowhere. The integration rule of 1.x (change ``scan_en`` at least 10 ns before the next clock edge) covers setup only. Run 019 rebuilds both releases from an empty ``build/`` and times ``scan_en`` as data in mode ``shift`` across both levels, with the same input budget as every other port of that mode (0 to 4,000 ps from the mean clock arrival at the top's port registers).

How it ran
----------

``SIGNOFF_JOBS_TOP=6 make signoff-1.1 NUM_CORES=8`` in a clean clone of commit f761528, from 10:58 to 13:14 on an otherwise idle machine. The partition's detailed route took 2,571 s (peak 21.9 GB) and the top's 1,486 s (16.2 GB). Flat timing with ``FLAT_SCAN_EN_TIMED=1`` then ran on the run's sign-off folders with ``scripts/flat_sta.tcl`` of commit 82731c1, which adds the hold across the partition hops, once with 1.1's top (``build/signoff/mps_top_eco1``) and once with 1.0's (``build/signoff/mps_top``). From commit a88f2d9 on, ``make signoff-1.1`` runs both flat timings that way.

.. code-block:: text

   65af39e529f30e84cf1ef84375c52913ff03bc4362f39539556f496e9a14f44d  build/flow/mps_top/results/asap7/mps_top/eco/6_final.odb
   6a7b2783562aef0d2e74740a9b7929346f91457b6e2fe4761892bcea08180831  build/flow/mps_top/results/asap7/mps_top/eco1/6_final.odb
   6047f9a1882e5f6d8a491c5f13c3ad501e5365a159f786b804dee22d2b94f6d0  build/flow/mps_part/results/asap7/mps_part/eco/6_final.odb

Both top databases equal runs 015 and 018 byte for byte. The partition's final database differs from run 018's (4c050ba6...), though every sign-off figure of the partition is equal to run 018's (setup +19.8 ps at SS, hold +9.5 ps at FF, IR 0.337%, 48.17 mW). The difference was not traced.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mps_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mps_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every own check of ``make signoff-1.1`` passed (21 ``VERDICT`` lines), the flat timings with ``scan_en`` held among them.

``scan_en`` timed in mode shift
-------------------------------

Both flat timings pass in both modes (``FLAT PASS``), with the same figures for 1.0 and 1.1, since ECO 1 touches no path from ``scan_en``:

.. code-block:: text

   shift check setup SS  worst 4928.3 ps  total 0.0 ps  failing endpoints 0  PASS
   shift check hold  SS  worst 25.7 ps  total 0.0 ps  failing endpoints 0  PASS
   shift check hold  FF  worst 7.4 ps  total 0.0 ps  failing endpoints 0  PASS
   scan_en worst setup slack at SS: 4928.3 ps at u_reports.buffer_word[127]$_DFF_P_/SE
   scan_en worst hold slack at SS: 106.2 ps at u_sample_buffer.read_word[1]$_DFF_P_/SE
   scan_en worst hold slack at FF: 67.1 ps at u_sample_buffer.read_word[1]$_DFF_P_/SE
   scan_en u_part0: pin 4196.6 ps after the copy's mean late clock arrival at SS, 85.7 ps after its mean early one at FF, budget -35..4500 ps, margins 303.4 and 120.7 ps: PASS

Every one of the 4 x 7,125 scan-enable pins of the copies is reached from the port, with a worst transition of 215.2 ps at SS. The top's port budget puts the earliest change of ``scan_en`` at the mean clock arrival of its port registers, so the hold figures already cover registers clocked after that mean: the worst is +67.1 ps at FF. The partition's own view of the same path, with its ``scan_en`` pin at the -35 ps of its budget, is what the design plan records as missing by 12.5 ps; the top's tree delivers the pin at least 85.7 ps after the copy's mean, so that case does not arise in the block.

Hold across the hops
--------------------

The partition's output minimum of +10 ps does not cover the -35 ps input minimum of the next copy by itself (*Cleome-MPS design*, section Partition ports). On the real pins every hop holds by a wide margin, since each output is a flop (worst hold slack at FF of the paths through each copy's outputs, mode ``func``; mode ``shift`` gives the same):

.. code-block:: text

     u_part0  dl_out    173.4    u_part1/u_delay_line.stage_sample[10]$_DFF_P_/D
     u_part0  cl_       66.1     g_part[0].u_reader.answer_valid$_DFF_P_/D
     u_part0  scan_out  136.7    u_part1/u_delay_line.stage_sample[255]$_DFF_P_/SI
     u_part1  dl_out    127.0    u_part2/u_delay_line.stage_sample[0]$_DFF_P_/D
     u_part1  cl_       68.4     g_part[1].u_reader.entry_data[33]$_DFF_P_/D
     u_part1  scan_out  163.8    u_part2/g_lane[8].u_lane.g_value[1].acc_q[12]$_DFF_P_/SI
     u_part2  dl_out    159.6    u_part3/u_delay_line.stage_sample[13]$_DFF_P_/D
     u_part2  cl_       42.5     g_part[2].u_reader.entry_data[21]$_DFF_P_/D
     u_part2  scan_out  129.1    u_part3/u_delay_line.stage_sample[255]$_DFF_P_/SI
     u_part3  dl_out    none     -
     u_part3  cl_       40.1     g_part[3].u_reader.entry_data[21]$_DFF_P_/D
     u_part3  scan_out  48.9     u_peak_sort.g_set[1].u_list.energies[119]$_DFF_P_/SI

``u_part3``'s ``dl_out`` drives nothing. The constraints of 1.x are frozen and keep the +10 ps minimum; release 2.0 uses -10 ps.

Not checked
-----------

The hop report is a new report of flat timing, not a check: it has no pass or fail of its own, and the hold of the same paths is judged by flat timing's hold check. ``make signoff-1.1`` has not been run at commit a88f2d9 as a whole; its flat timing steps were run by hand with the same settings.
