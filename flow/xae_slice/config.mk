# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the xae_slice partition
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = xae_slice
export DESIGN_NICKNAME = xae_slice

XAE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export XAE_FLOW = $(XAE_ROOT)/flow
include $(XAE_FLOW)/xae_slice/files.mk

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES           = $(SLICE_RTL)
export XAE_SLICE_SDC          ?= $(XAE_ROOT)/constraints/xae_slice_flow.sdc
export SDC_FILE                = $(XAE_SLICE_SDC)
export XAE_SDC                 = $(XAE_SLICE_SDC)

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC

SLICE_MACROS                   = fakeram7_64x256 fakeram7_64x28
SLICE_MACRO_LIBS               = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS         = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS         = $(SLICE_MACRO_LIBS)

# Repair sees both corners, memories included
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the synthesized area. The growth covers taps, scan, repair,
# the tree and hold buffers from synthesis to the final layout, as measured
# on the last routed partition (run s1: 5,358.1 um2 at synthesis, 6,222.6
# um2 final with 637 hold buffers, 1.16, at 55.4% utilization in the
# outline that 1.13 gave). The height gives the top its 2.4:1 aspect and is
# a whole number of reserved-track periods (0.32) plus a tenth of one
# (0.032), so R0 and MX copies keep the pattern.
export XAE_UTILIZATION         = 0.54
export XAE_AREA_GROWTH         = 1.16
export XAE_DIE_HEIGHT          = 142.752
export XAE_CORE_MARGIN         = 1.08
export PRE_FLOORPLAN_TCL       = $(XAE_FLOW)/xae_slice/outline.tcl
export FOOTPRINT_TCL           = $(XAE_FLOW)/xae_slice/pins.tcl
export POST_FLOORPLAN_TCL      = $(XAE_FLOW)/common/post_floorplan.tcl
export XAE_RESERVED_LAYERS     = M6

# The free width between the memory columns is shared by the two bands in
# proportion to their units' cell area. A fixed split of 0.45 for the score
# band, right for sixteen lanes, left the eight-lane accumulator band 23.5 um
# wide and overflowed global routing beside the centre column.
export MACRO_PLACEMENT_TCL     = $(XAE_FLOW)/xae_slice/macros.tcl
export XAE_SCORE_UNITS         = u_score u_softmax u_tile_loader u_bcast_stage
export XAE_ACCUM_UNITS         = u_accum u_norm u_state_io
export MACRO_ROWS_HALO_X       = 1.08
export MACRO_ROWS_HALO_Y       = 1.08
export POST_TAPCELL_TCL        = $(XAE_FLOW)/common/check_taps.tcl

export PDN_TCL                 = $(XAE_FLOW)/xae_slice/pdn.tcl
export POST_PDN_TCL            = $(XAE_FLOW)/xae_slice/post_pdn.tcl

# Placement density of the strip that holds the chain output registers at
# the east edge; the strip's width follows from the registers' own area
export XAE_EAST_DENSITY        = 0.5

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6
export MIN_CLK_ROUTING_LAYER   = M5

# ============================================================================
# Scan
# ============================================================================

# Eight chains on clk, stitched west to east after global placement and
# again along the clock tree once it is built (Clock tree, below)
export XAE_SCAN_CHAINS         = clk {0 1 2 3 4 5 6 7}

# ============================================================================
# Placement
# ============================================================================

# Global placement pads every cell by a site, the nearest it has to padding by
# cell type, and sets its density just above the padded utilization
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PLACE_DENSITY_LB_ADDON  = 0.10
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export PRE_GLOBAL_PLACE_TCL    = $(XAE_FLOW)/common/padding.tcl
export POST_GLOBAL_PLACE_TCL   = $(XAE_FLOW)/common/post_global_place.tcl
export PRE_RESIZE_TCL          = $(XAE_FLOW)/common/padding.tcl
export PRE_DETAIL_PLACE_TCL    = $(XAE_FLOW)/common/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(XAE_FLOW)/common/padding.tcl

# Input port buffers farther than this from their pin, with loads as far,
# move midway (port_buffers.tcl)
export XAE_PORT_BUFFER_REACH   = 60

# improve_placement swaps cells without regard to padding
export ENABLE_DPO              = 0

# Margins over the flow's own estimates. In run first-pass the partition's
# sign-off hold at FF read up to 28 ps worse than the flow's last repair
# (which had met its 10 ps margin), and 105 pins exceeded the 320 ps slew
# limit at SS after detailed routing where global routing's repair had left
# none. A trial partition with a 25 ps hold margin, repaired for hold at
# global routing alone, found 7,842 endpoints under it and was still
# repairing after 80 minutes at +6.1% area, where 10 ps gave 1,640
# endpoints and 744 buffers (runs/margin-trial.rst); 15 ps lies between.
export HOLD_SLACK_MARGIN       = 15
export SLEW_MARGIN             = 20

# ============================================================================
# Clock tree
# ============================================================================

