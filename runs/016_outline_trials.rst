Run 016: outline trials of release 2.0's partition
==================================================

Release 2.0 keeps the band at 96.12 um and gives the partition the shape that puts the die within the aspect ratio limit around it (*Cleome-MPS design*, section Release 2.0: compact outline and timed scan enable). Run 016 compared outlines on the grid at the floorplan and at placement before the first full run. Each outline ran as level ``mps_part_compact`` in a folder of its own, with the outline given as ``PART_WIDTH`` and ``PART_HEIGHT``, from the same synthesized netlist, whose SHA-256 (cf914967...) equals that of release 1.0's partition.

How it ran
----------

.. code-block:: text

   make FLOW_WORK=build/trial_square NUM_CORES=4 mps_part_compact-place mps_part_compact-report
   make FLOW_WORK=build/trial_tall NUM_CORES=4 ORFS_EXTRA="PART_WIDTH=142.776 PART_HEIGHT=128.520" mps_part_compact-place mps_part_compact-report
   make FLOW_WORK=build/trial_cNNN NUM_CORES=4 ORFS_EXTRA="PART_WIDTH=... PART_HEIGHT=..." mps_part_compact-floorplan

The placed report times the design at SS with 5% OCV before the clock tree (ideal clocks) and routes it globally for a congestion figure. The trials ran beside the first stages of run 017, so their run times are not comparable.

Results
-------

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Stage
     - Lane ring
     - Setup WNS, TNS at SS
     - Global route use, overflow
     - Wire length
   * - 158.760 x 115.560
     - placement
     - 25.4 um deep; 11, 6, 10, 5 lanes; regions 0.54 to 0.69
     - -17.2 ps, -17.2 ps
     - 34.93%, 0
     - 492,713 um
   * - 142.776 x 128.520
     - placement
     - wants 25.9 um, 22.7 um left (FLW-0905); 10, 7, 9, 6 lanes; regions 0.60 to 0.71
     - -16.1 ps, -33.9 ps
     - 35.86%, 0
     - 500,064 um
   * - 145.368 x 126.360
     - floorplan
     - wants 25.8 um, 24.8 um left (FLW-0905)
     -
     -
     -
   * - 147.960 x 124.200
     - floorplan
     - 25.8 um deep; 11, 7, 9, 5 lanes; regions 0.56 to 0.63
     -
     -
     -
   * - 150.552 x 122.040
     - floorplan
     - 25.7 um deep; 11, 7, 9, 5 lanes; regions 0.58 to 0.62
     -
     -
     -

The global placer of both placed trials reached an overflow of 0.195 and went back to a snapshot, as release 1.0's partition does (run 006). Both shapes gave the same setup at placement within a few picoseconds and no global-route overflow, so the shape changes neither timing nor congestion materially at this stage. What does change is the lane ring: below a width of about 146 um the ring is shallower than its cells want at a fill of 0.60, and its regions fill up to 0.71.

Decision
--------

The partition of 2.0 is 147.960 x 124.200 um, the smallest die on the grid (309.960 x 348.840 um, 108,126.4 um\ :sup:`2`) whose partition core is at least 54% full and whose lane ring fits beside the banks. Its own floorplan and placement are those of run 017. Not run: a placement trial at 147.960 x 124.200 um apart from run 017, and any top-level trial of the other outlines.
