Top floorplan against its global route
======================================

The first top (runs/11) overflowed its global route by 534,102 tracks, up to thirty times the capacity in
the 10 um channel between the bank row and u_map, where every u_map pin stood. These runs changed the pin
plan of u_map and the top's strips and were judged at global routing with ``make spm_top-grt``, on the
routed partitions' views. Overflow is the router's count of tracks over what detailed routing can fill.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (UTC)
     - Change
     - Tree (ps)
     - Setup after the tree's repair
     - Overflow
     - Outcome
   * - A, 02:25
     - u_map pins by direction (b0\_ west, b3\_ east, cfg\_ and fab\_ north); L2 and DMA pins above u_map; north strip 112.05 um; density 0.4
     - 679 to 1,039
     - not read
     - 489,532, up to 1,928%
     - the L2, DMA and snoop logic spread west over u_bank0 (median x 371 and 362 um, u_map from 574 um); 6,866 nets had to cross the slab over u_bank1 and u_map on 4,658 tracks
   * - B, 02:46
     - placement density 0.60
     - 738 to 1,102
     - -399 ps after global routing
     - 508,514, up to 1,815%
     - the same logic still west (medians 503 and 453 um); 6,779 nets on 4,634 tracks
   * - C, 03:01
     - registers of the L2, DMA, snoop and control logic held in a region over u_map; north strip 122.04 um
     - not reached
     - -3,990 ps in the tree stage's repair
     - not reached
     - stopped: the control registers stood 600 um from their pins on the west edge
   * - D, 03:21
     - control registers free; a stronger scan enable repair
     - 724 to 1,278
     - -6,438 ps
     - not reached
     - stopped: the scan enable repair ran on every net and put 212,050 buffers in; it was then limited to the scan_en tree
   * - E, 03:38
     - as D, with the scan enable repair limited
     - 696 to 1,250
     - -2,691 ps, hold -2,146 ps
     - 5.3 million (stopped in its iterations)
     - the region packed 10,600 registers over u_map and the tree to them skewed by 553 ps; regions dropped
   * - F, 04:25
     - no region; north strip 150.12 um
     - 747 to 1,144
     - -104 ps, hold -52 ps
     - 58,613, up to 273%
     - 3.2% of the die over capacity: the channel below u_map and the south strip around the crossbar
   * - G, 04:39
     - south strip 140.13 um; u_map 11.88 um above the banks; routing reserve 0.20
     - 742 to 1,097
     - -211 ps, hold met
     - 24,802, up to 139%, then 96,803
     - repair after global routing put 10,811 buffers in, many into the rows of the channel below u_map, and the rerouted overflow stopped the flow (GRT-0232)
   * - H, 05:00
     - rows 6 um clear of every partition, so the channels hold no cells; routing reserve 0.15; global routing keeps its overflow
     - 847 to 1,211
     - -173 ps after the tree, -321 ps after global routing's repair (TNS -285 ns)
     - 5,755, up to 136%
     - detailed routing (05:52): 120,786 violations after the first iteration, 141,090, 33,263, 23,930 and 18,667 after the next four, about 13,000 during the sixth; stopped after 47 minutes

Findings
--------

- With the L2 and DMA logic beside u_map and u_map's pins on one edge, every bus to the banks and the
  control registers ran in the 10 um channel. Pins on the edge that faces each bus's other end and the L2
  and DMA pins above u_map cut the router's worst figure sevenfold only once the north strip had room for
  the logic that those pins draw (run F).
- Holding the fabric logic in a region over u_map (runs C to E) worked against timing and the tree: the
  answer paths from the banks' copies reach it from 400 um away, and the tree builder skewed the packed
  registers by 553 ps. The placer without regions found better places once the strip was tall enough.
- Run H left 5,755 tracks of overflow at its first global route: about a seventh in the south strip
  under the crossbar's core pins, and the rest in the band over the middle of u_map, where the L2 and
  DMA logic stands, and at both ends of u_map. Its detailed routing fell to about 13,000 violations in
  47 minutes but slowed to sixteen minutes an iteration, which neither the flow nor CI can spend, so
  the top's settings leave detailed routing out again and the layout is judged without signal wires.
- The tree builder's summary (CTS-0901) gives every run but D and E a clk latency spread of 355 to
  400 ps (554 ps in D and E), from 680 to 850 ps at the earliest sinks to 1,040 to 1,280 ps at the
  latest, over 28 to 31 levels. A trial of run H's top with the tree builder's skew limit at 60 ps
  (07:00, not kept in the settings) read the same spread (875 to 1,222 ps) while the builder put the
  tree's own skew at 33 ps and named clock gates reached 101 ps before their last register (CTS-0912,
  CTS-0927); setup after the tree's repair read -134 ps against -173 ps. So the spread counts more
  than register to register skew, and the registers' own skew is to be measured on a routed top
  (make clock-tree).
- In run F the placed design read -597 ps with TNS -5.2 ns (ideal clocks, against -792 ps and -699 ns
  with a 122 um strip and regions), and the tree stage's repair ended at -104 ps.

Outlines
--------

``scripts/outline.py`` on the final DEFs of the bank (runs/10), the map with its new pins and the top of run H
(the top has no signal wires), fill and decap cells left out:

.. list-table:: Outline and utilization
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core area (um2)
     - Standard cells
     - Cell area (um2)
     - Macros
     - Macro area (um2)
     - Cells and macros over core
     - Cells over core
     - Cells over rows
   * - spm_bank
     - 180.58 x 251.91
     - 178.42 x 249.75
     - 44,559
     - 103,302
     - 16,699
     - 12
     - 13,855
     - 68.6%
     - 37.5%
     - 61.0%
   * - spm_map
     - 299.16 x 61.56
     - 297.00 x 59.40
     - 17,642
     - 49,870
     - 9,216
     - 2
     - 3,112
     - 69.9%
     - 52.2%
     - 65.0%
   * - spm_top
     - 1246.97 x 542.16
     - 1242.65 x 537.84
     - 668,346
     - 215,774
     - 28,232
     - 5
     - 200,372
     - 34.2%
     - 4.2%
     - 6.4%
