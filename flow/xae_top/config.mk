# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the xae_top level
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = xae_top
export DESIGN_NICKNAME = xae_top

XAE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export XAE_FLOW = $(XAE_ROOT)/flow
include $(XAE_FLOW)/xae_top/files.mk

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES           = $(TOP_RTL)
export XAE_TOP_SDC            ?= $(XAE_ROOT)/constraints/xae_top_flow.sdc
export SDC_FILE                = $(XAE_TOP_SDC)
export XAE_SDC                 = $(XAE_TOP_SDC)

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC

# Partitions are hardened: abstract and one Liberty view a corner
XAE_SLICE_VIEWS               ?= $(XAE_ROOT)/build/xae_slice/views
TOP_MEMORY_LIB                 = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(XAE_SLICE_VIEWS)/xae_slice.lef
export ADDITIONAL_LIBS         = $(TOP_MEMORY_LIB) $(XAE_SLICE_VIEWS)/xae_slice_slow.lib

export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(TOP_MEMORY_LIB) $(XAE_SLICE_VIEWS)/xae_slice_slow.lib
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(TOP_MEMORY_LIB) $(XAE_SLICE_VIEWS)/xae_slice_fast.lib

# ============================================================================
# Floorplan
# ============================================================================

# Two rows of four partitions between a west and an east strip. Each strip
# is as wide as its units need at the planned utilization, at least the
# minimum given here. The east strip's minimum comes from routing: each bit
# of the output row can come from either chain, so about 512 nets cross the
# height of the central channel inside the strip, and at 12 um its vertical
# tracks overflowed by about 20,000 at global routing. The growth from
# synthesis to the final layout is that of the top's own cells in run
# clean-1175498 (5,965 um2 at synthesis, 7,289 um2 final, 1.22).
export XAE_WEST_UNITS          = u_penc u_ingress u_apb u_param_mem u_bcast_* u_reset_ctrl
export XAE_EAST_UNITS          = u_row_merge
export XAE_WEST_STRIP          = 30.0
export XAE_EAST_STRIP          = 36.0
export XAE_UTILIZATION         = 0.54
export XAE_AREA_GROWTH         = 1.22
export XAE_CHANNEL             = 10.0
export XAE_EDGE_BAND           = 2.16
export XAE_CORE_MARGIN         = 1.08
export PRE_FLOORPLAN_TCL       = $(XAE_FLOW)/xae_top/outline.tcl
export FOOTPRINT_TCL           = $(XAE_FLOW)/xae_top/pins.tcl
export POST_FLOORPLAN_TCL      = $(XAE_FLOW)/common/post_floorplan.tcl
export XAE_RESERVED_LAYERS     = M6 M7

export MACRO_PLACEMENT_TCL     = $(XAE_FLOW)/xae_top/macros.tcl
export MACRO_ROWS_HALO_X       = 1.08
export MACRO_ROWS_HALO_Y       = 1.08
export POST_TAPCELL_TCL        = $(XAE_FLOW)/common/check_taps.tcl

export PDN_TCL                 = $(XAE_FLOW)/xae_top/pdn.tcl
export POST_PDN_TCL            = $(XAE_FLOW)/xae_top/post_pdn.tcl

# The core reset pipeline stands in the central channel (reset_registers.tcl)
export XAE_RESET_REGISTERS     = u_reset_ctrl/reset_pipe*

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export MIN_CLK_ROUTING_LAYER   = M6

# ============================================================================
# Scan
# ============================================================================

# Chains 0 to 15 run through the partitions in the RTL
export XAE_SCAN_CHAINS         = clk {16 17 18 19} pclk {20}

# ============================================================================
# Placement
# ============================================================================

# Global placement pads every cell by a site, the nearest it has to padding by
# cell type. The channels keep the average utilization near 0.3, so the
# density is set outright, which holds the strip logic together.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PLACE_DENSITY           = 0.70
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export PRE_GLOBAL_PLACE_TCL    = $(XAE_FLOW)/common/padding.tcl
export POST_GLOBAL_PLACE_TCL   = $(XAE_FLOW)/common/post_global_place.tcl
export PRE_RESIZE_TCL          = $(XAE_FLOW)/common/padding.tcl
export PRE_DETAIL_PLACE_TCL    = $(XAE_FLOW)/common/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(XAE_FLOW)/xae_top/setup_repair.tcl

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

