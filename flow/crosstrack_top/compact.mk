include $(dir $(DESIGN_CONFIG))release_1_5.mk

# The compact derivative: release 1.5's top netlist with four compact
# partitions, in the outline that the partition's height and the top
# column's cells give, a 3:1 rectangle
undefine OUTLINE_WIDTH
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(WORK_HOME)/../../crosstrack_reader/compact/crosstrack_reader.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/compact/crosstrack_reader_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/compact/crosstrack_reader_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/compact/crosstrack_reader_typical.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../../crosstrack_reader/compact/final.gds

# Aimed at release 1.5's 294 ps, the column's one delay buffer gave 289.8 ps
# by the placement's estimate, and its port registers came out 10.0 to
# 15.0 ps before release 1.5's in the extracted layout, since the shorter
# spine leaves the estimate further above the extraction (17.6 to 24.2 ps,
# against 10.4 to 17.2 ps in release 1.5). At 297 ps every port group lies
# within -4.2 to +2.7 ps of release 1.5's.
export COLUMN_AIM = 297

# Flat timing of these layouts put the reference of the top's input delays
# at 133.0 ps at FF, a partition register, and the column's first scan flop
# at 171.2 ps, which left 0.9 ps of hold in shift. The column's inputs are
# repaired after the tree against a reference that much earlier, rounded up.
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/top_column_hold.tcl
export FLAT_REFERENCE_OFFSET = 40
