Plan
====

The block is the 128 KB shared scratchpad of one DSP cluster, built in ASAP7 for a 1228.8 MHz clock
(814 ps). Four vector cores address it directly by stash offset and map index. It keeps
word-granular coherence with the L2 (Invalid, Valid, Registered), so L2 snoops and DMA to a mapped
global address are served by the local bank. The design follows the talk "Stash: Have Your
Scratchpad and Cache it Too" (slides "Stash Hardware" and "Coherence Support for Stash").

What is seen at the ports and registers is given in the Interface specification, and the signals
between the levels in the Partition interfaces. The reset contract, the L2 directory's duties and
the mapping rules for software are in the Integration notes. The faults found in this plan before
design work, and their fixes, are in the Design review.

Figures in this document are of three kinds. Some are the specification's own (clocks, budgets at
the top, utilization targets). Some are taken from the ASAP7 kit (macro sizes, track pitches, cell
and SRAM timing). The rest are derived from these with assumptions of our own (cell area, gate and
wire delays, placement), and each of them is marked as an estimate. Where a figure needs a run
(global route overflow, measured slack, IR drop, cell counts after synthesis), it is confirmed by
the layout runs recorded in runs/, not here.


Levels and macros
-----------------

The design has three levels. Each partition is hardened once and placed as a macro at the top.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - own cells (estimate)
     - macros per instance
   * - spm_top
     - spm_top
     - 35,000
     - none
   * - spm_bank
     - u_bank0, u_bank1, u_bank2, u_bank3
     - 66,000 each
     - 8 fakeram_256x128, 2 fakeram7_256x32, 1 fakeram7_128x64, 1 fakeram7_64x256
   * - spm_map
     - u_map
     - 35,000
     - 2 fakeram7_64x256

That is about 334,000 cells (estimate) and 50 macros as placed. One bank netlist, one bank
constraint set and one routed bank database serve all four bank instances. Every SRAM sits behind a
wrapper module. The RTL instantiates no clock gate: synthesis gates registers that load on an enable,
at most 32 behind one gate (see Scan below and the bank document).

Of the top's 35,000 cells we expect about 25,000 in the crossbar and its core port registers, and
the rest in the L2 and DMA logic, the control registers and the reset registers (estimate).

.. list-table:: Macros (sizes from the kit's LEF)
   :header-rows: 1

   * - macro
     - size (um)
     - area (um²)
     - holds
     - per bank
     - in u_map
     - total
   * - fakeram_256x128
     - 16.72 x 84.00
     - 1,404.5
     - line data, four side by side make a 512-bit line, two groups of four
     - 8
     - 0
     - 32
   * - fakeram7_256x32
     - 8.36 x 42.00
     - 351.1
     - word state, one 32-bit row a line, one macro a group
     - 2
     - 0
     - 8
   * - fakeram7_128x64
     - 16.72 x 21.60
     - 361.2
     - forward tag, one row a bank page
     - 1
     - 0
     - 4
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 1,556.1
     - reverse tag in a bank, descriptors and TLB in u_map
     - 1
     - 2
     - 6

Macro area is 8 x 1,404.5 + 2 x 351.1 + 361.2 + 1,556.1 = 13,855.3 um² in a bank and
2 x 1,556.1 = 3,112.2 um² in u_map. Every macro has its signal pins on M4 along its left edge.

The kit gives each of these macros a single typical Liberty view (0.70 V, 25 C) with flat tables:
218 ps clock to output and 50 ps setup on every macro, used at every corner. Sign-off adds 10% to
an instance that has only a typical view, so we budget 240 ps and 55 ps. Every figure in this
document that includes an SRAM delay is therefore an estimate.


Sizing parameter
----------------

``LB_ENTRIES`` is the number of line-buffer entries in a bank. It is set by its default in the RTL
(16) and is never overridden where the bank is instantiated. The accepted range is 8 to 22.

- To sustain one fill per 8 cycles per bank over a 160-cycle fabric round trip, Little's law gives
  160 / 8 = 20 entries in flight.
- The block's own cycles on the miss and fill path come on top of the 160, so the default may have
  to move toward 22. The workload's ``fill_interval_cycles`` figure decides it.
- Misses may hold at most ``LB_ENTRIES`` - 1 entries, so a writeback always finds one.
- An entry holds a line with its byte mask, line address and phase bit, about 600 flops. With its
  write enables and read multiplexer it costs about 1,200 cells, so 22 entries instead of 20 add
  about 2,400 cells to a bank (estimates).
- The parameter may go below its range only if trial synthesis of one level gives more than about
  110,000 cells. The bank's estimate is 66,000.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - levels
     - mode
   * - clk
     - port clk
     - 814 ps
     - all three
     - func
   * - ctrl_clk
     - port ctrl_clk
     - 1,628 ps
     - spm_top only
     - func
   * - clk and ctrl_clk
     - their ports
     - 10 ns
     - all three
     - shift

- Timing is closed at SS, 0.63 V, 100 C, and checked at FF (0.77 V, 0 C) too, where hold is
  hardest. TT (0.70 V, 25 C) serves power and IR. Derates are 5% early and late on cells and nets,
  and 10% on the SRAM instances, which have only a typical view.
- Uncertainty is 25 ps for setup and 8 ps for hold, on both clocks and in both modes.
- ctrl_clk is a synchronous divide-by-two of clk made outside the block. Its rising edges coincide
  with every other rising edge of clk at the pins. Both clocks are created on their ports and timed
  together, with no clock groups and no generated-clock relation.
- A crossing between the two clocks is therefore a single-cycle path of 814 ps (the nearest pair of
  edges), with hold checked on the shared edge. There is no synchronizer in the design.
- The ctrl_clk tree is balanced to the clk tree at the crossing registers, so a crossing sees the
  same skew as a path inside clk. The tree builder builds each clock alone; at the top, buffers are
  then put in series at ctrl_clk's root until the mean arrival at its registers is within half a
  buffer's delay of clk's (flow/scripts/balance_clocks.tcl, runs/16).
- The clk domain knows which of its edges is also a ctrl_clk edge from a ctrl_clk toggle flop that
  it samples. A clk event meant for the control domain is held until a ctrl_clk edge, and a control
  strobe acts exactly once in clk.
- The partitions have clk alone. Their SDCs create clk only.
- Clock tree targets at every level: slew at register clock pins of at most 60 ps at TT, and
  registers on port paths within 30 ps of the mean clock arrival. SRAM clock pins are on the
  register tree.
- Port budgets count from the mean clock arrival at the registers. At the top, each partition's clk
  pin is fed so that the partition's registers, its own insertion delay (the midpoint of its view's
  min_clock_tree_path and max_clock_tree_path) after the pin, see the same mean arrival as the top's
  registers. The budgets below assume it.
