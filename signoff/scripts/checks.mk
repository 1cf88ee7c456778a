# Project checks beside sign-off
# Included by the Makefile; also runs alone as make -f signoff/scripts/checks.mk TARGET from the repository's root.

include tools/checks.mk

CHECKS_DIR ?= build/checks
CHECKS_SCRIPTS := signoff/scripts
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_LEVELS := gc_lane gc_top
CHECK_CORNERS := slow fast
CHECK_MODES := func shift

# Final netlist and parasitics of each level
# Layout writes them beside the level's DEF. CHECKS_SOURCE=signoff takes those of the last sign-off runs instead.
# {corner} stands for the corner's name.
CHECKS_SOURCE ?= layout
ifeq ($(CHECKS_SOURCE),signoff)
FINAL_NETLIST_gc_lane ?= build/signoff/gc_lane/layout/final.v
FINAL_NETLIST_gc_top ?= build/signoff/gc_top/layout/final.v
FINAL_SPEF_gc_lane ?= build/signoff/gc_lane/parasitics/{corner}.spef
FINAL_SPEF_gc_top ?= build/signoff/gc_top/parasitics/{corner}.spef
else
FINAL_NETLIST_gc_lane ?= build/gc_lane/final.v
FINAL_NETLIST_gc_top ?= build/gc_top/final.v
FINAL_SPEF_gc_lane ?= build/gc_lane/{corner}.spef
FINAL_SPEF_gc_top ?= build/gc_top/{corner}.spef
endif

# Constraints of each level
# The top's own file sees each lane through its timing view, so a flat run adds the lanes' crossing bounds.
CHECK_SDC_gc_lane ?= constraints/gc_lane.sdc
CHECK_SDC_gc_top ?= constraints/gc_top.sdc $(CHECKS_SCRIPTS)/flat_crossings.sdc

# Limits of the specification
POINTER_MAX_DELAY_PS := 500
POINTER_MAX_SPREAD_PS := 120
POINTER_BITS := 7
POINTER_BUSES_gc_lane := 2
POINTER_BUSES_gc_top := 8
CLOCK_LIMITS_gc_lane := {core_clk block - 60} {rx_clk block 380 60}
CLOCK_LIMITS_gc_top := {core_clk block 650 120} {core_clk lane - 60} {rx_clk* block 380 60}
SLVT_LIMIT_PCT := 25
SCAN_CHAINS_gc_lane := 4
SCAN_CHAINS_gc_top := 21
RX_INPUT_MAX_PS := 510
RX_INPUT_MIN_PS := 0
RX_PORTS_gc_lane := rx_clk rx_data*
RX_PORTS_gc_top := rx_clk0 rx_data0* rx_clk1 rx_data1* rx_clk2 rx_data2* rx_clk3 rx_data3*

# Parasitics that each level's timing reads
# The top's file holds every lane's nets as well, each boundary net joined across the lane pin, so that a
# wire's resistance on either side of the pin counts.
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
CHECK_SPEF_gc_lane = $(FINAL_SPEF_gc_lane)
CHECK_SPEF_gc_top = $(CHECKS_DIR)/gc_top_flat_{corner}.spef
SPEF_INPUTS_gc_top = $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/gc_top_flat_$(corner).spef)

$(CHECKS_DIR)/gc_top_flat_%.spef: $(subst {corner},%,$(FINAL_SPEF_gc_top)) $(subst {corner},%,$(FINAL_SPEF_gc_lane)) $(CHECKS_SCRIPTS)/join_spef.py
	@mkdir -p $(@D)
	python3 $(CHECKS_SCRIPTS)/join_spef.py --top $(subst {corner},$*,$(FINAL_SPEF_gc_top)) \
	  $(foreach lane,$(LANE_INSTANCES),--block $(lane)=$(subst {corner},$*,$(FINAL_SPEF_gc_lane))) --output $@

# Environment of a timing session of one level
check_env = CHECK_LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  LANE_NETLIST=$(FINAL_NETLIST_gc_lane) TOP_NETLIST=$(FINAL_NETLIST_gc_top) \
  CHECK_SPEF='$(CHECK_SPEF_$(1))' CHECK_SDC='$(CHECK_SDC_$(1))'

