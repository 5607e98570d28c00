export PLATFORM = asap7
export DESIGN_NAME = tps
export DESIGN_NICKNAME = tps

TPS_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
TPS_FLOW := $(TPS_ROOT)/flow
export TPS_ROOT

# design
# The file list is design.json's, with rtl/*.sv as a fallback until that file exists.
TPS_FILES_FROM_DESIGN = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TPS_ROOT)/design.json 2>/dev/null)
TPS_RTL_FILES ?= $(if $(TPS_FILES_FROM_DESIGN),$(addprefix $(TPS_ROOT)/,$(TPS_FILES_FROM_DESIGN)),$(sort $(wildcard $(TPS_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TPS_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES 4

export SDC_FILE = $(TPS_FLOW)/flow.sdc
export TPS_FLOW_SDC = $(TPS_FLOW)/flow.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_128x64|fakeram_256x64

# corners
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The stock adder map and ABC pass miss this clock at this size, so adders are left to the main ABC run.
# Booth multipliers with a tree took the synthesized WNS from -286 to -135 ps on the same RTL.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -booth
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1017
# Flip-flops keep their RTL names (flow/synth_keep.tcl) for the comparison with the RTL.
export TPS_SYNTH_KEEP ?= 1
ifeq ($(TPS_SYNTH_KEEP),1)
export SYNTH_CANONICALIZE_TCL = $(TPS_FLOW)/synth_keep.tcl
endif

# floorplan
# The core is sized in the pre-floorplan hook from the synthesized area, and the flops get their scan twins
# after it.
export PRE_FLOORPLAN_TCL = $(TPS_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(TPS_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TPS_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(TPS_FLOW)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TPS_FLOW)/pdn.tcl
export IO_CONSTRAINTS = $(TPS_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TPS_UTILIZATION = 0.54
export TPS_ASPECT = 1.6
export TPS_CORE_MARGIN = 2.16
# outline frozen with the RTL (run place-5): 54% of the core at 1.6:1 from that synthesis
export TPS_CORE_WIDTH = 298.944
export TPS_CORE_HEIGHT = 187.920

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TPS_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TPS_FLOW)/resize_post.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TPS_FLOW)/resize_post.tcl
export TPS_SCAN_CHAINS = 16

# clock tree and repair
export PRE_CTS_TCL = $(TPS_FLOW)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Clustering by the buffer's load alone left leaf wires of 80 um and 100 ps of spread inside a gate's tree
# (run route-1).
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30
export TPS_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export TPS_CLOCK_MACRO_CELL = BUFx12_ASAP7_75t_L
export TPS_CLOCK_BALANCE_PS = 12
# Register skew after the tree was 77 ps at placement parasitics and 92 ps extracted (run route-3), so early
# leaves are delayed until the estimate spans at most this window.
export TPS_CLOCK_WINDOW_PS = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TPS_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 20
# the post-route ECO's settings, apart so that the stages before it keep their inputs
include $(TPS_FLOW)/eco.mk
# Route-3 lost 46 ps of setup from the tree's estimate to extracted parasitics with no repair after the
# tree, so the tree and global-route repairs keep a margin that routing may consume.
export SETUP_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100
# Route-4 read 17 pins up to 46 ps (14%) over the 320 ps slew limit after detailed routing, where the
# global-route repair had left none, so repair aims 20% under the slew and capacitance limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# final report
export PRE_FINAL_REPORT_TCL = $(TPS_FLOW)/final_pre.tcl
