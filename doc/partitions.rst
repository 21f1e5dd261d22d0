Partition interfaces
====================

The block is built as three levels. ``spm_bank`` is hardened once and placed four times (``u_bank0`` to ``u_bank3``), ``spm_map`` once (``u_map``), and ``spm_top`` holds the crossbar, the L2 and DMA ports, the control registers and the reset registers. The partitions run on ``clk`` alone. This document gives the signals between the levels, their flow control and their timing, so that each level can be built and tested against it.

Every partition output is driven by a register or by a multiplexer directly after registers, and every partition input goes to a register or to a short decode before one. No path crosses a partition boundary twice in one cycle. Flow control between levels uses credits, so no ready signal crosses a boundary. A receiver grants its credits after its own reset and clearing sweep by pulsing ``credit`` once per credit, and a sender starts with none.

Bank from the crossbar (``xb_``, south edge)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir at bank
     - Width
     - Meaning
   * - ``xb_req_valid``
     - in
     - 1
     - a request
   * - ``xb_req_write``
     - in
     - 1
     - store
   * - ``xb_req_line``
     - in
     - 9
     - bank line {offset[16:10], offset[7:6]}
   * - ``xb_req_map``
     - in
     - 6
     - map index
   * - ``xb_req_core``
     - in
     - 2
     - requesting core
   * - ``xb_req_id``
     - in
     - 4
     - core's request id
   * - ``xb_req_wdata``, ``xb_req_be``
     - in
     - 512, 64
     - store data and byte enables (load: byte enables select the words)
   * - ``xb_req_credit``
     - out
     - 1
     - one pulse for each input slot that frees; the bank grants 4 after its sweep
   * - ``xb_rsp_valid``
     - out
     - 1
     - a response
   * - ``xb_rsp_core``, ``xb_rsp_id``, ``xb_rsp_err``, ``xb_rsp_rdata``
     - out
     - 2, 4, 1, 512
     - the response's core, id, error and data
   * - ``xb_rsp_credit``
     - in
     - 1
     - the crossbar returns one for each response slot it drains; it grants its depth after reset

The bank holds 4 input slots. The crossbar sends a request only with a credit, and the bank returns the credit when the request leaves its input queue. The bank sends a response only with a credit, and holds responses in its response buffer until it has one.

Bank and map unit (``mu_``, north edge)
---------------------------------------

Requests towards the L2, one 256-bit beat a cycle, one credit a beat, granted by the map unit:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir at bank
     - Width
     - Meaning
   * - ``mu_req_valid``
     - out
     - 1
     - a beat
   * - ``mu_req_kind``
     - out
     - 2
     - 1 READ, 2 REGISTER, 3 WRITEBACK
   * - ``mu_req_tag``
     - out
     - 5
     - line buffer index (READ, WRITEBACK)
   * - ``mu_req_addr``, ``mu_req_mask``, ``mu_req_map``
     - out
     - 34, 16, 6
     - PA[39:6] of the line, word mask, map index
   * - ``mu_req_beat``, ``mu_req_data``
     - out
     - 1, 256
     - WRITEBACK beat number and data; READ and REGISTER are one beat 0
   * - ``mu_req_credit``
     - in
     - 1
     - a credit

The two beats of a WRITEBACK are sent in consecutive cycles. Messages of one line leave in the order the bank generated them, and the map unit keeps that order. The map unit forms the L2 ``tid`` from the bank number and ``mu_req_tag``: ``tid`` = {0, bank[1:0], tag[4:0]} for READ and WRITEBACK, so that DATA and WB_ACK find their line buffer. REGISTER carries ``tid`` = {1, sequence[6:0]} chosen by the map unit.

Commands from the map unit, one at a time for each bank:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir at bank
     - Width
     - Meaning
   * - ``mu_cmd_valid``
     - in
     - 1
     - a command, one cycle; the next waits for ``mu_cmd_done``
   * - ``mu_cmd_op``
     - in
     - 3
     - 1 PROBE, 2 INSTALL, 3 RETIRE, 4 PHASE
   * - ``mu_cmd_page``, ``mu_cmd_map``, ``mu_cmd_pa_page``
     - in
     - 7, 6, 32
     - bank page, map index, PA[39:8]
   * - ``mu_cmd_done``, ``mu_cmd_status``
     - out
     - 1, 2
     - one cycle at the end; status 0 OK, 1 PRESENT, 2 SET_FULL
   * - ``mu_coherent``
     - in
     - 64
     - the coherent flag of each map index, static between commands
   * - ``mu_map_busy``
     - in
     - 64
     - map indices being installed or retired; core requests with them wait
   * - ``mu_ready``
     - out
     - 1
     - the bank's clearing sweep after reset is over

