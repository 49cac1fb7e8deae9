# ----------------------------------------------------------------------------
# checks.mk  Checks that CI runs on every landing
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 6

.PHONY: test test-model test-latency test-xprop test-function test-early

test: test-model test-latency test-xprop test-function ci-flow test-early
	@echo "test: 6 passed, 0 failed"

test-model:
	cd model && python3 -m unittest test_model

test-latency:
	tests/row_latency/run.sh

test-xprop:
	tests/reset_xprop/run.sh

# Testbench, coverage and mutants at both levels
test-function:
	signoff run signoff/xae_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top
	signoff run signoff/xae_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_slice

# Constraints and taps: the partition's placed database, the top's netlist
test-early: ci-flow top-synth
	signoff run signoff/xae_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff/ci_slice_early
	signoff run signoff/xae_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early
