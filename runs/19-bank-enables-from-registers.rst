Bank enables from registers, and the scan enable tree
=====================================================

This change was not kept. With it, the bank's sign-off setup passed (+0.5 ps), but the top built on
the new bank's views (the flow with the committed settings, from synthesis, 8 threads) left about
1,000 violations after 30 minutes of detailed routing, with about 475 shorts, where run H of runs/17
on the bank of runs/10 ended with none. The final report's extraction refused earlier layouts with
shorts (runs/16), so the flow could not be relied on to end in its time. The bank, the map and the top
stay as in runs/10, runs/16 and run H of runs/17; the RTL change and the scan enable hook below stand
on the branch bank-timing, to be taken up again with the top's routing on the new views.

The routed bank of runs/10 missed setup at func SS by 88.8 ps at 360 of 49,380 endpoints (TNS -9.6 ns).
Its slew at SS also broke the limit on the scan enable tree, up to 0.31 ns against 0.16 ns. These runs
took the bank from synthesis through the views with ``make spm_bank-views``, in a separate build folder,
and timed each with the sign-off command's slack and electrical checks alone (``signoff run
signoff/spm_bank.toml --only slack,electrical``, into build/signoff/bank_slack_fix and bank_slack_fix2, and bank_slack_fix2b for the same layout built again, which gave the same figures with slack passing;
the runs/10 database into bank_slack_base, slack alone).

Cause of the setup miss
-----------------------

Sign-off's worst path, from the runs/10 database (``--only slack``):

.. code-block:: text

   0.3254   u_line_buffers.buffer_data[100]/CLK    reference register, the port budget counts from it
   0.8654   input external delay 540 ps
   0.9777   clockgate$_402/ENA (ICGx8DC)           fb_lk_valid, a buffer, an AND and two inverters
   1.0032   clockgate$_402/CLK                     the gate's own clock, 189 ps after the edge
  -0.0893   library setup time
  -0.0888   slack (VIOLATED)

Of the 360 endpoints, 133 were clock gate enables from ``fb_lk_valid`` (73, down to -88.8 ps),
``xb_req_valid`` (58, down to -62.6 ps) and ``mu_cmd_valid`` (2). Another 160 were the input queue's
head copy, whose choice between the ports and the slots was made by ``xb_req_valid`` (down to -48.8 ps).
A gate stands early in the tree and asks up to 89 ps of setup, so of the 249 ps that the budget
leaves inside, an enable from a port kept 24 ps, and the valid's wire and fan-out to about 80 gates
took 112 ps. The rest were paths of other kinds, each above -60 ps.

Change
------

Only registers now decide the wide enables, and no partition port changes.

* The input slot under the write pointer loads the ``xb_req`` ports in every cycle while the queue is
  not full. ``xb_req_valid`` only moves the pointer and the count.
* The head copy takes the ports when the queue is empty (head) or holds one request (the slot after
  it), by the count alone.
* The lowest free lookup entry loads the ``fb_lk`` ports in every cycle. ``fb_lk_valid`` only marks it
  used.
* The command fields load the ``mu_cmd`` ports in every idle cycle, and an assertion checks that no
  command arrives otherwise.

A slot or entry that a pop frees is read by the access stage in the next cycle and can be written over
only at that cycle's end, so no access reads a changed slot. The testbench passes with the change
(``signoff run signoff/spm_bank.toml --only lock,design,bench``: design and bench pass, lock not
applicable in this build folder). Its figures are unchanged: 1.0 accesses a cycle, fill interval 11.83
cycles, load hit 7 cycles, snoop and DMA hit 8.

The scan enable tree is repaired in the clock tree stage by ``tools/hooks/scan_enable.tcl``. Under the
constraints' case analysis the layout tool computes no slew on scan_en's nets, so that repair sized the
tree for load alone. On placement wires the first run below still had 1,085 SE pins over 160 ps, up to
0.26 ns. The hook now lifts the case analysis for its repair and keeps the tree's buffers from later
sizing. On placement wires the tree then ends at 0.12 ns, the limit less the quarter kept in hand.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/10
     - Enables from registers
     - and the scan enable repair
   * - cells after synthesis
     - 66,245
     - 65,860
     - 65,860
   * - WNS placed (ps)
     - -133.2
     - -146.3
     - -146.3
   * - WNS and TNS after the tree, before and after repair
     - -291.7, -51.4 ns; -99.2, -11.6 ns
     - -201.9, -26.0 ns; 0, 0
     - -201.9, -26.0 ns; 0, 0
   * - flow's final report, setup and hold (ps)
     - -87.2, +6.7
     - -11.8, +7.8
     - -4.1, +8.1
   * - sign-off setup at func SS
     - -88.8 ps, 360 endpoints, TNS -9.6 ns
     - -11.0 ps, 115 endpoints, TNS -0.40 ns
     - +0.5 ps, met in every mode and corner
   * - sign-off hold
     - +6.5 ps
     - +7.6 ps
     - +8.3 ps
   * - sign-off slew at SS (func and shift)
     - 1,233 pins, up to 0.31 ns (whole run bank_whole3)
     - 1,691 pins, up to 0.30 ns
     - 10 pins, up to 0.18 ns
   * - slew at TT and FF
     - 222 and 56 pins, up to 0.26 ns (bank_whole3)
     - 397 and 6 pins, up to 0.22 ns
     - none over
   * - standard cell area after routing (um2)
     - 16,494
     - 16,543
     - 16,551
   * - detailed routing violations
     - 0
     - 0
     - 0

The 115 endpoints of the middle run were all ``fb_lk_wdata`` into the lookup entries. Hold repair put
seven BUFx4 in front of them (236 ps at SS), since at FF their clock comes 74 ps after the reference
register's, while their hold slack at FF ended at +43.6 ps. In the last run these paths meet.

What is left
------------

* Setup meets by 0.5 ps, which placement noise can take back.
* Ten pins of the scan enable tree stay over the limit at SS, up to 0.176 ns: nets of 50 to 80 um
  driven by BUFx2 and BUFx3, longer once routed than their placement estimate. Read from the written
  route guides, the global route shows 534 SE pins over 120 ps, and the same repair there clears
  them. A second repair of the tree at the end of the global routing stage, in the flow's own
  session, found no violation and changed nothing (the route guides came out the same, and the final
  report read -4.1 ps again), so it was not kept.
* The placed WNS is 13 ps worse than in runs/10, at paths from the data macros to the response
  register that repair after the tree closes.
* The scan enable hook serves the map and the top as well. Neither was built again with it.
* Equivalence, coverage, mutants and a whole sign-off run were not run on this RTL.
