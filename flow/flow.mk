# Layout flow

# Folders and inputs
BUILD ?= build
FLOW_DIR ?= flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_LEVELS := gc_lane gc_top
NETLIST_gc_lane ?= $(BUILD)/gc_lane/synth.v
NETLIST_gc_top ?= $(BUILD)/gc_top/synth.v
SDC_gc_lane ?= constraints/gc_lane.sdc
SDC_gc_top ?= constraints/gc_top.sdc
LANE_ABSTRACT_STAGE ?= fill

# Stages in order, with the DEF that each hands on
STAGES_gc_lane := floorplan pins power scan_swap global_place scan_stitch place cts global_route route eco fill
STAGES_gc_top := floorplan macros pins power scan_swap global_place scan_stitch place cts global_route route eco ports fill
DEF_scan_swap := floorplan.def
DEF_place := placed.def
DEF_cts := cts.def
DEF_route := routed.def
DEF_fill := final.def

# Scripts that a stage sources besides its own and common.tcl
STAGE_SOURCES_global_place := $(FLOW_DIR)/spares.tcl
STAGE_SOURCES_eco := eco/layout_changes.tcl
STAGE_SOURCES_ports := eco/layout_changes.tcl

# Views that every stage of a level reads besides its checkpoint
CORNERS := slow fast typical
LANE_VIEWS := $(BUILD)/gc_lane/gc_lane.lef $(foreach corner,$(CORNERS),$(BUILD)/gc_lane/gc_lane_$(corner).lib)
VIEWS_gc_lane :=
VIEWS_gc_top := $(LANE_VIEWS)

# Cell layouts that the GDS takes in
GDS_CELLS_gc_lane := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_CELLS_gc_top := $(GDS_CELLS_gc_lane) $(BUILD)/gc_lane/final.gds

# Environment of every layout session
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_$(1)) NETLIST=$(NETLIST_$(1)) \
  CTS_ARGS="$(CTS_ARGS_$(1))"

# Rewrite a content sum of files and options only when it changes, so that a file touched but not changed reruns nothing
define write_sum
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "options: $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one layout session, log it and record its time
define run_session
	@echo "layout: $(1) $(2)"
	@start=$$(date +%s); \
	$(layout_env) $(4) $(3) $(BUILD)/$(1)/$(2).log $(FLOW_DIR)/$(5) > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/runtimes.txt
endef

# Rules of one stage: level, stage, previous stage
define stage_rules
$(BUILD)/$(1)/$(2).sum: $(if $(3),$(BUILD)/$(1)/$(3).odb,$(NETLIST_$(1))) $(VIEWS_$(1)) FORCE
	$$(call write_sum,$(FLOW_DIR)/$(2).tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_$(1)) $(STAGE_HOOK_$(2)) $(STAGE_SOURCES_$(2)) $$(filter-out FORCE,$$^),$(if $(filter cts,$(2)),$(CTS_ARGS_$(1))))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$$(call run_session,$(1),$(2),$(LAYOUT_RUN),INPUT_DB=$(3:%=$(BUILD)/$(1)/%.odb) OUTPUT_DB=$$@ OUTPUT_DEF=$(DEF_$(2):%=$(BUILD)/$(1)/%) STAGE_HOOK=$(STAGE_HOOK_$(2)),$(2).tcl)

$(if $(DEF_$(2)),$(BUILD)/$(1)/$(DEF_$(2)): $(BUILD)/$(1)/$(2).odb ;)
$(if $(filter fill,$(2)),$(BUILD)/$(1)/final.v: $(BUILD)/$(1)/$(2).odb ;)

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

# Chain a level's stages, each to the one before it
define chain_rules
$(eval $(call stage_rules,$(1),$(firstword $(2)),$(3)))
$(if $(word 2,$(2)),$(call chain_rules,$(1),$(wordlist 2,99,$(2)),$(firstword $(2))))
endef