- clk's tree at the top hangs from a trunk of the project's own (flow/scripts/clock_trunk.tcl, runs/17):
  a root for the top's registers in the south strip and one in the north strip, fed from the port by
  chains of BUFx12 at most 150 um apart, and a chain from the port to each partition's clock pin. A
  chain follows the shortest way through rows and may cross a channel that has none in a straight
  line of up to 300 um. The tree builder builds below the two roots and balances them through their
  chains; the partitions' chains and the two groups are then brought to the latest of them by
  buffers at the heads of the earlier chains. Left to itself the builder rooted clk's tree near the
  middle of its sinks, in the west strip 400 um from the port, and the top's registers came at about
  1,075 ps, each port path losing about a tenth of that to the derates on its two sides.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - clocks
   * - func
     - 0
     - 0
     - clk 814 ps, ctrl_clk 1,628 ps
   * - shift
     - 1
     - 1
     - clk and ctrl_clk at 10 ns

Each level has one SDC per mode, and the clocks keep their names (``clk``, and ``ctrl_clk`` at the
top) in both.


Delay model
-----------

Stage budgets are checked against 814 - 25 = 789 ps. Every value in this table is an estimate for
planning, read from the kit's SS Liberty and its layer RC settings, with the 5% derate included. LVT
is the main flavour. SLVT, which the budgets do not count on, is limited to 28% of the cells at each
level.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - basis
   * - register clock to output
     - 85 ps
     - SDFHx1 at SS, 3 to 6 fF load
   * - register setup
     - 30 ps
     - SDFHx1 at SS
   * - logic level
     - 30 ps
     - LVT two-input gate or AO22 at SS, fanout about 3
   * - SRAM clock to output and setup
     - 240 ps, 55 ps
     - 218 and 50 ps plus 10%
   * - repeated wire on M4 to M6
     - 0.55 ns/mm
     - table below
   * - pin access at a partition edge
     - 10 ps
     - short stub and via stack
   * - pin side inside a partition
     - 52 ps
     - buffer 30 ps and 40 um of wire
   * - clock skew at port registers
     - 30 ps
     - clock tree target

Wire delay per layer comes from the platform's per-layer resistance and capacitance. A wire is
repeated with BUFx6f (LVT, SS), whose delay table gives about 24 ps intrinsic delay and 0.86 kΩ
drive, and whose input is 1.16 fF. The delay of one repeated segment of length l is
24 + 0.86 (c l + 1.16) + r l (0.38 c l + 0.69 x 1.16) ps, with r in kΩ/um and c in fF/um, and the
table gives the length that minimizes delay per millimetre.

.. list-table:: Wire delay (estimates)
   :header-rows: 1

   * - layer
     - r (Ω/um)
     - c (fF/um)
     - 100 um unbuffered
     - repeater spacing
     - repeated
     - with 5% derate
   * - M4
     - 20.3
     - 0.189
     - 15 ps
     - 130 um
     - 0.56 ns/mm
     - 0.59 ns/mm
   * - M5
     - 19.3
     - 0.172
     - 13 ps
     - 140 um
     - 0.52 ns/mm
     - 0.54 ns/mm
   * - M6
     - 11.9
     - 0.176
     - 8 ps
     - 175 um
     - 0.44 ns/mm
     - 0.47 ns/mm
   * - M7
     - 12.5
     - 0.147
     - 7 ps
     - 190 um
     - 0.40 ns/mm
     - 0.42 ns/mm

An unbuffered millimetre of M4 would take 0.38 x 20.3 Ω/um x 0.189 fF/um x (1,000 um)² = 1,460 ps,
so every bus in the strips is repeated. Budgets use 0.55 ns/mm, which covers a route on M4 to M6
with its vias.


Pipeline and stage budgets
--------------------------

We count latency as the Interface specification does. The port takes the request on edge 0, and a
latency of N cycles means that the response, or the last beat of an answer, is driven at the port
after edge N and taken by the receiver on edge N + 1. Each row of the tables below gives the worst
path that ends on the edge in its first column.

