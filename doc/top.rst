Top level
=========

The top holds what sits between the ports and the partitions: the core port registers and the 4x4
crossbar on the south strip, the L2 and DMA logic on the north strip beside u_map, and the control
registers, control reset register and scan pins on the west strip, and the cluster reset registers
by the rst_n pin on the north edge. It instantiates u_bank0 to u_bank3
(spm_bank, with its default LB_ENTRIES) and u_map (spm_map). Every path from a port or a partition
pin goes to a register of the top, or through a short decode or multiplexer to one, so that each
wire of up to about 1 mm has a register at both ends.

.. list-table:: Modules
   :header-rows: 1

   * - module
     - instances
     - contents
   * - spm_core_port
     - u_core0 to u_core3
     - two request entries, registered ``req_ready``, response output register
   * - spm_xbar_req
     - u_xbar_req
     - round robin a bank among the cores, 4:1 request multiplexer, crossbar register, request
       credits, phase-end hold and ``xb_drained``
   * - spm_xbar_rsp
     - u_xbar_rsp
     - three response slots a bank, which take every response, round robin a core among the banks,
       crossbar response register, response credits
   * - spm_l2_port
     - u_l2
     - l2_req output register, l2_rsp input register, two fill registers for each bank,
       acknowledges to the map unit, l2_rsp credits
   * - spm_snoop_port
     - u_snoop
     - snoop queue, l2_snp credits, snoop answer slots, l2_snprsp output register and its credits
   * - spm_dma
     - u_dma
     - AXI4 slave, read address registers, burst to line split, write assembly, DMA answer slots,
       R and B registers
   * - spm_lookup
     - u_lookup
     - the lookup register (``fb_lk``), two write data stages for each bank, lookup credits of the
       four banks, hit and answer registers for each bank, hit pipeline
   * - spm_answer
     - in u_snoop and u_dma
     - four answer slots, reserved before a lookup, each taking the beats of its own bank, drained
       in the order reserved
   * - spm_csr
     - u_csr
     - AXI4-Lite slave and control registers on ctrl_clk, phase toggle
   * - spm_csr_bridge
     - u_csr_bridge
     - ctrl_clk phase, command strobes and their data in clk, status hold for ctrl_clk
   * - spm_queue, spm_rr_arbiter, spm_credit_count, spm_credit_grant
     - several
     - register queue, round-robin arbiter, credits held towards a receiver, credits granted to a
       sender

spm_top_pkg holds the request, response and answer structures and the sizes below.

Latency
-------

Edge 0 is the edge on which a port takes the request. A register loaded on edge N drives the port
after edge N, and the receiver samples it on edge N + 1. The figures are by construction, with the
bank stages of the Plan. The top-level testbench measures them.

.. list-table:: Load hit, uncontended
   :header-rows: 1

   * - edge
     - register
     - level
   * - 0
     - request entry of the core port
     - top
   * - 1
     - crossbar register
     - top
   * - 2
     - bank input register
     - bank
   * - 3
     - SRAM inputs
     - bank
   * - 4
     - bank read register (``xb_rsp``)
     - bank
   * - 5
     - response slot at the crossbar
     - top
   * - 6
     - crossbar response register
     - top
   * - 7
     - response output register, ``rsp_valid`` high after edge 7 and sampled by the core on edge 8
     - top

.. list-table:: Snoop hit (FWD_READ) and DMA read hit of one line, uncontended
   :header-rows: 1

   * - edge
     - register
     - level
   * - 0
     - lookup register (``fb_lk``) beside the L2 and DMA pins, loaded from the l2_snp pins or the
       read address registers
     - top
   * - 1
     - bank ``fb_`` input register
     - bank
   * - 2
     - reverse-tag inputs
     - bank
   * - 3
     - lookup register of the bank, ``fb_lk_hit`` (3 cycles after ``fb_lk_valid``)
     - bank
   * - 4
     - SRAM inputs, after bank arbitration
     - bank
   * - 5, 6
     - ``fb_rsp`` beat 0 from the data read, beat 1
     - bank
   * - 6, 7
     - answer register of the bank, beat 0, beat 1
     - top
   * - 7, 8
     - l2_snprsp (or R) output register, beat 0 with the header, beat 1
     - top