# Rules of one level's outputs
define level_rules
$(BUILD)/$(1)/final.gds.sum: $(BUILD)/$(1)/final.def $(GDS_CELLS_$(1)) FORCE
	$$(call write_sum,$(FLOW_DIR)/gds_merge.py $$(filter-out FORCE,$$^))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.gds.sum
	@echo "layout: $(1) gds"
	@$(GDS_MERGE) -rd level=$(1) -rd layout_def=$(BUILD)/$(1)/final.def -rd out=$$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(if $(filter gc_top,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BUILD)/gc_lane/gc_lane.lef)" \
	  -rd gds="$(GDS_CELLS_$(1))" -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -r $(FLOW_DIR)/gds_merge.py > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }

$(BUILD)/$(1)/slow.spef.sum: $(BUILD)/$(1)/fill.odb FORCE
	$$(call write_sum,$(FLOW_DIR)/extract.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/parasitics.tcl $$(filter-out FORCE,$$^))

$(BUILD)/$(1)/slow.spef: $(BUILD)/$(1)/slow.spef.sum
	$$(call run_session,$(1),extract,$(LAYOUT_RUN),INPUT_DB=$(BUILD)/$(1)/fill.odb,extract.tcl)

$(BUILD)/$(1)/fast.spef: $(BUILD)/$(1)/slow.spef ;

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def $(FLOW_DIR)/picture.tcl
	$$(call run_session,$(1),picture_$$*,$(LAYOUT_VIEW),INPUT_DEF=$$< OUTPUT_PNG=$$@,picture.tcl)

.PHONY: $(1)-layout $(1)-extract $(1)-check
$(1)-extract: $(BUILD)/$(1)/slow.spef $(BUILD)/$(1)/fast.spef
$(1)-layout: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/slow.spef $(BUILD)/$(1)/placed.png

$(1)-check: $(BUILD)/$(1)/place.odb
	@$(layout_env) INPUT_DB=$$< $(LAYOUT_RUN) $(BUILD)/$(1)/check_floorplan.log tests/check_floorplan.tcl
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call chain_rules,$(level),$(STAGES_$(level)),)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_rules,$(level))))

# Write the lane's views from one of its checkpoints
LANE_ABSTRACT_DB := $(BUILD)/gc_lane/$(LANE_ABSTRACT_STAGE).odb

$(BUILD)/gc_lane/gc_lane.lef: $(LANE_ABSTRACT_DB) $(FLOW_DIR)/abstract_lef.tcl
	$(call run_session,gc_lane,abstract_lef,$(LAYOUT_RUN),INPUT_DB=$< OUTPUT_LEF=$@,abstract_lef.tcl)

$(BUILD)/gc_lane/gc_lane_%.lib: $(LANE_ABSTRACT_DB) $(BUILD)/gc_lane/slow.spef $(FLOW_DIR)/abstract_lib.tcl $(SDC_gc_lane)
	$(call run_session,gc_lane,abstract_$*,$(LAYOUT_RUN),INPUT_DB=$< CORNER=$* OUTPUT_LIB=$@,abstract_lib.tcl)

.PHONY: layout FORCE
layout: $(foreach level,$(LAYOUT_LEVELS),$(level)-layout)
FORCE:

# Fail the pin comparison of the floorplan check on two swapped pins, and pass it on the designed order
.PHONY: pin-order-selftest
pin-order-selftest: $(BUILD)/gc_lane/place.odb
	@$(call layout_env,gc_lane) INPUT_DB=$< LAYOUT_RUN="$(LAYOUT_RUN)" tests/pin_order_selftest.sh

# Compare each routed level's extraction with sign-off's, net by net, into parasitic_compare.txt beside it
PARASITIC_SIGNOFF ?= $(BUILD)/signoff
PARASITIC_SPEF ?= slow.spef
.PHONY: parasitic-compare
parasitic-compare:
	@for level in $(LAYOUT_LEVELS); do \
	  echo "parasitic-compare: $$level"; \
	  python3 $(FLOW_DIR)/compare_parasitics.py --def $(BUILD)/$$level/final.def --flow $(BUILD)/$$level/$(PARASITIC_SPEF) \
	    --reference $(PARASITIC_SIGNOFF)/$$level/parasitics/SS.spef > $(BUILD)/$$level/parasitic_compare.txt || exit 1; \
	done
