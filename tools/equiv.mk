# EQUIVALENCE
EQUIV_BUDGET ?= 1800

equiv_cell_libs := $(foreach vt,LVT SLVT,\
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

design_clocks = $(shell $(PYTHON) -c "import json; print(' '.join(clock['port'] for clock in json.load(open('$(1)'))['clocks']))")

# Runs the check of a netlist against its RTL: $(1) top, $(2) RTL files, $(3) netlist, $(4) stages of
# synthesis or nothing, $(5) clocks, $(6) black boxes, $(7) macros, $(8) working folder.
equiv_check = cd $(PROJECT_ROOT) && \
  EQUIV_TOP=$(1) \
  EQUIV_FILES='$(2)' \
  EQUIV_NETLIST=$(3) \
  EQUIV_HINTS=$(4) \
  EQUIV_CLOCKS='$(5)' \
  EQUIV_BLACKBOXES='$(6)' \
  EQUIV_LIBS='$(equiv_cell_libs) $(foreach macro,$(7),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)' \
  EQUIV_THREADS=$(THREADS) \
  EQUIV_BUDGET=$(EQUIV_BUDGET) \
  EQUIV_DIR=$(8) \
  tools/equiv.sh

# The last netlist of a level, written from its routed database, against the level's RTL with the
# partitions as black boxes.
define run_equiv
	$(call logged,$(BUILD)/$(1)/write_netlist.log,ODB_FILE=$(call results_dir,$(1))/6_final.odb \
	  NETLIST_FILE=$(BUILD)/$(1)/$(1).final.v EQUIV_NETLIST_FILE=$(BUILD)/$(1)/$(1).final.noscan.v \
	  $(LAYOUT_EXE) -exit $(PROJECT_ROOT)/tools/write_netlist.tcl)
	$(call equiv_check,$(1),$($(1)_RTL),$(BUILD)/$(1)/$(1).final.noscan.v,$(BUILD)/$(1)/synth/stages,$(call design_clocks,$($(1)_DESIGN)),$($(1)_BLACKBOXES),$($(1)_MACROS),$(BUILD)/$(1)/equiv)
endef

# A case whose netlist differs from its RTL, which the check must find as a difference (exit 1).
define run_equiv_fault_case
	status=0; $(call equiv_check,$(notdir $(1)),$(1).sv,$(1).v,,clk,,,$(BUILD)/cases/$(notdir $(1))) || status=$$?; \
	  test $$status -eq 1
endef
