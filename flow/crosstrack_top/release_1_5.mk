include $(dir $(DESIGN_CONFIG))release_1_2.mk

# the partition of release 1.5
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader_typical.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../../crosstrack_reader/release_1_5/final.gds
