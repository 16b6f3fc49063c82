SNAP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = snap_slice
export DESIGN_NICKNAME = snap_slice
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(SNAP_ROOT)/rtl/snap_pkg.sv \
  $(filter-out %/snap_pkg.sv,$(sort $(wildcard $(SNAP_ROOT)/rtl/*.sv)))
export SDC_FILE = $(SNAP_ROOT)/flow/constraints/snap_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros: the kit's LEF, and Liberty with the derived clock energy
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SRAM_VIEWS = \
  $(SNAP_ROOT)/build/views/fakeram7_128x64.lib \
  $(SNAP_ROOT)/build/views/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(SRAM_VIEWS)

# synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# corners for the later stages
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS)

# from the clock tree on, the flow's own stages run on the stitched database
# (3_place.odb, written by flow/scan_stitch.tcl)
export SNAP_ROOT
export SNAP_SETTINGS = $(SNAP_ROOT)/flow/slice/settings.tcl
export SNAP_FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SNAP_ROOT)/flow/orfs/cts_pre.tcl
export POST_CTS_TCL = $(SNAP_ROOT)/flow/orfs/cts_post.tcl
# Leaf clusters of at most 12 registers within 30 um: at slice-route-6 the
# tree builder's default clusters left one BUFx12 leaf driving 16 pins at
# 68.7 ps of clock slew at TT (limit 60 ps).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none
# Margins over the sign-off limits: at slice-route-5 the flow's last setup
# slack read 22 ps above the command's at the row gate enables, hold came
# out at +1.0 ps with 15 ps asked, and data slew after routing reached 369 ps
# at SS where the tree and global-route repairs had met 320 ps on estimates.
# slice-route-7 then read -7.5 ps at a row gate enable where global route
# had met +32.5 ps, and 11 data pins at up to 324.7 ps of slew at SS.
export SETUP_SLACK_MARGIN = 45
export HOLD_SLACK_MARGIN = 20
export SLEW_MARGIN = 30
export TNS_END_PERCENT = 100

# routing on M2 to M5; M6 is the top's
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(SNAP_ROOT)/flow/orfs/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# the kit's fakeram views have no layout
export GDS_ALLOW_EMPTY = fakeram7.*
export SKIP_REPORT_METRICS = 1
