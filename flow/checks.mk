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
# the project's own checks. Every check runs, each writes its verdict to
# build/signoff/verdicts/, and the target lists them in
# build/signoff/verdicts.txt and fails when any of them is not a pass. A
# sign-off run passes only with SIGNOFF PASS. Under make -j, the partition's
# checks run while the top is built, and the top's side by side.
VERDICTS    = $(BUILD)/signoff/verdicts.txt
VERDICT_DIR = $(BUILD)/signoff/verdicts

SLICE_FINAL = $(BUILD)/xae_slice/final.done
TOP_FINAL   = $(BUILD)/xae_top/final.done

# SIGNOFF_JOBS_LEVEL sets one level's jobs: the partition's run shares the
# machine with the top's flow, and the top's DRC runs last, alone.
signoff_passes = signoff run signoff/$(1).toml -j $(or $(SIGNOFF_JOBS_$(1)),$(SIGNOFF_JOBS)) \
  | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'

ODB_FINAL = results/asap7/$(1)/base/6_final.odb
GDS_FINAL = results/asap7/$(1)/base/6_final.gds

# Flat timing reads sign-off's own netlists and SPEF, extracted in runs of
# their own, since the full sign-off runs empty their folders as they start
# and run beside it
FLAT_PARASITICS = build/signoff/flat_parasitics
FLAT_EXTRACT = signoff run signoff/xae_slice.toml --only parasitics --out $(FLAT_PARASITICS)/xae_slice && \
  signoff run signoff/xae_top.toml --only parasitics --out $(FLAT_PARASITICS)/xae_top
FLAT_INPUTS = XAE_FLAT_TOP_NETLIST=$(FLAT_PARASITICS)/xae_top/layout/final.v \
  XAE_FLAT_SLICE_NETLIST=$(FLAT_PARASITICS)/xae_slice/layout/final.v \
  XAE_FLAT_TOP_SPEF_SLOW=$(FLAT_PARASITICS)/xae_top/parasitics/SS.spef \
  XAE_FLAT_TOP_SPEF_FAST=$(FLAT_PARASITICS)/xae_top/parasitics/FF.spef \
  XAE_FLAT_SLICE_SPEF_SLOW=$(FLAT_PARASITICS)/xae_slice/parasitics/SS.spef \
  XAE_FLAT_SLICE_SPEF_FAST=$(FLAT_PARASITICS)/xae_slice/parasitics/FF.spef

# Each check's command, under its name
CHECK_signoff_xae_slice           = $(call signoff_passes,xae_slice)
CHECK_signoff_xae_top             = $(call signoff_passes,xae_top)
CHECK_scan_shift_xae_slice        = tests/scan_shift/run.sh xae_slice
CHECK_scan_shift_xae_top          = tests/scan_shift/run.sh xae_top
CHECK_reset_xprop                 = tests/reset_xprop/run.sh
CHECK_flat_timing                 = $(FLAT_EXTRACT) && $(FLAT_INPUTS) flow/signoff/flat_timing.sh
CHECK_check_final                 = $(CHECK_FINAL)
CHECK_manufacturability_xae_slice = $(call manufacturability,xae_slice)
CHECK_manufacturability_xae_top   = $(call manufacturability,xae_top)
CHECK_track_drc_xae_slice         = $(call track_drc,xae_slice)
CHECK_track_drc_xae_top           = $(call track_drc,xae_top)
CHECK_row_latency                 = tests/row_latency/run.sh

SIGNOFF_CHECKS = signoff_xae_slice signoff_xae_top scan_shift_xae_slice scan_shift_xae_top \
  reset_xprop flat_timing check_final manufacturability_xae_slice manufacturability_xae_top \
  track_drc_xae_slice track_drc_xae_top row_latency

# $(call verdict_rule,NAME,PREREQUISITE)
define verdict_rule
.PHONY: $(VERDICT_DIR)/$(1)
$(VERDICT_DIR)/$(1): $(2)
	@mkdir -p $(VERDICT_DIR) $(BUILD)/signoff/logs
	@rm -f $$@
	@if ( $$(CHECK_$(1)) ) > $(BUILD)/signoff/logs/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	  printf '%-30s %s  %s\n' '$(1)' $$$$result build/signoff/logs/$(1).log | tee $$@
endef

# The top's power, IR drop and levels checks read the partition's own
# sign-off run, which empties its folder as it starts, so the top's run
# waits for it
$(eval $(call verdict_rule,signoff_xae_slice,$(SLICE_FINAL)))
$(eval $(call verdict_rule,signoff_xae_top,$(TOP_FINAL) | $(VERDICT_DIR)/signoff_xae_slice))
$(eval $(call verdict_rule,scan_shift_xae_slice,$(SLICE_FINAL)))
$(eval $(call verdict_rule,scan_shift_xae_top,$(TOP_FINAL)))
$(eval $(call verdict_rule,reset_xprop,))
$(eval $(call verdict_rule,flat_timing,$(TOP_FINAL)))
$(eval $(call verdict_rule,check_final,$(TOP_FINAL)))
$(eval $(call verdict_rule,manufacturability_xae_slice,$(SLICE_FINAL)))
$(eval $(call verdict_rule,manufacturability_xae_top,$(TOP_FINAL)))
$(eval $(call verdict_rule,track_drc_xae_slice,$(SLICE_FINAL)))
$(eval $(call verdict_rule,track_drc_xae_top,$(TOP_FINAL)))
$(eval $(call verdict_rule,row_latency,))

.PHONY: signoff
signoff: $(addprefix $(VERDICT_DIR)/,$(SIGNOFF_CHECKS))
	@git rev-parse HEAD > $(BUILD)/signoff/commit.txt
	@cat $^ > $(VERDICTS)
	@echo "Verdicts (build/signoff/verdicts.txt):"
	@cat $(VERDICTS)
	@! grep -q ' FAIL ' $(VERDICTS)

CHECK_FINAL = openroad -python -no_splash -exit flow/signoff/check_final.py \
	--slice-odb $(BUILD)/xae_slice/$(call ODB_FINAL,xae_slice) --top-odb $(BUILD)/xae_top/$(call ODB_FINAL,xae_top)

manufacturability = openroad -python -no_splash -exit flow/signoff/manufacturability.py --level $(1) \
	--odb $(BUILD)/$(1)/$(call ODB_FINAL,$(1)) --report $(BUILD)/signoff/manufacturability_$(1).txt
track_drc = $${PYTHON_EXE:-python3} flow/signoff/reserved_track_drc.py --level $(1) \
	--gds $(BUILD)/$(1)/$(call GDS_FINAL,$(1)) --odb $(BUILD)/$(1)/$(call ODB_FINAL,$(1)) \
	--work $(BUILD)/signoff/track_drc_$(1)
