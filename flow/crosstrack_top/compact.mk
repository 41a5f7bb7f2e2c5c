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
# against 10.4 to 17.2 ps in release 1.5). The aim is raised by that step.
export COLUMN_AIM = 302
