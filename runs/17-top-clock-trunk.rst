Top: a clock trunk of the project's own, and the first routed top
==================================================================

Runs of the top on the partitions' routed views, from run G's placement (runs/16), with 10 threads.
Trials T1 to T3 ran the tree builder and the trunk alone, in a separate laypnr session on run G's
placed database (no repair); run H is the flow with the committed settings from the tree on.

Why the tree was slow
---------------------

In run G the top's registers sat at about 1,075 ps and the partitions' clock pins at about 720 ps.
A trial with the partitions' pins taken off clk (T1) still put the registers at 1,075 ps, so the
balancing to the banks' own trees (319 ps) was not the cause. The path to a register beside the port
(u_xbar_rsp.per_core[2].response_q[211], 50 um from it) ran west along the south edge to x 473 um,
north to (471, 293) um in the west strip, back to (471, 149) um and east along the strip again: 26
buffers, 1,111 ps. The builder roots a tree near the middle of its sinks; the top's 32,653 sinks lie
in the south strip and, most of them, in the north strip, so their middle falls in the bank row,
where there are no rows, and the root was legalized into the west strip, 400 um from the port.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Top's registers (ps)
     - Partitions' pins (ps)
   * - T1
     - partitions' pins off clk; chains of the project's own to them
     - 1,075 (builder's tree from the port)
     - 248 to 550 before balancing
   * - T2
     - as T1, with a root buffer for the south strip's sinks and one for the north strip's, and the
       builder started from those roots and from every clock gate's output (-clk_nets)
     - 498 to 939 (p5 788, p95 901): the gated branches are not balanced against the others
     -
   * - T3
     - as T2, with the chains to the two roots kept (dont_touch) and the builder started from the
       port as usual
     - 667 to 703 (skew 36 ps), 735 to 740 mean
     - 250 to 393 before balancing

T3 became flow/scripts/clock_trunk.tcl: the builder keeps the chains, builds below the two roots and
balances them through the chains; the partitions' chains and the two groups are then padded to the
latest.

Run H
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run G (runs/16)
     - Run H
   * - tree
     - clk 726 to 1,090 ps; partitions' pins at about 720 ps
     - clk 667 to 703 ps from the builder; after padding (27 buffers of the trunk) the groups at 727 to
       752 ps mean, the partitions' registers at 731 to 752 ps (pins at 412 to 509 ps plus their own
       trees); ctrl_clk balanced from 597 to 750 ps with 6 buffers
   * - repair after the tree
     - setup -90 ps, hold -17 ps, 33,079 hold buffers
     - setup -28.6 ps, hold -53.0 ps, about 20,900 hold buffers
   * - global route after repair
     - 6,908 tracks of overflow; 24,566 more hold buffers
     - 1,200 tracks of overflow, all at x 800 to 900 um, y 0 to 60 um (the ports of cores 1 and 2);
       25,526 hold buffers in all
   * - detailed routing
     - left out (2,233 to 3,389 violations in the trials of runs/16)
     - 0 violations after 8 min (iteration 8 left 1,587, the last none); 0 antenna violations
   * - final report (extracted)
     - not run (the extraction refused the unrouted layout)
     - setup -86.7 ps, hold -101.3 ps

On global-route wires, after the repair at that stage, the worst ends were the core ports: hold
-148.7 ps into u_core2.entry_q from core2_req_wdata, where the leaf net behind the clock gate of those
registers (13 registers within 10 um) was routed through the congested corner by the ports on M1 to M4
and took 204 ps, against about 40 ps on placement wires; and setup -126.9 ps from core3_req_wdata.
Hold from u_bank1's and u_bank2's fb_rsp outputs into u_lookup.per_bank_answer missed by up to
133.8 ps. The repair at global route added no hold buffer: each would have cost setup on the same
ends.

Trials I to K
-------------

Three trials on run H's flow, each from placement in a build folder of its own with 5 or 6 threads,
while run H's sign-off ran. None was kept: the flow stays as in run H, whose sign-off run is the record.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against run H
     - Placed WNS (ps)
     - After the tree and its repair
     - Global route after repair
     - Detailed routing; final report (extracted)
   * - I
     - the registers behind the core, L2 and DMA ports (inputs and outputs, 8,914 registers) held in
       the 20 um of rows by their pins during global placement; the drivers of the nets that drop
       over u_map sized from INVxp33 to INVx4 (1,152); the kit's HB delay cells allowed in the hold
       repair after the tree
     - -487
     - setup -106.6 ps, hold +0.6 ps with 13,019 hold cells
     - 8,544 tracks of overflow
     - 88,057 violations after the first iteration, 19,814 in the third; stopped
   * - J
     - as I, with the core ports' input registers alone held (4,784)
     - -1,107
     - setup -99.4 ps, hold -7.8 ps with 11,727 hold cells
     - 306 tracks; 26,762 more hold cells
     - 0 violations; setup -138.1 ps, hold -24.4 ps
   * - K
     - as I, with no register held (drivers over u_map sized, delay cells allowed)
     - -276
     - setup -81.6 ps, hold -10.6 ps with 12,500 hold cells
     - 1,708 tracks; 7,730 more hold cells
     - 0 violations; setup -61.3 ps, hold -150.6 ps

Holding the port registers by their pins took the core ports out of the worst setup paths, but the
L2 and DMA registers spread along 290 um of pins stretched the enables of their valids and readies
(dma_rready into u_dma.r_data_q and its clock gates, -111 to -116 ps in J), and hold at the core ports
stayed short by 40 to 51 ps on about 4,000 ends after global routing. Each port path at the slow
corner needs a least delay of about 98 ps for hold and at most about 160 ps for setup (5% derates on a
latency of about 740 ps on both its sides), so the window is narrow wherever a register's distance from
its pin varies. Sizing the drivers over u_map is the cure for the worst slews of run H's sign-off
(INVxp33 at 0.89 ns), and is to be taken up with the next layout of the top.

What follows
------------

- The top is routed in the flow again: SKIP_DETAILED_ROUTE is taken out of its settings.
- The misses left are at the ports of cores 1 and 2, and at the answers from the banks into
  u_lookup; they are read from the sign-off run of this layout.