* PROBE(pa_page): status PRESENT if the physical page is in the bank's reverse tag, SET_FULL if its set holds four valid ways, else OK. Nothing changes. The map unit probes all four banks and installs only when none reports PRESENT and the target bank does not report SET_FULL; it does one probe and install at a time over all banks, so two installs of one physical page cannot both pass.
* INSTALL(page, map, pa_page): writes the forward tag (valid, map, pa_page), a free way of the reverse-tag set, all words of the page's four lines Invalid, and the page's valid and map flops. Status OK.
* RETIRE(page): marks the page retiring (core and DMA requests to it wait), waits for the page's fills in flight, writes back the Registered words of each line through a line buffer (WRITEBACK), then clears the four state rows, the forward tag, the reverse-tag way and the flops. ``mu_cmd_done`` follows once every WRITEBACK beat has been handed to the map unit.
* PHASE: sets the phase bit of every busy line buffer, serves every request in its input queue and line buffers, waits until its REGISTERs have all been handed to the map unit, then sweeps both word-state macros together (Valid words of maps with ``mu_coherent`` set become Invalid), giving at least one cycle in four to snoops and DMA. ``mu_cmd_done`` follows. From PHASE until a core request reaches the bank after the sweep, a DMA read that misses leaves the words it fetches Invalid, and no DMA miss taken in that time is waited for.

Fills and lookups from the top (``fb_``, north edge)
----------------------------------------------------

Fill beats are broadcast on one data bus with a valid for each bank. The bank takes every beat it is given, into the line buffer that ``fb_fill_tag`` names; it has no flow control.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir at bank
     - Width
     - Meaning
   * - ``fb_fill_valid``
     - in
     - 1
     - a DATA beat for this bank
   * - ``fb_fill_tag``, ``fb_fill_beat``, ``fb_fill_data``
     - in
     - 5, 1, 256
     - line buffer, beat number, data
   * - ``fb_lk_valid``
     - in
     - 1
     - a lookup, broadcast to every bank
   * - ``fb_lk_op``
     - in
     - 2
     - 0 FWD_READ, 1 REVOKE, 2 DMA_READ, 3 DMA_WRITE
   * - ``fb_lk_addr``, ``fb_lk_mask``, ``fb_lk_tag``
     - in
     - 34, 16, 3
     - PA[39:6], word mask (snoops, DMA read), the top's slot for the answer
   * - ``fb_lk_wdata``, ``fb_lk_be``
     - in
     - 512, 64
     - DMA write data and byte enables of the line
   * - ``fb_lk_hit``
     - out
     - 1
     - high exactly 3 cycles after ``fb_lk_valid`` if this bank's reverse tag holds the page
   * - ``fb_lk_credit``
     - out
     - 1
     - a lookup slot frees; 4 slots, granted after the sweep
   * - ``fb_rsp_valid``, ``fb_rsp_beat``
     - out
     - 1, 1
     - an answer beat
   * - ``fb_rsp_tag``, ``fb_rsp_status``, ``fb_rsp_mask``, ``fb_rsp_data``
     - out
     - 3, 2, 16, 256
     - slot, 0 DATA, 1 ACK, 2 NACK, word mask, data

* The top sends a lookup only when it holds a credit from every bank, and takes one from each. A bank that misses returns its credit with the hit result. The bank that hits returns it when the lookup leaves its queue. Reverse-tag reads for lookups are never delayed, so ``fb_lk_hit`` has a fixed latency and the top knows three cycles after a lookup whether any bank holds the page.
* The hitting bank answers on ``fb_rsp``: FWD_READ with DATA (two beats, mask of the Registered words asked for) or NACK (one beat); REVOKE with ACK or NACK (one beat), an ACK followed by a WRITEBACK of the revoked words on ``mu_req``; DMA_READ with DATA (two beats) after any fetch of Invalid words, or with NACK in two beats and no data when its page was retired while it waited; DMA_WRITE with ACK (one beat) once the line is written. A snoop's NACK carries a zero mask, and ``fb_rsp_mask`` is not defined with a DMA access's NACK. The top reserves room for every answer before it sends the lookup, so ``fb_rsp`` has no flow control. Snoops are never held behind a DMA access that waits for a line buffer.

Map unit and top
----------------

``cfg_`` carries the control registers' commands into the map unit, already moved to ``clk`` by the top: each ``cfg_*_valid`` and ``cfg_phase_end`` is high for exactly one ``clk`` cycle per command, and data beside it is stable. ``cfg_busy`` is high while a commit or phase end is in progress; the top answers a command with SLVERR when it is high. The status outputs are levels. ``cfg_tlb_data`` is the TLB entry as the macro holds it: bit 63 valid, bits [57:28] VA[47:18] and bits [27:0] PA[39:12].

``fab_`` is the L2 request channel ahead of the top's output register: ``fab_req_valid``, ``fab_req_hdr`` and ``fab_req_data`` go to ``l2_req`` one cycle later, and ``l2_req_credit`` reaches ``fab_req_credit`` two cycles late. REG_ACK and WB_ACK from ``l2_rsp`` are passed on ``fab_ack_valid``, ``fab_ack_kind`` and ``fab_ack_tid``.

``xb_hold`` from the map unit stops the crossbar from accepting core requests, and ``xb_drained`` tells the map unit that the crossbar holds no request and none is on its way to a bank. The map unit starts PHASE in the banks once both are high.

The bank, the map unit and the top use ``rst_n`` from the top's reset register. ``scan_en`` and ``test_mode`` come straight from the top's ports.
