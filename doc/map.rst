Map unit micro-architecture
===========================

The map unit (``spm_map``) holds the 64 descriptors and the TLB, installs and retires the pages of a descriptor in the four banks, merges the banks' READ, REGISTER and WRITEBACK messages onto the L2 request channel and runs the phase end. Its ports are those of the partition interfaces document (sections "Bank and map unit" and "Map unit and top"). This note gives how the unit is built and what we decided where the specifications leave a choice.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``spm_map``
     - 1
     - port arrays, instances, ready and busy outputs
   * - ``spm_map_sweep``
     - 1
     - clearing sweep after reset, one TLB row a cycle
   * - ``spm_map_desc``
     - 1
     - descriptor macro, stash ranges, valid and coherent flags, overlap check
   * - ``spm_map_commit``
     - 1
     - commit sequence, range check, retire choice, refusal, status
   * - ``spm_map_span``
     - 4
     - first bank page and page count of a stash range in one bank
   * - ``spm_map_generator``
     - 4
     - miss address generator of one bank
   * - ``spm_map_product``
     - 8
     - two-stage multiplier (row and column product of each generator)
   * - ``spm_map_tlb``
     - 1
     - TLB macro, lookup arbitration, entry writes, miss status
   * - ``spm_map_install``
     - 1
     - probe-and-install sequencer over all banks
   * - ``spm_map_retire``
     - 4
     - retire walker of one bank
   * - ``spm_map_command``
     - 4
     - command register towards one bank and its registered answer
   * - ``spm_map_phase``
     - 1
     - phase end sequence and crossbar hold
   * - ``spm_map_queue``
     - 4
     - request queue of one bank (arrival register and 6 beats) and its credits
   * - ``spm_map_arbiter``
     - 1
     - L2 request arbiter, transaction ids, outstanding counts
   * - ``spm_map_dirty``
     - 1
     - per-map dirty counts

Reset and clearing sweep
------------------------

After ``rst_n`` the sweep writes zeros into the 64 TLB rows, one a cycle. Descriptor valid flags, coherent flags and dirty counts are reset flops, so the descriptor macro is never cleared; a row is read only during the install of a commit that has just written it. ``cfg_ready`` rises when the sweep is over and all four ``bN_ready`` inputs have been seen high. Each bank's request credits are granted once the sweep is over and that bank is ready.

Descriptor store
----------------

A commit with ENABLE copies the staged 256-bit row into a register in the cycle the command arrives, because the staging registers may change after the command is answered, and writes it into the descriptor macro in the next cycle. The control ports stand far from the macro, so the row and index are never taken straight from them. The stash range of each descriptor (first and last stash page, 9 bits each) and its valid and coherent flags are kept in flops. The overlap check compares the new range with all 64 ranges in one cycle, which gives the mask of valid descriptors that the commit must retire.

Commit
------

A commit is taken when ``cfg_desc_valid`` is high, the unit is ready and neither a commit nor a phase end runs; otherwise it is ignored, and the top has already answered it with SLVERR from ``cfg_busy``. ``cfg_busy`` and ``cfg_install_busy`` rise in the next cycle and stay high until the commit ends. The steps are:

#. Range check (one cycle): page count not zero, last stash page at most 511, row of the last page below the row count.
#. Retire mask (one cycle): the map index if it is valid, and, for an install that passes the range check, every valid descriptor whose stash range overlaps the new one. ``bank_map_busy`` then holds these indices and the committed index until the commit ends.
#. Retire, one descriptor at a time in index order. Its stash range is read from a registered 64-way selection one cycle after its index is chosen. Its valid flag is cleared, its range is split into the four banks' spans, and the four retire walkers send RETIRE for every page of their bank in parallel, one command at a time for each bank.
#. Drain: we wait until every WRITEBACK that the banks handed over has been acknowledged (WB_ACK). The dirty count of the index is cleared here.
#. Install: the row is read back from the macro, the new range and coherent flag are written into the flops, and the four generators start. The descriptor becomes valid when every generator has had all its pages installed.
#. On refusal the generators stop, STATUS.REFUSED and REFUSE_INFO are set, the walkers retire the pages installed so far (per bank, the pages from the bank's first page up to the count that its generator installed), and the drain step is repeated. The index stays invalid.

An unmap (ENABLE low) runs steps 2 to 4 for the index alone. A commit that fails the range check is refused with cause 3 after steps 2 to 4 for the index alone: the index is unmapped, descriptors that overlap it are left as they are and nothing is installed. So after every refused commit the index is invalid, whatever the cause.

Generator pipeline
------------------

Generator b walks the pages k of the descriptor whose stash page base + k lies in bank b, that is k = k0, k0 + 4, ... with k0 = (b - base) mod 4. The bank page is (base + k) / 4. The pipeline advances as a whole while its output register is empty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - issue
     - next k and bank page, each kept in a counter
   * - 1
     - f = k mod 2^F, o = k / 2^F, c = o mod 2^R, r = o / 2^R (shifts and masks)
   * - 2
     - partial products r[4:0] x stride, r[8:5] x stride, c[4:0] x object size, c[8:5] x object size
   * - 3
     - row offset r x stride (33 bits) and column offset c x object size (25 bits)
   * - 4
     - VA base + row offset, and column offset + f
   * - 5
     - virtual page (VA[47:8]), held until it is translated
   * - lookup
     - TLB request with VA[47:12]; a hit moves the page to the install register as PA[39:8] = {PA[39:12], VA[11:8]}

