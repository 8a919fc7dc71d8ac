export DESIGN_NAME = vcat_sink
export DESIGN_NICKNAME = vcat_sink
export PLATFORM = asap7

# INPUTS
export SYNTH_NETLIST_FILES ?= build/synth/vcat_sink.v
export SDC_FILE ?= constraints/vcat_sink_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
# Placement and every later repair time SS and FF together, with the
# SRAM's only (typical) view in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Flops without a scan twin stay out, and SDFH is freed for sizing. The
# platform sets this list with a plain assignment after this file.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*

# FLOORPLAN
# 896 rows give a 1.5:1 core at 46% from the synthesis with 11 members, and
# 936 rows from the synthesis with 12.
ifeq ($(DESIGN_NAME),vcat_sink_twelve)
export DIE_AREA = 0 0 385.56 257.04
export CORE_AREA = 3.24 2.16 382.32 254.88
else
export DIE_AREA = 0 0 369.36 246.24
export CORE_AREA = 3.24 2.16 366.12 244.08
endif
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export SRAM_HALO = $(MACRO_ROWS_HALO_X)
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/resize.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = flow/detail_place.tcl
export POST_DETAIL_PLACE_TCL = flow/place_finish.tcl

# CLOCK TREE
export PRE_CTS_TCL = flow/cts_prepare.tcl
export POST_CTS_TCL = flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc
# Register paths came out of extraction within 1.2 ps of the repair's
# figure, so 4 ps of margin is kept for them. Input port paths lost up to
# 8 ps and are repaired to 12 ps after global route.
export HOLD_SLACK_MARGIN = 4

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_finish.tcl
export POST_DETAIL_ROUTE_TCL = flow/route_trim.tcl
export SLEW_MARGIN = 10

# FINISHING
export PRE_FINAL_REPORT_TCL = flow/final_layers.tcl

# HAND-OFF
# The typical timing model takes its own list, like the two flow corners.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