The tables below are the plan's first budget. The implementation moved some stages to close placed
timing: load hits leave the crossbar through response slots (7 cycles), and snoop and DMA answers
are registered beside the L2 and DMA logic (8 cycles uncontended, 10 behind the write halves of two
partial writes). The Top micro-architecture gives the cycles as built. A read-modify-write's write
reaches the SRAM two cycles after its read, and the bank holds every other access to that line in
between, so none sees the stale row (Bank micro-architecture, Hazards).

Load hit
~~~~~~~~

A load hit returns within 7 cycles of its request at the core port. In this budget the output
register is loaded on edge 6, so a load hit takes 6 cycles. The path for each edge is the worst
one, for the farthest bank (u_bank0 or u_bank3, 300 um from the crossbar). Every delay in the table
is an estimate.

.. list-table::
   :header-rows: 1

   * - edge
     - stage, registered in
     - worst path (ps)
     - total
     - margin
   * - 0
     - core port, input register beside the pins
     - core's 530 + input buffer 30 + 40 um 22 + setup 30 + skew 30
     - 642
     - 147
   * - 0
     - coreN_req_ready from its register
     - 85 + 40 um 22 + output buffer 30 + skew 30 + core's 530
     - 697
     - 92
   * - 1
     - crossbar arbitration (round robin a bank) and 4:1 request mux, crossbar register
     - 85 + 150 um 83 + arbitration 120 + select fanout 90 + mux 60 + setup 30 + skew 30
     - 498
     - 291
   * - 2
     - wire to the bank's south pins, bank input register
     - 85 + 300 um 165 + pin 10 + pin side 52 + setup 30 + skew 30
     - 372
     - 417
   * - 3
     - bank arbitration (fill, snoop and DMA, core, sweep) and hazard check, SRAM inputs
     - 85 + line-buffer compare 150 + issue 30 + address mux 60 + 150 um 83 + SRAM setup 55 +
       skew 30
     - 493
     - 296
   * - 4
     - data, state and forward tag read, hit check, line-buffer bypass, bank read register
     - SRAM 240 + hit check 120 + 80 um 44 + setup 30 + skew 30
     - 464
     - 325
   * - 5
     - wire to the crossbar, per-core response arbitration and mux, crossbar response register
     - 85 + pin side 52 + 300 um 165 + pin 10 + arbitration 120 + select fanout 90 + mux 60 +
       setup 30 + skew 30
     - 642
     - 147
   * - 6
     - wire to the core's pins, output register
     - 85 + 150 um 83 + setup 30 + skew 30
     - 228
     - 561
   * - 7
     - response at the core port
     - 85 + 40 um 22 + output buffer 30 + skew 30 + core's 530
     - 697
     - 92

The tightest stages are at the core ports, where the core takes 65% of the cycle. Two rules follow.

- The input register and the output register stand within about 40 um of their core's pins.
- ``coreN_req_ready`` is driven by a register. The input register is a two-entry buffer, so
  that ready can be decided a cycle ahead.

Flow control between the levels uses credits (Partition interfaces), so no ready signal crosses a
partition boundary. The crossbar sends a bank a request only against a credit from the bank, and a
bank sends a response only against a credit from the crossbar. In cycle 5 the crossbar arbitrates
each core's response among the responses arriving from the banks and keeps a loser in a slot of its
own. That arbitration is the longest path between the levels, so the bank drives ``xb_rsp_valid``
and ``xb_rsp_core`` straight from registers.

Snoop and DMA hit
~~~~~~~~~~~~~~~~~

A snoop or DMA hit returns within 10 cycles, also while core accesses contend for its bank, and
snoop and DMA win bank arbitration over core requests. In this budget the second 256-bit beat
leaves its output register on edge 8, so an uncontended hit takes 8 cycles. Core accesses that
have already won arbitration can hold a hit back by two cycles, because the write half of a
partial write owns the slot two cycles after its read. Two partial writes issued back to back take
two slots in a row, and a hit whose line is in the access stage waits for that line's write half,
with the slot before it left empty. A contended hit thus takes 10 cycles, the limit. The farthest
bank (u_bank3) is about 500 um from the L2 and DMA logic along the north strip. Every delay in the
table is an estimate.

.. list-table::
   :header-rows: 1

   * - edge
     - stage, registered in
     - worst path (ps)
     - total
     - margin
   * - 0
     - l2_snp (or dma_ar) port, input register beside the pins
     - L2's 370 + input buffer 30 + 60 um 33 + setup 30 + skew 30 (DMA's 410 gives 533)
     - 493
     - 296
   * - 1
     - broadcast to the four banks, bank fb\_ input register
     - 85 + 500 um 275 + branch load 30 + pin 10 + pin side 52 + setup 30 + skew 30
     - 512
     - 277
   * - 2
     - set index PA[15:10] xor PA[21:16], reverse-tag inputs
     - 85 + xor 30 + 120 um 66 + SRAM setup 55 + skew 30
     - 266
     - 523
   * - 3
     - reverse-tag read, four-way compare, way and bank page select, lookup register
     - SRAM 240 + compare 180 + select 60 + 40 um 22 + setup 30 + skew 30
     - 562
     - 227
   * - 4
     - bank arbitration (snoop and DMA first) and hazard check, SRAM inputs
     - as load cycle 3
     - 493
     - 296
   * - 5
     - data and state read, Registered-word mask, bank read register
     - as load cycle 4
     - 464
     - 325
   * - 6
     - first 256-bit half to the bank's fb\_ output register beside its north pins
     - 85 + half select 30 + 120 um 66 + setup 30 + skew 30
     - 241
     - 548
   * - 7
     - wire to the L2 (or DMA) logic and 4:1 bank mux, output register beside the pins
     - 85 + pin side 52 + 500 um 275 + pin 10 + mux 60 + setup 30 + skew 30
     - 542
     - 247
   * - 8
     - first beat at l2_snprsp (or dma_r)
     - 85 + 60 um 33 + output buffer 30 + skew 30 + L2's 370 (DMA's 410 gives 588)
     - 548
     - 241
   * - 9
     - second beat at the port, same paths one edge later
     -
     -
     -
   * - 10, 11
     - taken by contention at bank arbitration, two write halves of partial writes
     -
     -
     -

