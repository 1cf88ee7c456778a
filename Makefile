# Akagera-GC build

.DEFAULT_GOAL := all
SHELL := /bin/bash
export TMPDIR := /tmp

include tools/tools.mk
include tools/layout.mk
include flow/flow.mk
include tests/tests.mk
include model/model.mk
include signoff/scripts/checks.mk
include eco/eco.mk

.PHONY: all views views-gc_lane views-gc_top views-selftest unit ci ci-signoff ci-signoff-gc_lane ci-signoff-gc_top ci-layout ci-early ci-floorplan ci-gate ci-equiv ci-function ci-implementation signoff signoff-lane signoff-top FORCE

# Hand-off views of both levels
# Each level's folder in build/views holds its routed database and DEF, GDS, routed netlist, SPEF per corner,
# LEF, Liberty per corner, standalone SDC per mode and corner, pin order and scan chains.
VIEWS_DIR := build/views
VIEW_LEVELS := gc_lane gc_top
VIEW_MODES := func shift
VIEW_SDC_CORNERS := slow fast
VIEW_LIB_CORNERS := slow typical fast
VIEW_METAL_gc_lane := 5
VIEW_METAL_gc_top := 7
all: views

views: $(foreach level,$(VIEW_LEVELS),views-$(level))

# Keep the constraints and the slacks that each check compares
.SECONDARY: $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SDC_CORNERS),\
  $(BUILD)/$(level)/views/$(level)_$(mode)_$(corner).sdc $(BUILD)/$(level)/views/$(level)_$(mode)_$(corner).slacks)))

# Views of one level, and the checks that they pass
define view_rules
views-$(1): gc_lane-layout gc_top-layout \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SDC_CORNERS),$(BUILD)/$(1)/views/$(1)_$(mode)_$(corner).checked)) \
  $(BUILD)/$(1)/views/$(1)_pins.txt $(BUILD)/$(1)/views/$(1)_scan_chains.txt $(BUILD)/$(1)/views/$(1)_abstract.checked
	@mkdir -p $(VIEWS_DIR)/$(1)
	@echo "views: collecting $(1) into $(VIEWS_DIR)/$(1)"
	cp $(BUILD)/$(1)/fill.odb $(VIEWS_DIR)/$(1)/$(1).odb
	cp $(BUILD)/$(1)/final.def $(VIEWS_DIR)/$(1)/$(1).def
	cp $(BUILD)/$(1)/final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/final.v $(VIEWS_DIR)/$(1)/$(1).v
	$(foreach corner,$(VIEW_SDC_CORNERS),cp $(BUILD)/$(1)/$(corner).spef $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef;)
	cp $(BUILD)/$(1)/$(1).lef $(foreach corner,$(VIEW_LIB_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) $(VIEWS_DIR)/$(1)/
	cp $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SDC_CORNERS),$(BUILD)/$(1)/views/$(1)_$(mode)_$(corner).sdc)) $(VIEWS_DIR)/$(1)/
	cp $(BUILD)/$(1)/views/$(1)_pins.txt $(BUILD)/$(1)/views/$(1)_scan_chains.txt $(VIEWS_DIR)/$(1)/

