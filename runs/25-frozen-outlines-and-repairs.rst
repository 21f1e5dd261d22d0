Frozen outlines, two repairs and a new layout of every level (bank_s9, map_s9, run X)
===================================================================================

Two faults at the block's ports were mended, each with a bench test that failed on the RTL of 1aa67e6
and passes now (doc/verification.rst, Runs):

- a store or DMA write that waited for its fill kept its bytes in the line buffer, so a REVOKE's
  WRITEBACK carried the word without them and, where a REGISTER of the word crossed the REVOKE, the
  L2 took the WRITEBACK and the bytes were lost (``revoke_waiting``, 16 of 16 rounds failed); the
  write now writes its bytes into the row at its miss, with the state row as read,
- after an ``rst_n`` pulse of one or two cycles the DMA slave gave the master a B or R for a burst from
  before the reset, and ``wready`` could be high on the first edge (``reset_dma``, 19 failures); the
  five handshake outputs are now ANDed with the registered reset at the top.

The DMA read data register was restructured with the same function (an equivalence check of the old
and new ``spm_dma`` proves them equal): its next beat comes from registered state alone and
``dma_rready`` only enables it. On run V this path limited the top's setup at -122.8 ps in sign-off.

The partitions' cores are back at the outline of RTL freeze (runs/20): 178.416 x 249.75 um for the
bank (3,304 sites by 925 rows) and 297.00 x 59.40 um for the map unit, given in their settings. The
outline script had sized them from the synthesized cells, and the changes since freeze had moved them
to 178.31 and 297.16 um. ``rst_n`` moved to the north edge beside the DMA pins, so that the gated
handshakes stay a short path. Each level was built again from synthesis with the committed scripts.

Bank
----

The bank's sign-off had failed on port skew (47.0 ps against 40.7 ps) and, through the hold buffers
that the late lookup strip drew, on setup by 1.7 ps (runs/24). The tree builder's worst branch ran from
the lookup entries' clock gates (ICGx3) through a further level of buffers to the write data
registers, 42 ps after the gate. Trial builds from synthesis at 4 threads, each on the frozen outline:

.. list-table:: Bank, trial builds (ps)
   :header-rows: 1

   * - Build
     - Routed, before the repair on the routed layout
     - Final report, setup and hold
     - Port registers over 40.7 ps from their mean (probe on the final SPEF)
   * - RTL of 1aa67e6, scripts of 1aa67e6
     - -
     - -10.0, +4.0
     - 31 of 6,898
   * - and clock tree skew bound of 30 ps (``-max_skew 30``)
     - -
     - -11.8, +6.0
     - 0 (spread 305 to 357 ps)
   * - and setup and hold repaired on the routed layout (route_again.tcl)
     - -11.7
     - -2.3, +6.0
     - 0
   * - and the lookup entries' address, mask and tag registers under the pins (not kept)
     - -60.0
     - -35.1, +4.5
     - -
   * - repaired RTL, the scripts of the third row
     - -89.9
     - -20.0, +5.6
     - -
   * - and the lookup's control registers within three levels of ``fb_lk_valid`` under the pins;
       kept as bank_s9
     - -14.9
     - +0.66, +4.84
     - -

The skew bound raised the tree's latency from about 300 to 330 ps. On the repaired RTL the worst paths
of the fifth row ran from ``fb_lk_valid`` to ``u_lookup.used`` and ``u_lookup.resolved`` through four
inverters of wire, with the fb\_ input budget's 249 ps for wire, logic and setup:

.. code-block:: text

   fb_lk_valid -> u_lookup.used[1]            -19.95
   fb_lk_valid -> u_lookup.resolved[0]        -12.21
   xb_rsp_rdata[132] (response register)      -12.12

Holding those control registers in the lookup data's strip gave the kept layout. The repair on the
routed layout is ``repair_routed_timing`` with 10 ps of setup and 3 ps of hold margin, in rounds that
are routed again and undone where they lose; on bank_s9 it took setup from -14.9 to -7.1 ps in two
rounds. 65,821 cells from synthesis, SLVT 20.4% of 101,127 routed cells, 0 router violations.

The same skew bound at the top raised its tree's latency from about 690 to 840 ps, and the repair
after the tree then read -155.4 ps against -131.3 ps; it was not kept.

Map unit
--------

map_s9 is the map unit on its frozen outline; its RTL did not change. Final report +24.9 ps and
+5.1 ps, 0 router violations, SLVT 5.8% of 49,474 cells.

Top
---

Run W, on the bank of the fifth row above, read -40.3 ps and -65.9 ps in the flow's final report,
worst ``dma_wvalid`` into ``u_dma.w_ready_q`` and ``core3_req_valid`` into ``u_core3.write_q`` at the
slow corner. Run X, on the first build of bank_s9 (before the scan enable change), read -19.8 ps and
-53.1 ps. Run Y is the top on bank_s9 and map_s9 with the committed scripts, kept:

.. list-table:: Top, run V against run Y (ps)
   :header-rows: 1

   * - Figure
     - Run V (runs/24)
     - Run Y
   * - placed, ideal clocks
     - -2,381.4 (TNS -50.0 ns)
     - -476.0 (TNS -3.3 ns)
   * - after the repair that follows the tree
     - -131.3
     - -14.4
   * - final report, setup and hold
     - -152.4, -28.9
     - -19.9, -50.9
   * - sign-off setup at func SS
     - -122.8 (1,873 endpoints)
     - -28.7 (585 endpoints)
   * - sign-off hold at SS, TT and FF
     - -18.7, -37.4, -59.2
     - -23.7, -40.2, -54.3
   * - slew, pins over at SS (worst)
     - 2,316 (0.950 ns)
     - 2,509 (0.361 ns)
   * - flat timing, slow setup and hold, fast hold
     - -143.2, -30.8, -33.7
     - -63.0, -28.2, -45.5

The DMA read path is gone from the worst list. Sign-off's worst setup is now an input port path of
core 3 (``core3_req_wdata[392]`` into ``u_core3.entry_q[1052]``), and its worst hold at FF is
``dma_awvalid`` into ``u_dma.line_q[1]``; the hold repair after the tree reported the rows by those
port registers packed (RSZ-9481) and left hold where it would have cost setup (RSZ-9487). At SS and
TT the worst hold is the ctrl_clk to clk crossing ``u_csr.descriptor_stage_q`` into
``u_csr_bridge.desc_data_q``. The gated DMA handshakes meet setup: synthesis named
``rst_n_delay_q[0]`` to the DMA outputs its latest path by estimate, and the routed layout does not
list it among the failing ends. 77,647 cells from synthesis, SLVT 2.8% of 154,762 routed cells.

A first run of sign-off's slack, electrical and clocks checks on run Y, beside the bank's whole run
and flat timing, stopped when the disk filled; the cause was not found, and the slack and electrical
checks were run again alone (top_Y_timing, 2,762 s with 3 jobs). The clocks check of the top has not
been run.

Flat timing
-----------

Flat timing of run Y (build/flat_Y, runs/25-flat-timing-tables.rst) reads setup -63.0 ps at 518
endpoints and hold -28.2 ps at the slow corner, and hold -45.5 ps at the fast one. The worst setup end
is the top's output ``core2_rsp_rdata[29]``, whose budget in flat timing counts from the mean over every
register of the flat layout (629 ps), earlier than the top's own mean. Failing port groups: ``u_bank0``
mu\_ inputs and ``u_map`` bank\_ outputs on setup (-14.6 ps), ``u_bank2`` xb\_ outputs on hold at the
slow corner (-7.3 ps), ``u_bank2`` fb\_ outputs (-25.5 ps) and ``u_map`` cfg\_ outputs (-16.8 ps) on
hold at the fast corner. Run U had read -49.9 ps of setup, so that figure is not restored.

Sign-off
--------

map_whole10 (map_s9): SIGNOFF PASS, 28 checks, setup +32.0 ps and hold +3.1 ps, static IR drop 0.46%
(3.2 mV), port skew 21.7 ps.

bank_whole11 (bank_s9): every check passed but for the rows spm_bank:slack and spm_bank:clocks of
signoff/pending, which had nothing left to hold and were removed: setup +12.0 ps at func SS (+61.7
at TT, +92.0 at FF), hold +1.1 ps, port skew 30.0 ps against 40.7 ps, clock latency 299 ps, static IR
drop 0.51% (3.5 mV), lines and branches 100%, mutants 27 of 30 and 17 of 20. An earlier whole run on
the first build of bank_s9 (bank_whole10, stopped after its slack and electrical checks) met every
slack item and failed electrical on two clock gates' SE pins (163.6 and 162.2 ps against 160 ps),
which the scan enable change of route_again.tcl mended:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst clockgate$_174/SE 0.1636 ns (at most 0.16)
   FAIL  slack        36 of 37 items passed          (bank_whole10)
         fail pending/*: nothing fails under the pending row spm_bank:slack: remove the row
   PASS  electrical   13 of 13 items passed
   FAIL  clocks       10 of 11 items passed
         fail pending/*: nothing fails under the pending row spm_bank:clocks: remove the row
   SIGNOFF FAIL spm_bank (not signed off): 26 passed; failed: clocks   (bank_whole11)

bank_whole12, the same run without those rows, gives SIGNOFF PASS with 27 checks and the same
figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS spm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Still open: the top's setup and hold at its port registers and its slew under u_map, flat timing, the
fill interval (11.83 cycles against 8.0), and a whole sign-off run of the top.