The SRAM stages (load cycle 4, snoop cycle 3) rest on the typical-only SRAM model, so their margins
are the least certain figures here. The measured slack of every stage is confirmed by the layout
runs recorded in runs/.


Port budgets at the top
-----------------------

These budgets are the specification's. They count from the mean clock arrival at the port
registers. Minimum delays are 0 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - input and output delay
     - share of the period
     - left inside (period - 25 - delay)
   * - cores 0 to 3
     - south
     - clk
     - 530 ps
     - 65%
     - 259 ps
   * - L2 router
     - north
     - clk
     - 370 ps
     - 45%
     - 419 ps
   * - DMA slave, AXI4
     - north
     - clk
     - 410 ps
     - 50%
     - 379 ps
   * - control, AXI4-Lite
     - west
     - ctrl_clk
     - 900 ps of 1,628
     - 55%
     - 703 ps
   * - scan
     - west
     - clk and ctrl_clk
     - set by the shift-mode SDC
     -
     -

The AXI4-Lite pins are 300 um from the control registers, which stand near the north-west corner of
the bank row so that their path to u_map is short. That path from the pins costs
900 + 30 + 165 + 30 + 30 = 1,155 ps in and 85 + 165 + 30 + 30 + 900 = 1,210 ps out, against
1,603 ps (estimates).


Floorplan
---------

Routing tracks
~~~~~~~~~~~~~~

The top has only M7 (vertical) over the partitions, so every east-west wire of the top runs in a
strip beside them, on M2, M4 and M6. Track pitches come from the technology LEF.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch
     - tracks a um
     - at 75%
   * - M2
     - horizontal
     - 0.036 um, 0.045 um at the row edges, 7 tracks a 0.270 um row
     - 25.9
     - 19.4
   * - M4
     - horizontal
     - 0.048 um
     - 20.8
     - 15.6
   * - M6
     - horizontal
     - 0.064 um
     - 15.6
     - 11.7
   * - total
     -
     -
     - 62.4
     - 46.8

The vertical layers are M3 (0.036 um), M5 (0.048 um) and M7 (0.064 um). The 75% leaves room for
the supply rails and straps, pin access and detours. A strip's height is its wire count divided by
46.8 tracks a micron.

South strip
~~~~~~~~~~~

The crossbar sits at the centre of the south strip, under u_bank1 and u_bank2. The core pins are on
the south edge in core order, core 0 west, grouped around the crossbar. The worst vertical cut is at
the crossbar's west (or east) side. Crossing it are the requests of two cores in and two banks out,
and the responses of two banks in and two cores out:

- requests: 2 x 2 x 599 = 2,396 wires
- responses: 4 x 519 = 2,076 wires
- worst cut: 4,472 wires. With core 0's pins inside the crossbar's span the cut drops to
  3 x 599 + 3 x 519 = 3,354 wires. We size for the larger figure, so that the core pin groups may
  move.

The strip height, all estimates:

- wires alone: 4,472 / 46.8 = 95.6 um
- about a fifth of the height at the cut holds the crossbar's and the port registers' cell rows,
  whose M2 the cells use. That costs 0.2 x 19.4 = 3.9 tracks a micron, leaving 42.9, so
  4,472 / 42.9 = 104.2 um
- pin access along the banks' south edges and along the die's south edge, 8 um each: 120.2 um

The south strip is 120.15 um (445 rows of 0.270 um). Global routing with the partitions' abstracts
confirms it with no overflow, as recorded in runs/.

North strip
~~~~~~~~~~~

u_map sits at the centre of the north strip, 11.88 um (44 rows) above the bank row, within the 12 um
channel limit. The L2 and DMA pins are centred above it on the north edge, and their logic, with the
lookup arbiter and the answer registers, stands in the band between u_map and the edge. u_map blocks
M2 to M6 over its span, and the top's M7 crosses it north to south. The buses leave u_map by the edge
that faces their other end:

- cfg\_ (434 wires) and fab\_ (337) rise from u_map's north edge into the band.
- bank\_ (128) and xb\_ (2), the broadcasts to all four banks, rise from its north edge beside them,
  so that their buffers stand next to the pins (runs/16).
- b1\_ and b2\_ (375 each) drop from its south edge into the north pins of u_bank1 and u_bank2, and
  take no buffer of the top's.
- b0\_ and b3\_ (375 each) leave its west and east edges on M6 into the open strip on either side.
- The fill, lookup and answer buses of u_bank1 and u_bank2 drop from the band to the banks over
  u_map on M7, which offers about 4,600 tracks across its span. The top's cells on those pins are
  held in the rows just above u_map during global placement, each over its pin; left to the placer
  they stood at u_map's ends and their wires filled the channel below it (runs/15, runs/16).
