Bank micro-architecture
=======================

A bank holds 512 lines of 64 bytes. One access a cycle goes through a short pipeline that owns all of the bank's macros for that cycle: an issue stage picks the access and drives the macro inputs, the access stage reads the macros and decides the outcome, and its results are registered for the next cycle. Every other unit around the pipeline (input slots, lookups, line buffers, the response buffer and the requests towards the map unit) feeds it or drains it. The ports and their protocols are those of the Partition interfaces document. This note gives what the bank does inside them and what we decided where that document leaves a choice.

Storage
-------

.. list-table::
   :header-rows: 1

   * - Store
     - Size
     - Contents
   * - data macros
     - 8 x 256 x 128
     - two groups of four macros side by side; line index bit 0 selects the group, bits 8 to 1 the row
   * - word-state macros
     - 2 x 256 x 32
     - one per group, one row a line, 2 bits a word (0 Invalid, 1 Valid, 2 Registered)
   * - forward tag
     - 128 x 64
     - one row a bank page: bit 38 valid, bits 37 to 32 map index, bits 31 to 0 PA[39:8]
   * - reverse tag
     - 64 x 256
     - 4 ways of 64 bits: bit 63 valid, bits 38 to 7 PA[39:8], bits 6 to 0 bank page; set = PA[15:10] xor PA[21:16]
   * - page flags
     - flops
     - valid, map index and retiring bit of the 128 pages
   * - fully Registered lines
     - 512 flops
     - set when every word of the line is Registered
   * - line buffers
     - LB_ENTRIES - 1 entries
     - line, PA, READ mask, owner request, byte enables, phase bits, REGISTERs ahead and a 512-bit line each
   * - writeback buffer
     - 1 entry
     - the entry reserved for WRITEBACK (tag LB_ENTRIES - 1)

The page flags let the issue stage check a request against its page in the cycle it issues. The forward tag macro is read with every core and DMA access for the PA that a READ, REGISTER or WRITEBACK names. An assertion checks that its valid bit and map index agree with the flags.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``spm_bank_input_queue``
     - four crossbar slots, written straight from the ports, served in order; ``xb_req_credit``
   * - ``spm_bank_lookup``
     - four lookup entries, reverse-tag search, ``fb_lk_hit``, the snoop queue and the DMA queue; ``fb_lk_credit``
   * - ``spm_bank_issue``
     - arbitration, hazard checks and the macro inputs (cycle 3)
   * - ``spm_bank_storage``
     - data, word-state and forward-tag macros
   * - ``spm_bank_access``
     - hit check, merge and every result of an access (cycle 4); write half register and the ``fb_rsp`` register
   * - ``spm_bank_line_buffers``
     - miss entries, fill beats, READ requests and the line match
   * - ``spm_bank_pages``
     - page flags and the fully Registered vector
   * - ``spm_bank_response``
     - four-entry core response buffer (an output register and three slots behind it) and the ``xb_rsp`` credits
   * - ``spm_bank_requests``
     - REGISTER queue (four entries), writeback buffer and the ``mu_req`` output register
   * - ``spm_bank_command``
     - PROBE, INSTALL, RETIRE and PHASE, the clearing sweep and the phase-end sweep

The wide registers (input slots, lookup entries, line buffers, response slots and the response output register) load on an enable, and synthesis turns each enable into clock gates of at most 32 registers. No such enable comes from a port's valid. The input slot under the write pointer loads the ``xb_req`` ports in every cycle while it is free, and the free lookup entry that the next lookup takes loads the ``fb_lk`` ports in the same way, so ``xb_req_valid`` only moves the write pointer and ``fb_lk_valid`` only marks the entry used. The command fields load the ``mu_cmd`` ports in every idle cycle. A slot or entry that a pop has just freed is read by the access stage in the next cycle, and is written over at the end of that cycle at the soonest. The fill beat register loads in every cycle. The first layout had one clock gate for each entry in the RTL: its tree stood up to 190 ps ahead of the registers, which took that time from enables that come from a port, and the gates that synthesis added behind it left the line buffers 130 ps later than the other registers (runs/10).

Pipeline
--------

Cycle numbers follow the load hit of the architecture, counted from the core port.

