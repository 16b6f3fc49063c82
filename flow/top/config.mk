SNAP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = snap_top
export DESIGN_NICKNAME = snap_top
export PLATFORM = asap7

# Sources. The slice RTL is read for its ports only, since the slice is a
# hardened block, but slang still needs every module below it.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(SNAP_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES = snap_slice
export SDC_FILE = $(SNAP_ROOT)/flow/constraints/snap_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The slice views come from its placed database. Until they exist the slice
# stays a black box and synthesis stops at the netlist.
export SLICE_VIEWS ?= $(SNAP_ROOT)/build/snap_slice/views
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(wildcard $(SLICE_VIEWS)/snap_slice.lef)
export SRAM_VIEWS = \
  $(SNAP_ROOT)/build/views/fakeram7_128x64.lib \
  $(SNAP_ROOT)/build/views/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(SRAM_VIEWS) $(wildcard $(SLICE_VIEWS)/snap_slice_slow.lib)

# synthesis at the slow corner, as for the slice
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Every unit keeps its module, so that placement finds its cells by
# instance name.
export SYNTH_MINIMUM_KEEP_SIZE = 0

# corners for the later stages
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS) $(wildcard $(SLICE_VIEWS)/snap_slice_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS) $(wildcard $(SLICE_VIEWS)/snap_slice_fast.lib)

# from the clock tree on, the flow's own stages run on the stitched database
# (3_place.odb, written by flow/scan_stitch.tcl)
export SNAP_ROOT
export SNAP_SETTINGS = $(SNAP_ROOT)/flow/top/settings.tcl
export SNAP_FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SNAP_ROOT)/flow/orfs/cts_pre.tcl
export POST_CTS_TCL = $(SNAP_ROOT)/flow/orfs/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Margins over the sign-off limits: at slice-route-5 the flow's last setup
# slack read 22 ps above the command's at the row gate enables, hold came
# out at +1.0 ps with 15 ps asked, and data slew after routing reached 369 ps
# at SS where the tree and global-route repairs had met 320 ps on estimates.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100

# signal routing on M2 to M7; M8 and M9 carry the supply mesh only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(SNAP_ROOT)/flow/orfs/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# the slice's layout goes into the GDS; the kit's fakeram views have none
export ADDITIONAL_GDS = $(SNAP_ROOT)/build/snap_slice/6_final.gds
export GDS_ALLOW_EMPTY = fakeram7.*
export SKIP_REPORT_METRICS = 1
# Leaf clusters of at most 12 registers within 30 um: in top-route-3 the
# tree builder's default clusters hung one register 34 um from its leaf
# (170.8 ps of clock slew at TT, at most 60).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -no_insertion_delay -apply_ndr none
export PRE_FINAL_REPORT_TCL = $(SNAP_ROOT)/flow/orfs/final_pre.tcl