# Run one session per corner, log each and fail if any fails: level, log name, extra environment, script
define run_corners
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/$(2)_$$corner.log; \
	  { $(call check_env,$(1)) CHECK_CORNER=$$corner $(3) $(CHECK_TIMER) $(4) 2>&1; echo $$? > $$log.status; } | tee $$log; \
	  [ "$$(cat $$log.status)" = 0 ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "$(2): PASS"; else echo "$(2): FAIL"; exit 1; fi
endef

.PHONY: hop-report checks pointer-report clock-report rx-pin-timing slvt-share flat-timing scan-shift reset-check reset-check-netlist reset-check-lane-netlist checks-selftest

checks: pointer-report clock-report rx-pin-timing slvt-share flat-timing scan-shift reset-check hop-report

# Gray pointer delay and spread, per level
pointer-report-gc_top clock-report-gc_top rx-pin-timing-gc_top $(foreach mode,$(CHECK_MODES),flat-timing-$(mode)): $(SPEF_INPUTS_gc_top)

pointer-report: $(foreach level,$(CHECK_LEVELS),pointer-report-$(level))

pointer-report-%:
	$(call run_corners,$*,pointer_report_$*,SIGNOFF_MODE=func POINTER_MAX_DELAY_PS=$(POINTER_MAX_DELAY_PS) POINTER_MAX_SPREAD_PS=$(POINTER_MAX_SPREAD_PS) POINTER_BITS=$(POINTER_BITS) POINTER_BUSES=$(POINTER_BUSES_$*),$(CHECKS_SCRIPTS)/pointer_report.tcl)

# Clock tree insertion and skew, per level
clock-report: $(foreach level,$(CHECK_LEVELS),clock-report-$(level))

clock-report-%:
	$(call run_corners,$*,clock_report_$*,SIGNOFF_MODE=func CLOCK_LIMITS='$(CLOCK_LIMITS_$*)',$(CHECKS_SCRIPTS)/clock_report.tcl)

# Lane data from the clock pin of each PHY, per level
rx-pin-timing: $(foreach level,$(CHECK_LEVELS),rx-pin-timing-$(level))

rx-pin-timing-%:
	$(call run_corners,$*,rx_pin_timing_$*,SIGNOFF_MODE=func RX_PORTS='$(RX_PORTS_$*)' RX_INPUT_MAX_PS=$(RX_INPUT_MAX_PS) RX_INPUT_MIN_PS=$(RX_INPUT_MIN_PS),$(CHECKS_SCRIPTS)/rx_pin_timing.tcl)

# Flat timing of the top in every mode
flat-timing: $(foreach mode,$(CHECK_MODES),flat-timing-$(mode))

flat-timing-%:
	$(call run_corners,gc_top,flat_timing_$*,SIGNOFF_MODE=$*,$(CHECKS_SCRIPTS)/flat_timing.tcl)

# SLVT share of each level and of the whole block
SLVT_LEVELS ?= $(CHECK_LEVELS)

slvt-share:
	@mkdir -p $(CHECKS_DIR)
	tclsh $(CHECKS_SCRIPTS)/slvt_share.tcl $(SLVT_LIMIT_PCT) $(foreach level,$(SLVT_LEVELS),$(level) $(FINAL_NETLIST_$(level))) 2>&1 | tee $(CHECKS_DIR)/slvt_share.log; \
	grep -q "^slvt-share: PASS" $(CHECKS_DIR)/slvt_share.log

# Cell models for netlist simulation, written from the kit's at run time
CELL_MODELS := $(CHECKS_DIR)/cell_models.v

$(CELL_MODELS): $(CHECKS_SCRIPTS)/cell_models.py tests/scan/sequential_cells.sv
	@mkdir -p $(@D)
	python3 $(CHECKS_SCRIPTS)/cell_models.py --platform $(PLATFORM_DIR) --replace tests/scan/sequential_cells.sv --output $@

# Scan shift through every chain of a level's netlist
# The top's chains run through its lanes, so its simulation takes the lane's netlist too.
SCAN_NETLISTS_gc_lane = $(FINAL_NETLIST_gc_lane)
SCAN_NETLISTS_gc_top = $(FINAL_NETLIST_gc_top) $(FINAL_NETLIST_gc_lane)
SCAN_MODELS_gc_top := tb/models/fakeram_256x128.sv
VERILATOR ?= verilator
SCAN_BUILD_JOBS ?= 8

scan-shift: $(foreach level,$(CHECK_LEVELS),scan-shift-$(level))

# The model is compiled without optimization: the run is a few thousand cycles, and the compile is most of the time.
scan-shift-%: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_$*
	python3 $(CHECKS_SCRIPTS)/scan_chains.py --top $* --chains $(SCAN_CHAINS_$*) --output $(CHECKS_DIR)/scan_$*/scan_chains.svh $(SCAN_NETLISTS_$*)
	@echo "scan-shift: building the $* simulation"
	$(VERILATOR) --binary --timing -j $(SCAN_BUILD_JOBS) -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -I$(CHECKS_DIR)/scan_$* --top-module scan_shift_tb --Mdir $(CHECKS_DIR)/scan_$*/obj -o scan_shift \
	  $(CELL_MODELS) $(SCAN_MODELS_$*) $(SCAN_NETLISTS_$*) tests/scan/scan_shift_tb.sv > $(CHECKS_DIR)/scan_$*/build.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/scan_$*/build.log; echo "scan-shift: FAIL"; exit 1; }
	$(CHECKS_DIR)/scan_$*/obj/scan_shift +verilator+rand+reset+2 2>&1 | tee $(CHECKS_DIR)/scan_$*/run.log; \
	grep -q "^scan-shift: PASS" $(CHECKS_DIR)/scan_$*/run.log

