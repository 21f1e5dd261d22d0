Partition fixes, and the top's routing on their views
=====================================================

The bank change of runs/19 (wide enables from registers) and the scan enable repair were taken up
again, now with a reason after RTL freeze: the bank's whole sign-off run bank_whole3 missed setup at
func SS by 88.8 ps, 133 of its 360 failing endpoints being clock gate enables from port valids. The
partitions were rebuilt from synthesis with 7 and 8 threads, and each was timed by the sign-off
command's slack and electrical checks alone (``--only``). The top was then built on each set of views
and judged at detailed routing, where run H of runs/17 had ended with no violation.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow's final report, setup and hold (ps)
     - Sign-off slack at func SS
     - Sign-off slew over the limit
   * - bank_whole3 (runs/10)
     - before
     - -87.2, +6.7
     - -88.8 ps, 360 endpoints
     - 1,233 pins up to 0.31 ns at SS; 222 and 56 at TT and FF
   * - bank_s7a
     - enables from registers; scan_en tree repaired with its slew seen, buffers under x4 made x4
     - +2.6, +8.4
     - met
     - 5 pins up to 0.189 ns at SS (rebuffer45976/A), 4 at TT, 2 at FF; none on the scan_en tree
   * - bank_s7b
     - as bank_s7a, with SLEW_MARGIN = 20 for every repair; not kept
     - +2.0, +8.6
     - -0.9 ps at 2 endpoints (fb_lk_wdata into the lookup entries)
     - 4 pins up to 0.187 ns at SS (rebuffer9347/A)
   * - bank_s7c
     - as bank_s7a, with slew repaired once more after the timing repair at global route
       (flow/scripts/grt_post.tcl), a fifth of the limit in hand
     - +2.8, +7.3
     - +7.6 ps; hold +7.8 ps
     - 2 pins at SS, _088138_/A1 0.164 ns and clockgate$_179/SE 0.162 ns; 1 at TT (0.1602 ns)
   * - map_s7a
     - scan_en tree repaired as in bank_s7a (589 buffers, 168 made x4)
     - +10.7, +7.5
     - met
     - none (map_whole5 had 23 SE pins up to 0.182 ns)

The pins over the limit in bank_s7a and bank_s7b were inputs of buffers that the setup repair at
global route had put on long nets. That repair runs after the slew repair of the same stage, so a
margin on every repair (bank_s7b) did not reach them and cost 3.5 ps of setup. Repairing slew once
more after the timing repair, and writing the route guides again, left two nets a few ps over.

The top on the new views
------------------------

Each top run below was built from synthesis on the partitions named, with the committed settings
except as stated, and stopped once detailed routing had stopped falling.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run H
     - After the tree and its repair, setup and hold (ps)
     - Global route
     - Detailed routing
   * - L (views of bank_s7a)
     - chains of the clock trunk kept out of a 60 um band along the south and north edges, pads in
       front of each chain's last buffer
     - -52.8, -12.8 (18,773 hold buffers)
     - the hold repair put in 30,148 buffers and ended at -238.7 ps, from -141.1
     - 97,604, 18,320 and 12,713 violations after iterations 1 to 3; stopped
   * - M (views of bank_s7b)
     - as L; drivers of the nets over u_map made x4 (1,154); no hold repair at global route
     - -13.3, -31.0
     - setup repair to -125.2 ps
     - 3,929, 3,230, 1,278, 1,909, 2,212; stopped
   * - N (views of bank_s7b)
     - as M with run H's trunk
     - -8.5, -30.7
     - setup repair to -195.2 ps
     - 1,557 to 865 over iterations 2 to 8, then no lower; stopped
   * - O (views of bank_s7b)
     - as N, each core's pins over 1.5 times the edge that they need (1.1 before)
     - -35.5, -1.8
     - setup repair to -144.5 ps
     - 3,389, 2,133, 1,220, 1,180, 1,232, 1,287; stopped

In L, M and N the violations stood in one corner by the clock port, between the pins of core1's
responses and core2's requests (x 820 to 880 um, y 0 to 40 um), on those port nets. Over a 45 x 40 um
square there, the cells of run L covered 73% of the area: 3,436 hold buffers, about 1,100 registers of
u_core1, u_core2 and u_xbar_rsp, and 1,300 buffers of the slew and setup repairs. Moving the trunk's
pads out of that corner (L, M) did not clear it, and the hold repair at global route, which put most
of its buffers there while hold got worse, was the largest single addition. In O the corner by the
port held about 420 violations, and about 700 more were shorts on M7 over u_map, each between two of
the nets that drop straight over u_map to u_bank1's and u_bank2's pins, along their whole length.