An uncontended snoop or DMA hit thus has its last beat at the port in cycle 8. The answer register
adds one edge to the snoop and DMA paths and the response slot one edge to the load path. Both were
added so that no path runs from a far partition pin through logic in the same cycle (see Timing of
the long wires below). A snoop or an AR that finds the lookup bus free goes straight into the
lookup register, and the first beat of an answer goes straight from the answer register into the
output register while its slot is the oldest.

The testbench counts a snoop or DMA hit to the last beat of its answer.

.. list-table:: Latency figures of the testbench (workload and snoop runs of this RTL)
   :header-rows: 1

   * - figure
     - before
     - now
     - limit
   * - load_hit_latency_cycles
     - 6
     - 7
     - 7
   * - snoop_hit_latency_cycles
     - 7
     - 8
     - 10
   * - dma_hit_latency_cycles
     - 7
     - 8
     - 10
   * - snoop and DMA hit against core partial writes to its line and others (snoop run)
     - 9, 9 (other lines)
     - 10, 10
     - 10

Snoops and DMA rank above core requests at bank arbitration, but the write half of a partial write
owns the slot two cycles after its read. Two partial writes issued back to back thus hold two slots
in a row, and a snoop or DMA hit that reaches arbitration in the first of them waits two cycles. A
hit whose line is in the access stage also waits two cycles, for the access and its write half,
because the bank grants nothing in the slot in which the hit waits (Bank micro-architecture,
Arbitration). The answer register therefore uses the last spare cycle of the snoop and DMA paths,
and the lookup path keeps its single register between the pins and the banks.

Timing of the long wires
------------------------

The first placements of the top missed by 800 to 1,100 ps. Nearly every failing path ran from a
far partition pin, or to one, and either crossed the die through logic in the same cycle or was
buffered far above the Plan's 0.55 ns/mm. We changed the RTL where a path had logic behind a long
wire, and the layout settings where the wires themselves were slow.

RTL, with the latency it costs:

- Each bank's ``fb_rsp`` and ``fb_lk_hit`` are registered on arrival, beside the answer slots
  (snoop and DMA hit one cycle more). The answer slots' multiplexers, the bypass into the output
  registers and ``head_take`` had run behind 550 um of wire from u_bank3 (worst -1,103 ps).
- Bank responses land in three slots beside the crossbar before arbitration (load hit one cycle
  more, three response credits instead of two). The per-core arbitration had run behind the wire
  from u_bank3 and u_bank0 (-404 ps).
- The fill data pass two registers for each bank (fills one cycle later), and the DMA write data
  two stages for each bank (a write line one cycle later, and a write burst at two beats in four
  cycles instead of three). Both had one register stage over the whole wire, with the fill decode on
  the far registers' enables (-775 and -515 ps).
- The read address registers hold the AR payload, the lookup header is chosen by registers, and
  the lookup register stands by the pins and drives the banks. The pins had reached the far lookup
  copies through the grant (-366 and -318 ps). No latency.
- ``xb_drained`` is read from ``req_ready`` and not from the request pins (-224 ps), the core
  entries keep the bank bits undecoded, and each partition's reset passes two registers of its own
  (-112 ps). No latency.

Layout settings:

- Estimates use M4 to M7 for signal wires, in a hook of the top's layout settings, where the
  platform's values stand for a mix of all layers. The flow's detailed placement step reads the
  platform's values again, so its report is the more pessimistic of the two.
- Rows stop 6 um short of the partitions' sides, so the 11.8 um channels between the banks hold no
  cell. 7,762 cells had stood there, and buffers in them drew wires through the channels.
