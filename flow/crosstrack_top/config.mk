export DESIGN_NAME = crosstrack_top
export PLATFORM = asap7

export SDC_FILE = $(DESIGN_DIR)/../../constraints/crosstrack_top_layout.sdc

# cells and corners; the placed partition's views lie beside this level's
# work folder
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(WORK_HOME)/../../crosstrack_reader/crosstrack_reader.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/crosstrack_reader_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/crosstrack_reader_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/crosstrack_reader_typical.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../../crosstrack_reader/final.gds
export GDS_ALLOW_EMPTY = fake.*

# the platform bars SDF and ICG cells, which would keep scan flops and clock
# gates out of sizing, and it assigns later, hence override
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7*

# floorplan
export CORE_UTILIZATION = 52
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/top_outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/../scripts/top_pins.tcl
export PRE_TAPCELL_TCL = $(DESIGN_DIR)/../scripts/macro_blockages.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(DESIGN_DIR)/../scripts/top_pdn.tcl

# placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl

# clock tree of the column, then the spine to the partitions and the delay
# that balances the two; timing is repaired once the constraints are read
# again against the built tree
export PRE_CTS_TCL = $(DESIGN_DIR)/../scripts/top_clock.tcl
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/top_spine.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/top_final.tcl
