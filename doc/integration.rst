Integration notes
=================

The block is one DSP cluster's 128 KB scratchpad, hardened as spm_top with four spm_bank instances
and one spm_map inside. The SoC connects four core ports on its south edge, the L2 router and a DMA
master on its north edge with rst_n between them, clk at the middle of its south edge between the
ports of cores 1 and 2, and the control port, ctrl_clk, ctrl_rst_n and scan on its west edge. These notes
give what the SoC and its software must do around the block. The ports and registers are tabled in
the Interface specification, and the floorplan, clocks and budgets are derived in the Plan.


Clocks at the pins
------------------

- clk runs at 1228.8 MHz (814 ps). ctrl_clk runs at 614.4 MHz (1,628 ps) and is a synchronous
  divide-by-two of clk, made in the SoC's clock generator from the same source. The block receives
  the divided clock itself, not an enable, and the AXI4-Lite master runs on it.
- The rising edges of ctrl_clk coincide with every other rising edge of clk at the pins. The block is
  timed with the two edges coincident there, and its own trees balance ctrl_clk to clk at the
  crossing registers.
- Any offset that the SoC's clock tree leaves between the two pins adds to the skew of every path
  between the two domains, setup and hold alike. It must stay within those paths' slack, which the
  sign-off timing of the top reports, as recorded in runs/.
- The SoC gives no phase signal. The block finds which clk edge is also a ctrl_clk edge from a
  ctrl_clk toggle flop that it samples in clk.
- ctrl_clk must run whenever clk runs outside reset. A clk-domain event meant for the control domain
  (a status change, csr_irq) waits for a ctrl_clk edge.
- The two clocks are synchronous, and the block has no synchronizer. The SoC's constraints must time
  them together, with no clock groups between them.
- In scan shift both clocks run at 10 ns (100 MHz).


Resets
------

Both resets are active low, synchronous to their own clock and registered on entry. No flop in the
block has an asynchronous reset, and only control state is reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - resets
     - ports that accept nothing meanwhile
   * - rst_n
     - clk
     - the cluster, at all three levels, followed by the clearing sweep
     - core ports, L2 channels, DMA slave, and control accesses that need the core domain
   * - ctrl_rst_n
     - ctrl_clk
     - the control registers and the AXI4-Lite slave alone
     - AXI4-Lite port

A cluster reset in the SoC normally asserts both together. Either can also be asserted alone, and
the block behaves as below in both cases.

rst_n
~~~~~

rst_n is the cluster's reset. While it is asserted, the control flops of the core domain are cleared
at every level: pipeline valid bits, line-buffer and response-buffer state, crossbar arbitration,
credit counters, the DMA slave's state, the per-page valid and map-index flops, the vector of fully
Registered lines, and the map unit's generators and its install, retire and phase-end control.

After rst_n is released, every bank and the map unit clear their SRAM rows in a sweep, all in
parallel:

.. list-table::
   :header-rows: 1

   * - rows
     - where
     - cycles
   * - word state, both 256x32 macros at once
     - each bank
     - 256
   * - forward tags
     - each bank
     - 128
   * - reverse tags
     - each bank
     - 64
   * - descriptors and TLB
     - u_map
     - 64

The word-state macros, with 256 rows each, set the sweep's length of 256 cycles (208 ns). The
Interface specification (section Reset) gives when it ends, and software can read its end as
STATUS.READY. The data macros are not cleared, because every word is Invalid after the sweep and
their contents are never returned.

While rst_n is asserted and while the sweep runs, no port accepts a transfer whose logic is in
reset.

- The core ports hold ``req_ready`` low.
- The block grants no credits on l2_rsp and l2_snp, and sends nothing on l2_req and l2_snprsp.
- The DMA slave holds its address and write-data ready signals low.
- A control write that is a command for the core domain (CTRL, DESC_COMMIT, TLB_WRITE) waits with
  ``awready`` low. Reads and other writes are served.

Every port accepts a transfer from the first cycle after the sweep ends. A request presented in the
first cycle of ``req_ready`` is accepted.

rst_n may be low on a single edge. It takes effect at the core and L2 ports on the second edge after
the first one that samples it low, and on those two edges these ports still act on the state from
before it. A core or the router that leaves its own reset that soon can see there a response, a
message or a credit return from before the reset, which it must ignore. A core request that a port
takes on the second edge is kept and answered after the sweep. The DMA slave holds its ready signals,
BVALID and RVALID low from the first of those edges, so the DMA master sees no B or R for a burst
from before the reset.

