export DESIGN_NAME = spm_top
export PLATFORM = asap7

# LIBRARIES
# The partitions enter as the views of their own runs.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export PARTITION_NAMES = spm_bank spm_map
export ADDITIONAL_LEFS = $(foreach part,$(PARTITION_NAMES),$(PARTITION_VIEWS)/$(part)/$(part).lef)
export ADDITIONAL_LIBS = $(foreach part,$(PARTITION_NAMES),$(PARTITION_VIEWS)/$(part)/$(part)_slow.lib)
export ADDITIONAL_GDS = $(foreach part,$(PARTITION_NAMES),$(PARTITION_VIEWS)/$(part)/final.gds)

# FLOORPLAN
# The die is the south strip, the row of banks and the north strip, 2.3 times as wide as high. The
# strips are sized from their wire counts and from the global route, in the plan's floorplan section.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/outline.tcl
export OUTLINE_SOUTH_STRIP = 140.13
export OUTLINE_NORTH_STRIP = 150.12
export OUTLINE_WIDTH_RATIO = 2.3
export OUTLINE_HEIGHT_RATIO = 1
export OUTLINE_MARGIN = 2.16
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl

# PARTITIONS AND PINS
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macros_top.tcl
# The bank row ends 10.80 um from the east edge, with channels within the specification's 12 um,
# and u_map stands 11.88 um above it; the west strip takes the rest of the width.
export PARTITION_CHANNEL = 11.88
export PARTITION_EAST_MARGIN = 10.80
export MAP_ROW_GAP = 11.88
# Rows stop 6 um short of the partitions' sides, so the channels between the banks and the channel
# below u_map hold no rows and no cell. The top's wires cross the banks on M7 and run along the strips,
# and repair buffers that stood in a channel drew long wires through it. After global routing, repair
# put buffers into the rows of the channel below u_map, and its overflow rose from 24,802 to 96,803
# tracks (runs/13).
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 6
export MACRO_PLACE_HALO = 1 1
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/pins_top.tcl
# Each core's pins get twice the edge that they need. At 1.1 times, the rows by the middle of the
# south edge, where cores 1 and 2 meet at the clock port, held the ports' buffers, registers and hold
# buffers at about three quarters of their area, and detailed routing kept 865 to 2,212 violations
# there; at 1.5 times it kept about 1,200 (runs/21).
export CORE_PIN_SPAN = 2.0

# TAPS AND GRID
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn_top.tcl

# PLACEMENT
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/parasitics_top.tcl
# Cells take about a twentieth of the free area. A target density of 0.6, in place of about 0.4, keeps
# each unit closer to its pins and partition ports: the placed top read -508 ps against -673 ps
# (runs/13).
export PLACE_DENSITY = 0.60
# The top's repairs buffer long wires across the strips. Taking those buffers and inverters in LVT
# keeps the SLVT share within the specification's 28%, which SLVT repair buffers broke (29.5%).
export REPAIR_DONT_USE = BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL
# The top's cells on u_bank1's and u_bank2's pins under u_map are held in the rows above u_map during
# global placement, so that their wires drop over u_map on M7, and nets from partition to partition
# take no buffer (flow/scripts/under_map.tcl, runs/16).
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_pre_top.tcl
# Core 3's port registers, and the DMA port's on the north edge, are held in regions under their pins,
# deep enough for them to fill a quarter of each (flow/scripts/regions_top.tcl). Placed freely they
# stood up to 200 um and 130 um from their pins. With core 3's held, global route read core 3's port
# setup at -66 ps against -318 ps and its overflow fell from 1,068 to 305 tracks (runs/23, run T).
# Holding all four cores' registers so put 2,712 tracks of overflow round the crossbar, since each
# entry's outputs then cross to it.
export TOP_PORT_REGION_GROUPS = core3_:bottom dma_:top
export TOP_PORT_REGION_SHARE = 0.25
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_post_top.tcl
# The top's own chains take the scan ports that the RTL does not pass to a partition, in order:
# TOP_CLK_CHAINS on clk, then one on ctrl_clk.
export SCAN_CHAINS = clk:3 ctrl_clk:1
# Names of synchronizer first stages, on which no chain may end.
export SCAN_SYNCHRONIZER_PATTERN = *sync*

# CLOCK TREE
# clk's tree hangs from a trunk of the project's own (flow/scripts/clock_trunk.tcl): a root in the south
# strip and one in the north strip, fed from the port by chains of BUFx12 at most 150 um apart, which
# may cross a channel without rows of up to 300 um, and a chain to each partition's clock pin ending
# within 200 um of it. Left to itself the tree builder rooted clk's tree in the west strip, 400 um from
# the port, and its registers came at about 1,075 ps (runs/17).
export CLOCK_TRUNK_CLOCK = clk
export CLOCK_TRUNK_PIN = clk
export CLOCK_TRUNK_GRID = 10
export CLOCK_TRUNK_STEP = 150
export CLOCK_TRUNK_BRIDGE = 300
export CLOCK_TRUNK_REACH = 200
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_PAD = BUFx4_ASAP7_75t_L
# The trunk pads every tree to the latest, so no tree is delayed further for the hold of paths into
# another (the builder delayed clk's by up to 119 ps for that).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_tree_balance -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# ctrl_clk's tree is balanced to clk's at the registers before the repair after the tree
# (flow/scripts/balance_clocks.tcl): built alone, it reached its registers 370 ps before clk's, and the
# crossings into the control registers missed setup by 432 ps (runs/16). The hook that does it is set
# after the shared settings, below.
export CLOCK_BALANCE = ctrl_clk:clk

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global routing keeps what overflow is left, so that its map can be read. With the cells on the pins
# under u_map held above u_map, a global route of the placed top without repair overflows by 63
# tracks, against 4,481 before (runs/16). The reserve is the bank's.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export ROUTING_LAYER_RESERVE = 0.15
# Hold is not repaired at global route (flow/scripts/grt_pre_top.tcl): there it put 30,148 buffers by
# the core ports, and detailed routing could not close that corner (runs/21).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_pre_top.tcl
# With clk's trunk (CLOCK TREE above) the hold repair put in 25,526 buffers against 57,645, global
# routing after repair overflowed by 1,200 tracks against 6,908, and detailed routing ended with no
# violation in 8 minutes (runs/17). The shared settings make up to three more calls while violations
# are left.

# Setup and hold are repaired again on the routed layout (flow/scripts/route_again.tcl), in at most two
# rounds, since each routes the top again. On run Y's routed layout the first round took hold from
# -51.0 to -22.4 ps and setup from -20.0 to -17.6 ps on the repair's extraction, and the second was
# undone (runs/26).
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 3
export ROUTED_REPAIR_ROUNDS = 2

# VIEWS AND SHARED SETTINGS
export SLOW_VIEW_LIBS = $(foreach part,$(PARTITION_NAMES),$(PARTITION_VIEWS)/$(part)/$(part)_slow.lib)
export FAST_VIEW_LIBS = $(foreach part,$(PARTITION_NAMES),$(PARTITION_VIEWS)/$(part)/$(part)_fast.lib)
export TYPICAL_VIEW_LIBS = $(foreach part,$(PARTITION_NAMES),$(PARTITION_VIEWS)/$(part)/$(part)_typical.lib)
include $(PROJECT_ROOT)/flow/common.mk

# The top's hooks around the tree build the trunk and balance its clocks (CLOCK TREE above).
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_pre_top.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_post_top.tcl
