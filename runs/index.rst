Runs
====

Each run that decided something has a record beside this table. Timing is OpenROAD's estimate at SS with 5% OCV and 30 ps setup uncertainty, before routing unless stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - 001
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,626 um2 (partition, with banks)
   * - 002
     - top
     - RTL mutants and coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - 003
     - ``mps_part``
     - placement
     - +3.8 ps
     - 0
     - -44.9 ps (ideal clocks)
     - 0
     - not run
     - 8,611 um2
   * - 003
     - ``mps_part``
     - clock tree and repair
     - +0.3 ps
     - 0
     - +12.5 ps FF
     - 0
     - not run
     - 9,104 um2
   * - 003
     - ``mps_top``
     - placement (mode func, ``scan_en`` at 0)
     - -25.1 ps
     - -0.39 ns
     - -31.5 ps (before the tree)
     - 0
     - not run
     - 4,703 um2
   * - 004
     - ``mps_part``
     - global route (detailed route stops, DRT-0255)
     - -36.3 ps
     - -0.96 ns
     - -43.4 ps
     - 0
     - not reached
     - 
   * - 004
     - ``mps_top``
     - detailed route (trial on run 003 views)
     - +0.6 ps (global route)
     - 0
     - +7.8 ps (global route)
     - 0
     - 0 violations
     - 
   * - 005
     - ``mps_part``
     - global route (detailed route does not converge)
     - -65.6 ps
     - 
     - 
     - 0
     - 12,172 after 3 iterations
     - 
   * - 005
     - ``mps_top``
     - detailed route (trial on views after the partition's global route)
     - +19.8 ps (extracted)
     - 0
     - +1.6 ps (extracted)
     - 0
     - 0 violations
     - 
   * - 006
     - ``mps_part``
     - global route (stopped for the clock, see its record)
     - -30.8 ps
     - 
     - +15.0 ps
     - 0
     - 3,945 after 2 iterations (first run, lost)
     - 
   * - 007
     - ``mps_part``
     - GDS and sign-off (SIGNOFF OPEN: static IR drop)
     - +6.1 ps (extracted)
     - 0
     - +8.2 ps (extracted, FF)
     - 0
     - 0 violations; sign-off DRC passes
     - 9,107 um2
   * - 007
     - ``mps_top``
     - GDS; sign-off not finished (LEF comparison, LVS short)
     - +15.7 ps (extracted)
     - 0
     - +3.1 ps (extracted, FF)
     - 0
     - 0 violations
     - 
   * - 008
     - ``mps_part``
     - GDS and sign-off (SIGNOFF FAIL: slack, 11 open nets); record ``008_signoff.rst``
     - -2.25 ps (sign-off)
     - -6.4 ps
     - -2.65 ps (sign-off, FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 9,186 um2
   * - 008
     - ``mps_top``
     - GDS and sign-off (SIGNOFF FAIL: one slew, levels)
     - +27.3 ps (sign-off)
     - 0
     - +5.1 ps (sign-off, FF)
     - 0
     - 0 violations; sign-off DRC and LVS pass
     - 5,194 um2
   * - 009
     - ``mps_part``
     - GDS and sign-off (SIGNOFF PASS); record ``009_signoff.rst``
     - +21.9 ps (sign-off)
     - 0
     - +2.2 ps (sign-off, FF)
     - 0
     - 0 violations; 0 open nets; sign-off DRC and LVS pass
     - 9,093 um2
   * - 009
     - ``mps_top``
     - GDS and sign-off (SIGNOFF OPEN: one hold miss; rtl, equiv on tool rows)
     - +17.6 ps (sign-off)
     - 0
     - -3.6 ps (sign-off, FF)
     - 0
     - 0 violations; sign-off DRC and LVS pass
     - 5,211 um2
   * - 010
     - ``mps_part``
     - GDS and sign-off from an empty ``build/`` (SIGNOFF PASS); record ``010_signoff.rst``
     - +21.9 ps (sign-off)
     - 0
     - +2.2 ps (sign-off, FF)
     - 0
     - 0 violations; 0 open nets; sign-off DRC and LVS pass
     - 9,093 um2
   * - 010
     - ``mps_top``
     - GDS and sign-off from an empty ``build/`` (SIGNOFF OPEN: rtl, equiv on tool rows only)
     - +22.5 ps (sign-off)
     - 0
     - +5.4 ps (sign-off, FF)
     - 0
     - 0 violations; 0 open nets; sign-off DRC and LVS pass
     - 5,219 um2
   * - 011
     - both
     - ``make release`` of commit 902d687, stopped with its machine during the top's sign-off; no record kept
     -
     -
     -
     -
     -
     -
   * - 012
     - ``mps_part``
     - ``make release`` from an empty ``build/`` (SIGNOFF PASS, release PASS); record ``012_release.rst``
     - +19.8 ps (sign-off)
     - 0
     - +9.5 ps (sign-off, FF)
     - 0
     - 0 violations; 0 open nets; sign-off DRC and LVS pass
     - 9,157 um2
   * - 012
     - ``mps_top``
     - ``make release`` from an empty ``build/`` (SIGNOFF PASS)
     - +17.7 ps (sign-off)
     - 0
     - +8.6 ps (sign-off, FF)
     - 0
     - 0 violations; 0 open nets; sign-off DRC and LVS pass
     - 5,187 um2
   * - 013
     - ``mps_part``
     - ``make signoff`` from an empty ``build/`` of commit 6ae6c98 (SIGNOFF PASS with ``lock``, ``goals`` and ``record`` judged; every own check PASS; release PASS); record ``013_signoff.rst``
     - +19.8 ps (sign-off)
     - 0
     - +9.5 ps (sign-off, FF)
     - 0
     - 0 violations; 0 open nets; sign-off DRC and LVS pass
     - 9,157 um2
   * - 013
     - ``mps_top``
     - ``make signoff`` from an empty ``build/`` (SIGNOFF PASS with ``lock``, ``goals`` and ``record`` judged); hand-off at commit e6bd5c5
     - +17.7 ps (sign-off)
     - 0
     - +8.6 ps (sign-off, FF)
     - 0
     - 0 violations; 0 open nets; sign-off DRC and LVS pass
     - 5,187 um2
   * - 014
     - ``mps_top_eco1``
     - ECO 1 on release 1.0's top, after 1.0 was rebuilt from an empty ``build/`` (SIGNOFF PASS; ``frozen`` 9 of 9, 2 cells added, 7 nets rerouted); record ``014_eco1.rst``
     - +17.7 ps (sign-off)
     - 0
     - +8.6 ps (sign-off, FF)
     - 0
     - 0 violations; 0 open nets; sign-off DRC and LVS pass
     - 5,188 um2
   * - 015
     - ``mps_part``, ``mps_top``, ``mps_top_eco1``
     - one clean ``make signoff`` from an empty ``build/`` at commit c337d01: SIGNOFF PASS on all three and every own check; ``--release`` on ``mps_top_eco1``; hand-off of release 1.1; the ECO's hold repair on a copy routed clean; record ``015_release_1_1.rst``
     - +17.7 ps (sign-off)
     - 0
     - +8.6 ps (sign-off, FF)
     - 0
     - 0 violations; 0 open nets; sign-off DRC and LVS pass
     - 5,188 um2
   * - 016
     - ``mps_part_compact``
     - outline trials of release 2.0: two outlines placed and routed globally, three more to the floorplan; record ``016_outline_trials.rst``
     - -17.2 ps and -16.1 ps (placement, ideal clocks)
     - -17.2 ps and -33.9 ps
     - 
     - 0
     - not run
     - 8,596 and 8,607 um2
   * - 017
     - ``mps_part_compact``, ``mps_top_compact``
     - first ``make signoff`` of release 2.0 from an empty ``build/`` at commit 4bbb94c: partition SIGNOFF FAIL on hold at FF only, top's own utilization check over its limit; record ``017_release_2_0.rst``
     - +18.3 ps partition, +28.9 ps top (sign-off)
     - 0
     - -4.05 ps partition, +0.5 ps top (sign-off, FF)
     - 0
     - 0 violations (partition sign-off DRC and LVS pass)
     - 9,178 um2 partition
   * - 018
     - ``mps_part``, ``mps_top``, ``mps_top_eco1``
     - ``make signoff-1.1`` from an empty ``build/`` at commit ab20220: the final databases of 1.0's top and of ECO 1 equal run 015's; SIGNOFF PASS on all three, ``mps_top_eco1``'s on a rerun after the out-of-memory killer stopped it; record ``018_rebuild_1_1.rst``
     - +19.8 ps partition, +17.7 ps top (sign-off)
     - 0
     - +9.5 ps partition, +8.6 ps top (sign-off, FF)
     - 0
     - 0 violations
     - 9,157 um2 partition
   * - 019
     - ``mps_part``, ``mps_top``, ``mps_top_eco1``
     - ``make signoff-1.1`` from an empty ``build/`` at commit f761528: both top databases equal run 015's; SIGNOFF PASS on all three; flat timing of 1.0 and 1.1 with ``scan_en`` timed in mode ``shift`` passes (``scan_en`` setup +4,928.3 ps at SS, hold +67.1 ps at FF); record ``019_scan_en_1_x.rst``
     - +19.8 ps partition, +17.7 ps top (sign-off)
     - 0
     - +9.5 ps partition, +8.6 ps top (sign-off, FF)
     - 0
     - 0 violations
     - 9,157 um2 partition
   * - 020
     - ``mps_part_compact``, ``mps_top_compact``
     - ``make signoff`` of 2.0 from an empty ``build/`` at commit 82731c1: the partition's hold misses of run 017 gone, SIGNOFF FAIL on ``scan_out[6]`` setup (-4.0 ps); after the ECO stage of 73c502b on a copy, partition SIGNOFF PASS; flat timing passes setup and hold but misses the copies' budgets at ``scan_out[6]`` and ``rst_n``; the top's sign-off on the copy passed 26 items, with levels, power and drop not judged (started before the partition's report existed); record ``020_release_2_0.rst``
     - +11.5 ps partition after the ECO, +31.5 ps top (sign-off), +15.9 ps flat
     - 0
     - +6.8 ps partition, +5.6 ps top (sign-off, FF), +5.6 ps flat
     - 0
     - 0 violations
     - 9,191 um2 partition
   * - 021
     - ``mps_part_compact``, ``mps_top_compact``
     - ``make signoff`` of 2.0 from an empty ``build/``, outputs timed into 45 fF and the partition's views held to its input budgets, started at 0887c29, again at 17e1b9f (port buffers beside their pins) and at 40ee065 (the top's ECO stage with new cells): SIGNOFF PASS at both levels, flat timing PASS with every copy within every budget in both modes; clock insertion 598.4 ps against 595 ps, not met; record ``021_release_2_0.rst``
     - +8.7 ps partition, +21.5 ps top (sign-off), +8.7 ps flat
     - 0
     - +9.6 ps partition, +9.8 ps top (sign-off, FF), +9.8 ps flat
     - 0
     - 0 violations
     - 9,203 um2 partition
