Equivalence and mutants
=======================

Equivalence
-----------

``make LEVEL-equiv`` writes the placed, scan-stitched netlist from the layout database and proves it against the RTL, with ``scan_en`` held at 0, the scan outputs removed, the macros compared at their pins and, at the top, the partitions compared at their pins. All three levels proved equal (placed databases of the runs of about 16:10 to 16:25 UTC, and again in the CI run of the commit that added the README table; the top took 62 s there). The check runs with ``golden_x: dont_care``, because every level has an X in its RTL (for example a read past the end of a six-entry table in the map unit's queues); with X held free, the map's proof found no answer within 20 minutes. At the top both clocks are listed, so glitches on clocks and resets and the ``clk`` to ``ctrl_clk`` crossings are not checked there. A netlist with one AND gate changed to an OR (tests/cases/equiv_fault) fails the check, which ``make check-cases`` confirms.

Mutants
-------

The sign-off command's mutant check reads the RTL through Yosys and simulates the bench with that netlist. Its first runs failed before any mutant was switched on: Yosys writes a part-select with a variable start on the left-hand side back out with a negative offset, which Verilator 5.046 places at bit 0. In the map unit's TLB row merge that made every write to ways 1 to 3 store zeros, so the strided install never ended; in the bank's fill merge it kept only byte 0 of each fill. Both were rewritten as loops over constant starts, with the function unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (at least 26 of 30)
     - Control logic (at least 14 of 20)
     - Time
   * - spm_map, first bench
     - 23
     - 13
     - 539 s
   * - spm_map, after the added checks
     - 28
     - 14
     - about 540 s
   * - spm_bank, first bench
     - 20
     - 16
     - 658 s in CI, 784 s at 3 threads
   * - spm_bank, after the added checks
     - 24
     - 16
     - 619 s
   * - spm_top, drawn over the whole design
     - 23
     - 11
     - 2,516 s at 3 threads

The map unit's survivors were answered with bench checks: DIRTY read back for every valid map at each checkpoint, TLB sets cleared by the sweep after reset, a remap that moves a descriptor's pages and recommits it elsewhere, and the phase end with withheld credits in both REGISTER epochs. Six of its survivors change nothing that the ports show (fields of a command the bank ignores, a TLB bit that is never read, values that the control bridge holds anyway), and two remain (a phase-end hold counter and the REGISTER epoch after a DMA write that crosses a phase end).

The bank's survivors gained checks for a store with one byte enable clear in every input slot, the writeback counter under withheld credits, and a reverse-tag set beside a full odd set with pages that differ in PA bit 14. Of those left, the forward tag's map-index bits are read by no logic that reaches a port, a fill's issued flag only delays another fill by a cycle, and checks aimed at the page clear, retire and phase-end waits for fills, and one lookup entry's partial-word flag were added but never seen to fail.
