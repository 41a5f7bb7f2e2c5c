include $(dir $(DESIGN_CONFIG))release_1_2.mk

# the partition of release 1.5
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader_typical.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../../crosstrack_reader/release_1_5/final.gds

# the outline of release 1.3, which release 1.5 replaces
export OUTLINE_WIDTH = 376.704

# The partition's own tree is about 8 ps later than release 1.3's, so the
# spine to its clock pins is built of larger buffers, which holds the
# clock arrival at the port registers.
export SPINE_CELLS = BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_L

# each clock gate is copied beside its registers, as in the partition
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" -clone_clock_gates -max_skew 20