- The target density is about 0.4 instead of 0.26. At 0.26 the registers of the north pins of
  u_bank1 and u_bank2 found no room in the channel below u_map and spilled across the banks into
  the south strip, so their wires crossed the bank row twice.
- The L2 and DMA pins stay west of u_map. With them above its middle (run 3) the L2 and DMA logic
  spread along the band above u_map, its own paths missed by up to 400 ps and the lookup register
  missed u_bank0 by 680 ps, so we went back.

.. list-table:: Placement of the top, worst setup slack (ns) and total negative slack (ns)
   :header-rows: 1

   * - run
     - change
     - WNS, platform wire values
     - TNS
     - WNS, M4 to M7
     - TNS
   * - earlier run
     - before this work
     - -1.103
     - -3,148
     -
     -
   * - top_place2 run 1
     - channel blockages, M4 to M7 estimates (failed in detailed placement, figures before it)
     -
     -
     - -0.923
     - -2,110
   * - top_place2 run 2
     - the RTL above with one write data stage, without the core decode and the lookup header
       choice, no rows in the channels, density 0.4
     - -0.735
     - -31.2
     - -0.495
     - -15.9
   * - top_place2 run 3
     - L2 and DMA pins above u_map, two R registers, core decode, lookup header choice
     - -0.921
     - -343
     - -0.683
     - -172
   * - top_place2 run 4
     - pins and R register as in run 2, two write data stages
     - -0.670
     - -27.4
     - -0.404
     - -11.9

Each run placed the banks as their RTL stood at the time, so the bank views differ slightly between
runs.

The top still misses after run 4. Its worst paths (M4 to M7 estimates, slack in ps) all join the
north pins of u_bank3 to the L2 and DMA logic west of u_map:

.. list-table:: Worst paths of run 4
   :header-rows: 1

   * - path
     - slack
     - what limits it
   * - ``fb_rsp`` of u_bank3 to its answer register
     - -404
     - wire alone, 1,220 um of buffered route for 520 um of distance
   * - DMA write assembly to the first write data stage
     - -376
     - wire alone, the stage stands near u_bank3
   * - l2_rsp input register to the first fill register
     - -244
     - wire alone
   * - lookup register to ``fb_lk`` of u_bank3
     - -108
     - wire into the partition's 540 ps input budget
   * - ``core3_req_valid`` to ``req_ready`` and the entry valids
     - -77
     - pins to the core port's registers
   * - ``dma_rready`` to the R register's enable
     - -46
     - pin to 256 enables

The buffered routes from the north pins of u_bank2 and u_bank3 to the logic west of u_map do not run
in the 10 um channel below u_map or in the band above it. The estimates take horizontal layers
under u_map's span as closed, so the wires drop across u_bank2 to the south strip, run west and
climb across u_bank1, about 1.2 ns for the far bank. The same paths measured from -74 to -404 ps
over runs 2 and 4, so their figures move with placement. A register stage can no longer be added
on the snoop and DMA paths, whose contended figures are at the limit of 10, so the route under u_map
itself has to be mended.


Crossbar
--------

Each core port has two request entries beside the pins, used in turn under a write and a read
pointer. ``req_ready`` comes from a register and is high whenever an entry will be free after the
edge, so a request is taken on every edge in which the oldest leaves, and none is lost when it
waits. The entry under the write pointer takes the pins on every edge on which ``req_ready`` is
high, whether ``req_valid`` is high or not. The late request pins (530 ps) then reach only the
valid bits and the pointer, not the enables of 600 registers. The entry keeps ``offset[9:8]`` and
the bank is decoded behind it, so the request pins reach no decoder and arbitration starts from
registers alone.

