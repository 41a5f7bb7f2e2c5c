export DESIGN_NAME = crosstrack_reader
export PLATFORM = asap7

export SDC_FILE = $(DESIGN_DIR)/../../constraints/crosstrack_reader_layout.sdc

# cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the sample buffer's LEF is a run-time copy with its rails clear of its pins
export ADDITIONAL_LEFS = $(WORK_HOME)/../../views/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fake.*

# the platform bars SDF and ICG cells, which would keep scan flops and clock
# gates out of sizing, and it assigns later, hence override
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7*

# floorplan
export CORE_UTILIZATION = 52
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/reader_outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/../scripts/reader_pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/reader_macros.tcl
export PRE_TAPCELL_TCL = $(DESIGN_DIR)/../scripts/macro_blockages.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DESIGN_DIR)/../scripts/reader_pdn.tcl

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl

# clock tree; timing is repaired in POST_CTS_TCL, once the constraints are
# read again against the built tree
export PRE_CTS_TCL = $(DESIGN_DIR)/../scripts/clock_prepare.tcl
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/clock_repair.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/reader_routing.tcl
export MAX_ROUTING_LAYER = M5
