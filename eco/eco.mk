# Functional ECOs on the frozen layout
# An ECO named NAME is eco/NAME/rtl.patch, a script eco/NAME/LEVEL.tcl for each level that it changes, and
# signoff/eco_NAME_LEVEL.toml for each level that it signs off. Everything it builds lies under build/eco/NAME.

ECO_DIR ?= build/eco
ECO_NAMES := $(patsubst eco/%/,%,$(wildcard eco/*/))

# Patched checkout of an ECO, and the levels that it changes
eco_tree = $(ECO_DIR)/$(1)/tree
eco_levels = $(foreach level,$(LAYOUT_LEVELS),$(if $(wildcard eco/$(1)/$(level).tcl),$(level)))

# Keep make in the patched checkout from laying out a level again: its layout is the frozen one or the ECO's
ECO_KEEP := $(foreach level,$(LAYOUT_LEVELS),-o build/$(level)/fill.odb -o build/$(level)/final.def -o build/$(level)/final.v)

# Files that a level hands to the ECO's checkout unchanged, and the lane's views
ECO_FROZEN_FILES := fill.odb final.def final.v final.gds final.gds.sum slow.spef slow.spef.sum fast.spef synth.v
ECO_LANE_VIEWS := gc_lane.lef $(foreach corner,$(CORNERS),gc_lane_$(corner).lib)

.PHONY: eco-all

# Every ECO of the project, each from its frozen layout
eco-all: $(foreach name,$(ECO_NAMES),eco-$(name))

signoff: eco-all

eco-%:
	@test -d eco/$* || { echo "eco: no folder eco/$*"; exit 1; }
	$(MAKE) eco-tree-$*
	$(MAKE) eco-bench-$*
	$(MAKE) eco-layout-$*
	$(MAKE) eco-signoff-$*

# Copy the checkout with its uncommitted files, and apply the ECO's patch to the RTL and tests
# The copy sits two folders below links to the checkout's neighbours, as the checkout sits among them, for sign-off's lock check.
eco-tree-%:
	@test -d eco/$* || { echo "eco: no folder eco/$*"; exit 1; }
	@echo "eco: $* checkout in $(call eco_tree,$*)"
	rm -rf $(call eco_tree,$*)
	mkdir -p $(call eco_tree,$*)
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(call eco_tree,$*)
	if [ -f eco/$*/rtl.patch ]; then patch -p1 -d $(call eco_tree,$*) < eco/$*/rtl.patch; fi
	for neighbour in $(filter-out $(abspath .),$(abspath $(wildcard ../*))); do ln -sfn $$neighbour $(ECO_DIR)/$*/; done

# Run the testbench on the patched RTL
eco-bench-%:
	$(MAKE) -C $(call eco_tree,$*) bench

# Synthesize one level of an ECO, edit its frozen layout by the ECO's script and route the change: ECO, level
# A changed lane gets new views at once, since the top's synthesis and layout read them.
define eco_level_steps
@echo "eco: $(1) synthesis of $(2)"
$(MAKE) -C $(call eco_tree,$(1)) $(ECO_KEEP) build/$(2)/synth.v
@echo "eco: $(1) edits of $(2) by eco/$(1)/$(2).tcl"
@cd $(call eco_tree,$(1)) && $(call layout_env,$(2)) INPUT_DB=build/frozen/$(2)/fill.odb OUTPUT_DB=build/$(2)/fill.odb \
  OUTPUT_DEF=build/$(2)/final.def ECO_SCRIPT=eco/$(1)/$(2).tcl $(LAYOUT_RUN) build/$(2)/functional_eco.log eco/apply.tcl > /dev/null \
  || { tail -20 build/$(2)/functional_eco.log; exit 1; }
@cat $(call eco_tree,$(1))/build/$(2)/functional_eco.txt
$(if $(filter gc_lane,$(2)),$(MAKE) -C $(call eco_tree,$(1)) $(ECO_KEEP) $(addprefix build/gc_lane/,$(ECO_LANE_VIEWS)))

endef

# Start from the frozen layout of every level, then synthesize, edit and route each level that the ECO changes, lane first
eco-layout-%: $(foreach level,$(LAYOUT_LEVELS),$(level)-layout)
	@test -d $(call eco_tree,$*) || { echo "eco: make eco-tree-$* first"; exit 1; }
	@echo "eco: $* changes $(or $(call eco_levels,$*),no level)"
	@set -e; tree=$(call eco_tree,$*); \
	for level in $(LAYOUT_LEVELS); do \
	  rm -rf $$tree/build/frozen/$$level $$tree/build/$$level; \
	  mkdir -p $$tree/build/frozen/$$level $$tree/build/$$level; \
	  cp -a build/$$level/fill.odb build/$$level/final.def $$tree/build/frozen/$$level/; \
	  case " $(call eco_levels,$*) " in \
	    *" $$level "*) ;; \
	    *) for file in $(ECO_FROZEN_FILES); do cp -a build/$$level/$$file $$tree/build/$$level/; done ;; \
	  esac; \
	done; \
	case " $(call eco_levels,$*) " in \
	  *" gc_lane "*) ;; \
	  *) for file in $(ECO_LANE_VIEWS); do cp -a build/gc_lane/$$file $$tree/build/gc_lane/; done ;; \
	esac; \
	find $$tree/build -type f -exec touch {} +
	$(foreach level,$(call eco_levels,$*),$(call eco_level_steps,$*,$(level)))
	$(MAKE) -C $(call eco_tree,$*) $(ECO_KEEP) $(foreach level,$(LAYOUT_LEVELS),build/$(level)/final.gds build/$(level)/slow.spef)

# Sign off each level that the ECO names a configuration for, lane first
# ECO_SIGNOFF_ARGS takes sign-off's options for a partial run while you work, such as --only frozen,equiv.
ECO_SIGNOFF_ARGS ?=

eco-signoff-%:
	@set -e; configs="$(wildcard $(foreach level,$(LAYOUT_LEVELS),signoff/eco_$*_$(level).toml))"; \
	test -n "$$configs" || { echo "eco: no signoff/eco_$*_LEVEL.toml"; exit 1; }; \
	for config in $$configs; do \
	  echo "eco: $* sign-off by $$config"; \
	  ( cd $(call eco_tree,$*) && signoff run $$config $(ECO_SIGNOFF_ARGS) ); \
	done
