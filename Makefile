# ----------------------------------------------------------------------------
# Makefile  Arnprior-XAE implementation flow
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 8
XAE_ROOT      := $(CURDIR)
BUILD         := $(XAE_ROOT)/build
PLATFORM_COPY := $(BUILD)/platform/asap7

XAE_SLICE_SDC      ?= $(XAE_ROOT)/constraints/xae_slice_flow.sdc
XAE_SLICE_FUNC_SDC ?= $(XAE_ROOT)/constraints/xae_slice_func.sdc
XAE_TOP_SDC        ?= $(XAE_ROOT)/constraints/xae_top_flow.sdc
XAE_TOP_FUNC_SDC   ?= $(XAE_ROOT)/constraints/xae_top_func.sdc
export XAE_SLICE_SDC XAE_TOP_SDC

include flow/xae_slice/files.mk
include flow/xae_top/files.mk

# Flops without a scan twin never leave synthesis
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

# Synthesis maps to LVT and RVT only. SLVT then comes from timing repair on
# failing paths alone, which holds its share under 32% of the cells.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

.PHONY: FORCE
FORCE:

# ============================================================================
# Helpers
# ============================================================================

# $(call orfs,LEVEL,TARGETS,LOG[,DONT_USE]) runs the flow's targets in the order
# given (-j 1): under a parallel make, do-1_synth would start before do-yosys
# has written its netlist.
orfs = mkdir -p $(BUILD)/$(1)/run && \
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(XAE_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(BUILD)/$(1) \
	  PLATFORM_DIR=$(PLATFORM_COPY) \
	  NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(if $(4),$(4),$(DONT_USE))' \
	  $(2) 2>&1 | tee $(BUILD)/$(1)/run/$(3).log

# $(call stamp,FILES,SETTINGS[,CONFIG,SECTIONS]) keeps the stamp's date while
# the content of its inputs is unchanged. SECTIONS (separated by |) picks the
# parts of CONFIG under those ruled titles, so a later stage's settings never
# redo an earlier stage. Paths are hashed relative to the checkout, so a build
# folder moved to another checkout of the same commit is not redone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo '$(2)'; $(if $(3),$(call config_sections,$(3),$(4));) } \
	  | sed 's|$(XAE_ROOT)/||g' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

config_sections = awk -v want='|$(2)|' \
	'previous ~ /^\# =+$$/ && /^\# [A-Z]/ { title = substr($$0, 3) } \
	 { previous = $$0 } index(want, "|" title "|") && !/^\#/' $(1)

# $(call openroad_run,LEVEL,SCRIPT,LOG)
openroad_run = openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(2) 2>&1 | tee $(BUILD)/$(1)/run/$(3).log

CHECK_FLOORPLAN = openroad -python -no_splash -exit flow/check_floorplan.py

SLICE_RESULTS = $(BUILD)/xae_slice/results/asap7/xae_slice/base
SLICE_REPORTS = $(BUILD)/xae_slice/reports/asap7/xae_slice/base
TOP_RESULTS   = $(BUILD)/xae_top/results/asap7/xae_top/base
TOP_REPORTS   = $(BUILD)/xae_top/reports/asap7/xae_top/base
SLICE_VIEWS   = $(BUILD)/xae_slice/views

# ============================================================================
# Platform
# ============================================================================

PLATFORM_INPUTS = $(wildcard flow/platform/*)

$(BUILD)/platform/platform.sha: FORCE
	$(call stamp,$(PLATFORM_INPUTS),$(FLOW_HOME))

$(BUILD)/platform/platform.done: $(BUILD)/platform/platform.sha
	flow/platform/make_platform.sh $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)
	touch $@

.PHONY: platform
platform: $(BUILD)/platform/platform.done

# ============================================================================
# Partition xae_slice
# ============================================================================

FLOORPLAN_COMMON = $(addprefix flow/common/,post_floorplan.tcl scan_insert.tcl check_constraints.tcl \
                     check_taps.tcl narrow_straps.tcl unit_area.tcl reserve_tracks.tcl check_supply.tcl edge_pin.tcl)

SLICE_CONFIG    = flow/xae_slice/config.mk
SLICE_SYNTH     = flow/xae_slice/files.mk $(SLICE_RTL) $(wildcard $(dir $(XAE_SLICE_SDC))xae_slice_*.sdc)
SLICE_FLOORPLAN = $(wildcard flow/xae_slice/*.tcl) \
                  $(FLOORPLAN_COMMON)
SLICE_PLACE     = flow/common/padding.tcl flow/common/post_global_place.tcl flow/common/port_buffers.tcl \
                  flow/common/scan_stitch.tcl flow/common/check_endpoints.tcl
SLICE_VIEWS_IN  = flow/common/write_views.tcl

$(BUILD)/xae_slice/stamps/synth.sha: FORCE
	$(call stamp,$(SLICE_SYNTH),$(SYNTH_DONT_USE),$(SLICE_CONFIG),Synthesis)
$(BUILD)/xae_slice/stamps/floorplan.sha: FORCE
	$(call stamp,$(SLICE_FLOORPLAN),$(DONT_USE),$(SLICE_CONFIG),Floorplan|Scan)
$(BUILD)/xae_slice/stamps/place.sha: FORCE
	$(call stamp,$(SLICE_PLACE),,$(SLICE_CONFIG),Placement|Scan)
$(BUILD)/xae_slice/stamps/views.sha: FORCE
	$(call stamp,$(SLICE_VIEWS_IN),$(XAE_SLICE_SDC) $(VIEW_SOURCE))

$(BUILD)/xae_slice/synth.done: $(BUILD)/xae_slice/stamps/synth.sha $(BUILD)/platform/platform.done
	$(call orfs,xae_slice,do-yosys-canonicalize do-yosys do-1_synth,synth,$(SYNTH_DONT_USE))
	flow/common/count_cells.py --stage synth $(SLICE_REPORTS)/synth_stat.txt | tee $(BUILD)/xae_slice/run/synth_cells.log
	touch $@

$(BUILD)/xae_slice/floorplan.done: $(BUILD)/xae_slice/stamps/floorplan.sha $(BUILD)/xae_slice/synth.done
	$(call orfs,xae_slice,do-floorplan,floorplan)
	touch $@

# The stock placement stage repairs design rules only. Timing repair after
# detailed placement buffers the lane selects that fan out to all sixteen
# lanes, and its result becomes the placed database.
$(BUILD)/xae_slice/place.done: $(BUILD)/xae_slice/stamps/place.sha $(BUILD)/xae_slice/floorplan.done
	$(call orfs,xae_slice,do-place do-3_6_place_repair_timing,place)
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb
	touch $@

# Global placement and its legalization, without timing repair, for CI
$(BUILD)/xae_slice/global_place.done: $(BUILD)/xae_slice/stamps/place.sha $(BUILD)/xae_slice/floorplan.done
	$(call orfs,xae_slice,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp,global_place)
	touch $@

# Hand-off views: abstract, one Liberty view a corner (each in a session of
# its own, so no corner takes another's delays), netlist and SPEF. They come
# from the final database and its extraction. VIEW_SOURCE = cts, place or
# global_place writes them from an earlier database with estimated
# parasitics, for trials and for CI, whose top is only synthesized.
VIEW_SOURCE ?= final
ifeq ($(VIEW_SOURCE),final)
SLICE_VIEW_ODB  = $(SLICE_RESULTS)/6_final.odb
SLICE_VIEW_SPEF = $(SLICE_RESULTS)/6_final.spef
else ifeq ($(VIEW_SOURCE),cts)
SLICE_VIEW_ODB  = $(SLICE_RESULTS)/4_cts.odb
SLICE_VIEW_SPEF =
else ifeq ($(VIEW_SOURCE),place)
SLICE_VIEW_ODB  = $(SLICE_RESULTS)/3_place.odb
SLICE_VIEW_SPEF =
else ifeq ($(VIEW_SOURCE),global_place)
SLICE_VIEW_ODB  = $(SLICE_RESULTS)/3_5_place_dp.odb
SLICE_VIEW_SPEF =
else
$(error VIEW_SOURCE must be final, cts, place or global_place)
endif

# $(call slice_view,CORNER,LIBS)
slice_view = XAE_LEVEL=xae_slice XAE_CORNER=$(1) XAE_ODB=$(SLICE_VIEW_ODB) XAE_SPEF=$(SLICE_VIEW_SPEF) \
	XAE_TREE_BUILT=$(if $(filter final cts,$(VIEW_SOURCE)),1,0) \
	XAE_SDC=$(XAE_SLICE_SDC) XAE_VIEWS=$(SLICE_VIEWS) PLATFORM_DIR=$(PLATFORM_COPY) XAE_LIBS="$(2)" \
	$(call openroad_run,xae_slice,flow/common/write_views.tcl,views_$(1))

$(BUILD)/xae_slice/views.done: $(BUILD)/xae_slice/stamps/views.sha $(BUILD)/xae_slice/$(VIEW_SOURCE).done
	mkdir -p $(SLICE_VIEWS)
	$(call slice_view,slow,$$($(call orfs_var,xae_slice,SLOW_LIB_FILES)))
	$(call slice_view,fast,$$($(call orfs_var,xae_slice,FAST_LIB_FILES)))
	$(call slice_view,typical,$$($(call orfs_var,xae_slice,TC_NLDM_LIB_FILES)) $(addprefix $(PLATFORM_COPY)/lib/NLDM/,fakeram7_64x256.lib fakeram7_64x28.lib))
	$(if $(SLICE_VIEW_SPEF),cp $(SLICE_VIEW_SPEF) $(SLICE_VIEWS)/xae_slice.spef && cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/xae_slice.v)
	touch $@

.PHONY: slice-synth slice-floorplan slice-place slice-global-place slice-views slice-report slice-picture
slice-synth:        $(BUILD)/xae_slice/synth.done
slice-floorplan:    $(BUILD)/xae_slice/floorplan.done
slice-place:        $(BUILD)/xae_slice/place.done slice-report
slice-global-place: $(BUILD)/xae_slice/global_place.done
slice-views:        $(BUILD)/xae_slice/views.done

slice-report: $(BUILD)/xae_slice/place.done
	XAE_LEVEL=xae_slice XAE_ODB=$(SLICE_RESULTS)/3_place.odb XAE_SDC=$(XAE_SLICE_FUNC_SDC) \
	XAE_REPORT=$(SLICE_REPORTS)/place_func_ss.rpt PLATFORM_DIR=$(PLATFORM_COPY) XAE_CONGESTION=1 XAE_TOP_LAYER=M6 XAE_CLOCK_LAYERS=M5-M6 \
	XAE_LIBS="$$($(call orfs_var,xae_slice,SLOW_LIB_FILES))" \
	$(call openroad_run,xae_slice,flow/common/report_place.tcl,report_place)
	$(CHECK_FLOORPLAN) --level xae_slice --odb $(SLICE_RESULTS)/3_place.odb \
	  | tee $(BUILD)/xae_slice/run/check_floorplan.log

slice-picture: $(BUILD)/xae_slice/place.done
	XAE_ODB=$(SLICE_RESULTS)/3_place.odb XAE_IMAGE=$(SLICE_REPORTS)/xae_slice_place.png \
	QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/common/picture.tcl 2>&1 | tee $(BUILD)/xae_slice/run/picture.log

# ============================================================================
# Top xae_top
# ============================================================================

TOP_CONFIG    = flow/xae_top/config.mk
TOP_SYNTH     = flow/xae_top/files.mk $(TOP_RTL) $(wildcard $(dir $(XAE_TOP_SDC))xae_top_*.sdc)
TOP_FLOORPLAN = $(filter-out flow/xae_top/clock_trunk.tcl flow/xae_top/trunk_delay.tcl,$(wildcard flow/xae_top/*.tcl)) \
                $(FLOORPLAN_COMMON)
TOP_PLACE     = $(SLICE_PLACE) flow/xae_top/setup_repair.tcl

$(BUILD)/xae_top/stamps/synth.sha: FORCE
	$(call stamp,$(TOP_SYNTH),$(SYNTH_DONT_USE),$(TOP_CONFIG),Synthesis)
$(BUILD)/xae_top/stamps/floorplan.sha: FORCE
	$(call stamp,$(TOP_FLOORPLAN),$(DONT_USE),$(TOP_CONFIG),Floorplan|Scan)
$(BUILD)/xae_top/stamps/place.sha: FORCE
	$(call stamp,$(TOP_PLACE),,$(TOP_CONFIG),Placement|Scan)

$(BUILD)/xae_top/synth.done: $(BUILD)/xae_top/stamps/synth.sha $(BUILD)/xae_slice/views.done
	$(call orfs,xae_top,do-yosys-canonicalize do-yosys do-1_synth,synth,$(SYNTH_DONT_USE))
	flow/common/count_cells.py --stage synth $(TOP_REPORTS)/synth_stat.txt | tee $(BUILD)/xae_top/run/synth_cells.log
	touch $@

$(BUILD)/xae_top/floorplan.done: $(BUILD)/xae_top/stamps/floorplan.sha $(BUILD)/xae_top/synth.done
	$(call orfs,xae_top,do-floorplan,floorplan)
	touch $@

$(BUILD)/xae_top/place.done: $(BUILD)/xae_top/stamps/place.sha $(BUILD)/xae_top/floorplan.done
	$(call orfs,xae_top,do-place do-3_6_place_repair_timing,place)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	touch $@

.PHONY: top-synth top-floorplan top-place top-report top-picture
top-synth:     $(BUILD)/xae_top/synth.done
top-floorplan: $(BUILD)/xae_top/floorplan.done
top-place:     $(BUILD)/xae_top/place.done top-report

top-report: $(BUILD)/xae_top/place.done
	XAE_LEVEL=xae_top XAE_ODB=$(TOP_RESULTS)/3_place.odb XAE_SDC=$(XAE_TOP_FUNC_SDC) \
	XAE_REPORT=$(TOP_REPORTS)/place_func_ss.rpt PLATFORM_DIR=$(PLATFORM_COPY) XAE_CONGESTION=1 XAE_TOP_LAYER=M7 XAE_CLOCK_LAYERS=M6-M7 \
	XAE_LIBS="$$($(call orfs_var,xae_top,SLOW_LIB_FILES))" \
	$(call openroad_run,xae_top,flow/common/report_place.tcl,report_place)
	$(CHECK_FLOORPLAN) --level xae_top --odb $(TOP_RESULTS)/3_place.odb \
	  | tee $(BUILD)/xae_top/run/check_floorplan.log

top-picture: $(BUILD)/xae_top/place.done
	XAE_ODB=$(TOP_RESULTS)/3_place.odb XAE_IMAGE=$(TOP_REPORTS)/xae_top_place.png \
	QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/common/picture.tcl 2>&1 | tee $(BUILD)/xae_top/run/picture.log

# Routed picture with the clock nets, and the global route's congestion of
# the tree-stage database, routed again in the picture's own session
# $(call level_pictures,LEVEL,SIGNAL_LAYERS,CLOCK_LAYERS)
level_pictures = \
	XAE_PICTURE=clock XAE_ODB=$(BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb \
	XAE_IMAGE=$(BUILD)/$(1)/reports/asap7/$(1)/base/$(1)_clock.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/common/picture.tcl 2>&1 | tee $(BUILD)/$(1)/run/picture_clock.log && \
	XAE_PICTURE=congestion XAE_ODB=$(BUILD)/$(1)/results/asap7/$(1)/base/4_cts.odb \
	XAE_SIGNAL_LAYERS=$(2) XAE_CLOCK_LAYERS=$(3) PLATFORM_DIR=$(PLATFORM_COPY) \
	XAE_GRT_LAYER_ADJUSTMENTS="$$($(call orfs_var,$(1),XAE_GRT_LAYER_ADJUSTMENTS))" \
	XAE_IMAGE=$(BUILD)/$(1)/reports/asap7/$(1)/base/$(1)_congestion.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/picture.tcl 2>&1 | tee $(BUILD)/$(1)/run/picture_congestion.log

.PHONY: pictures
pictures: $(BUILD)/xae_slice/final.done $(BUILD)/xae_top/final.done
	$(call level_pictures,xae_slice,M2-M6,M5-M6)
	$(call level_pictures,xae_top,M2-M7,M6-M7)

# ============================================================================
# Clock tree, routing and finishing, the same stages at both levels
# ============================================================================

BACK_END_CTS   = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/balance_leaves.tcl flow/common/padding.tcl \
                 flow/common/memory_skew.tcl flow/common/scan_leaves.tcl flow/common/report_skew.tcl
BACK_END_CTS_xae_top = flow/xae_top/clock_trunk.tcl flow/xae_top/trunk_delay.tcl
BACK_END_ROUTE = flow/common/pre_global_route.tcl flow/common/padding.tcl flow/common/trunk_route.tcl \
                 flow/common/clock_guides.tcl flow/common/post_global_route.tcl flow/common/report_skew.tcl
BACK_END_FINAL = flow/common/pre_final_report.tcl
BACK_END_ECO   = flow/common/eco.tcl flow/common/routed_eco.tcl

# ECO setup margin in ps: on the first pass's routed partition, sign-off's
# slow-corner setup read 9 ps worse than the flow's own extraction. Slew
# margin in percent of the limit. Hold margin in ps: the top's reset
# pipeline hop met the global route stage's 15 ps and came to -3.7 ps at FF
# once routed (run clean-d2ad4ae). Passes of the routed ECO's detailed
# route: on the routed partition of clean-d2ad4ae it reached its last
# marker count in the third.
XAE_ECO_MARGINS = XAE_ECO_SETUP_MARGIN=15 XAE_ECO_SLEW_MARGIN=10 XAE_ECO_HOLD_MARGIN=8 XAE_ECO_ROUTE_PASSES=8

# Routing took one query input of the top 3.6 ps under hold at FF, which
# the global route stage had met (run clean-b366d74). The top repairs hold
# by threshold-voltage swaps, which change no wire; the partition signed off
# without them in the same run and keeps its database as it was. The routed
# ECO stays off: on that top its detailed route stopped with DRT-1231 at its
# third pass in three tries, each on another untouched net
# (runs/eco-trials.rst, section 11).
XAE_ROUTED_ECO ?= 0
XAE_ROUTED_ECO_xae_slice ?= $(XAE_ROUTED_ECO)
XAE_ROUTED_ECO_xae_top   ?= $(XAE_ROUTED_ECO)
XAE_HOLD_SWAP_xae_slice  ?= 0
XAE_HOLD_SWAP_xae_top    ?= 1

# $(call back_end,LEVEL) defines the stamps and stages after placement
define back_end
$(BUILD)/$(1)/stamps/cts.sha: FORCE
	$$(call stamp,$(BACK_END_CTS) $(BACK_END_CTS_$(1)),,flow/$(1)/config.mk,Clock tree)
$(BUILD)/$(1)/stamps/route.sha: FORCE
	$$(call stamp,$(BACK_END_ROUTE),,flow/$(1)/config.mk,Routing)
$(BUILD)/$(1)/stamps/final.sha: FORCE
	$$(call stamp,$(BACK_END_FINAL),,flow/$(1)/config.mk,Finishing)
$(BUILD)/$(1)/stamps/eco.sha: FORCE
	$$(call stamp,$(BACK_END_ECO) $(if $(filter 1,$(XAE_HOLD_SWAP_$(1))),flow/common/hold_swap.tcl),$$(XAE_SDC_$(1)) $(XAE_ECO_MARGINS) XAE_ROUTED_ECO=$(XAE_ROUTED_ECO_$(1))$(if $(filter 1,$(XAE_HOLD_SWAP_$(1))), XAE_HOLD_SWAP=1))

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/stamps/cts.sha $(BUILD)/$(1)/place.done
	$$(call orfs,$(1),do-cts,cts)
	touch $$@

# Global routing with repair on its parasitics, judged before detailed routing
$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/stamps/route.sha $(BUILD)/$(1)/cts.done
	$$(call orfs,$(1),do-5_1_grt,grt)
	touch $$@

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/grt.done
	$$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	touch $$@

# Last repairs on the routed database. Threshold-voltage swaps for setup
# first, on extracted parasitics, which change no wire
# (flow/common/eco.tcl). Then swaps to RVT on paths short of hold, on the
# same parasitics (flow/common/hold_swap.tcl). Then cell sizing for setup
# and delay buffers for hold, with the changed nets alone routed again
# (flow/common/routed_eco.tcl). The router's own database is kept as
# 5_route_routed.odb, and each ECO starts from it.
$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/stamps/eco.sha $(BUILD)/$(1)/route.done
	cd $(BUILD)/$(1)/results/asap7/$(1)/base && \
	  { [ 5_route_routed.odb -nt $(BUILD)/$(1)/route.done ] || cp 5_route.odb 5_route_routed.odb; }
	mkdir -p $(BUILD)/$(1)/eco
	XAE_SLOW_LIBS="$$$$($$(call orfs_var,$(1),SLOW_LIB_FILES))" \
	XAE_FAST_LIBS="$$$$($$(call orfs_var,$(1),FAST_LIB_FILES))" \
	PRE_FINAL_REPORT_TCL="$$$$($$(call orfs_var,$(1),PRE_FINAL_REPORT_TCL))" \
	XAE_ECO_IN=$(BUILD)/$(1)/results/asap7/$(1)/base/5_route_routed.odb \
	XAE_ECO_OUT=$(BUILD)/$(1)/results/asap7/$(1)/base/$(if $(filter 1,$(XAE_ROUTED_ECO_$(1)) $(XAE_HOLD_SWAP_$(1))),5_route_vt.odb,5_route.odb) \
	XAE_ECO_WORK=$(BUILD)/$(1)/eco XAE_SDC=$$(XAE_SDC_$(1)) PLATFORM_DIR=$(PLATFORM_COPY) \
	$(XAE_ECO_MARGINS) \
	$$(call openroad_run,$(1),flow/common/eco.tcl,eco)
	$(if $(filter 1,$(XAE_HOLD_SWAP_$(1))), \
	XAE_SLOW_LIBS="$$$$($$(call orfs_var,$(1),SLOW_LIB_FILES))" \
	XAE_FAST_LIBS="$$$$($$(call orfs_var,$(1),FAST_LIB_FILES))" \
	XAE_ECO_IN=$(BUILD)/$(1)/results/asap7/$(1)/base/5_route_vt.odb \
	XAE_ECO_SPEF=$(BUILD)/$(1)/eco/eco.spef \
	XAE_ECO_OUT=$(BUILD)/$(1)/results/asap7/$(1)/base/$(if $(filter 1,$(XAE_ROUTED_ECO_$(1))),5_route_hold.odb,5_route.odb) \
	XAE_SDC=$$(XAE_SDC_$(1)) PLATFORM_DIR=$(PLATFORM_COPY) \
	$(XAE_ECO_MARGINS) \
	$$(call openroad_run,$(1),flow/common/hold_swap.tcl,hold_swap))
	$(if $(filter 1,$(XAE_ROUTED_ECO_$(1))),,echo "Routed ECO off (XAE_ROUTED_ECO_$(1))"; exit 0;) \
	rm -f $(BUILD)/$(1)/eco/access_nets; \
	for attempt in 1 2 3 4; do \
	  XAE_SLOW_LIBS="$$$$($$(call orfs_var,$(1),SLOW_LIB_FILES))" \
	  XAE_FAST_LIBS="$$$$($$(call orfs_var,$(1),FAST_LIB_FILES))" \
	  PRE_FINAL_REPORT_TCL="$$$$($$(call orfs_var,$(1),PRE_FINAL_REPORT_TCL))" \
	  FILL_CELLS="$$$$($$(call orfs_var,$(1),FILL_CELLS))" \
	  MIN_ROUTING_LAYER="$$$$($$(call orfs_var,$(1),MIN_ROUTING_LAYER))" \
	  MAX_ROUTING_LAYER="$$$$($$(call orfs_var,$(1),MAX_ROUTING_LAYER))" \
	  MIN_CLK_ROUTING_LAYER="$$$$($$(call orfs_var,$(1),MIN_CLK_ROUTING_LAYER))" \
	  XAE_HOLD_BUFFER="$$$$($$(call orfs_var,$(1),XAE_HOLD_BUFFER))" \
	  XAE_ECO_IN=$(BUILD)/$(1)/results/asap7/$(1)/base/$(if $(filter 1,$(XAE_HOLD_SWAP_$(1))),5_route_hold.odb,5_route_vt.odb) \
	  XAE_ECO_SPEF=$(BUILD)/$(1)/eco/eco.spef \
	  XAE_ECO_OUT=$(BUILD)/$(1)/results/asap7/$(1)/base/5_route.odb \
	  XAE_ECO_WORK=$(BUILD)/$(1)/eco XAE_SDC=$$(XAE_SDC_$(1)) PLATFORM_DIR=$(PLATFORM_COPY) \
	  $(XAE_ECO_MARGINS) \
	  $$(call openroad_run,$(1),flow/common/routed_eco.tcl,routed_eco_$$$$attempt) && break; \
	  grep -q FLW-1053 $(BUILD)/$(1)/run/routed_eco_$$$$attempt.log && [ $$$$attempt -lt 4 ] || exit 1; \
	done
	touch $$@

# Density fill, extraction, final report and GDS
$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/stamps/final.sha $(BUILD)/$(1)/eco.done
	$$(call orfs,$(1),do-finish do-gds,final)
	touch $$@
endef

XAE_SDC_xae_slice = $(XAE_SLICE_SDC)
XAE_SDC_xae_top   = $(XAE_TOP_SDC)

$(eval $(call back_end,xae_slice))
$(eval $(call back_end,xae_top))

.PHONY: slice-cts slice-grt slice-route slice-eco slice-final top-cts top-grt top-route top-eco top-final
slice-cts:   $(BUILD)/xae_slice/cts.done
slice-grt:   $(BUILD)/xae_slice/grt.done
slice-route: $(BUILD)/xae_slice/route.done
slice-eco:   $(BUILD)/xae_slice/eco.done
slice-final: $(BUILD)/xae_slice/final.done
top-cts:     $(BUILD)/xae_top/cts.done
top-grt:     $(BUILD)/xae_top/grt.done
top-route:   $(BUILD)/xae_top/route.done
top-eco:     $(BUILD)/xae_top/eco.done
top-final:   $(BUILD)/xae_top/final.done

# ============================================================================
# Hand-off
# ============================================================================

HANDOFF        = $(BUILD)/handoff
HANDOFF_LEVELS = xae_slice xae_top
HANDOFF_FILES  = .gds .lef .v _physical.v _func.sdc _shift.sdc _common.sdc _manufacturability.txt \
                 $(foreach corner,slow fast typical,_$(corner).lib _$(corner).latency _$(corner).spef)

# HANDOFF_FROM names the build folder of another checkout, such as a release
# run. Its final databases and sign-off extraction are taken as they stand,
# because this checkout's stamps can't vouch for them, so no stage runs and
# only the content of the inputs stamps the views. HANDOFF_RUN is the run's
# name in the manifest.
HANDOFF_FROM   ?=
HANDOFF_SOURCE  = $(or $(HANDOFF_FROM),$(BUILD))
HANDOFF_RUN    ?= $(notdir $(abspath $(HANDOFF_SOURCE)))
HANDOFF_COMMIT  = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no),-dirty)
handoff_final   = $(HANDOFF_SOURCE)/$(1)/results/asap7/$(1)/base/6_final
handoff_ready   = $(if $(HANDOFF_FROM),$(HANDOFF_FROM)/$(1)/final.done,$(BUILD)/$(1)/final.done)
handoff_inputs  = $(addprefix $(call handoff_final,$(1)),.odb .gds .v) $(XAE_SDC_$(1)) \
                  $(foreach mode,func shift common,constraints/$(1)_$(mode).sdc) \
                  flow/common/write_views.tcl flow/common/handoff_parasitics.py flow/signoff/manufacturability.py \
                  flow/common/handoff_abstract.py flow/signoff/check_abstract.py

# Layers whose reserved tracks the level's abstract leaves open
HANDOFF_RESERVED_xae_slice = M6
HANDOFF_RESERVED_xae_top   = M6 M7

# Libraries by level and corner. The top reads the partition's hand-off views.
HANDOFF_LIBS_xae_slice_slow    = $$($(call orfs_var,xae_slice,SLOW_LIB_FILES))
HANDOFF_LIBS_xae_slice_fast    = $$($(call orfs_var,xae_slice,FAST_LIB_FILES))
HANDOFF_LIBS_xae_slice_typical = $$($(call orfs_var,xae_slice,TC_NLDM_LIB_FILES)) $$($(call orfs_var,xae_slice,SLICE_MACRO_LIBS))
HANDOFF_LIBS_xae_top_slow      = $$(XAE_SLICE_VIEWS=$(HANDOFF)/xae_slice $(call orfs_var,xae_top,SLOW_LIB_FILES))
HANDOFF_LIBS_xae_top_fast      = $$(XAE_SLICE_VIEWS=$(HANDOFF)/xae_slice $(call orfs_var,xae_top,FAST_LIB_FILES))
HANDOFF_LIBS_xae_top_typical   = $$($(call orfs_var,xae_top,TC_NLDM_LIB_FILES)) $$($(call orfs_var,xae_top,TOP_MEMORY_LIB)) \
                                 $(HANDOFF)/xae_slice/xae_slice_typical.lib

# $(call handoff_view,LEVEL,CORNER) writes the Liberty view, and the abstract
# at slow, from the final database and that corner's SPEF
handoff_view = XAE_LEVEL=$(1) XAE_CORNER=$(2) XAE_ODB=$(call handoff_final,$(1)).odb \
	XAE_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef XAE_TREE_BUILT=1 XAE_SDC=$(XAE_SDC_$(1)) \
	XAE_VIEWS=$(HANDOFF)/$(1) PLATFORM_DIR=$(PLATFORM_COPY) XAE_LIBS="$(HANDOFF_LIBS_$(1)_$(2))" \
	$(call openroad_run,handoff,flow/common/write_views.tcl,$(1)_$(2))

CHECK_ABSTRACT = python3 flow/signoff/check_abstract.py --tech-lef $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
	--tracks $(PLATFORM_COPY)/openRoad/make_tracks.tcl

$(HANDOFF_LEVELS:%=$(HANDOFF)/stamps/%.sha): $(HANDOFF)/stamps/%.sha: FORCE
	$(call stamp,$(call handoff_inputs,$*),$(HANDOFF_SOURCE))

# The abstract check on its open and blocked cases, before it judges a level
$(HANDOFF)/check_abstract.done: flow/signoff/check_abstract.py tests/abstract/run.sh \
                                $(wildcard tests/cases/abstract/*) $(BUILD)/platform/platform.done
	mkdir -p $(HANDOFF)/run
	tests/abstract/run.sh $(PLATFORM_COPY) | tee $(HANDOFF)/run/check_abstract_cases.log
	touch $@

$(HANDOFF)/xae_slice.done: $(call handoff_ready,xae_slice)
$(HANDOFF)/xae_top.done:   $(call handoff_ready,xae_top) $(HANDOFF)/xae_slice.done

$(HANDOFF_LEVELS:%=$(HANDOFF)/%.done): $(HANDOFF)/%.done: $(HANDOFF)/stamps/%.sha $(HANDOFF)/check_abstract.done
	rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$* $(HANDOFF)/run
	@for file in $(call handoff_inputs,$*); do \
	  [ -s $$file ] || { echo "Hand-off: $$file missing or empty"; exit 1; }; done

# Sign-off's SPEF, layout and constraints
	flow/common/handoff_parasitics.py --odb $(call handoff_final,$*).odb --key build/$*/$(call ODB_FINAL,$*) \
	  --prefix $(HANDOFF)/$*/$* $(HANDOFF_SOURCE)/signoff/$* $(HANDOFF_SOURCE)/signoff/flat_parasitics/$*
	cp $(call handoff_final,$*).gds $(HANDOFF)/$*/$*.gds
	cp $(call handoff_final,$*).v $(HANDOFF)/$*/$*.v
	cp $(foreach mode,func shift common,constraints/$*_$(mode).sdc) $(HANDOFF)/$*/

# Netlist with the physical cells (taps, fillers, decaps) and supply pins.
# The flow's netlist leaves both out.
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
	  <(echo "read_db $(call handoff_final,$*).odb"; echo "write_verilog -include_pwr_gnd $(HANDOFF)/$*/$*_physical.v") \
	  2>&1 | tee $(HANDOFF)/run/$*_physical_netlist.log

# Liberty views and abstract
	$(call handoff_view,$*,slow)
	$(call handoff_view,$*,fast)
	$(call handoff_view,$*,typical)

# The flow's abstract obstructs its layers whole. The hand-off abstract
# opens the reserved tracks on them, from the database's own track grid.
	mv $(HANDOFF)/$*/$*.lef $(HANDOFF)/run/$*_bloated.lef
	openroad -python -no_splash -exit flow/signoff/manufacturability.py --level $* \
	  --odb $(call handoff_final,$*).odb --tracks-json $(HANDOFF)/run/$*_reserved_tracks.json
	flow/common/handoff_abstract.py --lef $(HANDOFF)/run/$*_bloated.lef \
	  --tracks $(HANDOFF)/run/$*_reserved_tracks.json --out $(HANDOFF)/$*/$*.lef
	$(CHECK_ABSTRACT) --layers $(HANDOFF_RESERVED_$*) --lef $(HANDOFF)/$*/$*.lef \
	  | tee $(HANDOFF)/run/$*_check_abstract.log

# Manufacturability counts. A failing count still writes the report, which
# is handed over as it stands, so only a missing report stops the target.
	openroad -python -no_splash -exit flow/signoff/manufacturability.py --level $* \
	  --odb $(call handoff_final,$*).odb --report $(HANDOFF)/$*/$*_manufacturability.txt \
	  > $(HANDOFF)/run/$*_manufacturability.log 2>&1 || true

# Every view present and readable
	@for suffix in $(HANDOFF_FILES); do \
	  [ -s $(HANDOFF)/$*/$*$$suffix ] || { echo "Hand-off: $*$$suffix missing or empty"; exit 1; }; done
	sta -no_init -no_splash -exit <(for corner in slow fast typical; do \
	  echo "read_liberty $(HANDOFF)/$*/$*_$$corner.lib"; echo "puts [get_full_name [get_lib_cells $*_$$corner/$*]]"; done) \
	  2>&1 | tee $(HANDOFF)/run/$*_read_liberty.log
	openroad -no_init -no_splash -exit <(echo "read_lef $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef"; \
	  echo "read_lef $(HANDOFF)/$*/$*.lef"; echo "puts [[[ord::get_db] findMaster $*] getName]") \
	  2>&1 | tee $(HANDOFF)/run/$*_read_lef.log
	$${PYTHON_EXE:-python3} -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.top_cell(); print("GDS:", top.name, top.dbbox()); sys.exit(top.name != sys.argv[2] or top.bbox().empty())' \
	  $(HANDOFF)/$*/$*.gds $*

	echo "$*  $(HANDOFF_COMMIT)" > $(HANDOFF)/run/$*_commit.txt
	touch $@

# Manifest: the run and its commit (as make signoff recorded it), the
# commit that wrote each level's views, and the checksum of every file
.PHONY: handoff
handoff: $(HANDOFF_LEVELS:%=$(HANDOFF)/%.done)
	@for level in $(HANDOFF_LEVELS); do for suffix in $(HANDOFF_FILES); do \
	  [ -s $(HANDOFF)/$$level/$$level$$suffix ] || { echo "Hand-off: $$level$$suffix missing or empty"; exit 1; }; \
	  done; done
	{ echo "Arnprior-XAE hand-off views"; echo; \
	  printf '%-10s %s\n' Run "$(HANDOFF_RUN)" Source "$(abspath $(HANDOFF_SOURCE))"; \
	  printf '%-10s %s\n' "Run commit" "$$(cat $(HANDOFF_SOURCE)/signoff/commit.txt 2>/dev/null || echo 'not recorded')"; \
	  while read level commit; do printf '%-10s %s (%s)\n' Commit $$commit $$level; done \
	    < <(cat $(HANDOFF_LEVELS:%=$(HANDOFF)/run/%_commit.txt)); \
	  echo; cd $(HANDOFF) && sha256sum $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/$(level),$(HANDOFF_FILES))); \
	} > $(HANDOFF)/MANIFEST.new
	mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST | head -6
	@cd $(HANDOFF) && ls -l $(HANDOFF_LEVELS)

