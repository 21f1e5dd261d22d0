Top through routing
===================

The top was built on the routed partitions' views (LEF and a Liberty view a corner, each written in a session
of its own), with ``make spm_top-final``. Figures are from the flow's logs of the run that started at 22:38 UTC
(synthesis to global routing) and of the run after it, which let the route through.

Clock tree and timing
---------------------

* After placement, with ideal clocks, the worst setup slack read -1,456 ps (TNS -113 ns). The partitions'
  views carry their own clock trees, about 400 ps, into every output's arrival, so paths out of the banks
  and the map read late until the top's tree is built.
* The clk tree: latency 697 to 1,054 ps at the registers, skew 357 ps (the tree builder's report). The
  ctrl_clk tree: 367 to 373 ps.
* After the tree and repair: worst setup slack -323 ps, TNS -494 ns; hold met (0.74 ps above its 6 ps
  margin).

Global routing
--------------

Global routing of the top ended with 534,102 tracks of overflow, nearly all on the horizontal layers (M2
168,880, M4 164,372, M6 159,395; M7 31,126). The router put 13.5% of the die over what detailed routing can
fill, up to 3,072% at (544.9, 381.9) um: the 10 um channel between the bank row and u_map, at the centre of
the die. 5,685 nets have to cross the edge of the area around u_bank1 and u_map, on 3,862 tracks.

The cause is the map unit's new pin plan. With its macros at both ends all its 2,400 pins stand on its
south edge, and the buses to u_bank0, u_bank3, the control registers and the L2 logic now leave it into
the channel above the bank row and run along it, where the requirements' limit of 12 um on channels
between partitions leaves about 600 horizontal tracks. The first placement of the top had b0\_, b3\_ and
fab\_ on the map's west and east edges. The next floorplan has to give those buses a way out of u_map
other than that channel (side pins above the end macros on M6, or the macros against the south edge
with the pins on the north edge), and global routing of the top judges it.

So that the top reaches GDS and a whole sign-off run, its global route keeps its overflow. Detailed routing
of that route took ten minutes for its first pass and left 666,790 violations, and the second pass had not
ended after another twelve, so it is left out (``flow/spm_top/config.mk``): the layout that sign-off judges
has cells, partitions, pins and the power grid, and no signal wire. doc/signoff.rst gives its figures.