For each bank a round-robin arbiter picks one of the cores whose head names that bank, provided the
bank has returned a request credit (4 after its sweep). The arbiters keep a mask of the requesters
after the last one granted, so that a choice is two priority picks side by side. The chosen head goes through a 4:1 AND-OR
multiplexer into the bank's crossbar register and leaves its core port. One core's requests to one
bank leave in order, so a core's accesses to one line are served in order.

Responses arrive from the four banks after edge 4. Each bank has three response slots beside the
crossbar, and every response lands in one of them on edge 5, so the wire from a far bank ends in a
register and no arbitration runs behind it. A core's arbiter chooses among the banks whose oldest slot
holds a response for that core. The winner goes into the crossbar response register. The slot under a
bank's write pointer takes the bank's pins on every edge unless all three slots are full, and the
bank's valid moves only the pointer, so neither the valid nor the grant drives a slot enable. A
response credit returns to the bank for each response taken, and the crossbar grants the bank its
three credits once the bank's ``mu_ready`` is high.

- The bank counts a credit in the cycle in which it arrives (Partition interfaces). A credit spent
  on edge N lands with its response on edge N + 1, is returned on edge N + 2 when the response is
  taken at once, and can be spent again on edge N + 3. Three credits keep one response a cycle going
  from every bank, so ``bank_accesses_per_cycle`` stays at 1.000.
- Credits bound the responses held and arriving for a bank to three, so the slot under the write
  pointer is always free when a response arrives. An assertion checks it.
- Each bank also holds four responses of its own, so slots beyond the credit loop would add only
  storage.

``xb_hold`` is registered at the crossbar. While it is high the core ports take no request, and
the accepted ones drain. ``xb_drained`` is a register, high when the hold has been seen, no core
port holds a request or has ``req_ready`` high, and no crossbar register is full, so the last
request is then in its bank's input register. It is read from registers alone, not from the late
request pins, and is valid from the third cycle of the hold on.

L2 channels
-----------

- l2_req is ``fab_req`` one cycle later from an output register, and ``l2_req_credit`` reaches
  ``fab_req_credit`` through two registers (see Resets).
- l2_rsp enters an input register. A DATA beat goes to the fill registers of the bank in
  ``tid[6:5]``, with ``fb_fill_valid`` and ``fb_fill_tag`` from ``tid[4:0]``. Each bank has two
  fill registers of its own in a row, the second beside its pins, so the wire to a far bank has a
  register on the way. They take every beat and only their valid says whose beat it is, so no
  bank's decode reaches a register's enable. A fill reaches the bank one edge later than with one
  register, which costs the fill interval about 0.03 cycles. The second beat has no header, so it
  takes the first beat's tid. REG_ACK and WB_ACK go to ``fab_ack`` from a register.
- Every l2_rsp beat leaves the input register in the next cycle, so its credit returns at once.
  The 8 credits are granted one a cycle once the core domain is ready (STATUS.READY).

Snoops
------

Snoops enter a queue of four entries beside the pins, and the 4 l2_snp credits are granted once the
core domain is ready. A credit returns when a snoop leaves the queue for the lookup bus.

A lookup needs a credit from every bank and a free answer slot. The lookup register stands beside
the L2 and DMA pins, where the lookup is chosen, and drives the four banks' ``fb_lk`` pins, which
the partition's input budget allows for the farthest bank. Its header follows the chosen side in
every cycle. The side is the snoop's whenever a snoop waits or the DMA makes no claim, which is
exactly when a sent lookup is a snoop, so the header is chosen by registers and the late
``l2_snp_valid`` reaches only the valid. The DMA write data and byte enables reach
each bank through two stages of its own, which follow their inputs in every cycle. A full write
line waits one cycle before its lookup is sent, so the assembled line stands in its registers from
two cycles before the grant, and the stages bring it to the banks with the lookup. Each bank's ``fb_lk_hit`` and ``fb_rsp`` are registered on arrival beside the answer
slots, and a pipeline of four registers follows the lookup, so that the four hits of a lookup are
read with its tag. Each bank's ``fb_lk_credit`` is registered before it is counted, which lengthens
the credit loop by one cycle and changes no latency.

