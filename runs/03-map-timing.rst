Map unit timing after placement
===============================

The map unit met 814 ps in the synthesis estimate with 2 ps to spare, but missed by 84 ps after placement. The worst paths ran from the L2 request arbiter's REGISTER sequence numbers through a 128-way lookup into the arbiter's choice, and from the banks' ports into the queues. Each run below is ``make spm_map-place`` at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells / registers
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - 0
     - as written
     - 34,989 / 13,413
     - -84
     - -10,311
     - 791
   * - 1
     - arbiter choice from registers, one-hot beat select, registered dirty-count input
     - not kept
     - -141
     - -15,277
     - 588
   * - 2
     - bank beats registered on arrival, registered REG_ACK epoch lookup and commit command
     - 39,396 / 14,991
     - -27
     - -335
     - 56

Run 1 moved the fab pins to the west edge and the bank pins to their banks' sides, so bank 3's beats crossed the whole unit; that cost more than the arbiter change gained. Run 2 registers every bank beat beside its pins and lets the arbiter take it from that register, which keeps one beat a cycle and the six credits.

The remaining misses are the outstanding-WRITEBACK counter fed from bank 3's port register (-27 ps), bank 0's data inputs (-21 ps, wire only), the TLB address after the lookup arbitration (-16 ps) and the generators' product sums (-13 ps). All are within the -41 ps that the trial placement allows, and are listed for the timing repair after the clock tree.
