include $(dir $(DESIGN_CONFIG))config.mk

# the partition of release 1.2, with its spares
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(WORK_HOME)/../../crosstrack_reader/release_1_2/crosstrack_reader.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_2/crosstrack_reader_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_2/crosstrack_reader_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_2/crosstrack_reader_typical.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../../crosstrack_reader/release_1_2/final.gds

# spare groups after global placement, ahead of the scan chains; the
# clearance keeps them out of the 12 um channels
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/place_spares.tcl
export SPARE_PITCH = 15 15
export SPARE_CLEARANCE = 7
export SPARE_EDGE = 4
export SPARE_ANCHORS = registers registers slave decisions launch skew_minus skew_plus

# Repair after the tree and after global routing works to a setup margin.
# Laid out from the release-1.1 synthesis, with or without spares, the
# Gram adders came out of global routing with 10 to 13 ps where release 1.0
# had 85, and repair stops at zero; the margin keeps release 1.1's slack.
export SETUP_SLACK_MARGIN = 90