A snoop waiting in the queue goes before a DMA line. A DMA line that the DMA registers already
offer (``arready`` raised, or a line of a burst held) goes before a snoop that arrives at the pins
in the same cycle, which then waits one cycle in the queue. The grants thus depend on the pins of
one side only, since the L2 and DMA pins and their logic stand apart. An uncontended snoop still
goes straight from the pins into the lookup registers.

When no bank hits, the slot holds a SNP_NACK (mask zero). Otherwise the slot records the bank. A
bank answers at least two cycles after its hit, and the hit and the answer registers delay both by
one edge, so each slot takes the beats of its own bank through a multiplexer that registers select,
and only the valid and tag of the arriving beat decide when. An assertion checks that an answer
comes only from the bank that hit.

Answers leave in the order the snoops were taken. This keeps the per-line order of the
Interface specification without comparing lines, and it adds no dependency on the L2, because a
snoop's answer never waits for an L2 message. A SNP_DATA starts only when two l2_snprsp credits are
held and its second beat will be there in the next cycle, so its beats leave back to back. The
l2_snprsp header returns the snoop's tid and address, the mask the bank reports, kind SNP_DATA,
SNP_ACK or SNP_NACK, and map zero.

DMA slave
---------

The slave serves one burst at a time. ``awready`` or ``arready`` rises, from a register, in the
cycle after a valid is seen while the slave is idle and the core domain is ready, one of them at a
time, and the two take turns when both wait. The burst ends with its B handshake, or with the R
handshake of its last beat.

- Bursts with ``burst`` other than INCR or ``size`` other than 5 are refused: a read returns its
  beats with SLVERR and zero data, a write takes its beats and answers SLVERR, and no line is
  looked up.
- A read burst is split into lines. A line asks for the words of its beats in the burst (words 0
  to 7, 8 to 15, or both) with DMA_READ. The read address registers follow the AR pins until
  ``arready`` rises. AXI4 holds ``arvalid`` and the address until the handshake, so a raised
  ``arready`` is the handshake, and the first line's lookup leaves from these registers on it,
  without a path from the pins to the lookup register. An assertion checks that the pins still hold
  the registered address. Later lines leave from the burst registers, one a cycle while slots and
  credits allow. Both beats of every line come back, and a beat outside the burst is dropped.
- A write burst assembles each line from its beats in two half-line registers and sends it with
  DMA_WRITE, the line's 512 data bits and its 64 byte enables. A half that the burst does not
  write has its byte enables clear. ``wready`` falls while a full line waits for the lookup bus, and
  a full line waits at least one cycle for the write data stages (see Snoops), so a long burst runs
  at two beats in four cycles.
- ``wready`` is computed from the W beats alone, because only they change the count of a write
  burst, and not from ``rready`` or ``bready``. Like the address readies it rises only in the cycle
  after ``wvalid`` is seen, so the slave takes no beat on the edge on which rst_n reaches it.
- Answers drain in order. A line that no bank holds gives DECERR (read data zero). ``bresp`` is
  DECERR if any line missed, else OKAY, and ``bvalid`` rises after the answer of the last line.

Control registers and the clock-domain bridge
---------------------------------------------

The control registers, the AXI4-Lite slave and a toggle flop run on ctrl_clk. Every AXI4-Lite
output comes from a register, and each ready rises in the cycle after its valid is seen, so no
path runs from an input to an output in one cycle. A write is performed when both its address and
its data are held and no response is waiting.

The crossing rules between the two clocks are these. ctrl_clk rises with every other rising edge
of clk, and every crossing is a single-cycle synchronous path of 814 ps.

- Phase. The toggle flips on every ctrl_clk edge. In clk it is sampled and then delayed once more,
  and the two differ exactly in the clk cycles that end on a ctrl_clk edge (``ctrl_edge_next``).
