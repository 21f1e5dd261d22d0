# TOOLS
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# DFFHQx4 has no scan twin. The platform's own list also bars the scan flops and clock gates, which
# the floorplan and the clock gates need sized.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

results_dir = $(BUILD)/$(1)/results/asap7/$(1)/base

# Runs a command with its output in a log, and shows the log's end if it fails.
logged = $(2) > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# One stage of the layout flow for a level. The do- targets run unconditionally, since this
# project's own stamps decide what is redone, and one at a time: under the caller's -j, the
# fill step read the previous route while detailed routing was still writing the new one.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE) $($(1)_REPAIR_DONT_USE)' \
  SDC_FILE=$(PROJECT_ROOT)/$($(1)_SDC) \
  LEVEL_SDC=$(PROJECT_ROOT)/$($(1)_SDC) \
  PARTITION_VIEWS=$(BUILD) \
  SCAN_ENABLE_REPAIR_TCL=$(PROJECT_ROOT)/tools/hooks/scan_enable.tcl \
  $(2)

# SYNTHESIS
define run_synth
	mkdir -p $(BUILD)/$(1)/synth $(call results_dir,$(1))
	cd $(PROJECT_ROOT) && \
	  PLATFORM_DIR=$(ASAP7_DIR) \
	  SYNTH_TOP=$(1) \
	  SYNTH_FILES='$($(1)_RTL)' \
	  SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
	  SYNTH_SDC=$($(1)_SDC) \
	  SYNTH_MACRO_LIBS='$(foreach macro,$($(1)_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)' \
	  SYNTH_MACRO_LEFS='$(foreach macro,$($(1)_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)' \
	  SYNTH_THREADS=$(THREADS) \
	  SYNTH_OUTPUT_DIR=$(BUILD)/$(1)/synth \
	  $(SYNTH_EXE) --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log || true
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth.v
	cp $(BUILD)/$(1)/synth/$(1).v $(call results_dir,$(1))/1_2_yosys.v
	cp $(PROJECT_ROOT)/$($(1)_SDC) $(call results_dir,$(1))/1_2_yosys.sdc
	$(call logged,$(BUILD)/$(1)/synth/odb.log,$(call orfs,$(1),do-1_synth))
endef

# FLOORPLAN, PLACEMENT AND VIEWS
define run_floorplan
	$(call logged,$(BUILD)/$(1)/floorplan.log,$(call orfs,$(1),do-floorplan))
	grep -h "^Outline\|^Macro \|^Scan swap" $(BUILD)/$(1)/floorplan.log
endef

define run_place
	$(call logged,$(BUILD)/$(1)/place.log,$(call orfs,$(1),do-place))
	grep -h "^Scan chain\|^Design area" $(BUILD)/$(1)/place.log | tail -8
	grep -h "^wns max\|^tns max" $(BUILD)/$(1)/place.log | tail -2
	$(call logged,$(BUILD)/$(1)/write_def.log,ODB_FILE=$(call results_dir,$(1))/3_place.odb \
	  DEF_FILE=$(BUILD)/$(1)/$(1).place.def $(LAYOUT_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl)
endef

# CLOCK TREE, ROUTING AND FINISH
define run_cts
	$(call logged,$(BUILD)/$(1)/cts.log,$(call orfs,$(1),do-cts))
	grep -h "CTS-0901\|^tns max\|^wns max\|^worst slack min" $(BUILD)/$(1)/cts.log
endef

define run_grt
	$(call logged,$(BUILD)/$(1)/grt.log,$(call orfs,$(1),do-grt))
	grep -h "GRT-0096\|overflow\|^tns max\|^wns max" $(BUILD)/$(1)/grt.log | tail -6
endef

define run_route
	$(call logged,$(BUILD)/$(1)/route.log,$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
	grep -h "^Detailed routing:" $(BUILD)/$(1)/route.log | tail -4 || echo "Detailed routing: left out by the level's settings"
endef

define run_final
	$(call logged,$(BUILD)/$(1)/final.log,$(call orfs,$(1),do-finish do-gds))
	cp $(call results_dir,$(1))/6_final.def $(BUILD)/$(1)/final.def
	cp $(call results_dir,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $(call results_dir,$(1))/6_final.v $(BUILD)/$(1)/final.v
endef

# A partition's timing view for each corner, each in a session of its own, and its abstract. The LEF
# gets the symmetry that lets the top mirror the banks about the vertical axis.
define run_views
	$(foreach corner,slow fast typical,$(call logged,$(BUILD)/$(1)/views_$(corner).log,$(call orfs,$(1),run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  CORNERS=$(corner) VIEW_DIR=$(BUILD)/$(1) VIEW_LEF=$(if $(filter slow,$(corner)),1,0))) &&) true
	sed -i 's/^  CLASS BLOCK ;$$/&\n  SYMMETRY X Y ;/' $(BUILD)/$(1)/$(1).lef
endef

include tools/equiv.mk