# Router trial on the hand-off abstracts: two nets across each level on each
# reserved layer, clean on the hand-off abstract and not on the flow's. It
# takes minutes a layer, so it is a target of its own.
HANDOFF_ROUTES = xae_slice:M6 xae_top:M6 xae_top:M7

.PHONY: handoff-route
handoff-route: $(HANDOFF_LEVELS:%=$(HANDOFF)/%.done)
	@for route in $(HANDOFF_ROUTES); do level=$${route%:*}; layer=$${route#*:}; \
	  tests/abstract/route.sh $$level $$layer $(HANDOFF)/$$level/$$level.lef $(HANDOFF)/run/$${level}_bloated.lef \
	    $(HANDOFF)/run/route_$${level}_$$layer $(PLATFORM_COPY) || exit 1; \
	done 2>&1 | tee $(HANDOFF)/run/route.log

# ============================================================================
# Continuous integration
# ============================================================================

# Partition through global placement and legalization, then the floorplan
# and scan check on its database. The global placement stage's own hooks
# stop the run on an unconstrained endpoint, an unmatched constraint, an
# illegal macro or an open supply.
.PHONY: ci-flow
ci-flow: $(BUILD)/xae_slice/global_place.done
	$(CHECK_FLOORPLAN) --level xae_slice --odb $(SLICE_RESULTS)/3_5_place_dp.odb \
	  | tee $(BUILD)/xae_slice/run/check_floorplan_ci.log

# ============================================================================
# Housekeeping
# ============================================================================

# $(call orfs_var,LEVEL,VARIABLE) prints a variable as ORFS sees it
orfs_var = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(XAE_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	PLATFORM_DIR=$(PLATFORM_COPY) DONT_USE_CELLS='$(DONT_USE)' print-$(2) | sed 's/^$(2): //'

.PHONY: clean-slice clean-top help
clean-slice:
	rm -rf $(BUILD)/xae_slice
clean-top:
	rm -rf $(BUILD)/xae_top

help:
	@echo "Targets by level and stage:"
	@echo "  slice-synth slice-floorplan slice-place slice-views slice-picture"
	@echo "  top-synth top-floorplan top-place top-picture"
	@echo "  pictures (routed level with its clock nets, and global route congestion, both levels)"
	@echo "  handoff (views of both final databases into build/handoff; HANDOFF_FROM=FOLDER takes another build's)"
	@echo "  ci-flow (partition through placement, with the floorplan check)"

include flow/checks.mk
