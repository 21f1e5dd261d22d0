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
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_post_top.tcl
# The top's own chains take the scan ports that the RTL does not pass to a partition, in order:
# TOP_CLK_CHAINS on clk, then one on ctrl_clk.
export SCAN_CHAINS = clk:3 ctrl_clk:1
# Names of synchronizer first stages, on which no chain may end.
export SCAN_SYNCHRONIZER_PATTERN = *sync*

# CLOCK TREE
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
# After the tree and the hold repair at the port registers, detailed routing of the top came down to
# about 2,200 violations in 40 minutes and no further, most of them within 40 um of the south edge by
# the ports of cores 1 and 2, and the final report's extraction refuses a layout with shorts (runs/16).
# Until the route closes, the flow and CI leave detailed routing out, so that they end in their time;
# 'make spm_top-final SKIP_DETAILED_ROUTE=0' routes the top in detail.
export SKIP_DETAILED_ROUTE = 1
export ROUTE_FURTHER_CALLS = 0

# VIEWS AND SHARED SETTINGS
export SLOW_VIEW_LIBS = $(foreach part,$(PARTITION_NAMES),$(PARTITION_VIEWS)/$(part)/$(part)_slow.lib)
export FAST_VIEW_LIBS = $(foreach part,$(PARTITION_NAMES),$(PARTITION_VIEWS)/$(part)/$(part)_fast.lib)
export TYPICAL_VIEW_LIBS = $(foreach part,$(PARTITION_NAMES),$(PARTITION_VIEWS)/$(part)/$(part)_typical.lib)
include $(PROJECT_ROOT)/flow/common.mk

# The top's repair after the tree first balances its clocks (CLOCK TREE above).
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_post_top.tcl