# Hold the LEF and the Liberty views to the designed pins, the supply pins and the blockages
$(BUILD)/$(1)/views/$(1)_abstract.checked: $(BUILD)/$(1)/$(1).lef $(foreach corner,$(VIEW_LIB_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) \
  $(FLOW_DIR)/pins_$(1).txt $(FLOW_DIR)/views_check.py
	@mkdir -p $$(@D)
	python3 $(FLOW_DIR)/views_check.py --level $(1) --pins $(FLOW_DIR)/pins_$(1).txt --lef $(BUILD)/$(1)/$(1).lef \
	  --metal $(VIEW_METAL_$(1)) --supply-layer M$(VIEW_METAL_$(1)) \
	  --liberty $(foreach corner,$(VIEW_LIB_CORNERS),$(corner)=$(BUILD)/$(1)/$(1)_$(corner).lib)
	@touch $$@

# Write the pin order of the routed level, and hold it to the designed order
$(BUILD)/$(1)/views/$(1)_pins.txt: $(BUILD)/$(1)/fill.odb $(FLOW_DIR)/pin_order.tcl $(FLOW_DIR)/pins_$(1).txt
	@mkdir -p $$(@D)
	$$(call run_session,$(1),views_pins,$(LAYOUT_RUN),INPUT_DB=$$< OUTPUT_PINS=$$@.new,pin_order.tcl)
	@if diff <(grep -v '^#' $(FLOW_DIR)/pins_$(1).txt) <(grep -v '^#' $$@.new); then \
	  echo "views: $(1) pins PASS, at their places in $(FLOW_DIR)/pins_$(1).txt"; mv $$@.new $$@; \
	else echo "views: $(1) pins FAIL, off their places in $(FLOW_DIR)/pins_$(1).txt"; exit 1; fi

# Write the source constraints' port slacks of one mode and corner, then the standalone file, and compare them
$(BUILD)/$(1)/views/$(1)_%.slacks: $(BUILD)/$(1)/fill.odb $(BUILD)/$(1)/slow.spef $(FLOW_DIR)/views_sdc_compare.tcl $(SDC_$(1))
	@mkdir -p $$(@D)
	$$(call run_session,$(1),views_slacks_$$*,$(LAYOUT_RUN),INPUT_DB=$$< MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  SPEF=$(BUILD)/$(1)/$$(word 2,$$(subst _, ,$$*)).spef OUTPUT=$$@,views_sdc_compare.tcl)

$(BUILD)/$(1)/views/$(1)_%.sdc: $(BUILD)/$(1)/fill.odb $(BUILD)/$(1)/slow.spef $(FLOW_DIR)/write_sdc.tcl $(SDC_$(1))
	@mkdir -p $$(@D)
	$$(call run_session,$(1),views_sdc_$$*,$(LAYOUT_RUN),INPUT_DB=$$< MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  SPEF=$(BUILD)/$(1)/$$(word 2,$$(subst _, ,$$*)).spef OUTPUT_SDC=$$@,write_sdc.tcl)

$(BUILD)/$(1)/views/$(1)_%.checked: $(BUILD)/$(1)/views/$(1)_%.sdc $(BUILD)/$(1)/views/$(1)_%.slacks
	@! grep -n '^[^#]*\(source \|env(\|\$$$$\)' $$< || { echo "views: $$< reads a file or a variable"; exit 1; }
	$$(call run_session,$(1),views_check_$$*,$(LAYOUT_RUN),INPUT_DB=$(BUILD)/$(1)/fill.odb CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  SPEF=$(BUILD)/$(1)/$$(word 2,$$(subst _, ,$$*)).spef SDC_FILE=$$< REFERENCE=$$(word 2,$$^),views_sdc_compare.tcl)
	@grep -h "^PASS\|^FAIL" $(BUILD)/$(1)/views_check_$$*.log
	@touch $$@
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

# Trace the scan chains of each routed level, the lane's first, since the top's chains run through it
$(BUILD)/gc_lane/views/gc_lane_scan_chains.txt: $(BUILD)/gc_lane/fill.odb $(FLOW_DIR)/scan_chains.tcl
	@mkdir -p $(@D)
	$(call run_session,gc_lane,views_scan,$(LAYOUT_RUN),INPUT_DB=$< OUTPUT_CHAINS=$@,scan_chains.tcl)

$(BUILD)/gc_top/views/gc_top_scan_chains.txt: $(BUILD)/gc_top/fill.odb $(FLOW_DIR)/scan_chains.tcl $(BUILD)/gc_lane/views/gc_lane_scan_chains.txt
	@mkdir -p $(@D)
	$(call run_session,gc_top,views_scan,$(LAYOUT_RUN),INPUT_DB=$< LANE_CHAINS=$(word 3,$^) OUTPUT_CHAINS=$@,scan_chains.tcl)

# Write the top's outline view and its functional timing views, one corner a session, as the lane's are written
$(BUILD)/gc_top/gc_top.lef: $(BUILD)/gc_top/fill.odb $(FLOW_DIR)/abstract_lef.tcl
	$(call run_session,gc_top,abstract_lef,$(LAYOUT_RUN),INPUT_DB=$< OUTPUT_LEF=$@,abstract_lef.tcl)

$(BUILD)/gc_top/gc_top_%.lib: $(BUILD)/gc_top/fill.odb $(BUILD)/gc_top/slow.spef $(FLOW_DIR)/abstract_lib.tcl $(SDC_gc_top)
	$(call run_session,gc_top,abstract_$*,$(LAYOUT_RUN),INPUT_DB=$< CORNER=$* SIGNOFF_MODE=func OUTPUT_LIB=$@,abstract_lib.tcl)

# Fail the comparison of the standalone constraints on an input budget moved by 5 ps and on a dropped exception
views-selftest: $(BUILD)/gc_lane/views/gc_lane_func_slow.sdc $(BUILD)/gc_lane/views/gc_lane_func_slow.slacks
	@awk '!done && /^set_input_delay .* -max / { $$5 = $$5 + 5; done = 1 } { print }' $< > $(BUILD)/gc_lane/views/bad_budget.sdc
	@awk '!done && /^set_false_path -hold / { done = 1; next } { print }' $< > $(BUILD)/gc_lane/views/bad_exception.sdc
	@for bad in budget exception; do \
	  echo "views self-test: gc_lane func slow with a bad $$bad"; \
	  ! cmp -s $< $(BUILD)/gc_lane/views/bad_$$bad.sdc || { echo "VIEWS SELFTEST FAIL: the $$bad was not changed"; exit 1; }; \
	  if $(call layout_env,gc_lane) INPUT_DB=$(BUILD)/gc_lane/fill.odb CORNER=slow SPEF=$(BUILD)/gc_lane/slow.spef \
	    SDC_FILE=$(BUILD)/gc_lane/views/bad_$$bad.sdc REFERENCE=$(word 2,$^) \
	    $(LAYOUT_RUN) $(BUILD)/gc_lane/views_selftest_$$bad.log $(FLOW_DIR)/views_sdc_compare.tcl > /dev/null; then \
	    echo "VIEWS SELFTEST FAIL: the bad $$bad passed"; exit 1; fi; \
	  grep -h "^FAIL" $(BUILD)/gc_lane/views_selftest_$$bad.log; \
	done
	@echo "views self-test: gc_lane LEF with core_clk moved by one track"
	@sed 's/RECT  101.328 63.636 101.352 63.72 ;/RECT  101.52 63.636 101.544 63.72 ;/' $(BUILD)/gc_lane/gc_lane.lef > $(BUILD)/gc_lane/views/bad_pin.lef
	@! cmp -s $(BUILD)/gc_lane/gc_lane.lef $(BUILD)/gc_lane/views/bad_pin.lef || { echo "VIEWS SELFTEST FAIL: no pin was moved"; exit 1; }
	@if python3 $(FLOW_DIR)/views_check.py --level gc_lane --pins $(FLOW_DIR)/pins_gc_lane.txt --lef $(BUILD)/gc_lane/views/bad_pin.lef \
	  --metal 5 --supply-layer M5; then echo "VIEWS SELFTEST FAIL: the moved pin passed"; exit 1; fi
	@echo "VIEWS SELFTEST PASS"

# Unit benches of every module
unit:
	@status=0; for runner in tests/unit/run_*.sh; do echo "unit: $$runner"; $$runner || status=1; done; exit $$status

# Sign-off groups that need only the sources
# The two levels share the bench, so their runs go side by side.
CI_SIGNOFF_GROUPS ?= lock,design,bench,mutants,coverage
ci-signoff: ci-signoff-gc_lane ci-signoff-gc_top

ci-signoff-gc_lane ci-signoff-gc_top:
	signoff run signoff/$(@:ci-signoff-%=%).toml --only $(CI_SIGNOFF_GROUPS) --out build/signoff/ci_$(@:ci-signoff-%=%)

# Both levels through detailed routing, with the final netlists
ci-layout: gc_lane-fill gc_top-fill

# Negative slack after the last timing change of each level, or router violations, that signoff/pending doesn't list
ci-gate: ci-layout
	tests/gate/run_selftest.sh
	python3 tests/gate/flow_gate.py $(foreach level,gc_lane gc_top,$(level)=$(lastword $(filter eco ports,$(STAGES_$(level)))))

# The last netlist of each level against the RTL
# A proof that fails or stays undecided stops CI unless signoff/pending lists it as equiv-LEVEL
ci-equiv: ci-layout
	$(MAKE) equiv-lane LANE_NETLIST=build/gc_lane/final.v || grep -q "^equiv-gc_lane " signoff/pending
	$(MAKE) equiv-top TOP_NETLIST=build/gc_top/final.v || grep -q "^equiv-gc_top " signoff/pending

# Constraints and taps of each placed level
ci-early: build/gc_lane/placed.def build/gc_top/placed.def
	signoff run signoff/gc_lane.toml --early build/gc_lane/placed.def --out build/signoff/ci_early_gc_lane
	signoff run signoff/gc_top.toml --early build/gc_top/placed.def --out build/signoff/ci_early_gc_top

# Floorplan and scan targets of each placed level
ci-floorplan: gc_lane-check gc_top-check pin-order-selftest

# Continuous integration: the README's test command
# The function and the implementation go side by side, each in its own order
ci:
	$(MAKE) -j3 ci-function ci-implementation

# The sign-off bench runs the testbench and holds its misses to signoff/pending
ci-function: ci-signoff

ci-implementation:
	$(MAKE) synth
	$(MAKE) ci-layout
	$(MAKE) ci-early
	$(MAKE) ci-floorplan
	$(MAKE) ci-gate
	$(MAKE) ci-equiv

# Full sign-off of every level, lane first
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv, and --release applies the release bars.
signoff: signoff-lane signoff-top checks

signoff-lane: gc_lane-layout
	signoff run signoff/gc_lane.toml $(SIGNOFF_ARGS)

signoff-top: gc_top-layout
	signoff run signoff/gc_top.toml $(SIGNOFF_ARGS)

FORCE:

# Layout pictures of both levels, made from their placed pictures
runs/gc_top.png: build/gc_top/placed.png
	convert $< -resize 1200x $@

runs/gc_lane.png: build/gc_lane/placed.png
	convert $< -resize 1200x $@
