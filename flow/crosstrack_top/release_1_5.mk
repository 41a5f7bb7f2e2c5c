include $(dir $(DESIGN_CONFIG))release_1_2.mk

# the partition of release 1.5
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_5/crosstrack_reader_typical.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../../crosstrack_reader/release_1_5/final.gds

# the outline of release 1.3, which release 1.5 replaces
export OUTLINE_WIDTH = 376.704

# each clock gate is copied beside its registers, as in the partition
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" -clone_clock_gates -max_skew 20

# the column's tree root stands 47 um east and 30 um south of the clock
# port, so its delay buffers go to the port, which keeps the spine's input
# sharp
export COLUMN_DELAY_AT_PORT = 1

# The column aims at 294 ps by the placement's estimate, which lay 12 to
# 23 ps above the extracted final arrival in the layouts of release 1.5,
# so that its port registers come out near release 1.3's mean of 280 ps.
# Its delay buffers are sized together to land nearest that aim.
export COLUMN_AIM = 294
export COLUMN_DELAY_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