- Commands. A command register in ctrl_clk is high for one ctrl_clk cycle. The bridge makes its
  strobe only in the first clk cycle of that ctrl_clk cycle, so each command gives exactly one
  one-cycle ``cfg_`` strobe, and it copies the command's data into clk registers with it. Every
  ``cfg_`` input of the map unit therefore comes from a clk register.
- Status. Each status level of the map unit is held in a clk register that sets whenever the level
  is high and clears only after a ctrl_clk edge has taken it. A level that is high for one clk
  cycle (a TLB miss, a short busy) is therefore seen by the control registers. Multi-bit values
  are registered in clk and read in ctrl_clk.

After a commit or a phase end is issued, the control registers treat the core domain as busy for
three ctrl_clk cycles, and STATUS shows INSTALL_BUSY or PHASE_BUSY, until the map unit's own busy
level has had time to arrive. A second command right after the first therefore gets SLVERR, and a
STATUS read right after the B response never shows the command as finished before it started. The
window covers a map unit that raises ``cfg_busy`` up to four clk cycles after it takes the strobe.
A DIRTY read waits in the same way for three ctrl_clk cycles after a DIRTY_SELECT write, which
covers a ``cfg_dirty_count`` that follows ``cfg_dirty_index`` within five clk cycles.

Command writes (CTRL, DESC_COMMIT, TLB_WRITE) are not taken while STATUS.READY is low: ``awready``
stays low for their addresses. A commit or a phase end gets SLVERR while the core domain is busy.
``csr_irq`` is STATUS.TLB_MISS from a ctrl_clk register.

.. list-table:: Command data for the map unit
   :header-rows: 1

   * - signal
     - source
   * - ``cfg_desc_data``
     - DESC_STAGE7 to DESC_STAGE0, word k in bits [32k+31:32k]
   * - ``cfg_desc_index``, ``cfg_desc_enable``
     - DESC_COMMIT bits [5:0] and bit 8
   * - ``cfg_tlb_data``
     - [63] VALID, [62:58] zero, [57:28] VA[47:18], [27:0] PA[39:12]
   * - ``cfg_tlb_set``, ``cfg_tlb_way``
     - TLB_STAGE_LO bits [5:0] (VA[17:12]), TLB_WRITE bits [1:0]
   * - ``cfg_dirty_index``
     - DIRTY_SELECT bits [5:0], copied into clk every cycle

Resets
------

rst_n is registered on entry in clk beside its pin on the north edge, between the DMA and L2 pins,
so that the DMA slave's handshake outputs can be gated by it in the next cycle. No register there reaches the
far side of the die in one cycle, so the registered reset passes a second register for each unit of
the top (each core port, both halves of the crossbar, the L2, snoop and DMA ports, the lookup and
the bridge), which stands beside its unit. The banks and the map unit take two registers each on
the way from the rst_n register, whose reset pins lie up to 1 mm away, and one more inside, so they
enter reset two cycles after the top's units.

The top's units other than the core ports leave reset on the same edge as the partitions: their
reset registers take the registered rst_n ANDed with its copies delayed by one and two cycles.
Otherwise, after a pulse shorter than that spread, they would take partition outputs from before the
partitions' reset, such as ``cfg_ready``, which opens the ports, and each bank's ``mu_ready``, on
which the crossbar grants the bank its response credits.

The core ports face only the crossbar and keep the short reset. A core out of a one-cycle reset can
present a request on the edge on which its port enters reset, with ``req_ready`` still high from
before. The port keeps that request through the reset, drops every other entry, and the request is
answered after the sweep. The DMA slave's readies and its BVALID and RVALID are ANDed with the
registered rst_n and its two delayed copies, so they are low from the edge after the one that samples
rst_n low until u_dma is out of reset, and the master sees no B or R for a burst from before it.