export XAE_CLOCK_TRUNK_LAYERS  = M5 M6
export PRE_CTS_TCL             = $(XAE_FLOW)/common/pre_cts.tcl
export POST_CTS_TCL            = $(XAE_FLOW)/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
# The tree builder's own choice (clusters of up to 30 registers over 50 um)
# left leaf nets whose registers saw 74 ps of clock slew at TT in run
# first-pass, against 60 ps: smaller clusters give shorter leaf nets.
export CTS_CLUSTER_SIZE        = 20
export CTS_CLUSTER_DIAMETER    = 30
# Widest branch net of the tree, width plus height of its loads in um,
# before it is cut (post_cts.tcl), and the buffer of each part
export XAE_BRANCH_SPAN         = 60
export XAE_BRANCH_BUFFER       = BUFx24_ASAP7_75t_L
# Longest leaf, width plus height in um, before it is cut (post_cts.tcl)
export XAE_LEAF_SPAN           = 40
export PRE_GLOBAL_ROUTE_TCL    = $(XAE_FLOW)/common/pre_global_route.tcl

# On the tree of commit a594483 (run slice-hold), the memories hung 4.8 to
# 54.2 um down their leaves, two scan hops in three joined two leaves, and
# 1,538 memory inputs and 2,700 scan inputs stood under the hold margin.
# Each memory is clocked from a tap higher in the tree, and the chains are
# stitched again along it.
export XAE_MEMORY_SKEW         = 1

# Input setup that a memory's tap must leave at the tree stage, in ps. In
# run trial-cebcff9, without one, the state memories' input setup of 13.8
# and 20.8 ps there came to -22.8 and -17.4 ps at sign-off.
export XAE_MEMORY_SETUP_MARGIN = 40

# Skew budget of the partition, flip-flops and memories together, in ps
# (specification, clock skew budget), checked at the tree stage and after
# global routing. Memory taps keep inside it less a margin for routing.
export XAE_SKEW_LEVEL          = 70
export XAE_MEMORY_SKEW_MARGIN  = 15
export XAE_SCAN_TREE_ORDER     = 1

# ============================================================================
# Routing
# ============================================================================

# Global routing repairs design rules and timing on its own parasitics and
# antennas by diodes; detailed routing repairs antennas again.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The first global route, with the platform's 0.25 on every layer, left 242
# tracks of overflow (183 on M6) over and north of the centre column, and
# the incremental route after repair then ran three hours and stopped
# (GRT-0232). M6 loses a fifth of its tracks to the reservation, which the
# router already sees as blockages, and it has no pins inside the outline,
# so the adjustment that stands for pin access is taken off it. At 0.10
# there were still 126 tracks of overflow on M6 north of the centre column.
# Overflow stops the run before detailed routing.
export XAE_GRT_LAYER_ADJUSTMENTS = M6 0.0
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL   = $(XAE_FLOW)/common/post_global_route.tcl
export XAE_GRT_SLEW_MARGIN     = 35
export XAE_PORT_BUFFER         = BUFx4_ASAP7_75t_R
export XAE_HOLD_BUFFER         = BUFx2_ASAP7_75t_R

# Setup slack that the stage's repairs keep on the global routes, in ps.
# Hold repair there may use a path's setup slack down to this margin, and
# detailed routing took up to 22 ps more: in run resume-9644a44 two hold
# buffers on a broadcast register's net left bcast_out_data[202] at
# -22.2 ps once routed.
export XAE_GRT_SETUP_MARGIN    = 20

# Loads of one scan enable net after global routing. One of 74 loads met
# the slew limit on the global routes (203.6 ps) and came to 344.1 ps once
# routed (run resume-9644a44). A bound on every net's fanout instead (run
# s4) put chains of small buffers on a select net of the normalizer, and
# setup fell to -321.9 ps on the global routes.
export XAE_SCAN_ENABLE_FANOUT  = 32

# The router's overflow iterations leave some segments of the clock nets
# above the leaves below the clock layers, though its first pass keeps
# them there. They are moved back onto those layers before detailed
# routing.
export PRE_DETAIL_ROUTE_TCL    = $(XAE_FLOW)/common/clock_guides.tcl

# The trunk can instead be routed alone and detailed-routed ahead of the
# stage's global route (trunk_route.tcl), which keeps it on the clock
# layers from the start. The router then skips its wired nets, and the
# estimate after global routing follows the router's own routes, so the
# stage's repairs see the trunk without parasitics. It stays off until the
# trunk is timed there (run trunk-layers).
export XAE_TRUNK_ROUTE         = 0

# The trunk can also be detailed-routed alone after global routing, whose
# repairs then time it on its global routes, from the guide hook. The
# detailed router reads the database once in a session, so the stage's own
# route then took the held nets for special nets and stopped (DRT-0218).
# It stays off until the trunk's route has a session of its own (run
# trunk-sinks).
export XAE_TRUNK_WIRES         = 0

# ============================================================================
# Finishing
# ============================================================================

export PRE_FINAL_REPORT_TCL    = $(XAE_FLOW)/common/pre_final_report.tcl
