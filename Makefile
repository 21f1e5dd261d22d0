PROJECT_ROOT := $(CURDIR)
export PROJECT_ROOT
BUILD := $(PROJECT_ROOT)/build
THREADS ?= 4
LEVELS := spm_bank spm_map spm_top
LEVEL ?= spm_bank
PYTHON ?= python3

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
MAKEFLAGS += --no-builtin-rules

include tools/flow.mk

# DESIGN
# Each level's sources, in their order, are those that its design description lists for sign-off.
spm_bank_DESIGN := designs/spm_bank.json
spm_map_DESIGN := designs/spm_map.json
spm_top_DESIGN := design.json
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
$(foreach level,$(LEVELS),$(eval $(level)_RTL ?= $(call design_files,$($(level)_DESIGN))))

spm_bank_SDC ?= constraints/spm_bank.func.sdc
spm_map_SDC ?= constraints/spm_map.func.sdc
spm_top_SDC ?= constraints/spm_top.func.sdc

# Macros, partitions and cells barred from repairs, as each level's settings name them. Synthesis
# leaves the partitions as black boxes at the top.
setting = $(shell sed -n 's/^export $(2) = //p' flow/$(1)/config.mk)
$(foreach level,$(LEVELS),$(eval $(level)_MACROS := $(call setting,$(level),MACRO_NAMES)))
$(foreach level,$(LEVELS),$(eval $(level)_PARTITIONS := $(call setting,$(level),PARTITION_NAMES)))
$(foreach level,$(LEVELS),$(eval $(level)_BLACKBOXES := $($(level)_PARTITIONS)))
$(foreach level,$(LEVELS),$(eval $(level)_REPAIR_DONT_USE := $(call setting,$(level),REPAIR_DONT_USE)))

# The layout scripts that a level's settings name, and those that these source.
PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl
CTS_SCRIPTS := flow/common.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl tools/hooks/scan_enable.tcl
FINAL_SCRIPTS := flow/scripts/final_pre.tcl flow/scripts/final_post.tcl
scripts_in = $(shell grep -ho 'flow/scripts/[a-z_]*\.tcl' $(1))
level_scripts = $(sort $(foreach script,$(call scripts_in,flow/$(1)/config.mk),$(script) $(call scripts_in,$(script))))

# STAMPS
# A stage is redone when the content of its inputs changes: its stamp is named by a hash of them
# and of the stage before it, so dates never decide.
stage_hash = $(firstword $(shell (echo '$(2)'; cat $(1)) | sha256sum))

define LEVEL_RULES
$(1)_STAMPS := $(BUILD)/$(1)/stamps
$(1)_SYNTH_HASH := $$(call stage_hash,$$($(1)_RTL) tools/synth.tcl tools/flow.mk $$($(1)_SDC),$(1) $$($(1)_RTL) $$($(1)_BLACKBOXES) $$($(1)_MACROS) $$(foreach part,$$($(1)_PARTITIONS),$$($$(part)_VIEWS_HASH)))
$(1)_FLOORPLAN_HASH := $$(call stage_hash,flow/$(1)/config.mk flow/common.mk $$(filter-out $(PLACE_SCRIPTS),$$(call level_scripts,$(1))),$$($(1)_SYNTH_HASH))
$(1)_PLACE_HASH := $$(call stage_hash,flow/$(1)/config.mk $(PLACE_SCRIPTS),$$($(1)_FLOORPLAN_HASH))
$(1)_CTS_HASH := $$(call stage_hash,$(CTS_SCRIPTS),$$($(1)_PLACE_HASH))
$(1)_GRT_HASH := $$(call stage_hash,flow/common.mk flow/scripts/fastroute.tcl,$$($(1)_CTS_HASH))
$(1)_ROUTE_HASH := $$(call stage_hash,flow/common.mk flow/scripts/route_again.tcl,$$($(1)_GRT_HASH)$(if $(filter spm_top,$(1)), $(SKIP_DETAILED_ROUTE)))
$(1)_FINAL_HASH := $$(call stage_hash,flow/common.mk $(FINAL_SCRIPTS),$$($(1)_ROUTE_HASH))
$(1)_VIEWS_HASH := $$(call stage_hash,flow/scripts/write_views.tcl,$$($(1)_FINAL_HASH))

