Bank and map through routing
============================

The flow now runs on past placement: clock tree with repair after it (setup at the slow corner, hold at
the fast one, 6 ps of hold margin), global routing with repair, detailed routing, fill, extraction, GDS,
and each partition's timing views, one corner a session. These runs took the bank and the map there.
Each is ``make LEVEL-views`` unless it says otherwise; scratch runs used copies of the build folder.

Cell count and LB_ENTRIES
-------------------------

With the reset register on entry the bank synthesized to 68,183 cells at LB_ENTRIES 16, 70,292 at 17 and
75,449 at 18, so 16 is now nearest the estimate of 66,000 and the RTL default moved from 17 to 16.
Clock gates of at most 32 registers (below) took it to 66,870, and the RTL without clock gates of its
own to 66,363. The fill interval in the bench's workload rose from 10.92 to 11.83 cycles.

Clock tree
----------

The first trees had the SRAM clock pins taken off before the tree and hung on its nearest leaves after
it, as the notes for the stock tree builder advise. The tree builder here balances the SRAMs with the
registers itself (the SRAMs came 10 to 40 ps ahead of the registers' mean), so they stay on the tree.

Hold repair after the first tree put in 21,500 buffers, up to its limit, and gave back setup. Of the
13,700 endpoints that missed hold, most were scan links between registers on different gated branches:
the chains were stitched by place alone, so neighbours in a chain sat behind different clock gates. The
stitching now keeps the registers of one clock net together, walking the nets by the mean place of
their registers. Hold repair then put in 8,230 buffers after the tree and 4,127 after global routing.

Global routing of the bank
--------------------------

Global routing of the bank failed in the first runs. Scratch runs, each a placement of the same netlist
(LB_ENTRIES 16) and a global route, compared floorplans:

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Total overflow (tracks)
     - Share of the die over what detailed routing can fill
   * - first layout, after the tree
     - tag and state macros as a group in the middle, north pins at the east end
     - 97,429
     - 46%
   * - A
     - as the first, lower placement density
     - 95,995
     - 40%
   * - B
     - tag and state macros in a row on the south edge
     - 52,343
     - 31%
   * - C
     - as B, every data macro's pins toward the middle of the bank
     - 51,570
     - 30%

C gained nothing over B and breaks the plan's mirrored pairs, so B was kept. With B the first run after
the tree still overflowed in the north-east corner, where the north pins and the 2,900 registers held
under them stood over the north-east data macros; 3,900 nets had to leave that corner on 3,800 tracks.
The north pins moved to the middle of the north edge, and global routing keeps 15% of every layer's
tracks for detailed routing instead of 25%. The route after the tree then ended with 1,961 tracks of
overflow and detailed routing converged, from 1,167 violations in its first passes to 25.

Timing after the tree
---------------------

Worst setup slack at the slow corner after repair, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After placement (ps)
     - After the tree (ps)
     - After global routing (ps)
     - Worst endpoint after global routing
   * - 1
     - floorplan B, north pins in the middle
     -
     - -79.8
     - -130.7
     - the fill beat register's clock gate, enabled by ``fb_fill_valid``
   * - 2
     - fill beat register without a gate, scan and hold constraints
     - -115.6
     - -100.0
     - -205.8
     - the lookup entries' clock gates, enabled by ``fb_lk_valid``
   * - 3
     - slots and lookup entries on enables, gates of at most 32 registers
     - -116.0
     - -74.5
     - -120.3
     - a gate that synthesis added, enabled by ``mu_cmd_valid``

The worst paths all ended at clock gates whose enable comes from a port. A clock gate for a whole entry
drives a subtree of 500 to 600 registers, so its own clock arrives up to 200 ps before theirs, and the
enable, which the port budget lets arrive 440 to 540 ps into the cycle, has that much less time. Run 3
also showed the line buffers' registers about 130 ps behind the others: each sat behind the entry's gate
and a second gate that synthesis added, and the budgets, which count from the registers' mean arrival,
then left the registers on earlier branches short. Run 4 removes every clock gate from the bank's RTL;
registers load on enables and synthesis gates them in groups of at most 32, one level deep.

Detailed routing
----------------

With the north pins on every M5 track, detailed routing of the bank stopped at 163 violations after 23
rounds, and three further calls of the router moved between 88 and 235 without closing; 155 of the 169
left stood in one 20 x 10 um patch under the east end of the north pins. With the north pins on every
other track, across the edge, the first call ended with no violation, in under two minutes.

The final report's extraction then stopped on 92 nets whose metal touched another net's, which detailed
routing had reported clean. The cause was the flow, not the route: the layout stages ran under the caller's
``make -j2``, so the fill step read the previous run's route while detailed routing was still writing the new
one, and the final layout mixed the two. The stages now run one at a time; the bank's route, filled and
finished again, extracted with no fault.

Final runs
----------

The bank as routed for sign-off (RTL with the DMA answer fix, 66,245 cells at synthesis) and the map
(37,865 cells):

.. list-table::
   :header-rows: 1

   * - Level
     - WNS placed (ps)
     - WNS after the tree (ps)
     - WNS after global routing (ps)
     - Hold after the tree (ps)
     - Global route overflow (tracks)
     - Detailed routing violations
   * - spm_bank
     - -133.2
     - -99.2
     - -116.7
     - +6.0
     - 471
     - 0
   * - spm_map
     - 0
     - 0
     - -8.4
     - +6.3
     - 2,219
     - 0

The bank's worst paths after global routing still end at clock gates that synthesis added, enabled from a
port (``fb_lk_valid``, ``xb_req_valid``, ``mu_cmd_valid``): with 32 registers behind a gate its clock comes
little ahead of theirs, but the gate's own setup time (up to 86 ps for the larger ICG cells) and the enable's
fan-out to about 80 gates of a slot or entry leave about 100 ps short. Registers that load from a port on a
port's enable need the multiplexer instead of a gate, or the valid a cycle earlier; neither is built.