The two products are split at bit 5 of the 9-bit multiplier, so each stage holds one partial product tree or one addition. The final sum is split in two steps because one 40-bit addition of four rows after the products did not fit the clock in trial synthesis.

TLB
---

The TLB macro holds one set in each row, four ways of 64 bits. We take the entry layout in which the top packs ``cfg_tlb_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:58
     - zero
   * - 57:28
     - VA[47:18] (tag)
   * - 27:0
     - PA[39:12]

A lookup is issued from a round robin over the four generators, reads the row of set VA[17:12], compares the four tags in the next cycle and answers the generator one cycle later. A control write reads its row, merges the way and writes the row back in the next cycle, since the macro writes whole rows; lookups wait during those two cycles. One cycle after the write, every generator that waits on a miss retries. A miss that arrives no later than that cycle was read before the write, so no generator is left waiting on a write it has missed. Control writes come at least two cycles apart, so the held entry is never replaced between its read and its write.

A miss stops its generator. ``cfg_tlb_miss`` rises and ``cfg_tlb_miss_vpn`` takes the VPN of the install's first miss since the last write. The flag falls with the retry after the next TLB write and when the install ends or is refused. If a generator misses again after the retry, the flag rises again within a few cycles with the new VPN, and otherwise the VPN register keeps its last value.

Probe and install
-----------------

The sequencer takes translated pages from the generators in round robin and handles one at a time over all banks, so that one physical page can never pass two probes at once:

#. PROBE(pa_page) to all four banks.
#. When all four have answered: PRESENT from any bank refuses with cause 1; SET_FULL from the target bank refuses with cause 2.
#. Otherwise INSTALL(page, map, pa_page) to the target bank; its answer counts the page as installed in its generator.

REFUSE_INFO names the map index, the target bank and the page's reverse-tag set (PA[15:10] xor PA[21:16]) for causes 1 and 2; bank and set are zero for cause 3. With a bank that answers a command two cycles after it arrives, a page takes about 20 cycles, so a 512-page descriptor installs in about 10,000 cycles.

Bank commands
-------------

Each bank has a command register fed by the sequencer (PROBE and INSTALL), its retire walker (RETIRE) and the phase end (PHASE); only one of them is active at a time, which an assertion checks. ``mu_cmd_done`` and ``mu_cmd_status`` are registered before use. RETIRE is sent only to installed pages: the pages of valid descriptors and the installed pages of a refused one.

L2 request arbiter
------------------

Each bank's beats are taken into an arrival register at the bank inputs, and from there into a queue of 6 beats. The arrival register is the tail of the queue: the arbiter reads it as the head while the queue is empty, so a beat can leave in the cycle after it arrives, as it could without the register, and it moves into the queue when it does not leave. The register is there because the bank inputs arrive late in the cycle and the bank ports lie up to the whole width of the unit away from the L2 ports. The map unit grants 6 credits to each bank and returns one for each beat that leaves. Six covers the credit loop of four cycles (queue, arbiter, credit register, the bank's use of the credit) with two cycles for the bank's own registers, so that one bank alone can send one beat a cycle. Six beats can be held while the arrival register is empty, so the queue keeps 6 entries.