.. list-table:: Load hit
   :header-rows: 1

   * - Cycle
     - Bank work
     - Registered in
   * - 2
     - request arrives on ``xb_req``
     - its input slot (the slots are the input register)
   * - 3
     - arbitration, hazard checks, page flags, line match; macro inputs driven
     - data, state and forward-tag macros
   * - 4
     - macro read, group select, hit check, word masking
     - the response output register
   * - 5
     - ``xb_rsp`` driven from the output register when a credit is held
     - crossbar response register

The response buffer's output register plays the part of the bank read register. A response that finds it free (the buffer empty, or its last response leaving) goes straight into it, so an empty buffer adds no cycle, and the others wait in the three slots behind it. A load that arrives on ``xb_req`` in cycle 2 therefore answers in cycle 5, with every ``xb_rsp`` signal driven by a register.

.. list-table:: Snoop or DMA read hit
   :header-rows: 1

   * - Cycle from ``fb_lk_valid``
     - Bank work
   * - t
     - lookup written into a free entry, set index registered
   * - t + 1
     - reverse-tag read (a lookup always wins this macro)
   * - t + 2
     - compare of the four ways; on a hit the entry joins the snoop or the DMA queue, else its credit returns
   * - t + 3
     - ``fb_lk_hit``; the queue head issues (cycle 3 of the pipeline)
   * - t + 4
     - access stage, answer registered
   * - t + 5, t + 6
     - ``fb_rsp`` beats 0 and 1

Arbitration
-----------

Each cycle the issue stage grants one of the following, in this order:

1. the write half of a read-modify-write issued two cycles before (forced);
2. the phase-end sweep, in one cycle of four;
3. the snoop queue head;
4. the DMA queue head;
5. a command step (install rows, retire line, forward-tag clear, clearing sweep);
6. a filled line buffer and the core queue head, taking turns when both are ready;
7. the phase-end sweep.

Snoops and DMA rank above core requests, as the latency figures of the architecture need. Fills and core requests take turns because a fill costs two slots: ranked first, a burst of fills held back the misses that would reuse the freed line buffers, and the miss stream then ran in bursts. The sweep turn guarantees that the phase-end sweep progresses under any snoop and DMA load, while snoops and DMA still get at least two cycles in four.

A core request issues only when all of these hold: its map index is not in ``mu_map_busy`` (registered), its page is not retiring, no busy line buffer holds its line, the hazard check passes, the response buffer has room for it, a miss entry is free when it may miss (loads and partial stores), the REGISTER queue has room when it is a store, and no phase-end sweep runs. A core request that waits blocks the queue head. A DMA access has the same conditions without the map index and the response buffer. A FWD_READ waits only for the hazard check. A REVOKE and a retire step also wait while the writeback buffer is busy or the access stage holds a REVOKE or retire step, which loads it at the end of that cycle. While the snoop head or the DMA head waits only for its line in the access stage, nothing ranked below it issues in that cycle: a read-modify-write issued there would put its write half right behind that of the held line, and the head would wait a third cycle.

A lookup answer takes the ``fb_rsp`` register for two cycles, so the issue stage leaves one cycle between two accesses that answer on ``fb_rsp``.

Hazards
-------

Every access that reads a line's state and acts on it later is protected by one rule, checked at issue: an access may not issue to a line while the access stage holds a load, a partial store, a REVOKE, a DMA read or write, a fill or a retire line to the same line (or a phase-end sweep row to the same row). The cycle after that is owned by the access's write half, so a following access to the line reads the written row.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two requests of one core to one line
     - served in queue order; the second waits one cycle behind a read-modify-write or a possible miss
   * - request to a line with a busy line buffer
     - waits at the head of its queue until the fill is written
   * - snoop to a line with a busy line buffer
     - served at once from the word state; the fill then keeps the words that are not in its READ. A write that waits for the fill counts as served before the snoop for the words that were Registered at its miss, which hold its bytes since then, and after it for its other words, which it registers at the fill
   * - full-line store behind a full-line store to the same line
     - issues in the next cycle and reads the first one's pending update of the fully Registered bit, so only the first sends REGISTER
   * - fill against a REVOKE of the same line
     - the later one waits one cycle and reads the state that the earlier one wrote
   * - phase-end sweep against any access to a line of its row
     - same rule, by row

Two assertions guard the rule: a blind write never issues against a blocking access in the access stage, and a fill always finds the words of its READ still Invalid.

