Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported faults that they could show, each with a failing case. A second reading of the plan against the requirements found four more cases. Every fault below holds for the plan as first written, and the specification (Interface specification, Partition interfaces, and the plan) carries each fix. No requirement was eased.

The last column names the bench run (``+test=NAME`` of the top-level testbench) or the layout run that covers the case. The Verification plan describes each run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A descriptor rewritten to another region keeps its old pages: loads through it still hit the old page, later misses fetch from the old physical page, and DMA to the new region gets DECERR. A half-written 256-bit row can also be read between the eight 32-bit writes.
     - serious
     - The commit retires every page of the map index, and of every overlapping descriptor, in all banks before the new pages install; requests with that index wait. Eight staged words and one commit write.
     - ``remap``
   * - DR-02
     - 128 pages hashed into 64 sets of 4 ways overflow some set at full occupancy; the miss waited forever or a way was overwritten, and a FWD_READ then got SNP_NACK for Registered data.
     - serious
     - Set index PA[15:10] xor PA[21:16]; a page that finds its set full refuses the whole descriptor (REFUSED, cause 2), and the pages installed so far are retired.
     - ``refuse``
   * - DR-03
     - DMA into a freshly mapped buffer got DECERR on every beat because reverse tags were written only on a core miss.
     - serious
     - All pages are installed when the descriptor is committed; a core access to a page not installed for its map index gets an error response.
     - ``basic``, ``dma``
   * - DR-04
     - A DMA read of never-filled lines returned the SRAM's old contents with OKAY, and after a phase end a stale copy.
     - serious
     - A DMA read covering Invalid words fetches them first, as a load miss does.
     - ``dma``
   * - DR-05
     - Misses took every line buffer; the retire writeback that their pages needed found none, and no entry freed.
     - serious
     - Misses hold at most ``LB_ENTRIES`` - 1 entries; the last one is for writebacks.
     - ``lbfull``; pipeline model
   * - DR-06
     - A fill whose READ left before the phase-end command wrote Valid words after the sweep had passed, and loads during the sweep hit unswept Valid words.
     - serious
     - Core requests wait during phase end; each line buffer has a phase bit, and a fill from before the command answers its requests but leaves its words Invalid.
     - ``phase``; message model
   * - DR-07
     - The sweep ranked below core requests and never got a slot, and "every REGISTER acknowledged" never held while stores continued.
     - serious
     - Accepted requests drain, then both state macros sweep together with at least one cycle in four for snoops and DMA; completion waits only for the REGISTERs of the accepted requests.
     - ``phase``
   * - DR-08
     - A full-line store to a Valid line read the old state and then wrote it, taking two slots, so back-to-back stores issued every other cycle.
     - serious
     - A flop vector of fully Registered lines and per-page valid and map index in flops; a full-line store writes its state row blind in one slot.
     - ``stores``, ``workload``
   * - DR-09
     - ``rst_n`` alone in mid-traffic broke the links: credit counters restarted while the router held messages, DATA for old READs arrived during the sweep, the directory still named the cluster, and accepted bursts got no response.
     - serious
     - ``rst_n`` is the cluster reset with a stated contract: the far ends reset with it, credits are granted afresh, the SoC releases the registrations. ``ctrl_rst_n`` resets the control registers alone.
     - ``reset_core``, ``reset_ctrl``
   * - DR-10
     - The south strip could not carry the crossbar: 3,400 to 4,500 wires cross its worst cut with only M7 over the banks.
     - serious
     - Strips sized from their wire counts; the plan derives the outline.
     - top global route (runs/11, runs/13, doc/images/spm_top_congestion.png): at 120 um the south
       strip overflowed around the crossbar; at 140 um it holds about a seventh of the first global
       route's 5,755 tracks of overflow, under the crossbar's core pins; detailed routing of the top
       leaves violations (runs/13); open
   * - DR-11
     - The north strip was too thin beside the map unit's upright macros for the broadcast buses and the L2 and DMA pins.
     - serious
     - L2 and DMA pins above their own logic beside the map unit; north strip sized from its wires.
     - top global route (runs/11, runs/13): with every u_map pin facing the channel below it, the
       channel overflowed up to 30 times; with u_map's pins by direction, the L2 and DMA pins above it
       and a north strip of 150 um, the first global route overflowed by 5,755 tracks; open until the
       top routes clean
   * - DR-12
     - A one-cycle TLB-miss event vanished before the next ``ctrl_clk`` edge, and a two-cycle ``ctrl_clk`` strobe acted twice.
     - moderate
     - A ``ctrl_clk`` toggle flop sampled in ``clk`` gives the phase; events wait for a ``ctrl_clk`` edge and strobes act once.
     - ``control``
   * - DR-13
     - In-band headers made DATA three beats, so four banks could not beat a 12-cycle fill interval.
     - moderate
     - A header sideband travels with the first beat.
     - ``workload`` (fill interval)
   * - DR-14
     - A commit whose response waited for install deadlocked on a TLB miss that only the same control port could answer.
     - moderate
     - The commit responds at once; progress and errors are read from STATUS.
     - ``control``
   * - DR-15
     - The snoop and DMA latency had one spare cycle of the 10, not two.
     - minor
     - Plan text corrected; snoops and DMA keep priority over core requests.
     - ``workload``, ``snoop``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Two descriptors of overlapping tiles install one global page at two stash pages in two banks. Both copies become Registered in different phases, a load through the first map hits the old value, and a FWD_READ finds two owners with different data.
     - serious
     - Before each install the page's physical address is probed in the reverse tags of all four banks, with probe and install serialized over the generators; a page present elsewhere refuses the descriptor (cause 1).
     - ``refuse``
   * - DR-17
     - A DMA write to a page being retired hits its still-valid reverse tag after that line was written back, is acknowledged, and is then cleared with the page; the directory names the cluster as owner of data that no longer exists.
     - serious
     - A page is marked retiring before its first writeback, and core and DMA requests to it wait, whatever their map index, until its tags are cleared; snoops are served throughout.
     - ``dma``
   * - DR-18
     - A store accepted just before the phase-end command generates its REGISTER after it; with the L2 withholding credits, the phase ends while that REGISTER is still queued.
     - serious
     - The cut-off is taken after every accepted core request has finished, and the phase ends only when every REGISTER generated up to then, queued or sent, has been acknowledged.
     - ``phase``
   * - DR-19
     - After ``rst_n`` alone, the fabric or the L2 still holds the DATA of READs from before the reset. It reaches the block once credits are granted again and fills a new miss that reuses the READ's ``tid`` with another line's words. A stale REG_ACK or WB_ACK is likewise taken as the answer to a later message.
     - serious
     - The SoC discards every response and snoop for the cluster that the fabric or the L2 holds when ``rst_n`` is asserted (Integration notes, section Resets).
     - ``reset_core`` (its L2 model drops every message in flight at the reset)
