Interface specification
=======================

The scratchpad is the 128 KB shared memory of one DSP cluster. Four vector cores address it by a stash offset and a map index, the L2 router keeps it coherent with the rest of the SoC, a DMA master reaches it by physical address, and software configures it over an AXI4-Lite control port. This document gives what is seen at the ports and registers. Every number that verification needs is stated here once.

Ports
-----

All ports except the control port are synchronous to ``clk`` (814 ps). The control port is synchronous to ``ctrl_clk`` (1628 ps), whose rising edges coincide with every other rising edge of ``clk``. A transfer on a valid/ready pair happens on a rising edge where both are high. No output depends combinationally on an input.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1228.8 MHz
   * - ``ctrl_clk``
     - in
     - 1
     - control clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - cluster reset, active low, synchronous to ``clk``
   * - ``ctrl_rst_n``
     - in
     - 1
     - control register reset, active low, synchronous to ``ctrl_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22
     - scan chains, see `Scan`_

Core ports
~~~~~~~~~~

There are four identical core ports, ``core0_`` to ``core3_``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``coreN_req_valid``
     - in
     - 1
     - request present
   * - ``coreN_req_ready``
     - out
     - 1
     - request accepted on this edge if valid, driven by a register
   * - ``coreN_req_write``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``coreN_req_offset``
     - in
     - 17
     - stash byte offset; bits [5:0] are ignored
   * - ``coreN_req_map``
     - in
     - 6
     - map index of the descriptor that the access goes through
   * - ``coreN_req_id``
     - in
     - 4
     - request id, returned with the response
   * - ``coreN_req_wdata``
     - in
     - 512
     - store data, byte k in bits [8k+7:8k]
   * - ``coreN_req_be``
     - in
     - 64
     - byte enables
   * - ``coreN_rsp_valid``
     - out
     - 1
     - response present; the core always accepts it
   * - ``coreN_rsp_id``
     - out
     - 4
     - id of the request
   * - ``coreN_rsp_err``
     - out
     - 1
     - the request's page is not installed for its map index
   * - ``coreN_rsp_rdata``
     - out
     - 512
     - load data

A request addresses one 64-byte line. The line's bank is ``offset[9:8]``, its bank page is ``offset[16:10]`` and its line within the page is ``offset[7:6]``. The stash page is ``offset[16:8]``.

* A load returns the words (32-bit, four bytes) of which at least one byte enable is set. ``rsp_rdata`` holds those words whole, and every other word reads as zero. A load with no byte enable set returns zero data.
* A store writes the bytes whose enable is set. Its response has ``rsp_rdata`` zero.
* Every request gets exactly one response. Responses carry the request's id and can return out of order, and a core keeps at most one request of each id outstanding. Two requests of one core to one line are served in order, so a load returns the data of every earlier store of that core to that line. Requests of different cores to one line are served in the order in which the crossbar passes them to the bank, and that order is free.
* A request whose page is not installed for its map index (the page has no valid forward tag, or the tag names another map index) gets ``rsp_err`` = 1 with zero data, and changes nothing.
* A request whose map index is being installed or retired, or whose page is being retired, waits in the bank until that ends. It is then served or refused as above.
* A load hit returns its response within 7 cycles of the request's acceptance when its bank and the crossbar are idle: the request is accepted on edge 0 and ``rsp_valid`` is high in cycle 7 (after edge 7).
* Each bank serves one 64-byte access a cycle, except that loads of one line whose words are not all Registered are taken at most one every two cycles. A load and a store with all 64 byte enables set take one access. A store with any byte enable clear takes two (read, merge, write).

L2 router channels
~~~~~~~~~~~~~~~~~~

Four credit-based channels connect the block to the L2 router. Each carries a valid, a header and, where the message has data, a 256-bit beat. A message of two beats takes two consecutive cycles; the header is valid with the first beat and is not read with the second.

