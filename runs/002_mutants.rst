Mutants of the first RTL
========================

The sign-off command's mutant check was run on ``mps_top`` with its default draw (``signoff run signoff/mps_top.toml --only mutants,coverage -j 6``, about 10 minutes). Coverage passed its three items on the first run.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - First cases
     - 24 of 30
     - passed
     - 1, 8, 18, 19, 24, 27, 100
   * - Sharpened cases
     - 27 of 30
     - 20 of 20, one proved equivalent
     - 1, 18, 28

The first survivors showed gaps in the cases, not in the RTL. No finger-assignment case kept paths more than 1,024 half chips apart, so the separation magnitude's upper bits and the fifth kept offset were never compared. No case let partition 2 hold the bottom of the merged list. Two live path-table slots never differed in one address bit only. The runs ``paths``, ``pending``, ``reset``, ``window`` and ``frame`` were extended for these, with expected results from the model, and all twelve runs still pass in 4.7 s of simulation.

Three survivors remain, and no legal input reaches them:

- Mutant 1 holds bit 14 of partition 1's look-ahead code index at 0. The index only decides the frame restart and the chip parity. A job moves the index by at most about 4,640, so from any index between 16,384 and 32,767 neither the true nor the mutated index reaches 38,399 inside a job. The ``frame`` run now starts every partition above 16,384, and the mutant still survives. (The mechanism stated here is wrong; the record of run 010, section Mutant survivors of the top, corrects it.)
- Mutant 18 forces ``~restart`` to 1 on entry 3 of a path set. A restart marks entries 1 to 7 empty, so their contents never reach a report. The same mutation on entry 0 is caught.
- Mutant 28 (27 in the first draw) holds a bank's write enable at 1 in partition 2. The macro returns the old word on a write, the spurious write during a read is overwritten by the real write three cycles later, and a spurious write during a profile read hits a bin that the next job writes in its first round before it reads it.

One weakness of the testbench was found on the way: it does not check ``smp_ready`` against the window-protection rule cycle by cycle. A mutant of the ready logic that let one chip into the packer early during a protection stall (mutant 102 of an intermediate draw) corrupted nothing and survived. The rule is covered only through the replayed energies of the ``window`` run.
