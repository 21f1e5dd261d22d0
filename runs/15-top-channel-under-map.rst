Top: what crowds the channel below u_map
========================================

The top of run H (runs/13) was rebuilt from a clean build folder on the partitions' new views, with
its settings unchanged, and judged at placement. Each trial below was placed with the flow's own
place stage in a scratch folder and then routed globally without any repair (37 to 65 s), so that
the overflow counts the placement alone. None of these trials is kept in the settings.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against run H's settings
     - Placed WNS, TNS (ps, ns)
     - Overflow at global routing, no repair
     - Worst gcell
   * - base
     - none (rebuild of run H)
     - -1,608, -29.3
     - 4,481 tracks on 2,977 gcell edges
     - 156% (by the report's figures: M2 1,582, M4 949, M6 1,158 edges)
   * - fence
     - the registers, inverters and buffers behind u_bank1's and u_bank2's fb\_ pins that lie under
       u_map held in fences over u_map above those pins (1,461 and 1,463 cells)
     - -1,721, -230.2
     - 20,018 tracks on 13,713 edges
     - 156% at (707.9, 403.6) um
   * - fence, rows in the channels
     - as fence, with rows up to every partition's edge (row halo 0 in y)
     - -449, -14.9
     - 138,164 tracks
     - 372% at (837.9, 389.9) um
   * - rows in the channels
     - rows up to every partition's edge, no fence
     - -502, -9.0
     - 38,672 tracks
     - 264% at (837.9, 389.9) um

Findings
--------

- In the base trial about three quarters of the overflow (3,500 of 4,481 tracks) lies in the 11.88 um
  channel between the bank row and u_map and beside u_map's ends (x 700 to 750 um and 1,000 to
  1,050 um, y 392 to 440 um), and it is horizontal. The nets there drive u_bank1's fb_lk_wdata and
  take its fb_rsp_data: 273 of the 400 most crowded nets at the west end. Their drivers stand at
  u_map's west end (x 690 to 701 um), the nearest rows to pins that lie under u_map, and their wires
  run along the channel to the pins.
- The worst placed path, -813 ps, runs from u_map/bank_map_busy[52] to u_bank1/mu_map_busy[52], pins
  about 50 um apart across the channel. Repair put 24 buffers on it, alternately over u_map (y 472 um)
  and at its west end (y 398 um), since no row lies nearer to either pin; the wire then crosses u_map
  three times. Nets from partition to partition need no buffer of the top's at this length, and
  buffers that can only stand 70 um away make them slower.
- Fencing the drivers over u_map moved them but not the repair buffers, which again stood at u_map's
  ends, and drew the fenced logic's own inputs across the band: overflow rose fourfold.
- Rows in the channels let repair put its buffers beside the pins, which took the placed slack from
  -1,608 to -502 ps, but the cells in the channel below u_map leave its horizontal tracks to their own
  wires: overflow rose to 38,672 tracks (138,164 with the fences).

What follows
------------

The partition-to-partition nets are to be kept free of repair buffers (dont_touch on nets whose
every pin is a partition pin), and the top's own drivers of the pins under u_map are to stand where
a wire can drop to them on M7; the next trial is judged the same way, at placement with a global
route without repair. These trials did not reach the tree, detailed routing or sign-off.