$(1)-synth: $$($(1)_STAMPS)/synth-$$($(1)_SYNTH_HASH)
$(1)-floorplan: $$($(1)_STAMPS)/floorplan-$$($(1)_FLOORPLAN_HASH)
$(1)-place: $$($(1)_STAMPS)/place-$$($(1)_PLACE_HASH)
$(1)-cts: $$($(1)_STAMPS)/cts-$$($(1)_CTS_HASH)
$(1)-grt: $$($(1)_STAMPS)/grt-$$($(1)_GRT_HASH)
$(1)-route: $$($(1)_STAMPS)/route-$$($(1)_ROUTE_HASH)
$(1)-final: $$($(1)_STAMPS)/final-$$($(1)_FINAL_HASH)
$(1)-views: $$($(1)_STAMPS)/views-$$($(1)_VIEWS_HASH)

# The top reads its partitions' views as soon as its netlist enters the layout database.
$$($(1)_STAMPS)/synth-$$($(1)_SYNTH_HASH): | $$(foreach part,$$($(1)_PARTITIONS),$$(part)-views)
	@mkdir -p $$(@D) && rm -f $$(@D)/synth-*
	$$(call run_synth,$(1))
	@touch $$@

$(call stage_rule,$(1),floorplan,synth,run_floorplan)
$(call stage_rule,$(1),place,floorplan,run_place)
$(call stage_rule,$(1),cts,place,run_cts)
$(call stage_rule,$(1),grt,cts,run_grt)
$(call stage_rule,$(1),route,grt,run_route)
$(call stage_rule,$(1),final,route,run_final)
$(call stage_rule,$(1),views,final,run_views)

$(1)-check: $(1)-place
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/$(1).place.def \
	  $$(foreach part,$$($(1)_PARTITIONS),--lef $(BUILD)/$$(part)/$$(part).lef)

# The SLVT share of the routed cells, since the repairs after the tree and at global route add SLVT cells.
$(1)-slvt: $(1)-final
	$(PYTHON) scripts/vt_share.py $(BUILD)/$(1)/final.def

# Router violations and negative slack at the end of the flow no worse than what the level's own pending
# row (LEVEL_flow) states.
$(1)-gate: $(1)-final
	$(PYTHON) scripts/flow_gate.py --level $(1) --route-log $(BUILD)/$(1)/route.log --final-log $(BUILD)/$(1)/final.log \
	  --config flow/$(1)/config.mk

# The last netlist that the flow writes, against the RTL.
$(1)-equiv: $(1)-final
	$$(call run_equiv,$(1))

# Every chain of the level's last netlist flushed in shift mode; at the top through the partitions' netlists.
$(1)-scan: $(1)-final
	BUILD=$(BUILD) THREADS=$(THREADS) tools/scan_flush.sh $(1)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-views $(1)-check $(1)-slvt $(1)-gate $(1)-equiv $(1)-scan
endef

# One stage of a level after synthesis: $(1) level, $(2) stage, $(3) stage before, $(4) recipe.
define stage_rule
$$($(1)_STAMPS)/$(2)-$$($(1)_$(call upper,$(2))_HASH): | $$($(1)_STAMPS)/$(3)-$$($(1)_$(call upper,$(3))_HASH)
	@rm -f $$(@D)/$(2)-*
	$$(call $(4),$(1))
	@touch $$@
endef
upper = $(shell echo $(1) | tr a-z A-Z)

$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))

# SCAN AND RESET SIMULATIONS
scan: $(foreach level,$(LEVELS),$(level)-scan)

# No control output of the top is unknown after reset, in four states from an unknown start.
four-state:
	BUILD=$(BUILD) THREADS=$(THREADS) tools/four_state_reset.sh