.. list-table::
   :header-rows: 1

   * - Channel
     - Dir
     - Ports
     - Messages
   * - request
     - out
     - ``l2_req_valid``, ``l2_req_hdr[66:0]``, ``l2_req_data[255:0]``, ``l2_req_credit`` (in)
     - READ, REGISTER (one beat each), WRITEBACK (two beats)
   * - response
     - in
     - ``l2_rsp_valid``, ``l2_rsp_hdr[66:0]``, ``l2_rsp_data[255:0]``, ``l2_rsp_credit`` (out)
     - DATA (two beats), REG_ACK, WB_ACK (one beat)
   * - snoop
     - in
     - ``l2_snp_valid``, ``l2_snp_hdr[66:0]``, ``l2_snp_credit`` (out)
     - FWD_READ, REVOKE (one beat, no data)
   * - snoop response
     - out
     - ``l2_snprsp_valid``, ``l2_snprsp_hdr[66:0]``, ``l2_snprsp_data[255:0]``, ``l2_snprsp_credit`` (in)
     - SNP_DATA (two beats), SNP_ACK, SNP_NACK (one beat)

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [66:64]
     - kind
     - message type, see below
   * - [63:56]
     - tid
     - transaction id; a response carries the id of its request
   * - [55:22]
     - addr
     - line address, PA[39:6]
   * - [21:6]
     - mask
     - word mask, bit w for word w of the line
   * - [5:0]
     - map
     - map index (REGISTER only, else zero)

.. list-table:: Message kinds
   :header-rows: 1

   * - Channel
     - 1
     - 2
     - 3
   * - request
     - READ
     - REGISTER
     - WRITEBACK
   * - response
     - DATA
     - REG_ACK
     - WB_ACK
   * - snoop
     - FWD_READ
     - REVOKE
     -
   * - snoop response
     - SNP_DATA
     - SNP_ACK
     - SNP_NACK

Beat 0 of a message holds words 0 to 7 of the line (bytes 0 to 31), beat 1 words 8 to 15.

Credits count beats. A sender holds one credit for each beat that the receiver can take, and a receiver returns a credit by holding its ``credit`` output high for one cycle per credit. After ``rst_n`` every sender holds no credit, and each receiver grants its credits afresh. The block grants 8 credits on ``l2_rsp_credit`` and 4 on ``l2_snp_credit`` once its clearing sweep has ended (see `Reset`_), and returns each credit when it has taken the beat. The router grants credits for ``l2_req`` and ``l2_snprsp`` in the same way; the block never sends a beat without a credit.

The block chooses every ``tid`` on the request channel and the L2 returns it unchanged. Every WRITEBACK of bank b carries ``tid`` = {0, b[1:0], LB_ENTRIES - 1}, where ``LB_ENTRIES`` is the bank's number of line buffers (16 by default). A WRITEBACK leaves the bank before its WB_ACK, so several with one ``tid`` can be outstanding, and each gets its own WB_ACK. On the snoop channel the L2 chooses the ``tid`` and the block returns it in the snoop response.

Messages and their answers:

.. list-table::
   :header-rows: 1

   * - Message
     - From
     - Meaning
     - Answer
   * - READ(addr, mask)
     - block
     - the words in mask are Invalid here and are wanted
     - DATA(tid, addr, mask) with the words' current values in both beats; words outside mask are not read
   * - REGISTER(addr, mask, map)
     - block
     - this cluster now owns the words in mask
     - REG_ACK(tid) once every previous owner has answered the L2's REVOKE and the directory names this cluster as their owner
   * - WRITEBACK(addr, mask, data)
     - block
     - the block gives up the words in mask, with their data, after a retire or a REVOKE that took them
     - WB_ACK(tid) once the L2 has taken the data of the words that the directory still names this cluster as owner of, and cleared their owner; words that another cluster has registered since keep their new owner
   * - FWD_READ(addr, mask)
     - L2
     - another agent reads words that the directory says this cluster owns
     - SNP_DATA(mask') with mask' = mask and the words Registered here, which stay Registered; SNP_NACK if mask' is empty
   * - REVOKE(addr, mask)
     - L2
     - another agent has registered the words
     - SNP_ACK(mask') after the Registered words in mask' = mask have become Invalid here, followed by WRITEBACK(mask') with their data on the request channel; SNP_NACK if none of them was Registered

SNP_NACK means that the words have left this cluster by a WRITEBACK that crossed the snoop. The L2 takes them from the first WRITEBACK of them that it receives after sending the snoop, which can arrive before the SNP_NACK, and goes on taking requests meanwhile. Messages of one line keep their order on the request channel, and the L2 takes them in that order, so a WRITEBACK never overtakes a REGISTER of its line. The block answers snoops in the order that they arrive for one line; answers for different lines can return in any order. The block never waits on a snoop's answer to answer another snoop, so the L2 may hold a READ's DATA until its own snoops have been answered.

A FWD_READ hit returns the last beat of its SNP_DATA within 10 cycles: ``l2_snp_valid`` is taken on edge 0 and the second beat is on ``l2_snprsp`` in cycle 10 at the latest. This holds whatever core accesses contend for the bank, as long as no other snoop or DMA access, command or phase end is in progress and the block holds two ``l2_snprsp`` credits.

A REVOKE can cross a later REGISTER of the same words from this cluster, when the block stores them again (after a retire and install, or by a full-line store whose REGISTER waits for credits). Neither side can tell that REGISTER from the one the REVOKE was meant for. The WRITEBACK that follows every SNP_ACK resolves it: the L2 takes its words only where the directory names this cluster their owner again, which is exactly the crossing case, and drops the others. The WRITEBACK leaves after every REGISTER of its line that the block made before the REVOKE and ahead of every later message of the line. A READ of the line made before the REVOKE may leave after it, and names none of its words. The WRITEBACK carries the words as the bank holds them when the REVOKE is served, with the bytes of a store or DMA write of the line that waits for a fill, which counts as served before the REVOKE for the words that were Registered at its miss (see `Requests that meet`_). Where a REGISTER of such a word crossed the REVOKE, the L2 takes those bytes with the WRITEBACK. A REVOKE that takes words can wait in the block until an earlier WRITEBACK has left, so the L2 must keep granting ``l2_req`` credits while it waits for a snoop's answer.

DMA port
~~~~~~~~

``dma_`` is an AXI4 slave with 256-bit data, 40-bit physical addresses and 4-bit ids (``aw``, ``w``, ``b``, ``ar``, ``r`` channels, signals as in AXI4 with the names ``dma_awvalid`` and so on, no ``lock``, ``cache``, ``prot``, ``qos`` or ``user``).

* Bursts must be INCR with ``size`` = 5 (32 bytes). The address is taken as aligned down to 32 bytes. A burst must not cross a 4 KB boundary (AXI4). A burst with another ``burst`` or ``size`` gets SLVERR (each beat for a read) and changes nothing.
* Each 64-byte line of a burst is looked up by its physical address in the reverse tags of all four banks. A line whose page is installed in a bank is served by that bank; a line whose page is installed nowhere gets DECERR (read data zero; written data dropped). A write burst's ``bresp`` is OKAY if every line hit, else DECERR.
* A DMA write makes every word whose four bytes are all written Registered, and sends REGISTER as a store does. A word that is written in part and was Invalid is fetched first (READ), then merged.
* A DMA read that covers Invalid words fetches them first (READ) and returns the L2's values.
* The slave serves one burst at a time, in the order of acceptance, taking AW and AR in turn when both wait. A write's ``bvalid`` rises after every line of the burst has been written; a read issued after that sees the data. The order between a DMA access and core accesses to one line is free.
* A DMA read hit of one line (two beats) returns its last beat within 10 cycles: ``arvalid`` and ``arready`` high on edge 0 and the last beat with ``rvalid`` in cycle 10 at the latest. This holds while core accesses that hit contend for the bank, as long as no snoop, other burst, command or phase end is in progress and ``rready`` stays high. A core miss can hold the read back longer, because a DMA read waits for a free line buffer and for the fill of any line buffer that holds its line.

Control port
~~~~~~~~~~~~

``csr_`` is an AXI4-Lite slave with 12-bit addresses and 32-bit data on ``ctrl_clk``, and ``csr_irq`` is a level interrupt. Only full-word writes are defined; ``wstrb`` is ignored. Unmapped addresses read zero and ignore writes, with OKAY. Bits outside a field read as zero, except that DESC_STAGE0 to 7 read back all 32 bits as written. The WO registers read as zero, and writes to RO registers are ignored. These reads and writes get OKAY.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5350_4D01
   * - 0x004
     - CTRL
     - WO
     - bit 0 PHASE_END: start a phase end
   * - 0x008
     - STATUS
     - RO
     - bit 0 READY (clearing sweep over), bit 1 INSTALL_BUSY, bit 2 PHASE_BUSY, bit 3 TLB_MISS, bit 4 REFUSED
   * - 0x00C
     - REFUSE_INFO
     - RO
     - bits [5:0] map index, [11:6] reverse-tag set, [13:12] bank, [15:14] cause (1 present elsewhere, 2 set full, 3 range); cleared with STATUS.REFUSED by every DESC_COMMIT write that gets OKAY (commit or unmap)
   * - 0x010
     - TLB_MISS_VPN_LO
     - RO
     - VA[43:12] of the install's first TLB miss since the last TLB_WRITE
   * - 0x014
     - TLB_MISS_VPN_HI
     - RO
     - bits [3:0] VA[47:44]
   * - 0x020 to 0x03C
     - DESC_STAGE0 to 7
     - RW
     - the eight words of a descriptor, see below
   * - 0x040
     - DESC_COMMIT
     - WO
     - bits [5:0] map index, bit 8 ENABLE (1 install the staged descriptor, 0 unmap the index)
   * - 0x044
     - DIRTY_SELECT
     - RW
     - bits [5:0] map index whose dirty count DIRTY reads
   * - 0x048
     - DIRTY
     - RO
     - bits [15:0] REGISTER messages sent for that map index since its commit, saturating
   * - 0x050
     - TLB_STAGE_LO
     - RW
     - VA[43:12]
   * - 0x054
     - TLB_STAGE_HI
     - RW
     - bits [3:0] VA[47:44], bit 31 VALID
   * - 0x058
     - TLB_STAGE_PA
     - RW
     - bits [27:0] PA[39:12]
   * - 0x05C
     - TLB_WRITE
     - WO
     - bits [1:0] way; writes the staged entry to set VA[17:12], that way

The TLB holds 256 entries, 4 ways of 64 sets, of 4 KB pages; the set is VA[17:12]. Software chooses the way. A descriptor's pages are translated when it is committed, so a TLB entry is read only during install.

.. list-table:: Descriptor staging words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [8:0]
     - stash base page (stash page = offset[16:8])
   * - 0
     - [25:16]
     - page count, 1 to 512
   * - 0
     - [31]
     - coherent
   * - 1
     - [31:0]
     - VA[39:8] of the base
   * - 2
     - [7:0]
     - VA[47:40] of the base
   * - 3
     - [3:0], [11:8]
     - log2 of the field size in pages, log2 of the row size in objects
   * - 4
     - [15:0]
     - object size in pages
   * - 5
     - [23:0]
     - row stride in pages
   * - 6
     - [15:0]
     - row count
   * - 7
     -
     - zero

Page k of a descriptor (k from 0 to count - 1) is stash page base + k. With f = k mod 2^F, o = k div 2^F, c = o mod 2^R and r = o div 2^R, it is backed by the 256-byte virtual page ``VA_base/256 + r * row_stride + c * object_size + f``, translated by the TLB. A descriptor whose pages run past stash page 511, whose page count is zero, or whose row r reaches the row count is refused with cause 3. The sum wraps modulo 2^40 pages, so a page past VA 2^48 is taken from the bottom of the virtual address space.

Commands
--------

Writes to CTRL, DESC_COMMIT and TLB_WRITE are commands for the core domain. Each acts exactly once. While ``rst_n`` is low or the clearing sweep runs, the port does not accept them (``awready`` stays low for them); reads and other writes are served.

* **Commit** (DESC_COMMIT with ENABLE). If an install, retire or phase end is in progress the write gets SLVERR and nothing happens. Otherwise the write gets OKAY at once and the map unit then retires every page of the map index if it is valid, and of every other valid descriptor whose stash pages overlap the new one (those descriptors become invalid), and then installs every page of the new descriptor. STATUS.INSTALL_BUSY is high until that ends. The new descriptor is valid when INSTALL_BUSY falls with REFUSED low.
* **Install** of a page translates it, looks its physical page up in the reverse tags of all four banks, and writes its forward tag, its reverse tag and all its words Invalid. The descriptor is refused (REFUSED, REFUSE_INFO, and the pages installed so far are retired) if a page's physical page is already installed at any stash page (cause 1), or its reverse-tag set in its bank holds four pages (cause 2). Pages are probed one at a time, in an order that is free, and REFUSE_INFO describes the first page refused. The set of physical page P is P[15:10] xor P[21:16] (PA bits).
* **TLB miss** during install stops that bank's page generator. STATUS.TLB_MISS and ``csr_irq`` are high and TLB_MISS_VPN names the page until a TLB_WRITE; the generators then try again.
* **Retire** of a page waits for the fills in flight to the page, writes back its Registered words (WRITEBACK), then clears its word state and both tags. Core requests with the map index, and core and DMA requests to the page whatever their map index, wait until the page is retired. Snoops are served throughout.
* **Unmap** (DESC_COMMIT without ENABLE) retires every page of the map index and makes the descriptor invalid. It gets SLVERR in the same cases as a commit.
* **Phase end** (CTRL.PHASE_END). Gets SLVERR if a commit or phase end is in progress. No core port takes a request later than the second rising edge of ``clk`` after the write's B handshake. The accepted requests finish, and every bank then turns the Valid words of coherent maps Invalid; Registered words stay. A fill whose READ left before the command answers the access that missed. Its words end Invalid in a coherent map and may stay Valid in another. The fill of a DMA read that misses after the command and before the first core request to the line's bank is accepted after the phase end leaves its words Invalid, since its READ can reach the L2 before a write that belongs to the ending phase. The order between that DMA read and that core request is free. STATUS.PHASE_BUSY falls, and the core ports accept requests again, when the sweeps are done and every REGISTER that the accepted requests generated has been acknowledged. DMA and snoops are served throughout.

Coherence
---------

Each 32-bit word of an installed page is Invalid, Valid or Registered.

.. list-table::
   :header-rows: 1

   * - Event
     - Invalid
     - Valid
     - Registered
   * - load
     - READ, then Valid and returned
     - returned
     - returned
   * - store, whole word
     - Registered, REGISTER
     - Registered, REGISTER
     - Registered
   * - store, part of word
     - READ, merge, Registered, REGISTER
     - merge, Registered, REGISTER
     - merge
   * - DMA write
     - as a store
     - as a store
     - as a store
   * - DMA read
     - READ, then Valid and returned
     - returned
     - returned
   * - FWD_READ
     - (NACK if no word Registered)
     - (NACK if no word Registered)
     - data returned, stays Registered
   * - REVOKE
     - (NACK if no word Registered)
     - (NACK if no word Registered)
     - Invalid, SNP_ACK, WRITEBACK
   * - phase end, coherent map
     - Invalid
     - Invalid
     - Registered
   * - phase end, other map
     - Invalid
     - Valid
     - Registered
   * - retire
     - cleared
     - cleared
     - WRITEBACK, cleared

A store's REGISTER names the words it made Registered that were not Registered before. A store of a whole line (all 64 byte enables) sends REGISTER with the full mask unless every word of the line was already Registered.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two cores on one bank in one cycle
     - the crossbar passes one a cycle, round robin among the cores; the other waits (``req_ready`` low)
   * - a store and a load of one core to one line
     - served in order
   * - a store and a load of different cores to one line
     - served in the bank's order, which is free; each sees all or none of the other's bytes
   * - two misses to one line
     - the second waits until the first's fill is written, then hits or fetches again what that fill left Invalid
   * - a snoop against a fill of that line
     - the snoop is served at once from the Registered words; the fill then writes only words that are still Invalid. A store or DMA write that waits for the fill counts as served before the snoop for the words that were Registered at its miss: a FWD_READ gets its bytes of them, and a REVOKE's WRITEBACK carries them, while such a word stays Invalid and out of its REGISTER. For its other words it counts as served after the snoop and registers them at the fill
   * - a snoop against a retire writeback of that line
     - SNP_NACK once the line's state is cleared; SNP_DATA before
   * - a REVOKE against a later REGISTER of the same word from this cluster
     - SNP_ACK and a WRITEBACK of the word; the directory ends naming this cluster only for words that it holds Registered, and the value of the registration that the L2 took last is kept
   * - DMA against core traffic to one line
     - served in the bank's order, which is free
   * - install, retire or phase end against traffic
     - see `Commands`_; requests wait, snoops go on
   * - control writes against core-domain work
     - a commit or phase end while one is in progress gets SLVERR; a TLB write during install is taken and lets the generators retry

Reset
-----

``rst_n`` is the cluster reset. It is registered on entry, and the whole core domain restarts: every bank clears its word state and both tags, and the map unit its descriptors and TLB (the clearing sweep, which ends at most 300 cycles after ``rst_n`` rises). A low level on one edge is enough. The reset takes effect at the core and L2 ports on the second edge after the first one that samples ``rst_n`` low, so on those two edges these ports still act on the state from before it. The DMA port holds ``dma_awready``, ``dma_wready``, ``dma_arready``, ``dma_bvalid`` and ``dma_rvalid`` low from the first of those edges, so it takes no transfer there and gives no B or R for a burst from before the reset. From the next edge until the sweep ends no core, L2, DMA or core-domain control transfer is accepted: ``coreN_req_ready``, ``dma_awready``, ``dma_wready`` and ``dma_arready`` stay low and no credit is granted. Registered data, accepted requests and requests in flight are lost. The far ends of the core, L2 and DMA ports are reset with ``rst_n``, and the SoC releases this cluster's registrations at the L2 directory.

After a pulse of one or two cycles a core or the router is out of reset on one or both of those edges, and can see a response, a message or a credit return from before the reset there. A core request taken on the second of them, which only a pulse of one cycle allows, is kept and answered after the sweep. Every credit that the router grants from the first cycle after ``rst_n`` rises is counted.

``ctrl_rst_n`` resets the control registers alone; staged words and the interrupt clear, and the core domain goes on. While it is low the control port accepts nothing, and once it rises no B or R is given for an access from before it. STATUS.REFUSED, REFUSE_INFO and the dirty counts keep the values that the core domain holds.

Scan
----

``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it; chains 0 to 15 run through the banks (four each, bank b holding chains 4b to 4b + 3), 16 and 17 through the map unit, 18 to 20 through the top's ``clk`` registers and 21 through its ``ctrl_clk`` registers. With ``scan_en`` and ``test_mode`` high, every chain shifts on the rising edge of its clock at 10 ns. In functional mode both are low.