The router can grant l2_req and l2_snprsp credits from the first cycle after rst_n rises. Their input
registers have no reset, and each counter leaves reset on the edge on which the first of them
reaches it. ``l2_req_credit`` passes two registers in the L2 port and the map unit's input register,
which adds one cycle to the l2_req credit loop. The snoop port's l2_snprsp counter keeps the short
reset.

ctrl_rst_n is registered in ctrl_clk and resets the control registers alone, including the staged
words, as the Interface specification asks. The control master resets on the edge that samples the
pin low, one edge before the control registers, so ``csr_bvalid`` and ``csr_rvalid`` are held low
while the registered ctrl_rst_n is low. Both resets are synchronous, and only control state is
reset: valids, pointers, counters, credits, readies and the strobes. Data registers are loaded only
with their valid, and the registers that carry router credits have no reset.

STATUS.READY (``cfg_ready``, registered) gates every port: the core ports, the DMA ready signals
and the l2_rsp and l2_snp credits wait for it, and command writes wait for it on the control port.
After ctrl_rst_n alone the toggle restarts, ``csr_irq`` starts low and follows TLB_MISS again.

Scan
----

Chains 0 to 15 go to the banks, ``scan_in[4b+3:4b]`` and ``scan_out[4b+3:4b]`` for bank b, and 16
and 17 to the map unit. Chains 18 to 20 will run through the top's clk registers and 21 through its
ctrl_clk registers. They are stitched after placement, so their ``scan_out`` bits are tied low in
the RTL and their ``scan_in`` bits are not yet read. ``scan_en`` and ``test_mode`` go straight to
the partitions.

Decisions
---------

Where the Interface specification and the Partition interfaces leave a choice, we decided:

- The response output register loads on edge 7, so ``rsp_valid`` is high after edge 7, as the
  Interface specification states for a load hit.
- A bank sends the two ``fb_rsp`` beats of a DATA answer in consecutive cycles. The snoop path
  relies on it to send SNP_DATA back to back without losing a cycle, and an assertion in
  spm_snoop_port checks it.
- The crossbar grants a bank its response credits once the bank's ``mu_ready`` is high, so a bank
  that ignores credits during its sweep loses none.
- Up to 255 l2_snprsp credits may be held. SNP_NACK for a lookup that no bank hits carries mask
  zero. A snoop of another kind than REVOKE is looked up as FWD_READ.
- A command write found with STATUS.READY low when it is performed (the core domain went into
  reset after its address was taken) gets SLVERR and gives no strobe.
- Snoop answers keep the order of the snoops, which the Interface specification asks only for one
  line.
- W beats wait for their AW. ``wlast`` is checked by an assertion and the burst length decides.

Synthesis of the top with the partitions as black boxes gives 33,098 registers and 80,927 cells
(synthesis report of top_place2 run 4), against 26,665 and 86,453 before the register stages of
Timing of the long wires. The stages add about 6,000 registers, and most of them follow their
inputs in every cycle, which saves the enable multiplexers of the copies they replace. Nearly all
registers hold 512-bit and 256-bit data.

.. list-table:: Data registers of the top (bits, from the RTL)
   :header-rows: 1

   * - registers
     - bits
   * - core port request entries, 2 x 598 a core
     - 4,784
   * - core port response output registers, 517 a core
     - 2,068
   * - crossbar registers, 598 a bank
     - 2,392
   * - crossbar response slots, 3 x 519 a bank
     - 6,228
   * - crossbar response registers, 517 a core
     - 2,068
   * - lookup register, 55 bits, and write data stages, 2 x 576 a bank
     - 4,663
   * - fill registers, 2 x 263 a bank
     - 2,104
   * - answer registers, 279 a bank
     - 1,116
   * - answer slots, 4 for snoops and 4 for DMA, 512 data bits each
     - about 4,400

About as many inverters as registers follow them, because every flip-flop of the library has an
inverted output only and synthesis keeps each register's polarity.