four-state-netlist: spm_top-final
	BUILD=$(BUILD) THREADS=$(THREADS) tools/four_state_reset.sh --netlist

.PHONY: scan four-state four-state-netlist

# FLAT TIMING AND MEASUREMENTS
# Timing across the levels with each level's parasitics, against the partitions' port budgets.
flat-timing: $(foreach level,$(LEVELS),$(level)-final)
	BUILD=$(BUILD) THREADS=$(THREADS) tools/flat_timing.sh

# Clock latency and skew of each level at the slow and fast corners.
clock-tree: $(foreach level,$(LEVELS),$(level)-final)
	BUILD=$(BUILD) THREADS=$(THREADS) tools/clock_tree.sh

# Die, core and utilization of each level from its final DEF.
outline: $(foreach level,$(LEVELS),$(level)-final)
	$(PYTHON) scripts/outline.py --build $(BUILD) --rst $(BUILD)/outline.rst

.PHONY: flat-timing clock-tree outline

# TARGETS FOR ONE LEVEL
synth floorplan place cts grt route final views check slvt equiv: %: $(LEVEL)-%

all: $(foreach level,$(LEVELS),$(level)-check $(level)-final $(level)-slvt)

# Each check is seen to fail on a faulty input of its own.
check-cases:
	! $(PYTHON) scripts/check_floorplan.py --level spm_bank --def tests/cases/bank_floorplan_faults.def
	! $(PYTHON) scripts/vt_share.py tests/cases/slvt_over_limit.v
	$(call run_equiv_fault_case,tests/cases/equiv_fault)
	status=0; BUILD=$(BUILD) tools/scan_flush.sh --case tests/cases/scan_fault || status=$$?; test $$status -eq 1
	status=0; BUILD=$(BUILD) tools/four_state_reset.sh --patch tests/cases/four_state_fault.patch || status=$$?; test $$status -eq 1
	BUILD=$(BUILD) THREADS=$(THREADS) tools/flat_timing.sh --levels tests/cases/flat_timing/pass.levels --out $(BUILD)/cases/flat_pass
	status=0; BUILD=$(BUILD) THREADS=$(THREADS) tools/flat_timing.sh --levels tests/cases/flat_timing/renamed_port.levels --out $(BUILD)/cases/flat_renamed_port || status=$$?; test $$status -eq 2
	status=0; BUILD=$(BUILD) THREADS=$(THREADS) tools/flat_timing.sh --levels tests/cases/flat_timing/unannotated.levels --out $(BUILD)/cases/flat_unannotated || status=$$?; test $$status -eq 2
	BUILD=$(BUILD) THREADS=$(THREADS) tools/flat_timing.sh --levels tests/cases/flat_timing/corner.levels --out $(BUILD)/cases/flat_corner
	BUILD=tests/cases/levels_signoff/layout spm_top_SIGNOFF=tests/cases/levels_signoff/judged tools/levels_file.sh spm_top | grep -x 'top spm_top .* tests/cases/levels_signoff/judged/parasitics/%CORNER%.spef constraints/spm_top.func.sdc' >/dev/null
	status=0; BUILD=tests/cases/levels_signoff/layout spm_top_SIGNOFF=tests/cases/levels_signoff/other tools/levels_file.sh spm_top || status=$$?; test $$status -eq 2
	BUILD=$(BUILD) THREADS=$(THREADS) tools/clock_tree.sh --levels tests/cases/flat_timing/pass.levels --out $(BUILD)/cases/clock_pass
	status=0; BUILD=$(BUILD) THREADS=$(THREADS) tools/clock_tree.sh --levels tests/cases/flat_timing/unannotated.levels --out $(BUILD)/cases/clock_unannotated || status=$$?; test $$status -eq 2
	status=0; $(PYTHON) scripts/outline.py spm_bank --def tests/cases/outline_unknown_master.def || status=$$?; test $$status -eq 2
	status=0; $(PYTHON) scripts/flow_gate.py --level spm_map --route-log tests/cases/flow_gate/route.log \
	  --final-log tests/cases/flow_gate/final.log --pending tests/cases/flow_gate/pending || status=$$?; test $$status -eq 1