export XAE_CLOCK_TRUNK_LAYERS  = M6 M7

# The project's own trunk (clock_trunk.tcl) runs from the clk port down the
# channel below it and along the central channel, with a buffer at most 90 um
# from the next, to a tap for each column of partitions and one for each
# strip. The tree builder then builds only each strip's tree below its tap.
# Its own tree from the port over both strips had its root at the die's
# centre and long branches across the channel, which its long-wire repair
# cut with SLVT repeaters (u_row_merge was reached by way of x = 202 um). The
# top's registers spread over 157 ps at SS at the tree stage (run
# clean-a594483). A chain of delay buffers ahead of each strip run puts the
# top's registers level with the partitions' (pin arrival plus the
# insertion that the partition's view records), and the leaf balancing pass
# of the partition follows, with each column's tap as one leaf at its
# partitions' mean insertion.
export XAE_TRUNK_CLOCK         = clk
export XAE_TRUNK_SEGMENT       = 90
export XAE_BALANCE_CLOCKS      = 1
export XAE_HARDENED            = xae_slice
export XAE_BLOCK_LATENCY       = $(XAE_SLICE_VIEWS)/xae_slice_slow.latency
export PRE_CTS_TCL             = $(XAE_FLOW)/common/pre_cts.tcl
export POST_CTS_TCL            = $(XAE_FLOW)/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
# The tree builder's own choice (clusters of up to 30 registers over 50 um)
# left leaf nets whose registers saw 74 ps of clock slew at TT in run
# first-pass, against 60 ps: smaller clusters give shorter leaf nets.
export CTS_CLUSTER_SIZE        = 20
export CTS_CLUSTER_DIAMETER    = 30
# Longest leaf, width plus height in um, before it is cut (post_cts.tcl)
export XAE_LEAF_SPAN           = 40
export PRE_GLOBAL_ROUTE_TCL    = $(XAE_FLOW)/common/pre_global_route.tcl

# Chains stitched again along the tree, as in the partition. On the strip
# taps' tree (run topclock-grt) the global route stage's hold repair stopped
# at -33.0 ps on a hop from a register behind the encoder's user clock gate
# to one on the ungated branch. Their clocks part at the strip's tap, and
# the capture clock came 114 ps after the launch at SS, derates included.
export XAE_SCAN_TREE_ORDER     = 1
export XAE_SCAN_REGIONS        = 1

# Skew budget parts of the top, in ps (specification, clock skew budget):
# the spread of the partitions' clock pins, and how far the top's own
# registers may stand outside the window of the partitions' registers
export XAE_SKEW_COLUMNS        = 10
export XAE_SKEW_OUTSIDE        = 10
export XAE_SKEW_WINDOW         = $(XAE_SLICE_VIEWS)/xae_slice_slow.window $(XAE_SLICE_VIEWS)/xae_slice_fast.window

# ============================================================================
# Routing
# ============================================================================

# Global routing repairs design rules and timing on its own parasitics and
# antennas by diodes; detailed routing repairs antennas again.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The reserved M6 and M7 tracks are obstructions to the router already, so
# those layers keep only a small adjustment for the partitions' edge pins
export XAE_GRT_LAYER_ADJUSTMENTS = M6 0.10 M7 0.10
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL   = $(XAE_FLOW)/common/post_global_route.tcl
export XAE_GRT_SLEW_MARGIN     = 35
export XAE_PORT_BUFFER         = BUFx4_ASAP7_75t_R
export XAE_HOLD_BUFFER         = BUFx2_ASAP7_75t_R

# Setup margin of the stage's repairs and loads of one scan enable net, as
# in the partition
export XAE_GRT_SETUP_MARGIN    = 20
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

# ============================================================================
# Finishing
# ============================================================================

export PRE_FINAL_REPORT_TCL    = $(XAE_FLOW)/common/pre_final_report.tcl
XAE_SLICE_GDS                 ?= $(XAE_ROOT)/build/xae_slice/results/asap7/xae_slice/base/6_final.gds
export ADDITIONAL_GDS          = $(XAE_SLICE_GDS)