- Those of u_bank0 and u_bank3 run along the band to either side of u_map.

The worst cut of the band is at either end of u_map. Bus widths are those of the Partition
interfaces.

.. list-table:: Wires crossing the band at the west end of u_map
   :header-rows: 1

   * - bus
     - wires
   * - fill data, tag and beat, with its valid
     - 263
   * - lookup (address, mask, operation, slot, DMA write data and byte enables)
     - 632
   * - answers (fb_rsp) and lookup hit and credit
     - 281
   * - control bus, if the control registers stand west of u_map
     - 434
   * - total
     - 1,610

- Band: 1,610 / 46.8 = 34.4 um of tracks. The band must also hold the L2, DMA and snoop ports and the
  lookup and fill copies for u_bank1 and u_bank2, about 10,600 scan flops (4,100 um²) with their logic.
- At 40.50 and 50.49 um (north strips of 112.05 and 122.04 um) global placement pushed that logic west
  over u_bank0, or, held over u_map by a region, skewed the tree to it by 553 ps, and global routing
  overflowed by half a million tracks and more (runs/13). The band is taken as 76.68 um (284 rows).
- North strip: 11.88 + 61.56 + 76.68 = 150.12 um (556 rows). Its first global route left 5,755 tracks
  of overflow (runs/13).

The first top had the L2 and DMA logic west of u_map and every u_map pin on its south edge. Its
global route overflowed by 534,102 tracks, up to thirty times the capacity in the channel below
u_map, where the buses to u_bank0, u_bank3, the control registers and the L2 logic all ran
(runs/11). runs/13 records the global route of this plan.

Bank outline
~~~~~~~~~~~~

The bank is about 1:1.4 (width to height) at 62% starting utilization, which counts cells, taps and
macros over the core.

- Macros: 13,855.3 um².
- Cells: 66,000 x 0.16 um² = 10,560 um². The mean cell area of 0.16 um² is an estimate. It assumes
  about 30% scan flops (SDFHx1, 0.36 um²) and the rest at about 0.075 um² (two-input gates, AO22,
  buffers), and synthesis replaces it.
- Taps: about 200 um² (TAPCELL, 0.029 um², every 25 um of row and at row ends), estimate.
- Core: (13,855 + 10,560 + 200) / 0.62 = 39,702 um².
- Width: sqrt(39,702 / 1.4) = 168.4 um. Height: 1.4 x 168.4 = 235.8 um.

The bank outline is 168.48 x 235.44 um (3,120 sites, 872 rows). That is 1:1.397 and 39,667 um², for
a starting utilization of 62.1% (estimate).

Inside the bank, the core side is south and the map side north.

- The data macros stand in two columns along the east and west edges. Each column holds two mirrored
  pairs stacked north to south, and the two macros of a pair face each other across a 6 um channel
  that carries their M4 pins. A column is 2 x 16.72 + 6 = 39.44 um wide and 2 x 84 + 2 = 170 um
  tall, centred on the bank's height, which leaves 32.7 um above and below it.
- Tag and state macros stand in one row against the south edge, between the data columns, near the
  issue stage. The word-state macros face each other across one channel, and the forward tag faces
  the reverse tag across another. The line buffers stand between the north ports and the data
  macros, and the input register and response buffer beside the south pins.
- The xb\_ pins lie within 50 um of the east edge on the south side, on M5 and M3 at every other
  track. That is 1,121 pins at 24.3 a micron, 46 um of edge.
- The mu\_ and fb\_ pins stand in the middle of the north edge, between the two data columns, 1,679
  pins in 69 um.

The first layout had the tag and state macros as a group in the middle of the bank and the north pins
at its east end. Global routing of the placed bank then found 40% of it over what detailed routing can
fill, around the group and in the north-east corner, where 3,900 nets had to leave the corner over the
data macros on 3,800 tracks. With the macros in a row on the south edge and the north pins in the
middle, global routing after the clock tree finished with 1,961 tracks of overflow (runs/10).
- clk, rst_n and the scan ports are on the west edge.

u_bank0 and u_bank1 are placed R0 and u_bank2 and u_bank3 MY, so every bank's pin clusters face the
centre line of the die.

Map outline
~~~~~~~~~~~

u_map is placed at 64% starting utilization, wide and low to fit the north strip.

