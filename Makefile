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

.PHONY: all views unit ci ci-signoff ci-signoff-gc_lane ci-signoff-gc_top ci-layout ci-early ci-floorplan ci-gate ci-equiv ci-function ci-implementation signoff signoff-lane signoff-top FORCE

# Hand-off views of both levels
VIEWS_DIR := build/views
all: views

views: gc_lane-layout gc_top-layout
	@mkdir -p $(VIEWS_DIR)/gc_lane $(VIEWS_DIR)/gc_top
	cp build/gc_lane/final.gds build/gc_lane/gc_lane.lef build/gc_lane/final.v $(VIEWS_DIR)/gc_lane/
	cp $(foreach corner,$(CORNERS),build/gc_lane/gc_lane_$(corner).lib) $(VIEWS_DIR)/gc_lane/
	cp build/gc_lane/slow.spef build/gc_lane/fast.spef constraints/gc_lane.sdc $(VIEWS_DIR)/gc_lane/
	cp build/gc_top/final.gds build/gc_top/final.v build/gc_top/slow.spef build/gc_top/fast.spef $(VIEWS_DIR)/gc_top/
	cp constraints/gc_top.sdc $(VIEWS_DIR)/gc_top/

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

# Negative slack or router violations that signoff/pending doesn't list
ci-gate: ci-layout
	tests/gate/run_selftest.sh
	python3 tests/gate/flow_gate.py gc_lane gc_top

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
ci-floorplan: gc_lane-check gc_top-check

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
signoff: signoff-lane signoff-top checks

signoff-lane: gc_lane-layout
	signoff run signoff/gc_lane.toml

signoff-top: gc_top-layout
	signoff run signoff/gc_top.toml

FORCE:

# Layout pictures of both levels, made from their placed pictures
runs/gc_top.png: build/gc_top/placed.png
	convert $< -resize 1200x $@

runs/gc_lane.png: build/gc_lane/placed.png
	convert $< -resize 1200x $@