* A round robin over the banks picks one beat a cycle into the registered ``fab_req`` outputs, when a router credit is held. The choice reads registers only (queue counts, the head's kind, whether one and two router credits are held, and whether the next REGISTER sequence number is free, which is decided a cycle ahead), and the chosen beat is gathered by a one-hot AND-OR, so that the 256-bit beat has most of the cycle to cross the unit.
* A WRITEBACK starts only with both beats queued and two router credits, and its second beat follows in the next cycle with the bank held.
* Router credits are counted in 8 bits from ``fab_req_credit``, registered on entry.
* ``tid`` is {0, bank, tag} for READ and WRITEBACK and {1, sequence} for REGISTER. The 7-bit sequence advances with every REGISTER, and a REGISTER waits while its sequence number still has no REG_ACK, so outstanding REGISTERs never share a tid.
* The header's map field carries the map index for REGISTER and zero otherwise.
* Dirty counts: each REGISTER sent adds one to its map index's count, saturating at 65,535. The counts stand near the control ports, at the far end of the unit from the arbiter, so a REGISTER is counted at the end of the cycle after the one in which it is on ``fab_req``. A clear of its index in the cycle in which it is on ``fab_req`` still drops it, as it did when the count was taken in that cycle. DIRTY reads the count of ``cfg_dirty_index`` two cycles after the index is set.

Outstanding messages
--------------------

Handovers are counted from the queues' arrival registers, because the bank inputs arrive late in the cycle. A REG_ACK's epoch comes from a 128-way selection, so the REG_ACK is counted one cycle after it reaches the unit.

* REGISTERs count from their handover until their REG_ACK, in two counters by epoch bit. The bit goes with the beat through the queue and is kept for each sequence number when the REGISTER is sent, so the REG_ACK finds it.
* WRITEBACKs count from the handover of their first beat until their WB_ACK.

Phase end
---------

#. ``cfg_phase_end`` is taken when the unit is ready and neither a commit nor a phase end runs. ``xb_hold`` and ``cfg_phase_busy`` rise.
#. We wait until ``xb_drained`` is high. It is read only from the third cycle of the hold on, since the top registers ``xb_hold`` before its crossbar sees it.
#. PHASE goes to all four banks.
#. A REGISTER handed over by a bank before that bank's PHASE answer carries the current epoch, a later one the next. When all four banks have answered, we wait until no REGISTER of the current epoch is outstanding.
#. The epoch bit flips, and ``xb_hold`` and ``cfg_phase_busy`` fall.

REGISTERs from DMA writes that a bank hands over before its PHASE answer are waited for as well. Those handed over later are not, so DMA traffic during the phase end cannot hold it open. DMA reads that miss during the phase end are not waited for either. The banks cannot see the wait for REG_ACKs after their PHASE answers, so a bank leaves the words that a DMA miss fetches Invalid from its PHASE command until a core request reaches it again, which is only after ``xb_hold`` has fallen. The DATA of a DMA miss's READ that we send before the phase end is over therefore leaves no Valid word, whose value another agent may have changed within the ending phase.

Outputs
-------

``bank_coherent`` is the coherent flag of each descriptor, written at the start of its install, so it is static between commands. ``bank_map_busy`` holds the indices of the running commit from the cycle its retire mask is known until it ends. ``cfg_busy`` is the OR of the commit and phase-end busy registers. Every other output comes straight from a register.

Decisions
---------

Where the specifications leave the choice, we decided:

* A commit refused for its range (cause 3) unmaps its index and changes nothing else, so every refused commit leaves the index invalid.
* REFUSE_INFO gives the target bank and the page's set for causes 1 and 2, and zero bank and set for cause 3.
* The commit waits for the WB_ACK of every WRITEBACK of its retire step before it installs, so no READ for a reinstalled physical page can reach the L2 ahead of the WRITEBACK that gave it up.
* The dirty count of an index is cleared when the retire step of its commit ends, so REGISTERs of the old mapping still in the queues are counted before the clear.
* Each bank gets 6 request credits, granted when the map unit's sweep is over and the bank is ready.
* The router may grant up to 255 request credits.
* The TLB entry layout is the one in which the top packs ``cfg_tlb_data``.
* The phase end waits for every REGISTER handed over before each bank's PHASE answer, and reads ``xb_drained`` from the third cycle of the hold.

Status
------

The RTL passes Verilator's lint with all warnings on (apart from unused parameters of the shared package) and is read by Yosys through read_slang. It was first simulated against simple stand-ins of the banks, the L2 and the control port. Those runs covered commit, remap over overlapping and dirty descriptors, unmap, the three refusal causes, TLB misses answered during install, the phase end with held acknowledgements, streams from one and from four banks, REGISTER ids running out, reset during an install, and random sequences of commits against a reference. The project's top-level testbench passes its twelve runs on this RTL, both as Verilator reads it and with the unit as Yosys reads it (the sign-off mutant check with no mutant on).

The TLB's entry merge writes each way through a constant part-select under a compare. Yosys writes a part-select at a variable offset on the left of an assignment back out as a part-select that starts at a negative offset, which Verilator reads wrongly. In that reading every TLB write to ways 1 to 3 was lost and a strided install never ended. The placement figures below come from the RTL before this change, which leaves the merge's function as it was.

The first placement missed the clock by 84 ps after synthesis had estimated 6 ps to spare. The worst paths ran from the REGISTER sequence number through the arbiter's choice into the 256-bit beat, from the bank inputs into queue entries placed far from the bank ports, from the arbiter to the dirty counts, and from the control ports to the descriptor macro. The arrival registers, the registered choice terms, the registered dirty count input, the registered commit command and the registered range selection above come from that run.

.. list-table:: Placement at the slow corner, functional constraints
   :header-rows: 1

   * - RTL
     - Synthesized cells
     - Registers
     - Worst slack after detailed placement
     - Total negative slack
     - Failing endpoints
   * - before the timing changes
     - 34,989
     - 13,413
     - -84 ps
     - -10,311 ps
     - 791
   * - registered choice terms and dirty count input
     - not kept
     - not kept
     - -141 ps
     - -15,277 ps
     - 588
   * - this RTL
     - 39,396
     - 14,991
     - -27 ps
     - -335 ps
     - 56

The second row changed the floorplan as well (bank 0 and bank 3 moved to the west and east edges), so it is not a comparison of RTL alone. The remaining misses are the handover count of outstanding WRITEBACKs (a ripple adder behind a wire from the far arrival registers), bank 0's arrival registers (placed up to 100 um from their ports), the TLB macro address behind the lookup round robin, and the generators' product sums. These figures come from placement without a clock tree or routing. The lint and the stand-in simulations above were run again on this RTL and pass.