- Macros: 3,112.2 um². Cells after synthesis, with scan flops: 8,076.4 um². Taps: 101.9 um²
  (the floorplan's log).
- Core: (3,112.2 + 8,076.4 + 101.9) / 0.64 = 17,641 um².
- The core's height is set by the side pins. Each side edge holds the 375 pins of b0\_ or b3\_ on
  every other free M6 track. The grid's M6 straps take 12 tracks of every 84, so a 61.56 um die edge
  (59.40 um of core, 220 rows) has about 410 such tracks.
- At that height the width is 17,641 / 59.40 = 297.0 um.

The map's core is 297.00 x 59.40 um. Its two macros stand at its two ends against the north edge,
pins facing inward, and the logic keeps one unbroken stretch between them and 12.4 um of rows under
them. The side pins reach the logic over the macros on M6. cfg\_ and fab\_ stand at the middle of
the north edge, and clock, reset and scan, b1\_, b2\_ and the broadcasts to all banks on the south
edge, on M3 and M5 at every other track, 24.3 a micron. b1\_ and b2\_ stand either side of the
centre line above the map pins of u_bank1 and u_bank2. The first layout had the macros side by side
in the middle; the logic then lay in two halves, 2,700 nets crossed the 5 um of rows under the pair,
and global routing overflowed (runs/10).

Top die
~~~~~~~

The die height is the sum of the strips and the bank as built (runs/10):
140.13 + 251.91 + 150.12 = 542.16 um (2,008 rows). The outline is about 2.3:1, so the width is
2.3 x 542.16 = 1,246.97 um. The die is 1,246.97 x 542.16 um, 676,056 um².

The strips are taller than the wire counts above first gave (120.15 and 94.23 um). The global route of
that die overflowed around the crossbar and in the channel below u_map, and the north strip had no room
for the logic that the L2 and DMA pins draw above u_map, so the placer spread it over u_bank0 (runs/11,
runs/13). The south strip gained 20 um and the north strip 56 um, and u_map stands 11.90 um above the
bank row, near the 12 um limit, so that the channel below it carries 19% more.

The bank row needs 4 x 180.58 + 3 x 11.86 = 757.87 um. u_bank3 stands 10.80 um from the east edge,
and the west strip takes the rest, 478.32 um. It holds the control registers, the control reset
register and the control clock, control reset, control and scan pins. Its width is set by the outline's
ratio, not by its logic. rst_n enters on the north edge between the DMA and L2 pins, since the DMA
slave's handshake outputs are gated by its register in the following cycle.

clk enters at the middle of the south edge, between the pins of cores 1 and 2. From there every sink
of its tree lies within about 650 um: the crossbar's and cores' registers beside it, the four banks'
clock pins, and, up the channel between u_bank1 and u_bank2, u_map and the north strip's logic. With
clk on the west edge, the tree had to reach u_bank3's clock pin on its mirrored east side, 1,240 um
away; the registers balanced to it sat 1,240 ps after the port at SS, and the 5% derates, early on one
side of a port path and late on the other, cost each port path about 124 ps against the mean arrival.
At the middle of the south edge the registers sit about 1,050 ps after the port, and hold before
repair at the tree's stage went from -599 to -172 ps (runs/16).

.. list-table:: Placement at the top (um, lower-left corner of each outline, from the placed DEF)
   :header-rows: 1

   * - instance
     - orientation
     - x
     - y
     - size
   * - u_bank0
     - R0
     - 478.32
     - 140.16
     - 180.58 x 251.91
   * - u_bank1
     - R0
     - 670.75
     - 140.16
     - 180.58 x 251.91
   * - u_bank2
     - MY
     - 863.21
     - 140.16
     - 180.58 x 251.91
   * - u_bank3
     - MY
     - 1,055.59
     - 140.16
     - 180.58 x 251.91
   * - u_map
     - R0
     - 707.76
     - 403.97
     - 299.16 x 61.56

The centre line between u_bank1 and u_bank2 is at x = 857.3 um, and the crossbar and u_map are
centred on it. Partitions take 4 x 45,489 + 18,416 = 200,372 um², 30% of the die.

Top pins are on M5 and M7 at every other track, 18.2 a micron. Each core has about 1,120 pins, so
its group takes about 62 um and the four groups about 246 um of the south edge around the crossbar
(estimate). The L2 pins (1,044) and the DMA pins (682) take about 104 um of the north edge, centred
above u_map, over their own logic.

Distances used by the budgets, all estimates:

- crossbar to the south pins of the farthest bank: 211 um across and 60 um up, about 300 um with
  detours. The nearest bank is about 90 um.
- L2 and DMA logic to the fb\_ pins of u_bank3: about 500 um through the band.
- mu\_ pins of u_bank0 or u_bank3 to u_map's side pins: about 150 um.
- control registers to u_map's cfg\_ pins: about 250 um. u_map's fab\_ pins to the L2 logic: about
  60 um.


Partition port budgets, version 1
---------------------------------

The budgets are set from this floorplan for the farthest instance, so one bank constraint set holds
for all four. Every partition port is registered inside its partition at the pin. An output leaves
a register through at most two gates, and an input reaches a register through at most a few gates.

For each group we estimate the outside delay E and the inside delay I, and reserve 30 ps for clock
skew. For an input, E runs from the launching register's clock to the pin. For an output, it runs
from the pin to the capturing register, setup included. The spare is 789 - 30 - E - I, and the
budget gives the outside E plus half the spare. A path from a bank to u_map through the top has
three parts. Its spare is shared in thirds, so the budget gives the outside its E plus two thirds
of the spare. The tables give the setup side, and the hold side follows them.

.. list-table:: spm_bank (estimates)
   :header-rows: 1

   * - group
     - direction
     - outside E
     - inside I
     - spare
     - budget
   * - xb\_ (south)
     - in: requests and response credits
     - 85 + 300 um 165 + 10 = 260
     - credit into its counter 52 + 60 + 30 = 142
     - 357
     - input delay 440 ps
   * - xb\_ (south)
     - out: responses and request credits
     - response valid and core to the crossbar's arbitration 165 + 10 + 120 + 90 + 60 + 30 = 475
     - response data through the buffer's mux 85 + 60 + 52 = 197
     - 87
     - output delay 520 ps
   * - mu\_ (north)
     - out: READ, REGISTER and WRITEBACK
     - top 150 um 83 + 10, u_map side 82
     - 85 + 52 = 137
     - 447, thirds of 149
     - output delay 475 ps
   * - mu\_ (north)
     - in: page install and retire
     - u_map side 137, top 93
     - 52 + 30 = 82
     - 447, thirds of 149
     - input delay 530 ps
   * - fb\_ (north)
     - in: fill beats, snoop and DMA lookups, DMA write data
     - 85 + 500 um 275 + branch 30 + 10 = 400
     - 82
     - 277
     - input delay 540 ps
   * - fb\_ (north)
     - out: snoop and DMA data
     - 500 um 275 + 10 + mux 60 + 30 = 375
     - 137
     - 247
     - output delay 500 ps

.. list-table:: spm_map (estimates)
   :header-rows: 1

   * - group
     - direction
     - outside E
     - inside I
     - spare
     - budget
   * - bN\_
     - in: from each bank's mu\_ outputs
     - bank side 137, top 93
     - 82
     - 447, thirds of 149
     - input delay 530 ps
   * - bN\_
     - out: to each bank's mu\_ inputs
     - top 93, bank side 82
     - 137
     - 447, thirds of 149
     - output delay 475 ps
   * - cfg\_
     - in: commands, already moved to clk by the top
     - 85 + 250 um 138 + 10 = 233
     - 82
     - 444
     - input delay 455 ps
   * - cfg\_
     - out: status levels to the control registers
     - 138 + 10 + read mux 90 + 30 = 268
     - 137
     - 354
     - output delay 445 ps
   * - fab\_
     - out: L2 requests to the l2_req output register
     - 60 um 33 + 10 + gate 30 + setup 30 = 103
     - 137
     - 519
     - output delay 365 ps
   * - fab\_
     - in: l2_req credits, REG_ACK and WB_ACK
     - 85 + 33 + 10 + decode 60 = 188
     - 82
     - 489
     - input delay 435 ps

Checks on the three-part paths: a bank allowed 759 - 475 = 284 ps inside, u_map allowed
759 - 530 = 229 ps inside, which leaves the top 759 - 284 - 229 = 246 ps against its 93 ps. The top
moves the control commands into clk before cfg\_, and a status level from u_map reaches a ctrl_clk
register as a crossing of 814 ps, so every cfg\_ path is budgeted against clk in u_map's SDC, which
has clk alone.

For the nearest instances (u_bank1 and u_bank2) the outside parts are shorter (90 um instead of
300 um on xb\_), so the same budgets hold with more margin.

In version 1 every functional partition input has a minimum delay of 20 ps and every output 0 ps, in
func and in shift, and the scan ports 0 ps. An input that a register of the top drives is safe with
20 ps, because the register's clock-to-output alone is over 20 ps at the fast corner (about 29 ps for
SDFHx1 in LVT). With 0 ps, the first bank after its clock tree had up to seven hold buffers in series
between an input pin and its register (``fb_lk_wdata`` into a lookup entry).