Line buffers and fills
----------------------

A load, a partial store, a DMA read or a partial DMA write whose needed words are Invalid allocates a miss entry in the access stage. The issue stage has already made sure that one is free, so an access that has issued never has to be replayed. The needed words are the words with a byte enable (load), the words in the mask (DMA read), or the words that are written in part (store, DMA write). The entry takes the line, its PA from the forward tag, the READ mask, the owner (core and id, or lookup slot), the map index, the number of REGISTERs in the queue and, for a write, its byte enables, its data and the words it writes that are not Registered.

The entry sends READ(PA, mask) with ``mu_req_tag`` = its index. Fill beats are registered on entry and written in the next cycle into the bytes that the owner does not write, so the entry ends up holding the merged words. When both beats are in, the entry asks for a slot and runs a read-modify-write of the line: the words of the READ take the fill data and become Valid (Invalid when one of the entry's phase bits is set), the owner's written words that were not Registered at the miss become Registered, and the other words keep what the read returned. In the same access the owner is answered (load data, store response, DMA data or DMA ACK), REGISTER is queued for the newly Registered words, and the entry is freed.

A store or DMA write that misses and writes a Registered word also writes its bytes into the data row in its write half, as a hit would, and leaves the state row as read. Its Registered words then hold the write for any snoop while the fill is pending: a FWD_READ gets its bytes, and so does the WRITEBACK of a REVOKE. Its other words keep their state, and no access but a snoop, which answers only Registered words, reaches the line before the fill writes the bytes again.

A REVOKE is served while the fill is pending and can make a word Invalid that the owner writes and that was Registered at the miss. The write counts as served before the REVOKE, so the word stays Invalid and the REGISTER does not name it, although the fill writes the owner's bytes into it again. The other ways a word loses its state do not reach a pending fill. A retire step waits for the line buffers of its line, every core and DMA access to the line waits, FWD_READ changes no state, and the phase-end sweep only turns Valid words Invalid. A Valid word that the owner writes stays in the written words, so the fill makes it Registered and the write counts as served before the sweep, as for a write that hits.

Misses hold at most LB_ENTRIES - 1 entries. The last entry is the writeback buffer, shared by the retire steps of RETIRE and by REVOKE, so neither waits for a miss. It holds one WRITEBACK of two beats, with the line's PA, the mask and the data read in the access stage.

Writes and REGISTER
-------------------

* A store with all 64 byte enables writes the data row and an all-Registered state row in its one slot. A DMA write with all of them writes the all-Registered state row in its issue slot and its data in the write half, two cycles later, and blocks its line in the cycle between. Both send REGISTER with the full mask when the line's fully Registered bit was clear, and set that bit from the issue cycle.
* Any other store or DMA write is a read-modify-write. Its REGISTER names the touched words that were not Registered.
* The REGISTER queue holds four messages. An access that may add one issues only with room for it, so stores stall while the queue is full.
* A WRITEBACK leaves only after the REGISTERs that were queued before it, so the L2 never sees words given back before it has seen them registered. REGISTERs queued after it wait until it has left, and no READ leaves while the buffer is busy, because a REVOKE's WRITEBACK gives up words that a later REGISTER or READ of the line names again.

Towards the map unit the bank sends one beat a cycle from a register. The second WRITEBACK beat always follows the first, and the first waits for two credits. A READ leaves only after the REGISTERs that were queued when its miss was taken. Each line buffer counts them down as they leave, so a READ never overtakes an earlier REGISTER of its line, and a line compare is not needed. READ and REGISTER take turns when both may go.

Snoops and DMA
--------------

* FWD_READ answers DATA with the mask of the asked words that are Registered and their data (other words zero), or NACK when there is none.
* REVOKE makes the asked Registered words Invalid in a read-modify-write of the state row, clears the line's fully Registered bit and answers ACK with their mask, or NACK when there is none. It reads the data row and the forward tag as well, and after an ACK loads the writeback buffer with the revoked words, so a WRITEBACK of them follows on ``mu_req``. The L2 takes it only when a REGISTER of this cluster crossed the REVOKE (Interface specification, section L2 router channels). A REVOKE waits at the head of the snoop queue while the writeback buffer is taken, and the snoops behind it wait too.
* DMA read answers DATA with the asked mask (unasked words zero) after fetching Invalid words.
* DMA write answers ACK with the mask of the touched words once the line is written.
* Snoop and DMA queues are separate FIFOs of lookup entries, so a DMA access that waits for a line buffer never holds a snoop back. Snoops to one line are answered in arrival order.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Sequence in the bank
   * - PROBE
     - read the reverse-tag set; PRESENT if a valid way holds the PA, else SET_FULL if all four ways are valid, else OK
   * - INSTALL
     - read the set; SET_FULL and no change if it is full (a PROBE normally prevents this); else write the forward tag and both state rows of the page's first two lines, set the page flags and clear the fully Registered bits; write the state rows of the other two lines; then read the set again and write the first free way in the next cycle; OK
   * - RETIRE
     - mark the page retiring; for each of its four lines, once no line buffer holds it and the writeback buffer is free, read the line, load the writeback buffer with its Registered words and clear its state row; when the last WRITEBACK beat has been handed over, clear the reverse-tag way, then the forward tag and the page flags; wait until no lookup entry refers to the page; OK
   * - PHASE
     - set the phase bit of every busy line buffer; wait until the input queue is empty, no core access is in the pipeline and no line buffer with a core owner or a phase bit is busy; wait until the REGISTERs queued at that moment have been handed over; sweep the 256 rows of both state macros, a read-modify-write for each row (Valid words become Invalid where the page is valid and its map has ``mu_coherent`` set); OK. From the command until a core request reaches the input queue after the sweep, a DMA miss gets a second phase bit, which the drain does not wait for

A command is registered on entry, so each one starts in the cycle after ``mu_cmd_valid``. A reverse-tag read and write of a command are done in consecutive cycles with no lookup between them. When a lookup takes the macro in the write cycle the command reads the set again. While a command waits for the reverse tag the bank holds back its ``fb_lk_credit`` returns, so the lookups in flight run out and the macro becomes free within a few cycles. No lookup is delayed by this, and the credits follow as soon as the command has the macro. The phase-end sweep takes about 512 cycles without other traffic.

Timing
------

The bank is built for the 814 ps clock with port budgets that leave it little of the cycle at its pins, so every output comes from a register and no input reaches more than a short decode before one. Inside, the issue stage decides in one cycle among six sources and drives twelve macros, which sets most of the structure below.

* ``xb_rsp`` comes from the response output register and ``mu_req`` from its output register. ``fb_rsp_data`` comes from a register that holds the beat being sent (the second beat waits in a register of its own), and a register of the beat's words, one bit a byte, clears the unanswered words after it. A snoop's words follow from the word-state read late in the access stage, so they reach one register instead of 256 data bits by the north edge. Each valid that the bank also reads inside has a copy of its own, so the port register drives its pin alone. The placement holds every output register in a strip under its pins (see Placement results).
* ``mu_cmd`` and the fill beats are registered on entry. A command therefore starts one cycle after ``mu_cmd_valid``, and a fill beat reaches its line buffer one cycle after it arrives, which adds one cycle to every miss.
* The fully Registered vector takes its updates (install, blind write, rewrite of a state row) one cycle late from registers, applied in that order. A read of a line with an update pending takes the pending value, so the vector reads as if it were written at once.
* The core queue keeps copies of its head's narrow fields in registers, loaded every cycle from the slot that will be the head, or from the ports when a request becomes the head at once. The page flags are looked up from a copy of the head's page. The head's map index also has a one-hot copy, so the busy flag of its map is an AND-OR of registers and not a 64-way multiplexer ahead of the grant. The snoop and DMA queues keep their head entry in registers, also one-hot. The retiring flag of every lookup entry's page is looked up in parallel.
* Every lookup entry carries whether it is a REVOKE or a DMA write, whether its byte enables are all set or write a word in part, and the words that they touch or write in part. These flags are formed from the entry in the cycle after it is written, so the port's lookup goes straight into registers. An entry heads a queue three cycles after it is written at the soonest.
* Filled line buffers are picked as a one-hot word, and each entry's line is checked against the access stage's blocked line in parallel with the pick. A retire step matches the line buffers with a line taken straight from registers.
* The access stage gets its source as flags, copies of its line for the hazard check and of its group for the word-state select, and the words that its byte enables touch or write in part, copied at issue from the core head or the DMA head. The byte enable multiplexers so stay out of the hit check and the response masks.
* A fill's line buffer fields (data, byte enables, masks, owner, written words and the DMA miss's phase bit) are loaded into registers in the issue cycle, since the pick comes from registers alone and a filled entry takes no beat or allocation. Only the phase bit that a PHASE command can still set, and the release, go through a registered copy of the pick. Each entry keeps the words that its owner writes and that were not Registered at the miss, which the access stage has already formed as the REGISTER mask of a hit.
* Each line buffer keeps a registered flag that REGISTERs queued before its miss are still waiting, so the READ choice reads one bit of it and not the count.
* The REGISTER queue and the writeback buffer are written as soon as an access that may use them is in the access stage, as the response slots are, because the issue stage has already made sure of their room. Counters add their early terms first, so a late term from the access stage, the reverse-tag compare or a credit port only chooses among the sums.
* The phase-end sweep looks up its page's flags in the issue cycle and the coherent flag of the page's map in the access stage, from a copy of the coherent flags one cycle older, so the access stage sees the value of the issue cycle. The write half clears the Valid words of the rows it holds, so the coherent flag only has to reach one register.
* Commands run one at a time, so at most one page is retiring, the page of the running RETIRE. A retiring flag and a compare with the command's page replace a flag for each page, and the core head and every lookup entry check their page with a 7-bit compare instead of a 128-way lookup. The line of a retire step has its own copy of the page.
* A full-line DMA write writes its state row blind in its issue slot and its data in the write half, so the data macros' write data is chosen by the write half's valid alone, between the write half and the core head. A DMA access already leaves the next slot free for its answer on ``fb_rsp``, so the second slot costs DMA traffic nothing, and an access or fill behind it waits one cycle more. Its line is blocked in the cycle between, as for a partial DMA write.
* The DMA head's readiness is the latest condition of the issue stage. The operation and line are picked among the sources that rank above the DMA head and among those below it, and the readiness picks last. Every lookup entry is checked in parallel for a retiring page, a busy line buffer (each line buffer compares its line with all four entries) and the access stage's hazard, and the DMA head only selects the result.
* Core responses and lookup answers take the line read, or for a fill the fill data merged over it, and never the written data of the input slots or lookup entries. Only fills write among the accesses that answer with data, so the slot multiplexers are out of the response paths.
* The full flag of a core request is kept a word at a time (16 bits) in the slots and the head copy, so the byte enables from the port pass one gate before the register. The head copy builds the next head twice, for the head leaving and for the head staying, and the late pop picks last.
* The byte enables of the access stage's source have their own copy of the slot number, apart from the 512-bit data select, because the word masks that follow them decide REGISTER and the state row.