The far ends of the core, L2 and DMA ports are reset with rst_n. This covers the four cores, the
router's end of the four L2 channels, and the DMA master, since AXI4 has one reset for master and
slave. After rst_n both ends of every L2 channel start with no credits, and each receiver grants its
credits afresh once it is out of reset. The router grants them for l2_req and l2_snprsp, from the
first cycle after rst_n rises at the earliest, and the block counts every one. The block grants its
own for l2_rsp (8) and l2_snp (4) when the sweep ends.

The SoC must also release this cluster's registrations at the L2 directory. Every word registered to
this cluster goes back to the L2, whose copy (the last one written back) becomes the current value.
A directory transaction that waits for this cluster's answer, such as a FWD_READ or REVOKE sent to
it, finishes without that answer.

The SoC discards every response and snoop for this cluster that the fabric or the L2 holds when
rst_n is asserted, so none reaches the block after the reset. A DATA from before the reset would
otherwise fill a new miss that reuses its tid, with another line's words.

A cluster reset loses the following, and software must expect it:

- data in Registered words that were not yet written back
- accepted core requests that had no response yet, and READs in flight
- AXI4 bursts in flight
- every descriptor, TLB entry and installed page, with any install, retire or phase end in progress

After the sweep software refills the TLB and commits its descriptors again. A command that the
core domain had taken before rst_n is lost with the core domain's state.

ctrl_rst_n
~~~~~~~~~~

ctrl_rst_n resets the control registers and the AXI4-Lite slave alone. Staged descriptor and TLB
words and the interrupt are cleared. The core domain goes on, and a command that it has already
taken (commit, install, retire, phase end) completes, with its outcome read from STATUS as usual.

The AXI4-Lite master is reset with ctrl_rst_n, since AXI4-Lite has one reset for master and slave.
A control access in flight is lost, the port accepts nothing while ctrl_rst_n is asserted, and no B
or R for an access from before the reset follows it.


L2 channels and credits
-----------------------

The four L2 channels (l2_req and l2_snprsp out, l2_rsp and l2_snp in) each carry 256 data bits and a
header sideband that travels with the first beat. A two-beat message (DATA, WRITEBACK, SNP_DATA)
takes two cycles.

- Every channel is credit-based, and credits count beats. The receiver grants credits for its own
  buffer, the sender sends only against a credit, and a credit returns as a one-cycle pulse in the
  other direction. The block grants 8 credits on l2_rsp and 4 on l2_snp (Interface specification,
  L2 router channels).
- Responses never wait for requests. The block takes l2_rsp without waiting on any other channel,
  because a DATA beat goes into the line buffer allocated when its READ left, and REG_ACK and WB_ACK
  are taken at once. It answers a snoop with l2_snprsp credits alone.
- The router and the L2 must likewise take l2_snprsp without waiting on l2_req, and must deliver
  l2_snp to the block while its l2_req is blocked. They must also take l2_req without waiting for a
  snoop's answer, because the block answers a REVOKE that takes words only once an earlier WRITEBACK
  has left its bank.