Partition port budgets, version 2
---------------------------------

Version 1 was checked once against flat timing with extracted parasitics across both levels (run U
in runs/23) and revised once into version 2, which the flow and sign-off use. Both versions are
handed over, and the table below keeps them side by side. Each bank port's slack in every instance
is recorded in runs/ against each version that a flat run has checked, and the measured slacks are
confirmed there, not here.

Every partition port group met its setup budget at both corners in that check, the least by 4.3 ps
(u_bank0's mu\_ inputs, from u_map's bank\_ outputs). Version 2 keeps the setup side of version 1.

The hold side of version 1 did not add up where one partition drives the other. Each bank's mu\_
outputs are wired straight to u_map's bN\_ inputs, and u_map's bN\_ and bank\_ outputs straight to
the banks' mu\_ inputs. There the receiver counted on 20 ps that the sender, with its 0 ps, never
promised. Flat timing failed hold at the fast corner there, by 5.2 ps from u_bank2's mu\_ outputs
into u_map's b2\_ inputs, and also by 1.1 ps from u_bank2's fb\_ outputs into the top's registers.

In version 2 every signal between the levels keeps its value until 20 ps after the mean clock
arrival:

- every functional partition input keeps its minimum delay of 20 ps;
- every functional partition output has a minimum delay of -20 ps, so that the partition's own hold
  check keeps the data until 20 ps after the mean arrival, with the 8 ps hold uncertainty on top;
- a register of the top keeps it by its clock-to-output;
- the scan ports keep 0 ps on both sides, since they meet the top's scan ports, whose budgets are
  0 ps.

The 8 ps that a sending partition keeps beyond the receiver's 20 ps stand for the difference between
the two partitions' mean arrivals. The skew and the 5% derates on the top's separate clock chains to
the partitions can open a wider window than that. It is the top's to cover, since the top times the
nets between the partitions on their views, through its own clock tree, and repairs their hold.
Shift mode has the same hold side.

