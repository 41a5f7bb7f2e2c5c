include $(dir $(DESIGN_CONFIG))release_1_2.mk

# the 1.25 GHz grade: the release-1.3 synthesis in the 1.1 GHz outline and
# pins, laid out against the 800 ps clock with the partition of its own grade
export SDC_FILE = $(DESIGN_DIR)/../../constraints/crosstrack_top_1250_layout.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(WORK_HOME)/../../crosstrack_reader/grade_1250/crosstrack_reader.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/grade_1250/crosstrack_reader_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/grade_1250/crosstrack_reader_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/grade_1250/crosstrack_reader_typical.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../../crosstrack_reader/grade_1250/final.gds

# The register block spreads over about 30 by 47 um, so it gets six groups
# spread over it in place of two, for the reach of 13.6 um at 800 ps.
export SPARE_ANCHORS = registers/6 slave decisions launch skew_minus skew_plus

# M8 pairs at half the M9 pitch double the via stacks down to the
# partitions' M5 straps; under 1 um of width the rules ask only 0.5 um of
# spacing. The offset keeps each partition's centre row between a VDD and a
# VSS strap.
export PDN_M8_STRAPS = 0.85 0.5 2.7 1.105