# Four-state reset check of the top's RTL, with the project's models of the memory and the clock gate
rtl_files = $(shell python3 -c 'import glob, json, sys; print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))))' $(1))
RESET_DESIGN_FILES ?= tb/models/icg_cell.sv tb/models/fakeram_256x128.sv $(call rtl_files,design.json)

reset-check:
	@mkdir -p $(CHECKS_DIR)
	@echo "reset-check: simulating $(words $(RESET_DESIGN_FILES)) design files"
	$(FOUR_STATE_SIM) $(RESET_DESIGN_FILES) tests/reset/reset_check_tb.sv --top reset_check_tb 2>&1 | tee $(CHECKS_DIR)/reset_check.log; \
	grep -q "^reset-check: PASS" $(CHECKS_DIR)/reset_check.log

# The same on the final netlists of the top and the lane
reset-check-netlist: $(CELL_MODELS)
	$(MAKE) -f $(CHECKS_SCRIPTS)/checks.mk reset-check \
	  RESET_DESIGN_FILES="$(CELL_MODELS) tb/models/fakeram_256x128.sv $(FINAL_NETLIST_gc_top) $(FINAL_NETLIST_gc_lane)"

# The same on the top's RTL with the lane's final netlist in each lane's place
reset-check-lane-netlist: $(CELL_MODELS)
	$(MAKE) -f $(CHECKS_SCRIPTS)/checks.mk reset-check \
	  RESET_DESIGN_FILES="$(CELL_MODELS) tb/models/fakeram_256x128.sv $(filter-out rtl/lane_%.sv rtl/gc_lane.sv,$(call rtl_files,design.json)) $(FINAL_NETLIST_gc_lane)"

# Length of every hop of the top's write pipelines on the routed layout, at the slow corner
HOP_LIMIT_UM := 500
HOP_DB ?= build/gc_top/fill.odb

hop-report:
	@mkdir -p $(CHECKS_DIR)
	LEVEL=gc_top BUILD_DIR=build/gc_top PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_gc_top) INPUT_DB=$(HOP_DB) \
	  SPEF_FILE=$(subst {corner},slow,$(FINAL_SPEF_gc_top)) HOP_LIMIT_UM=$(HOP_LIMIT_UM) OUTPUT_FILE=$(CHECKS_DIR)/hop_report.tsv \
	  $(CHECK_TIMER) $(CHECKS_SCRIPTS)/hop_report.tcl 2>&1 | tee $(CHECKS_DIR)/hop_report.log; \
	grep -q "^hop_report: PASS" $(CHECKS_DIR)/hop_report.log

# Show each check failing on its bad input and passing on its good one
checks-selftest:
	tests/checks/run_selftest.sh
