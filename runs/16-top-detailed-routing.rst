Top: cells held above u_map, the clock port, and the first detailed routes
==========================================================================

Runs of the top on the partitions' routed views, rebuilt from an empty build folder, all with 12
threads. Placement figures are the flow's report after detailed placement (ideal clocks). "Overflow
without repair" is a global route of the placed database with no repair (35 to 65 s in a separate
laypnr session), as in runs/15.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS, TNS (ps, ns)
     - Overflow without repair
     - After the tree and its repair
     - Global route after repair
     - Detailed routing
   * - A
     - cells on u_bank1's and u_bank2's pins under u_map held above u_map during global placement;
       every net of partition pins only under u_map kept free of buffers
     - -362, -22.4
     - 283 tracks
     - not run
     - not run
     - not run
   * - B
     - as A, but a net of partition pins is kept free of buffers only if all its pins lie within
       20 um of u_map's ends; u_map's broadcasts to all banks (bank\_, xb\_) leave by its north edge
     - -227, -3.6
     - 63 tracks
     - clk latency 851 to 1,211 ps; setup -294 ps, hold -100 ps after 34,015 hold buffers
     - 11,348 tracks before repair; setup -702 ps, hold -144 ps after 30,841 more hold buffers
     - 90,499 violations when the router rested after 22 min; 71,000 of them in the 100 um square
       at x 800 to 900 um, y 480 to 540 um, above u_map's middle. The final report's extraction
       refused the layout (19,754 faults)
   * - C (trial, 4 threads)
     - as B, with clk at the middle of the south edge
     - -454, -6.0
     -
     - clk latency 685 to 1,036 ps; before repair setup -340 ps, hold -172 ps (B: -501, -599);
       after, setup -72 ps, hold -20 ps after 28,814 hold buffers
     - not run
     - not run
   * - D
     - as C, with the L2 and DMA pins spread one by one over u_map's width
     - -391, -8.2
     - not measured
     - clk latency 726 to 1,090 ps, ctrl_clk 675 to 679 ps; before repair setup -435 ps, hold -432
       ps; after, setup -197 ps, hold -70 ps after 33,760 hold buffers
     - 2,968 tracks before repair, 5,106 after; setup -432 ps (u_csr.r_data_q, a crossing into
       ctrl_clk), hold -80 ps after 18,489 more hold buffers
     - 107,794 violations after the first iteration, 2,233 after 38 min, no lower over its last
       seven iterations (2,233 to 2,511); stopped there
   * - F
     - as D (identical placement, tree and global route), detailed routing held to 14 iterations
     - -391, -8.2
     -
     - as D
     - as D
     - 2,184 violations after the 13th iteration, 3,389 after the 14th (37 min); the flow's check
       then found unrouted nets and wrote no routed database. 2,707 of the violations lie within
       60 um of the south edge at x 800 to 900 um, and 667 above u_map's middle
   * - G (the flow's settings as committed)
     - as D, with ctrl_clk balanced to clk before the repair after the tree; detailed routing left out
     - -391, -8.2
     -
     - ctrl_clk's registers from 710 to 1,119 ps against clk's 1,123 ps (16 buffers at its root);
       after repair setup -90 ps, hold -17 ps, 33,079 hold buffers
     - 6,908 tracks after repair, 24,566 more hold buffers; the final report on global-route wires
       reads setup -446 ps and hold -156 ps, the worst at the core ports
     - left out
   * - E (trial)
     - as D, with the core ports spread one by one over twice their edge
     - -400, -10.5
     - 1,287 tracks, 1,079 of them at x 800 to 900 um, y 0 to 60 um
     - not run
     - not run
     - not run

Findings
--------

- Holding the cells on the pins under u_map above u_map (flow/scripts/under_map.tcl) took the
  overflow of the placed top from 4,481 tracks (runs/15) to 283: their wires now drop over u_map on M7
  instead of running along the channel below it.
- Keeping every net of partition pins free of buffers left u_map's broadcasts to all four banks
  unbuffered: u_map/bank_map_busy[16] drove 160 fF with a 1,103 ps slew and set the worst placed path.
  Those broadcasts stood at u_map's south edge in the channel, where the nearest rows are 70 um away;
  from u_map's north edge their buffers stand beside the pins. The map itself still meets setup by
  29.5 ps and hold by 6.1 ps with no router violation after the change.
- After the tree the worst paths are the core ports: core*_req_wdata into u_core*.entry_q fails both
  setup (-121 ps) and hold (-70 ps) in run D. The port budgets count from the registers' mean clock
  arrival, and a 5% derate early on the reference and late on the capturing register costs about a
  tenth of the latency. With clk on the west edge the tree reached u_bank3's clock pin, on the east
  side of the mirrored bank, 1,240 um from the port, and balanced the top's registers to it at
  about 1,240 ps, so each port path lost about 124 ps. From the middle of the south edge the
  registers sit at about 1,050 ps; the partitions' clock pins are reached at about 720 ps, and the
  bank's own tree adds about 330 ps. The tree's path to u_bank3 still runs to y 398 um and back
  to the pin at y 312 um through 18 buffers.
- The hold repair at the port registers inserts over 50,000 buffers (52,249 in run D), and these fill the routing
  around the port registers: in run B above u_map's middle, where the L2 and DMA pins were packed
  into 104 um, and in run D by the south edge at the ports of cores 1 and 2 (1,500 of the 2,233
  violations lie within 40 um of the edge at x 800 to 870 um, on M2, M4 and M6, on the nets of
  core1 and core2 ports). Spreading the L2 and DMA pins over u_map's width took detailed routing
  from 90,499 to 2,233 violations; spreading the core ports likewise (run E) drew the crossbar's wires
  along the edge and was not kept.
- ctrl_clk's tree is built alone at about 677 ps, 370 ps earlier than clk's registers, so the
  crossings into the control registers miss setup by up to 432 ps: the tree is not yet balanced to
  clk at the crossing registers, as the plan asks.

What follows
------------

- Detailed routing of the top stays out of the flow and CI (SKIP_DETAILED_ROUTE) until it closes.
- The port paths need a shorter clk tree: a trunk of the project's own from the port to the
  partitions' clock pins, so that the derates cost less and the hold repair inserts fewer buffers.
- ctrl_clk's tree is now delayed to clk's mean register arrival (flow/scripts/balance_clocks.tcl,
  run before the repair after the tree). On trial C's placement it put 5 buffers at ctrl_clk's root
  and took its registers from 925 to 1,053 ps against clk's 1,050 ps; after the repair, setup read
  -60 ps and hold -27 ps (26,935 hold buffers), against -72 ps and -20 ps without it. In run G it
  took ctrl_clk's registers from 710 to 1,119 ps with 16 buffers, and the crossings into the control
  registers left the worst paths; the core ports remain the worst, at -266 ps setup and -127 ps hold on
  placement wires after the final stage.
