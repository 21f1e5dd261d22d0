export DESIGN_NAME = spm_map
export PLATFORM = asap7

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export MACRO_NAMES = fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOORPLAN
# The core is 12 um taller than the upright 64x256 macros, so that the side edges hold the 375 pins
# of bank 0's and bank 3's buses on every other free M6 track, and the logic runs under the macros.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/outline.tcl
# The core of RTL freeze, 5,500 sites by 220 rows, sized then for 64% of cells, macros and taps.
export OUTLINE_CORE_WIDTH = 297.0
export OUTLINE_CORE_HEIGHT = 59.4
export OUTLINE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl

# MACROS AND PINS
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macros_map.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/pins_map.tcl

# TAPS AND GRID
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn_partition.tcl

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
# One chain for each scan port of the package's MAP_CHAINS.
export SCAN_CHAINS = clk:2
# Names of synchronizer first stages, on which no chain may end.
export SCAN_SYNCHRONIZER_PATTERN = *sync*

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# VIEWS AND SHARED SETTINGS
export SLOW_VIEW_LIBS = $(ADDITIONAL_LIBS)
export FAST_VIEW_LIBS = $(ADDITIONAL_LIBS)
export TYPICAL_VIEW_LIBS = $(ADDITIONAL_LIBS)
include $(PROJECT_ROOT)/flow/common.mk
