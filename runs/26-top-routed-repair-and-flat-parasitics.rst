Top repaired on its routed layout, and flat timing on sign-off's parasitics (run Z)
===================================================================================

runs/25 left the top (run Y) with hold -54.3 ps at FF and setup -28.7 ps at SS in sign-off, and flat
timing at -63.0 ps of setup, which did not restore run U's -49.9 ps. This record covers what was tried
for the flat figure and the top, what was kept, and the method change in flat timing. The partitions
did not change: the committed flow builds bank_s9 and map_s9 again byte for byte (their final DEFs have
the hashes that bank_whole12 and map_whole10 judged), so both partitions' sign-off runs still hold.

Why the top's port paths miss
-----------------------------

Flat timing of run Y on the flow's parasitics (build/flat_Y) failed setup at 518 endpoints, 504 of them
top outputs: ``core2_rsp_rdata`` (48 endpoints, worst -63.0 ps), ``core1_rsp_rdata`` (213, -54.0 ps),
``core3_rsp_rdata`` (237, -47.0 ps) and ``core0_req_ready`` (-47.4 ps). Each is a register of the core
port (``u_coreN.rsp_q``, ``ready_q``) driving its pin through an inverter and an output buffer, 190 to
234 ps from the clock pin at SS. The budget of 530 ps leaves 259 ps after the reference register's
clock, less the setup uncertainty; the port registers' clock came 72 to 115 ps after that reference
(702 to 744 ps, late, against 629 ps, early), about 68 ps of it the 5% derates on latencies of about
660 to 700 ps and the rest the registers' own lateness against the mean of the flat layout's
registers.

Read from run Y's routed database (a short script on its DEF), core 2's response registers stood up to
127 um from their pins (mean 27.5 um), core 1's up to 94 um (mean 42.3 um), core 0's and core 3's at
most 49 and 33 um. Their data inputs, from ``u_xbar_rsp``, meet setup with 180 ps or more to spare at
every core.

Trials
------

All on the partitions of bank_s9 and map_s9, from the same synthesis as run Y, 8 threads, in a scratch
build.

.. list-table:: Top trials (ps; TNS in ns)
   :header-rows: 1

   * - Trial
     - Change from run Y
     - After the tree (setup WNS, TNS, hold)
     - Global route
     - Detailed routing
     - Outcome
   * - Z1
     - the response registers of cores 0 to 2 held in regions under their pins (``core0_rsp_``,
       ``core1_rsp_``, ``core2_rsp_``, 518 registers each, a quarter of each region filled)
     - -20.3, -0.35, -42.0
     - 2 gcell edges with more wires than free tracks
     - 77 violations left, at x 855 to 857 um, y 3 to 11 um: the east edge of core 1's region, where
       core 2's ``req_be`` pins begin
     - the final report stopped on 85 shorts (RCX-0577); not kept
   * - Z2
     - the same regions filled to 12%, so twice as deep (to 34.8 um for core 1, 57.8 um for core 0)
     - -23.0, -17.1, -34.5
     - -81.3 ps and -59.0 ns at 3,563 endpoints after the repair there, against -41.8 ps and -13.4 ns
       at 1,340 on run Y (worst ``u_core3.ready_q``)
     - not run
     - stopped at global route; not kept
   * - repair of run Y's routed layout (a copy of its 5_2_route.odb, 6 threads)
     - ``repair_routed_timing`` with 10 ps of setup and 3 ps of hold margin, at most two rounds
     - -
     - -
     - round 1 kept, round 2 undone, 0 violations; 195 s
     - setup -20.0 to -17.6 ps, hold -51.0 to -22.4 ps, pins over a limit 2,670 to 2,286 on the
       repair's extraction; taken into the flow

The regions draw the placement away from run Y's in ways the repairs then pay for: a hard region edge
beside another core's pins crowded the router (Z1), and a deeper region pushed the crossbar's cells
round it (Z2). The same repair on run X of runs/25, with no bound on its rounds, had kept its first
round (setup -19.7 to -12.8 ps) and undone four more before it was stopped.

Holding the response registers' clock earlier was also weighed and not tried: the core outputs' hold
at FF in run Y's own timing has 9 to 21 ps in hand (``core3_rsp_rdata[339]`` +8.9 ps, ``core2_rsp_rdata[184]``
+11.9 ps), so an earlier clock on those registers would trade those output paths' setup for hold.

Run Z (kept)
------------

Run Z is run Y with the repair on the routed layout in the top's flow (``flow/scripts/route_again.tcl``
with ``ROUTED_SETUP_MARGIN`` 10, ``ROUTED_HOLD_MARGIN`` 3 and ``ROUTED_REPAIR_ROUNDS`` 2). The stages up
to global route are byte for byte run Y's. Built with ``make spm_top-final`` from the committed scripts
at 8 threads.

- Repair on the routed layout: routed setup -19.9 ps and hold -51.0 ps, 2,670 pins over a limit; round
  1 kept (-16.2 ps, hold -49.1 ps, 2,283 pins), round 2 kept (-16.3 ps, hold -23.2 ps, 2,265 pins);
  0 router violations after it.
