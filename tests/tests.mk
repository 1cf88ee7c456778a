# Testbench and reference model targets

BENCH_BUILD ?= build/bench

.PHONY: bench bench-long bench-w1 model-selftest

# Build the top-level bench once and run every short test
bench:
	BENCH_BUILD=$(abspath $(BENCH_BUILD)) tests/run_bench.sh

# Run the long tests that do not fit the short runs' time budget
bench-long:
	BENCH_BUILD=$(abspath $(BENCH_BUILD)) BENCH_RUNS="$$(grep -v '^#' tests/long_runs.txt)" tests/run_bench.sh

# Build the bench at W = 1 and run the workload (outside CI)
bench-w1:
	BENCH_BUILD=$(abspath $(BENCH_BUILD))-w1 tests/run_bench_w1.sh

# Check the reference model against formulas and catalogue values
model-selftest:
	BENCH_BUILD=$(abspath $(BENCH_BUILD)) tests/run_model_selftest.sh

# Run the acceptance test on the routed netlists of the top and the lane, and on the RTL beside them (outside CI)
GATE_BUILD ?= build/gate_acceptance

.PHONY: gate-acceptance

gate-acceptance:
	$(MAKE) $(CELL_MODELS)
	GATE_BUILD=$(abspath $(GATE_BUILD)) GATE_CELL_MODELS=$(abspath $(CELL_MODELS)) tests/run_gate_acceptance.sh