.. list-table:: Partition port budgets in func mode, minimum / maximum delay (ps)
   :header-rows: 1

   * - level
     - ports
     - direction
     - version 1
     - version 2
   * - spm_bank
     - rst_n
     - in
     - 20 / 400
     - 20 / 400
   * - spm_bank
     - xb\_
     - in
     - 20 / 440
     - 20 / 440
   * - spm_bank
     - xb\_
     - out
     - 0 / 520
     - -20 / 520
   * - spm_bank
     - mu\_
     - in
     - 20 / 530
     - 20 / 530
   * - spm_bank
     - mu\_
     - out
     - 0 / 475
     - -20 / 475
   * - spm_bank
     - fb\_
     - in
     - 20 / 540
     - 20 / 540
   * - spm_bank
     - fb\_
     - out
     - 0 / 500
     - -20 / 500
   * - spm_map
     - rst_n
     - in
     - 20 / 380
     - 20 / 380
   * - spm_map
     - bN\_
     - in
     - 20 / 530
     - 20 / 530
   * - spm_map
     - bN\_, bank\_
     - out
     - 0 / 475
     - -20 / 475
   * - spm_map
     - xb_drained
     - in
     - 20 / 470
     - 20 / 470
   * - spm_map
     - xb_hold
     - out
     - 0 / 415
     - -20 / 415
   * - spm_map
     - cfg\_
     - in
     - 20 / 455
     - 20 / 455
   * - spm_map
     - cfg\_
     - out
     - 0 / 445
     - -20 / 445
   * - spm_map
     - fab\_
     - in
     - 20 / 435
     - 20 / 435
   * - spm_map
     - fab\_
     - out
     - 0 / 365
     - -20 / 365

In shift mode both versions give every functional port a maximum delay of 3,000 ps, and the minimum
delays of func mode. The scan ports have 0 / 3,000 ps in both modes and both versions.


Layers and power
----------------

- The partitions route and strap up to M6. The top routes signals up to M7 (vertical only over the
  partitions), and M8 and M9 carry only the top's power.
- In a partition, M1 and M2 rails follow the rows, with M5 and M6 straps above them. The macros'
  M4 supply pins connect to the M5 straps over them. The partition's supply pins are on M6.
- At the top, M7 straps land on the partitions' M6 supply pins and on the strips' own grid, with M8
  and M9 above them.
- The top is fed at points on its M9 straps that stand for the SoC grid above it. The points are at
  a 50 um pitch in both directions on each net's straps, about 180 points a net on this die.

Static IR drop is within 3% per rail (VDD and VSS each). The drops of the two levels add, so the
limit is shared out as 1.0% inside a partition, from its M6 supply pins to its cells and macros, and
2.0% at the top, from the feed points to the partitions' supply pins and to the top's own cells. At
the 0.70 V of the typical corner, where IR is judged, that is 7 mV and 14 mV of a 21 mV total.

.. list-table:: Macro power for IR (the specification's estimates, at one access a cycle)
   :header-rows: 1

   * - where
     - macros
     - power
   * - each bank
     - 8 x 4.0 + 2 x 1.5 + 1 x 1.5 + 1 x 4.0 mW
     - 40.5 mW
   * - four banks
     - 4 x 40.5 mW
     - 162.0 mW
   * - u_map
     - 2 x 4.0 mW
     - 8.0 mW
   * - block
     -
     - 170.0 mW, 243 mA at 0.70 V

Cell power comes from the workload's activity in the power check. Strap widths and pitches are set
by the power grid script and confirmed by the IR runs recorded in runs/.


DFT
---

- Full scan. Flops become scan flops (SDFH) after the floorplan and are stitched by location after
  a first global placement.
- One clock domain a chain, so no chain crosses between clk and ctrl_clk.
- Scan ports are declared in the RTL of every level, with the outputs tied low there until the
  chains are stitched.
- Clock gates are ICG cells that synthesis infers, with their test enable on scan_en, so every gate
  is open in shift.
- There are 22 chains, numbered in the Interface specification: 4 in each bank, 2 in u_map, 3 on clk
  and 1 on ctrl_clk at the top. With about 19,000 flops a bank, 10,000 in u_map, 11,500 on clk and
  1,000 on ctrl_clk at the top (estimates), the longest chains hold about 5,000 flops and load in
  50 us at 100 MHz.
- The SRAM macros are not in the chains, and the plan has no memory built-in self-test.


Verification
------------

- The specification comes first, then a transaction-level reference model and two Murphi models
  (the message protocol, and the bank pipeline cycle by cycle with its tables), run by
  ``make model``. Their findings go into the specification and each counterexample becomes a test.
- The RTL follows, hardest unit first (the bank pipeline with its line buffers).
- The self-checking top-level testbench is written from the specification, independently of the
  RTL, and uses the reference model as its scoreboard. It has an L2 model (memory and directory), a
  DMA master and a control-port master, and at most twelve runs, under 40 s together.
- One run is the sustained workload. It gives the activity for power and the figures held against
  the specification's goals.

  .. list-table::
     :header-rows: 1

     * - figure
       - goal
     * - bank_accesses_per_cycle
       - at least 1.0
     * - fill_interval_cycles
       - at most 8.0
     * - load_hit_latency_cycles (largest)
       - at most 7
     * - snoop_hit_latency_cycles (largest)
       - at most 10
     * - dma_hit_latency_cycles (largest)
       - at most 10

- Each reset is tested alone, in mid-traffic, and with an access in the first cycle after it ends.
  Each serious finding of the Design review has the test named there.
- Our own scripts cover what sign-off does not measure: a scan shift simulation through every
  chain, a four-state simulation in which no control output is unknown after reset, flat timing
  across the levels (each bank port's slack in every instance), and a check of the placed design
  against this floorplan (utilization, keep-outs, pin sides, macro orientation, chains, routing
  layers).
- Sign-off runs for spm_bank and spm_map first, then for spm_top.