On the views of bank_s7c
------------------------

Three runs from synthesis, side by side with 5 threads each, took the two causes apart: the drivers
over u_map sized to x4, and the edge that each core's pins are given.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run H
     - After the tree and its repair, setup and hold (ps)
     - Global route
     - Detailed routing
   * - P
     - no hold repair at global route; each core's pins over 1.5 times their edge; drivers over u_map
       made x4
     - -31.8, -7.1
     - setup repair to -237.2 ps
     - 81,691, 21,842, 18,152; stopped
   * - Q
     - as P, drivers over u_map left as synthesis made them
     - -88.0, -9.7
     - setup repair to -145.7 ps
     - 51,997, 3,973, 2,634, 1,610, 1,021, 1,346; stopped
   * - R
     - as Q, each core's pins over twice their edge
     - -45.1, -12.7 (16,463 hold buffers)
     - setup repair to -282.6 ps; 1,021 tracks of overflow left
     - 47,589, 1,870, 320, 5, 2, 1 and 0 violations, in 5.5 minutes

Run R routed clean, and its settings are the ones kept: the core pins over twice their edge
(CORE_PIN_SPAN), no hold repair at global route (flow/scripts/grt_pre_top.tcl), run H's trunk, and
the drivers over u_map as before. The drivers made x4 broke routing over u_map (run O, run P), so the
slew of those nets stays open. Run R's final stage stopped when the build disk filled; the committed
settings were then run again from synthesis in the project's build with 8 threads (run S below).

Run S
-----

Run S is run R's settings, as committed, from synthesis in the project's build with 8 threads. Every
stage gave run R's figures again, and detailed routing the same counts, down to no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run H (runs/17)
     - Run S
   * - placed (ideal clocks)
     - -391 ps (run D, runs/16)
     - -1,148.1 ps, TNS -7.3 ns
   * - after the tree and its repair
     - setup -28.6 ps, hold -53.0 ps
     - setup -45.1 ps, hold -12.7 ps; 16,463 hold buffers there, 17,461 in all
   * - global route after repair
     - 1,200 tracks of overflow
     - 1,021 tracks of overflow; setup repair to -282.6 ps, no hold repair
   * - detailed routing
     - 0 violations in 8 minutes
     - 0 violations in 5.5 minutes
   * - final report (extracted)
     - setup -86.7 ps, hold -101.3 ps
     - setup -241.3 ps, hold -106.5 ps
   * - SLVT share of the routed cells
     - 3.1%
     - 3.0%

The worst ends on the routed database with its extracted parasitics at both corners, read in a
timing session of their own and grouped by port and register:

.. code-block:: text

   setup  927 ends  -231.3 ps  core3_req_wdata[*] -> u_core3.entry_q[*]
   setup    7 ends  -167.0 ps  u_bank3/fb_rsp_data[*] -> u_lookup.per_bank_answer[*].answer_q[*]
   setup  128 ends  -135.7 ps  core3_req_be[*] -> u_core3.entry_q[*]
   hold   286 ends  -116.9 ps  core2_req_wdata[*] -> u_core2.entry_q[*]
   hold  1002 ends   -82.3 ps  core1_req_wdata[*] -> u_core1.entry_q[*]
   hold   822 ends   -66.3 ps  core0_req_wdata[*] -> u_core0.entry_q[*]
   setup  431 ends   -67.7 ps  core2_req_wdata[*] -> u_core2.entry_q[*]

The wider pin spans put core 3's pins at the east end of a 494 um field, and the worst setup ends are
now its write data, against core3_req_wdata at -122.7 ps in run H's sign-off. Routing on the new views
was bought with port timing at the top: the core ports' window of a least and a greatest delay
(runs/17) is unchanged, and a register further from its pin leaves it sooner.

What is left
------------

* Top port timing: setup at core 3's requests and hold at the requests of cores 0 to 2, as above.
* The drivers of the nets over u_map stay at the strength that synthesis gave them, so their slew
  stays over the limit, since made x4 they broke routing over u_map.
* The bank's slew at two pins, a few ps over.
* Sign-off's timing groups on run S (build/signoff/top_S_timing): setup -217.6 ps at 1,581 endpoints
  and hold -128.4 ps at 3,059 at func SS, TT -87.8 and -94.7 ps, FF -20.0 and -75.3 ps, and 2,709
  pins over the slew limit at SS, up to 0.87 ns under u_map.
* The map's whole run on its rebuilt layout, map_whole7, gives SIGNOFF PASS. The bank's sign-off rests
  on the --only runs above; no whole run of the rebuilt bank has been made.