Placement results
~~~~~~~~~~~~~~~~~

We placed the bank with ``make spm_bank-place`` (placement stage, ideal clocks, wires estimated from placement, slow corner). P0 to P2 come from the first timing pass, P3 to P9 from the second, whose RTL and placement changes are those described above. P8 is the RTL and the flow as they stand. Failing endpoints are those with negative setup slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells after synthesis
     - Worst slack (ps)
     - Total negative slack (ps)
     - Failing endpoints
   * - P0
     - before the first pass
     - 65,985
     - -186.8
     - -86,765
     - 1,774
   * - P1
     - retiring compare, parallel DMA conditions, answer data, head copy
     - 68,636
     - -169.3
     - -46,067
     - 1,321
   * - P2
     - P1 and the byte enable select, written words of the slots
     - 69,183
     - -152.0
     - -56,083
     - 1,340
   * - P3
     - full-line DMA data in the write half, one-hot head map, state row chosen by the command grant, reverse-tag counters; output registers held by their pins
     - 68,016
     - -246.4
     - -144,010
     - 2,263
   * - P4
     - P3 and the fill data register, load words copied at issue, ``fb_rsp_data`` cleared after its register; head map and busy flags held under the issue stage
     - 67,445
     - -145.3
     - -17,688
     - 544
   * - P5
     - P4 and the issue choice in two halves, all fill fields picked at issue, retire page copy, lookup flags a cycle after the entry, credit ports chosen last; lookup data held by their pins
     - 69,742
     - -171.1
     - -25,328
     - 483
   * - P6
     - P5 and touched and partial words copied at issue, sweep Valid words cleared in the write half; head map and busy flags beside the reverse tag
     - 68,902
     - -220.1
     - -25,034
     - 557
   * - P7
     - P6 and the answer words a byte at a time; ``rst_n`` pin at the middle of the west edge, only the head map held under the issue stage
     - 68,893
     - -151.6
     - -16,754
     - 471
   * - P8
     - P7 and the load response words chosen at issue, sweep map one-hot; narrow north outputs left to the placer
     - 68,544
     - -89.3
     - -6,365
     - 297
   * - P9
     - P8 with the valid, beat, tag and status registers of ``fb_rsp`` left to the placer (not kept)
     - 68,544
     - -214.2
     - -9,517
     - 388