- Final report: setup -16.45 ps, hold -23.17 ps (run Y: -19.92 and -50.90 ps).
- 158,843 routed cells, SLVT 3.1% (``make spm_top-slvt``); flow gate, floorplan and scan targets pass;
  equivalence of the routed netlist with the RTL: equivalent (``make spm_top-equiv``); scan flush:
  22 chains, 141,121 flops, pass (``make spm_top-scan``).

Flat timing on sign-off's parasitics
------------------------------------

Flat timing read the flow's SPEF of each level (``6_final.spef``) at both corners. That is one
extraction, with most nets priced quickly (about 2% off, 5% on small nets) and couplings to ground,
while sign-off extracts each corner on its own: maximum RC for SS and minimum RC for FF.
``tools/levels_file.sh`` now takes ``spm_top_SIGNOFF``, ``spm_bank_SIGNOFF`` and ``spm_map_SIGNOFF``,
a sign-off run of each level, and the flat run then reads that run's ``parasitics/SS.spef`` at the slow
corner and ``parasitics/FF.spef`` at the fast one, after checking that the run judged the level's
present final DEF (doc/measurements.rst). The default is still the flow's SPEF.

.. list-table:: Flat timing (ps), slow setup and hold, fast hold; endpoints in brackets
   :header-rows: 1

   * - Layout and parasitics
     - Slow setup
     - Slow hold
     - Fast hold
     - Folder
   * - run Y, the flow's SPEFs
     - -63.0 (518)
     - -28.2 (1,377)
     - -45.5 (2,638)
     - build/flat_Y (runs/25)
   * - run Y, sign-off's (top_Y_timing, bank_whole12, map_whole10)
     - -22.4 (114)
     - -33.7 (1,114)
     - -50.0 (2,811)
     - build/flat_Y2
   * - run Z, the flow's SPEFs
     - -19.8 (149)
     - -8.7 (104)
     - -23.8 (1,492)
     - build/flat_Z
   * - run Z, sign-off's (top_Z_timing, bank_whole12, map_whole10)
     - -16.2 (228)
     - -4.0 (20)
     - -36.0 (2,150)
     - build/flat_Z2 (tables in runs/26-flat-timing-tables.rst)

On sign-off's parasitics every clock arrives later (the clock wires at maximum RC), the partitions'
registers more than the top's port registers, so the top's outputs gain and its inputs lose: the worst
setup end of run Y moves from ``core2_rsp_rdata[29]`` to ``core3_req_valid`` into
``u_core3.ready_q`` (-22.4 ps), the kind of path that sign-off's own top run reads worst. Hold reads
5 ps worse at both corners. On the same method as run U, the flow's SPEFs, run Z reads -19.8 ps of
setup against run U's -49.9 ps.

On sign-off's parasitics run Z's worst setup end is ``core3_req_valid`` into ``u_core3.ready_q``
(-16.2 ps), its worst slow hold ``core0_req_wdata[345]`` into ``u_core0.entry_q[409]`` (-4.0 ps), and
its worst fast hold ``u_bank2/u_access.beat_data[244]`` into ``u_lookup.per_bank_answer[2].answer_q[244]``
(-36.0 ps). Of the partitions' port groups only ``u_bank2``'s ``fb_`` outputs fail, on hold at the fast
corner (-36.0 ps); every group meets setup at both corners. The top's own run (top_Z_timing) had not
written its report when this flat run was made, so the top's SPEFs were named by ``spm_top_SPEF``
rather than checked through ``spm_top_SIGNOFF``; they are that run's extraction of run Z's final DEF.

Sign-off of run Z
-----------------

The top's checks were run in groups (doc/signoff.rst, runs on the layouts of runs/26):

.. list-table:: Run Z against run Y in sign-off (ps)
   :header-rows: 1

   * - Figure
     - Run Y (top_Y_timing)
     - Run Z (top_Z_timing)
   * - setup at func SS, TT, FF
     - -28.7 (585 endpoints), met, met
     - -23.4 (2,376 endpoints), +40.9, +85.9
   * - hold at SS, TT, FF
     - -23.7, -40.2, -54.3 (1,451 endpoints)
     - +6.3, -15.9 (53), -32.8 (275)
   * - pins over the slew limit at SS, TT, FF (worst)
     - 2,509, 1,031, 258 (0.361 ns)
     - 2,249, 866, 109 (0.361 ns)

The repair moved hold off the ctrl_clk to clk crossing and the DMA input ports: the worst hold end at
TT and FF is now ``u_bank2``'s ``fb_rsp_data`` into ``u_lookup.per_bank_answer[2].answer_q``, a bank
output whose hold share inside the bank the flat tables also show short. Setup's worst is still an
input port path of core 3, more endpoints now miss by less, as the hold buffers took some setup.

Checks that passed on run Z: corners, parasitics, size, structure, equiv, rtl, crossings, grid,
placement, power, macros and ir (static IR drop 1.68% on VDD and 1.25% on VSS against 2.0%). Open:
slack and electrical, with the figures above. Not reported: clocks, sdc, constrained and exceptions
(the constraints audit at func SS had not ended after about 2.5 hours), routing (about 90 minutes of
tiles without a verdict), and lvs, drc and the project group, which were not started. The layout and
logic group, run whole beside the timing group, was stopped by a memory guard of our own when the
sign-off command's main process held 36.5 GB of the machine's 47 GB; its checks that had not reported
were then run as top_Z_layout2.
