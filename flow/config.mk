TICAL_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
TICAL_WORK ?= $(WORK_HOME)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = tical
export DESIGN_NICKNAME = tical
export VERILOG_FILES ?= $(sort $(wildcard $(TICAL_ROOT)/rtl/*.sv))
export SDC_FILE = $(TICAL_ROOT)/constraints/tical_func.sdc
export TICAL_FLOW_SDC = $(SDC_FILE)
export TICAL_SCAN_FREE = 1

MACRO_LEF = $(PLATFORM_DIR)/lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(MACRO_LEF)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_LIB)/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner, and repair sees the slow and fast corners.
# The SRAMs have a typical view only, read at both.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(TICAL_ROOT)/flow/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941

# FLOORPLAN
-include $(TICAL_WORK)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(TICAL_WORK)/floorplan/macros.tcl
export POST_FLOORPLAN_TCL = $(TICAL_ROOT)/flow/scan_replace.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TICAL_ROOT)/flow/pdn.tcl
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(TICAL_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TICAL_ROOT)/flow/scan_stitch.tcl
# The target sits a few points above the utilization after the tree and
# repair (61%), so that the scan-flop arrays (LIFO, delay lines) are not
# packed to the target while the rest of the core has room.
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 15
# Slew is repaired to 15% inside the limit, because routed nets come out
# longer than their placement estimate (scan_en reached 361 ps at the LIFO
# gates against 320 ps).
export SLEW_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
export PRE_CTS_TCL = $(TICAL_ROOT)/flow/pre_cts.tcl
# CTS_ARGS replaces CTS_BUF_LIST, CTS_CLUSTER_SIZE and the other CTS variables,
# so the stock flags are repeated here. The trunk is BUFx24 and the leaves BUFx12.
# Leaves take at most 16 sinks within 20 um. At 20 sinks within 30 um, 52
# register clock pins passed 60 ps of slew at TT once routed.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20
# Port budgets follow the built tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TICAL_ROOT)/flow/post_cts.tcl

# GLOBAL ROUTE
# Splits the loads of nets that repair_design leaves over the slew limit.
export POST_GLOBAL_ROUTE_TCL = $(TICAL_ROOT)/flow/post_grt.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(TICAL_ROOT)/flow/final_report.tcl