The bank does not yet meet timing after placement. The worst paths of P8 are these.

* ``rst_n`` into ``fb_rsp_valid`` and the lookup entries' used bits by the north edge (-89 ps and -74 ps). ``rst_n`` reaches every control register unregistered with 360 ps after its input budget, and its pin now stands at the middle of the west edge.
* a filled line buffer's line, and the DMA head's page, through the issue choice to the data macros' addresses (-82 ps and -68 ps).
* the line buffers' READ choice into the ``mu_req_addr`` register (-69 ps), and ``mu_req_credit`` into the request credit counter (-67 ps).
* the ``fb_rsp_data`` register and its byte mask to the pins (-51 ps against 289 ps).

The placement holds three groups of registers in regions, made before global placement by a script (``flow/scripts/regions_bank.tcl``) that finds them from the ports.

* The registers that drive the crossbar outputs, ``fb_rsp`` and ``mu_req_data`` stand in strips under their pins. Without them P2 missed the output budgets by up to 144 ps on wire alone.
* The lookup entries' write data, byte enables and operation stand in a strip under the north output strip, since they are registered straight from their pins.
* The one-hot copy of the core head's map index stands under the issue stage. Left free, it followed the busy flags' registers to the north edge (P3), away from the crossbar ports that load it.

The registers in the strips draw the logic that only serves them, so a run moves other paths as well. Between runs whose RTL and settings differ little the worst slack moved by up to 125 ps (P8 and P9), mostly on paths from ``rst_n``, whose tree the placement stage buffers for slew and not for timing. A single run therefore judges a change only roughly.

