# ----------------------------------------------------------------------------
# checks.mk  Checks that CI runs on every landing
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 6

.PHONY: test test-model test-latency test-xprop test-function test-early

# The flow and the sign-off runs share the machine: the flow takes 8
# threads, sign-off 6 jobs. The top is synthesized against partition views
# from global placement.
test:
	$(MAKE) --no-print-directory -j 3 VIEW_SOURCE=global_place \
	  test-model test-latency test-xprop test-function ci-flow test-early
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
	signoff run signoff/xae_slice.toml --early $(SLICE_RESULTS)/3_5_place_dp.odb --out build/signoff/ci_slice_early
	signoff run signoff/xae_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS, the partition first, then sign-off at both levels and
# the project's own checks. Every check runs, each verdict is listed in
# build/signoff/verdicts.txt, and the target fails when any of them is not a
# pass. A sign-off run passes only with SIGNOFF PASS.
VERDICTS = $(BUILD)/signoff/verdicts.txt

# $(call verdict,NAME,COMMAND,LOG)
verdict = if ( $(2) ) > $(BUILD)/signoff/logs/$(3).log 2>&1; then result=PASS; else result=FAIL; fi; \
	printf '%-34s %s  %s\n' '$(1)' $$result build/signoff/logs/$(3).log | tee -a $(VERDICTS)

signoff_passes = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'

ODB_FINAL = results/asap7/$(1)/base/6_final.odb
GDS_FINAL = results/asap7/$(1)/base/6_final.gds

.PHONY: signoff
signoff: $(BUILD)/xae_top/final.done
	@mkdir -p $(BUILD)/signoff/logs
	@rm -f $(VERDICTS)
	@$(call verdict,signoff xae_slice,$(call signoff_passes,xae_slice),signoff_xae_slice)
	@$(call verdict,signoff xae_top,$(call signoff_passes,xae_top),signoff_xae_top)
	@$(call verdict,scan shift xae_slice,tests/scan_shift/run.sh xae_slice,scan_shift_xae_slice)
	@$(call verdict,scan shift xae_top,tests/scan_shift/run.sh xae_top,scan_shift_xae_top)
	@$(call verdict,four-state reset,tests/reset_xprop/run.sh,reset_xprop)
	@$(call verdict,flat timing and skew,flow/signoff/flat_timing.sh,flat_timing)
	@$(call verdict,utilization channels outline vt,$(CHECK_FINAL),check_final)
	@$(call verdict,manufacturability xae_slice,$(call manufacturability,xae_slice),manufacturability_xae_slice)
	@$(call verdict,manufacturability xae_top,$(call manufacturability,xae_top),manufacturability_xae_top)
	@$(call verdict,reserved-track DRC xae_slice,$(call track_drc,xae_slice),track_drc_xae_slice)
	@$(call verdict,reserved-track DRC xae_top,$(call track_drc,xae_top),track_drc_xae_top)
	@$(call verdict,row latency,tests/row_latency/run.sh,row_latency)
	@! grep -q ' FAIL ' $(VERDICTS)

CHECK_FINAL = openroad -python -no_splash -exit flow/signoff/check_final.py \
	--slice-odb $(BUILD)/xae_slice/$(call ODB_FINAL,xae_slice) --top-odb $(BUILD)/xae_top/$(call ODB_FINAL,xae_top)

manufacturability = openroad -python -no_splash -exit flow/signoff/manufacturability.py --level $(1) \
	--odb $(BUILD)/$(1)/$(call ODB_FINAL,$(1)) --report $(BUILD)/signoff/manufacturability_$(1).txt
track_drc = $${PYTHON_EXE:-python3} flow/signoff/reserved_track_drc.py --level $(1) \
	--gds $(BUILD)/$(1)/$(call GDS_FINAL,$(1)) --odb $(BUILD)/$(1)/$(call ODB_FINAL,$(1)) \
	--work $(BUILD)/signoff/track_drc_$(1)
