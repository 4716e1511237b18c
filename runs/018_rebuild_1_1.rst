Run 018: releases 1.0 and 1.1 rebuilt with ``make signoff-1.1``
===============================================================

``make signoff-1.1`` does what ``make signoff`` did for release 1.1 until release 2.0: it rebuilds both levels of 1.0 from the sources, applies ECO 1 to the top's final database, and runs the sign-off command on ``mps_part``, ``mps_top`` and ``mps_top_eco1`` with every own check. Run 018 is one such run from an empty ``build/``, in a clean clone of commit ab20220 (the commit that gives the target its name) beside the locked files, which the lock copy left unchanged.

How it ran
----------

``SIGNOFF_JOBS_TOP=6 make signoff-1.1 NUM_CORES=8``, from 20:38 to 23:35, beside release 2.0's outline trials (run 016) and the first stages and routes of release 2.0 (run 017). Stage times were longer than in run 015 because the machine was shared: the partition's detailed route took 3,437 s (run 015: 2,791 s) and the top's 2,065 s (1,619 s).

The databases
-------------

.. code-block:: text

   65af39e529f30e84cf1ef84375c52913ff03bc4362f39539556f496e9a14f44d  build/flow/mps_top/results/asap7/mps_top/eco/6_final.odb
   6a7b2783562aef0d2e74740a9b7929346f91457b6e2fe4761892bcea08180831  build/flow/mps_top/results/asap7/mps_top/eco1/6_final.odb
   4c050ba67b476b7ef91923808f7d08f13905fd6b5519a56dfa35e82117f4ad2f  build/flow/mps_part/results/asap7/mps_part/eco/6_final.odb

The top's final database of release 1.0 is byte for byte that of runs 012 to 015 (65af39e5...), and the ECO's final database that of runs 014 and 015 (6a7b2783...).

Verdicts
--------

.. code-block:: text

   VERDICT build                  PASS
   VERDICT build_eco1             PASS
   VERDICT signoff mps_part       PASS
   VERDICT reset_x                PASS  RESET_X PASS: no unknown control output in 400 cycles after reset
   VERDICT scan_mps_part          PASS  SCAN PASS
   VERDICT scan_mps_top           PASS  SCAN PASS
   VERDICT function_mps_part      PASS  FUNCTION CHECK PASS
   VERDICT function_mps_top       PASS  FUNCTION CHECK PASS
   VERDICT targets_mps_part       PASS  TARGETS CHECK PASS: mps_part
   VERDICT targets_mps_top        PASS  CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
   VERDICT clocks_mps_part        PASS  CLOCK REPORT PASS: mps_part fast
   VERDICT clocks_mps_top         PASS  CLOCK REPORT PASS: mps_top fast
   VERDICT reset_x_eco1           PASS  RESET_X PASS: no unknown control output in 400 cycles after reset
   VERDICT scan_mps_top_eco1      PASS  SCAN PASS
   VERDICT function_mps_top_eco1  PASS  FUNCTION CHECK PASS
   VERDICT targets_mps_top_eco1   PASS  CHANNEL CHECK PASS: 10 channels, widest 9.99 um, limit 12 um
   VERDICT clocks_mps_top_eco1    PASS  CLOCK REPORT PASS: mps_top fast
   VERDICT signoff mps_top        PASS
   VERDICT signoff mps_top_eco1   FAIL  no verdict (log build/reports/signoff_mps_top_eco1.log)
   VERDICT flat_timing            PASS  FLAT PASS
   VERDICT flat_timing_eco1       PASS  FLAT PASS

The command's own lines for the two levels that finished:

.. code-block:: text

   SIGNOFF PASS mps_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off run of ``mps_top_eco1`` gives no verdict because the kernel's out-of-memory killer stopped it at 22:45, 13 minutes in (``Out of memory: Killed process 20117 (python3)``, 10.4 GB resident), while release 2.0's partition and top ran their placement and clock stages beside it, ten minutes after the same killer had stopped a development route of 2.0's partition (20.8 GB). The failure is of the machine's load, not of the design. The flat timing of 1.1 read the parasitics that the stopped run had already extracted.

The same command was run again on the run's build, ``signoff run signoff/mps_top_eco1.toml -j 6``, first at 23:39, when the out-of-memory killer stopped it again at 23:42 while release 2.0's two levels were in detailed routing, and then at 00:33, with nothing but release 2.0's sign-off beside it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3489 s
   SIGNOFF PASS mps_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

So all three configurations of 1.1 pass on the databases of run 018, with ``frozen`` and ``goals`` judged, though not within one uninterrupted ``make signoff-1.1``.

Later commits
-------------

The commits after ab20220 that release 2.0 needed also touch files that 1.x reads: ``constraints/mps_part.sdc`` and ``constraints/mps_top.sdc`` (``SCAN_EN_TIMED``, and the partition's ``FLOW_SCAN_HOLD_MARGIN``), ``flow/mps_top/floorplan.tcl`` (channel, band and grid as settings), ``flow/mps_top/htree.tcl`` (``HTREE_ARMS_AT_TAPS``), ``flow/mps_part/post_cts.tcl`` (``SCAN_EN_HOLD_REPAIR``) and the Makefile. Each new setting is unset for 1.x, where it gives the lines of ab20220, and ``make -n`` of ``mps_part-final``, ``mps_part-abstract`` and ``mps_top-eco`` prints the same commands as at ab20220. ``make signoff-1.1`` has not been run again at the later commits, so the byte-for-byte equality above is shown at ab20220 only.
