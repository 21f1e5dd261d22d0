Flat timing of the routed levels (run H)
=========================================

The first flat timing across all three routed levels: the top of run H (runs/17) with the routed
netlists and SPEF of spm_bank (under u_bank0 to u_bank3) and spm_map (under u_map), read by
``tools/flat_timing.sh`` (``make flat-timing``), 44 s at the slow corner and 42 s at the fast one on 4
threads. Every loaded driver had parasitics. The full tables, one row for each instance, port group
and direction, are in runs/18-flat-timing-tables.rst (generated).

.. list-table:: Summary (ps)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup failing endpoints
     - Hold WNS
     - Hold failing endpoints
   * - slow
     - -108.7
     - 2,890
     - -90.6
     - 1,598
   * - fast
     - -15.1
     - 3
     - -48.5
     - 3,357

Against budget version 1 (the partitions' own constraints):

- Every bank instance's inputs (fb\_, xb\_, mu\_) exceed the partition's setup share by 94 to 140 ps
  at the slow corner; the bank alone misses setup by 88.8 ps from these inputs (spm_bank:slack). The
  outside shares of the same groups are positive but for u_bank0's and u_bank3's mu\_ inputs (-45.6
  and -27.9 ps) and u_bank3's xb\_ inputs (-48.4 ps), the banks at the ends of the row.
- u_bank3's fb\_ outputs fail setup (-17.2 ps), shared between the bank (-47.8) and the top (-44.8).
- At the fast corner hold fails at the fb\_ outputs of u_bank1, u_bank2 and u_bank3 (-39.4, -19.1 and
  -8.0 ps), the outside share short, and at u_bank1's and u_bank2's mu\_ outputs into u_map (-23.0 and
  -4.2 ps); the top's hold repair sees these paths only through the partitions' timing views.
- Most partitions' shares of hold are short, by up to 44.2 ps (u_map's cfg\_ inputs at the slow
  corner); a partition's own hold repair aims 6 ps over its budget. Why the flat design reads them
  lower has not been analysed yet.

Budget version 2 follows from this table once the bank's own setup miss is closed: the outside has
setup in hand on the inputs of u_bank1 and u_bank2 (69 to 182 ps, but 6.7 ps on u_bank2's xb\_
inputs) and little or none at the row's ends.