- With every bank missing, four banks at one fill per 8 cycles need 4 x 2 / 8 = 1 beat a cycle on
  l2_rsp, the whole channel. The block's 8 credits keep that rate only while the whole credit loop
  (a beat from the router to the block, its credit back to the router, and the router's next beat)
  takes at most 8 cycles, so the router must keep its own part of the loop short.
- l2_req carries READ, REGISTER and WRITEBACK for all four banks, one beat a cycle. First-touch
  stores are bounded by it, and the router's credits on l2_req must likewise cover its round trip
  to keep one beat a cycle.


The L2 directory's duties
-------------------------

The block keeps word-granular coherence (Invalid, Valid, Registered) with a directory at the L2.
That directory must do the following. The message fields and the outcome wherever requests meet are
in the Interface specification.

- Keep at most one registrant for each word, either one cluster or the L2 itself.
- On REGISTER(line, mask, map index), make this cluster the registrant of the masked words, send
  REVOKE to the previous registrant, and answer REG_ACK once that registrant has answered.
- On READ(line, mask), answer DATA in two beats with current words, and fetch words registered at
  another cluster from it by FWD_READ.
- On WRITEBACK, write the words still registered to this cluster into the L2, clear their
  registration, and answer WB_ACK. Words registered to another cluster since then are dropped.
- Expect a WRITEBACK with the revoked words after every SNP_ACK. Its words are dropped, as above,
  unless a REGISTER of this cluster crossed the REVOKE and the directory names this cluster their
  owner again. The block then no longer holds them, and the WRITEBACK hands their data to the L2.
- Take SNP_DATA as the answer to FWD_READ and SNP_ACK as the answer to REVOKE. SNP_NACK means that the
  cluster no longer holds the words because its WRITEBACK crossed the snoop. The directory takes the
  data from the first WRITEBACK of those words that it receives after sending the snoop, which can
  arrive before the SNP_NACK, and keeps taking requests meanwhile.
- Take the messages of one line on the request channel in the order they arrive.
- Release every registration of this cluster when the SoC resets it (see Resets).

The block's phase end makes Valid words of coherent maps Invalid and keeps Registered ones. It needs
nothing from the directory beyond acknowledging every REGISTER that the accepted requests generated.


Mapping rules for software
--------------------------

Every stash page is backed by one global page, named by a descriptor. Committing a descriptor
installs all its pages, each into its bank's forward tag and reverse tag. Software must keep the
following rules.

- A reverse-tag set holds four pages of a bank. A fifth page of the same bank in one set cannot be
  installed, and the descriptor is refused. STATUS.REFUSED rises, REFUSE_INFO names the bank and the
  set (cause 2), the pages installed so far are retired, and the descriptor stays invalid.
- The set index is PA[15:10] xor PA[21:16]. PA[9:8] is left out because in a linear mapping it
  follows the bank select.
- A physically contiguous region never overflows a set on its own. The pages of one bank in such a
  region take consecutive values of PA[39:10]. Any 192 consecutive values fall at most four to a
  set, and 256 do when they start at a multiple of 64 (a 64 KB boundary of PA). A bank holds 128
  pages, so one region puts at most three of them in a set.
- Several regions in one bank, or a strided region, can overflow a set. Rows whose stride is a
  multiple of 4 MB all have the same PA[21:10], for example, so they fall in one set of their bank.
  Software must keep at most four pages of a bank in each set, counted over all valid descriptors.
- A global page may be mapped at one stash page only, counted over all descriptors. A commit that
  breaks this rule is refused in the same way, with cause 1.
- The commit's write response returns at once. Install progress is read from STATUS.INSTALL_BUSY,
  and a TLB miss during install raises csr_irq until software writes the entry over the same control
  port.


Scan connection
---------------

- scan_en, test_mode, scan_in[21:0] and scan_out[21:0] are on the west edge.
- Every chain holds one clock domain and uses rising edges only. There are 22 chains: 4 in each
  bank, 2 in u_map, 3 on clk and 1 on ctrl_clk at the top (Interface specification, Scan). The
  longest hold about 5,000 flops, an estimate until the chains are stitched.
- Shift runs with scan_en = 1 and test_mode = 1, clk and ctrl_clk both at 10 ns. Every clock gate
  is open in shift, because its test enable is on scan_en.
- The block is timed in two modes, func (scan_en = 0, test_mode = 0) and shift. Capture cycles
  (scan_en = 0, test_mode = 1) are not timed as a mode of their own.
- In functional operation the SoC holds scan_en and test_mode at 0.
- The SRAM macros are not in the chains, and the block has no memory built-in self-test.


Hand-off views
--------------

The Makefile builds every view from a clean checkout. Each level is handed over with the following.

.. list-table::
   :header-rows: 1

   * - view
     - spm_bank
     - spm_map
     - spm_top
   * - GDS
     - yes
     - yes
     - yes
   * - LEF abstract
     - yes
     - yes
     - yes, supply pins on M9
   * - Liberty at SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - yes
     - yes
     - yes
   * - gate netlist after routing, scan stitched
     - yes
     - yes
     - yes, partitions as instances
   * - SPEF
     - yes
     - yes
     - yes
   * - SDC for func and shift
     - yes
     - yes
     - yes
   * - port budgets, version 1 and version 2
     - yes
     - yes
     - not applicable

- The Liberty views are written one corner a session, from an SDC without a driving cell on the
  clock port, so that no arc counts the clock driver.
- For flat timing the SoC reads each level's netlist and links the top, then reads each level's
  SPEF, a partition's under its instance path.
- The SRAM macros come from the ASAP7 kit as LEF and Liberty. The kit has no layout for them, so the
  GDS holds none. Their Liberty is a typical view only, and every arc through a macro is an estimate.
- The SoC's grid connects to the top's M9 supply straps at least at the 50 um pitch of the feed
  points that the block's IR analysis assumes. The drop above those points is outside the block's
  3%.