.PHONY: synth floorplan place cts grt route final views check slvt equiv all check-cases
.DEFAULT_GOAL := all

# CONTINUOUS INTEGRATION
# The sign-off command judges the bench, the early constraints and taps; the project's own checks
# hold the placed design to the floorplan and scan targets and the routed cells to the SLVT share.
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci-function:
	$(SIGNOFF) lock
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/$(level).function &&) true

# The levels' early runs go side by side, since each one's constraints audit can take up to its time-out.
ci-early: $(foreach level,$(LEVELS),$(level)-early)

$(foreach level,$(LEVELS),$(level)-early): %-early: all
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/$*.place.def -j $(THREADS) --out $(BUILD)/signoff/$*.early

ci-equiv: all
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory $(level)-equiv &&) true

ci-scan: all
	$(MAKE) --no-print-directory scan four-state

ci-gate: $(foreach level,$(LEVELS),$(level)-gate)

ci: ci-function check-cases ci-gate ci-early ci-equiv ci-scan

.PHONY: ci ci-function ci-gate ci-early ci-equiv ci-scan $(foreach level,$(LEVELS),$(level)-early)

# SIGN-OFF
# Run outside CI, from a clean checkout: every level is built to GDS, the sign-off command judges the
# partitions and then the top, one at a time, and the project's own checks follow. Every step runs even
# after one has failed, and the target fails if any did.
SIGNOFF_CHECKS := $(foreach level,$(LEVELS),$(level)-check $(level)-slvt) scan four-state flat-timing

signoff: $(foreach level,$(LEVELS),$(level)-final) $(foreach part,$(spm_top_PARTITIONS),$(part)-views)
	status=0; \
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml -j $(THREADS) --out $(BUILD)/signoff/$(level) || status=1;) \
	$(foreach check,$(SIGNOFF_CHECKS),$(MAKE) --no-print-directory $(check) || status=1;) \
	exit $$status

.PHONY: signoff

# LAYOUT PICTURES
# Committed under doc/images; each is made from the level's final DEF. The congestion picture shows the
# global route's guides against the tracks of each gcell.
macro_lefs = $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef \
  $(ASAP7_DIR)/lef/fakeram7_128x64.lef $(ASAP7_DIR)/lef/fakeram7_64x256.lef
image_lefs = $(macro_lefs) $(wildcard $(foreach part,spm_bank spm_map,$(BUILD)/$(part)/$(part).lef))
routing_layers = $(if $(filter spm_top,$(1)),M2$(comma)M3$(comma)M4$(comma)M5$(comma)M6$(comma)M7,M2$(comma)M3$(comma)M4$(comma)M5$(comma)M6)
comma := ,

%-image: %-final
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(image_lefs)' IMAGE_DEF=$(BUILD)/$*/final.def \
	  IMAGE_FILE=$(PROJECT_ROOT)/doc/images/$*.png IMAGE_WIDTH=$(if $(filter spm_top,$*),1200,600) \
	  openroad -exit -no_init scripts/layout_image.tcl > $(BUILD)/$*/image.log 2>&1
	$(PYTHON) scripts/congestion_image.py --def $(BUILD)/$*/final.def \
	  --guide $(call results_dir,$*)/route.guide $(foreach lef,$(image_lefs),--lef $(lef)) \
	  --layers $(call routing_layers,$*) --tile $(if $(filter spm_top,$*),2.28,1.14) \
	  --scale $(if $(filter spm_top,$*),1,3) --out $(PROJECT_ROOT)/doc/images/$*_congestion.png

images: $(foreach level,$(LEVELS),$(level)-image)

.PHONY: images

# PROTOCOL MODELS
# Run outside CI; they need Debian's rumur.
model:
	$(MAKE) --no-print-directory -C model BUILD=$(BUILD)/model THREADS=$(THREADS)

.PHONY: model