Reset
-----

``rst_n`` resets the control state: queue pointers and counts, valid and busy bits, the page flags, the fully Registered vector, credit counters and the command state. After it the clearing sweep writes Invalid into all 256 rows of both state macros, and zero into every forward-tag and reverse-tag row, in 256 cycles. The bank then raises ``mu_ready`` and grants 4 credits on ``xb_req_credit`` and 4 on ``fb_lk_credit``, one a cycle. No credit is granted and no request is accepted before that.

Decisions
---------

These points are not fixed by the Partition interfaces document. We decided them as follows; the map unit and the top must follow the ones marked as shared.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - line buffer tags
     - READ uses tags 0 to LB_ENTRIES - 2; WRITEBACK always uses tag LB_ENTRIES - 1 (shared)
   * - credit counters
     - ``xb_rsp`` and ``mu_req`` credit counters are 5 bits: at most 31 credits may be granted (shared)
   * - DMA access to a page retired while it waited
     - answered NACK; the top is expected to return DECERR for it (shared)
   * - DMA write answer mask
     - the words with at least one byte enable
   * - retire against queued lookups
     - DMA accesses to a retiring page wait; RETIRE ends only when no lookup entry refers to the page, so no snoop or DMA access acts on a later install of that bank page
   * - phase end against DMA
     - DMA misses allocated after the PHASE command are not waited for. Until a core request reaches the bank after the sweep, their fills leave the fetched words Invalid, since their READs can reach the L2 before a write of the ending phase, and the bank cannot see when the map unit ends the phase end
   * - write against a REVOKE under its fill
     - the write counts as served first; a word that it writes and that the REVOKE takes stays Invalid and out of its REGISTER
   * - READ against queued REGISTERs
     - a READ waits for the REGISTERs queued before its miss, whatever their lines
   * - phase-end sweep share
     - one cycle in four for the sweep when it is ready, snoop and DMA first otherwise
   * - fill against core priority
     - fills and core requests take turns
   * - response buffer depth
     - four entries; a core access issues only when the buffer can take its response
   * - group of a line
     - line index bit 0, so the two lines of a state row pair belong to one page
