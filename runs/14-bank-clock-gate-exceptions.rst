Bank enables from ports without clock gates
===========================================

The routed bank misses setup at func SS by 88.8 ps at 360 endpoints (runs/10). Every failing path starts
at a port's valid and ends at the enable of a clock gate that synthesis put in: the input delay counts
from the port registers' clock (about 325 ps), the gate stands early in the tree (about 190 ps), and the
gate that repair upsized (ICGx8DC) asks 89 ps of setup. This run kept multiplexer enables on the
registers that load from a port on that port's own valid, and took the bank through the flow in a
separate build folder (02:36 to 02:47 UTC), then timed it with the sign-off command's slack and
electrical checks alone.

Change tried
------------

Tracing every gate's enable in the synthesized bank found 166 of 1,527 gates with a port in their
enable, each one gate from the port: the valid ANDed with a slot, entry or command select.

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
     - Bits
   * - input slots, every field
     - xb_req_valid and the write pointer
     - 2,584
   * - lookup entries, operation, address, mask, tag, write data and byte enables
     - fb_lk_valid and the free entry
     - 2,524
   * - command page, retire page, map, PA page and operation
     - mu_cmd_valid
     - 55

These were excepted from clock gating in synthesis. The lookup strip under the north pins then had to
hold each register's new multiplexer and feedback inverter too, or global routing failed with an
overflow of 7,933 at the strip's edge.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock gates on port enables (runs/10)
     - Multiplexer enables
   * - cells
     - 66,245
     - 75,489
   * - setup at func SS, sign-off
     - -88.8 ps, 360 endpoints, TNS -9.6 ns
     - -66.0 ps, 4,965 endpoints, TNS -122.6 ns
   * - hold
     - met
     - +2.0 ps
   * - core
     - 178.42 x 249.75 um
     - 180.74 x 252.99 um

The worst paths are now of another kind. fb_lk_valid reaches about 580 multiplexers an entry through a
chain of nine buffers and inverters (186 ps), and xb_req_valid reaches 2,584 spread over 140 x 220 um.
The multiplexer also adds 30 to 40 ps to the data ports' paths, so xb_req_wdata and mu_cmd_pa_page now
miss as well, and the mu_req_mask outputs miss by 17.9 ps. The port budgets of 440 to 540 ps leave
180 to 290 ps inside the bank, of which 42 ps go to the skew against the reference register, and a
valid that must reach 600 to 2,600 enables across the bank does not fit there through a gate or a
multiplexer.

The change was not kept. The bank stays as in runs/10, with its miss listed. What remains open for it:
registering each port's valid beside its pins costs a cycle of the seven-cycle load latency, and the
second version of the port budgets may move time from the top's side to the bank's once flat timing has
shown where the top has it.
