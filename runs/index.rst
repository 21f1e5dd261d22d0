Runs
====

One row a run that decided something. WNS and TNS are setup at the slow corner in func mode, from the flow's report after the stage named. Hold, global-route overflow and DRC are not measured before routing. Area is the standard-cell area after the stage (macros excluded).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - spm_bank, LB 20
     - synthesis
     - -142 (estimate)
     -
     -
     -
     -
     - 12,619
     - 01
   * - first synthesis
     - spm_map
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 6,545
     - 01
   * - first synthesis
     - spm_top
     - synthesis
     - -1 (estimate)
     -
     -
     -
     -
     - 15,541
     - 01
   * - first placement
     - spm_bank, LB 20
     - detailed placement
     - -224
     - -135.2
     -
     -
     -
     - 16,902
     - 02
   * - first placement
     - spm_map
     - detailed placement
     - -150
     - -30.0
     -
     -
     -
     - 8,548
     - 02
   * - first placement
     - spm_top
     - detailed placement
     - -1453
     - -7128.4
     -
     -
     -
     - 26,496
     - 02
   * - map run 2
     - spm_map
     - detailed placement
     - -27
     - -0.3
     -
     -
     -
     - not kept
     - 03
   * - bank pass 14
     - spm_bank, LB 20
     - synthesis
     - +1.5 (estimate)
     -
     -
     -
     -
     - not kept
     - 04
   * - top run 2
     - spm_top
     - detailed placement
     - -1103
     - -3147.6
     -
     -
     -
     - not kept
     - 05
   * - bank P0
     - spm_bank, LB 17
     - detailed placement
     - -187
     - -86.8
     -
     -
     -
     - not kept
     - 07
   * - bank P2
     - spm_bank, LB 17
     - detailed placement
     - -152
     - -56.1
     -
     -
     -
     - not kept
     - 07
   * - bank P8
     - spm_bank, LB 17
     - detailed placement
     - -89
     - -6.4
     -
     -
     -
     - not kept
     - 07
   * - top run 4
     - spm_top
     - detailed placement
     - -670
     - -27.4
     -
     -
     -
     - not kept
     - 08
   * - bank, final
     - spm_bank, LB 16
     - routed, 0 violations
     - -133 (placed), -99 (tree), -117 (global route)
     - -12.7, -11.6, -17.3
     - met at the 6 ps margin
     - 471 tracks
     - 0
     - see runs/10
     - 10
   * - map, final
     - spm_map
     - routed, 0 violations
     - 0 (placed and tree), -8 (global route)
     - 0, 0, -0.008
     - met at the 6 ps margin
     - 2,219 tracks
     - 0
     - see runs/10
     - 10
   * - top, first route
     - spm_top
     - global routing, overflow
     - -1,456 (placed, ideal clocks), -323 (tree)
     - -113, -494
     - met
     - 534,102 tracks
     - not routed
     - see runs/11
     - 11
   * - bank, clock gates kept off port enables
     - spm_bank, LB 16
     - routed, 0 violations
     - -148 (placed), -82 (tree), -92 (global route)
     - -124.8, -191.1, -218.6
     - +2.0 ps
     - 122 tracks
     - 0
     - not kept
     - 14
   * - top, pins by direction, first strips
     - spm_top
     - global routing, overflow
     - -673 (placed, ideal clocks)
     -
     -
     - 489,532 tracks
     - not routed
     -
     - 13
   * - top, taller strips
     - spm_top
     - global routing, overflow
     - -597 (placed), -104 (tree)
     - -5.2, -470
     - -52 ps after the tree
     - 58,613 tracks
     - not routed
     -
     - 13
   * - top, rows out of the channels
     - spm_top
     - global routing with 5,755 tracks of overflow; detailed routing trial stopped
     - -1,608 (placed), -173 (tree), -321 (global route), -316 (final report on global-route wires)
     - -29.3, -437, -285
     - -162 ps at the final report
     - 5,755 tracks
     - about 13,000 after 47 minutes of detailed routing (trial)
     - 28,232
     - 13
   * - top rebuilt, channel trials (fence; rows in the channels)
     - spm_top
     - placement and a global route without repair
     - -1,608 (base), -1,721 (fence), -502 (rows in the channels)
     - -29.3, -230.2, -9.0
     -
     - 4,481, 20,018, 38,672 tracks
     - not routed
     -
     - 15
   * - A: cells on the pins under u_map held above u_map
     - spm_top
     - placement and a global route without repair
     - -362
     - -22.4
     -
     - 283 tracks
     - not routed
     -
     - 16
   * - B: broadcasts from u_map's north edge
     - spm_top
     - detailed routing, stopped by the router
     - -702 (global route, after repair)
     -
     - -144 (global route)
     - 11,348 tracks before repair
     - 90,499
     -
     - 16
   * - D: clk at the middle of the south edge, L2 and DMA pins spread
     - spm_top
     - detailed routing, stopped at 38 minutes
     - -432 (global route, after repair)
     -
     - -80 (global route)
     - 2,968 tracks before repair, 5,106 after
     - 2,233
     -
     - 16
   * - C and E: clock port trial; core ports spread
     - spm_top
     - clock tree (C); placement (E)
     - -72 (C, after the tree); -400 (E, placed)
     - -6.0 (C, placed), -10.5 (E, placed)
     - -20 (C)
     - 1,287 tracks without repair (E)
     - not routed
     -
     - 16
   * - F: run D with detailed routing held to 14 iterations
     - spm_top
     - detailed routing, 14 iterations; unrouted nets left
     - -432 (global route, after repair)
     -
     - -80 (global route)
     - 5,106 tracks after repair
     - 3,389
     -
     - 16
   * - G: ctrl_clk balanced to clk; the committed settings
     - spm_top
     - final, without detailed routing
     - -446 (final report, global-route wires)
     -
     - -156 (final report)
     - 6,908 tracks after repair
     - not routed
     -
     - 16
   * - H: clk's trunk of the project's own (two register roots, chains to the partitions' pins)
     - spm_top
     - final, routed in detail
     - -86.7 (final report, extracted)
     -
     - -101.3 (final report)
     - 1,200 tracks after repair
     - 0
     -
     - 17
   * - bank, enables from registers
     - spm_bank, LB 16
     - routed, 0 violations; not kept
     - -146 (placed), 0 (tree), -20 (global route)
     - -7.2, 0, -
     - +7.6 ps (sign-off)
     - 609 tracks
     - 0
     - 16,543
     - 19
   * - bank, enables from registers and the scan enable repair
     - spm_bank, LB 16
     - routed, 0 violations; not kept
     - -146 (placed), 0 (tree), -18 (global route); +0.5 in sign-off
     - -7.2, 0, -
     - +8.3 ps (sign-off)
     - 712 tracks
     - 0
     - 16,551
     - 19
   * - bank_s7a: enables from registers, scan enable repair with x4 buffers
     - spm_bank, LB 16
     - routed, 0 violations; sign-off slack passes
     - +2.6 (final report)
     - -
     - +8.4 ps (final report)
     - -
     - 0
     - -
     - 21
   * - bank_s7c: as bank_s7a, slew repaired again after the timing repair at global route
     - spm_bank, LB 16
     - routed, 0 violations; kept
     - +2.8 (final report); +7.6 in sign-off
     - -
     - +7.8 ps (sign-off)
     - -
     - 0
     - -
     - 21
   * - map_s7a: scan enable repair with x4 buffers
     - spm_map
     - routed, 0 violations; kept
     - +10.7 (final report)
     - -
     - +7.5 ps (final report)
     - -
     - 0
     - -
     - 21
   * - L: trunk chains out of the edge bands, pads at the chains' ends
     - spm_top
     - detailed routing stopped (12,713 violations after 3 iterations)
     - -
     - -
     - -238.7 ps (global route)
     - -
     - 12,713
     - -
     - 21
   * - M: as L, drivers over u_map x4, no hold repair at global route
     - spm_top
     - detailed routing stopped (2,212 violations)
     - -125.2 (global route)
     - -
     - -
     - -
     - 2,212
     - -
     - 21
   * - N: as M with run H's trunk
     - spm_top
     - detailed routing stopped (about 870 violations)
     - -195.2 (global route)
     - -
     - -
     - -
     - 869
     - -
     - 21
   * - O: as N, core pins over 1.5 times their edge
     - spm_top
     - detailed routing stopped (1,287 violations)
     - -144.5 (global route)
     - -
     - -
     - -
     - 1,287
     - -
     - 21
   * - P: as O, on the views of bank_s7c
     - spm_top
     - detailed routing stopped (18,152 violations)
     - -237.2 (global route)
     - -
     - -
     - -
     - 18,152
     - -
     - 21
   * - Q: as P, drivers over u_map not sized
     - spm_top
     - detailed routing stopped (1,346 violations)
     - -145.7 (global route)
     - -
     - -
     - -
     - 1,346
     - -
     - 21
   * - R: as Q, core pins over twice their edge
     - spm_top
     - routed, 0 violations in 5.5 minutes; final stage stopped by a full disk
     - -282.6 (global route)
     - -
     - -
     - 1,021 tracks
     - 0
     - -
     - 21
   * - S: run R's settings as committed, 8 threads, in the project's build
     - spm_top
     - final, routed in detail; kept
     - -241.3 (final report); -217.6 in sign-off
     - -
     - -106.5 (final report); -128.4 in sign-off
     - 1,021 tracks after repair
     - 0
     - -
     - 21
   * - A: as S, the four cores' port registers held under their pins (trial, not kept)
     - spm_top
     - global route, stopped (overflow round the crossbar)
     - -106.8 (global route)
     - -
     - -
     - 2,712 tracks
     - -
     - -
     - 23
   * - T: as S, core 3's port registers held under its pins
     - spm_top
     - final, routed in detail
     - -128.7 (final report); -66.7 at global route
     - -
     - -37.4 (final report)
     - 305 tracks after repair
     - 0
     - -
     - 23
   * - U: as T, and the DMA port's registers held under its pins
     - spm_top
     - final, routed in detail; kept
     - -24.1 (final report); -48.1 in sign-off; -49.9 in flat timing
     - -
     - -31.6 (final report); -62.4 at FF in sign-off
     - 1,334 tracks after repair
     - 0
     - -
     - 23
   * - bank, new RTL of runs/24 with the scripts of 91b49a1 (not kept)
     - spm_bank
     - final, routed in detail
     - -45.1 (final report); -93.8 at global route
     - -2.76
     - +5.7 (final report)
     - 6,089 tracks in the first pass
     - 0
     - -
     - 24
   * - bank trial: the map unit's input registers held under their pins (not kept)
     - spm_bank
     - final, routed in detail
     - -15.2 (final report); -47.5 at global route
     - -
     - +4.8 (final report)
     - -
     - 0
     - -
     - 24
   * - bank_s8: as the trial, and setup repaired again after the slew repair at global route; kept
     - spm_bank
     - final, routed in detail; kept
     - +5.7 (final report); -28.8 at global route; -1.7 in sign-off (bank_whole9)
     - -
     - +4.9 (final report); +4.7 in sign-off
     - 4,782 tracks after repair
     - 0
     - 17,416
     - 24
   * - bank trial: as bank_s8, with 10 ps of setup margin in that second repair (not kept)
     - spm_bank
     - final, routed in detail
     - -2.7 (final report)
     - -
     - +5.5 (final report)
     - -
     - 0
     - -
     - 24
   * - map_s8: the map unit on the RTL of runs/24; kept
     - spm_map
     - final, routed in detail; kept
     - +28.1 (final report); +34.3 in sign-off (map_whole8)
     - 0
     - +5.5 (final report); +5.3 in sign-off
     - 93 tracks after repair
     - 0
     - 9,229
     - 24
   * - V: the top on bank_s8 and map_s8, the committed scripts; kept
     - spm_top
     - final, routed in detail; kept
     - -152.4 (final report); -122.8 in sign-off; -143.2 in flat timing
     - -
     - -28.9 (final report); -59.2 at FF in sign-off
     - 1,788 tracks after repair
     - 0
     - 26,504
     - 24
   * - bank trial: RTL of 1aa67e6 on the frozen outline, scripts of 1aa67e6 (not kept)
     - spm_bank
     - final, routed in detail
     - -10.0 (final report)
     - -
     - +4.0 (final report)
     - 3,126 tracks after repair
     - 0
     - -
     - 25
   * - bank trial: and a clock tree skew bound of 30 ps (not kept)
     - spm_bank
     - final, routed in detail
     - -11.8 (final report)
     - -
     - +6.0 (final report)
     - 1,500 tracks after repair
     - 0
     - -
     - 25
   * - bank trial: and the repair on the routed layout (not kept)
     - spm_bank
     - final, routed in detail
     - -2.3 (final report)
     - -
     - +6.0 (final report)
     - 1,500 tracks after repair
     - 0
     - -
     - 25
   * - bank trial: and the lookup entries' address, mask and tag registers under the pins (not kept)
     - spm_bank
     - final, routed in detail
     - -35.1 (final report)
     - -
     - +4.5 (final report)
     - 5,319 tracks after repair
     - 0
     - -
     - 25
   * - bank trial: the repaired RTL of runs/25 with the scripts of the third trial (not kept)
     - spm_bank
     - final, routed in detail
     - -20.0 (final report)
     - -
     - +5.6 (final report)
     - 9,277 tracks after repair
     - 0
     - -
     - 25
   * - bank_s9: and the lookup's control registers under the pins, and the scan enable tree made stronger on the routed layout; kept
     - spm_bank
     - final, routed in detail; kept
     - +0.57 (final report)
     - 0
     - +4.84 (final report)
     - 3,324 tracks after repair
     - 0
     - 17,235
     - 25
   * - map_s9: the map unit on its frozen outline; kept
     - spm_map
     - final, routed in detail; kept
     - +24.9 (final report); +32.0 in sign-off (map_whole10)
     - 0
     - +5.1 (final report); +3.1 in sign-off
     - 169 tracks after repair
     - 0
     - 9,289
     - 25
   * - top trial: the same clock tree skew bound of 30 ps at the top (not kept)
     - spm_top
     - clock tree
     - -155.4 after the repair that follows the tree (-131.3 without)
     - -137.0
     - -
     - -
     - -
     - -
     - 25
   * - W: the top on the bank of the fifth bank trial and map_s9 (not kept)
     - spm_top
     - final, routed in detail
     - -40.3 (final report)
     - -
     - -65.9 (final report)
     - 189 tracks after repair
     - 0
     - -
     - 25
   * - Y: the top on bank_s9 and map_s9, the committed scripts; replaced by run Z (runs/26)
     - spm_top
     - final, routed in detail
     - -19.9 (final report)
     - -
     - -50.9 (final report)
     - 100 tracks after repair
     - 0
     - 25,834
     - 25
   * - Z1: the top's core response registers held under their pins (trial, not kept)
     - spm_top
     - final, routed in detail
     - -20.3 after the tree
     - -0.4 after the tree
     - -42.0 after the tree
     - 2 gcell edges over
     - 77
     - -
     - 26
   * - Z2: the same regions twice as deep (trial, not kept)
     - spm_top
     - global route
     - -81.3 after the repair at global route
     - -59.0
     - -
     - -
     - -
     - -
     - 26
   * - Z: run Y repaired on its routed layout, two rounds; kept
     - spm_top
     - final, routed in detail; kept
     - -16.5 (final report)
     - -
     - -23.2 (final report)
     - 100 tracks after repair
     - 0
     - 26,090
     - 26
