include $(dir $(DESIGN_CONFIG))grade_1250.mk

# Release 1.7: the 1.25 GHz grade laid out again from release 1.5's top
# netlist, with the partition of release 1.7, in the outline, pins, spare
# groups and grids of release 1.4
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(WORK_HOME)/../../crosstrack_reader/release_1_7/crosstrack_reader.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_7/crosstrack_reader_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_7/crosstrack_reader_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WORK_HOME)/../../crosstrack_reader/release_1_7/crosstrack_reader_typical.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../../crosstrack_reader/release_1_7/final.gds
export OUTLINE_WIDTH = 376.704

# release 1.5's tree, each clock gate copied beside its registers
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" -clone_clock_gates -max_skew 20
export COLUMN_DELAY_AT_PORT = 1
export COLUMN_DELAY_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SPINE_DELAY_SIZES = $(COLUMN_DELAY_SIZES)

# Release 1.4's port registers lie 26 to 34 ps after release 1.5's, whose
# partition tree this release keeps, so the spine to the partitions and the
# column's tree get delay buffers at the clock port. The partition's aim
# counts its pins as placement estimates them plus the latest tree of its
# slow view, since the tree builder's latency moves from one layout of the
# partition to the next. Three layouts gave the partitions' port registers
# at 287.5, 298.0 and 310.0 ps at SS for sums of 318.1, 330.2 and 333.6 ps
# (pins at 126.6, 138.7 and 135.0 ps, trees of 191.5, 191.5 and 198.6 ps),
# against release 1.4's 295.8 to 302.5 ps, and the columns aimed at 326,
# 320 and 320 ps landed at 327.1, 320.3 and 315.2 ps and came out 5.1 to
# 8.4, -1.1 to 2.5 and -7.2 to -1.0 ps off release 1.4's at SS. With the
# partition of six register block groups, the column aimed at 324 ps landed
# at 320.7 ps and its AXI registers 11.3 ps before release 1.4's, so the
# column aims 4 ps later.
export PARTITION_AIM = 330
export COLUMN_AIM = 328

# Flat timing counts the top's input delays from a partition register,
# which lies ahead of the column's registers, so the column's inputs are
# repaired after the tree against that earlier reference. The first layout
# took the compact derivative's 40 ps, whose hold buffers ran into the
# setup room of the decision inputs at SS (about three times their delay at
# FF) and stopped short, which left -0.5 ps of flat hold at FF on
# dec_adj_minus[0]. Flat timing of that layout put its reference at
# 155.0 ps at FF, a partition register, and the top's own at 161.5 ps, so
# the offset is that difference rounded up. With the partition of six
# register block groups the references lay 149.6 and 167.7 ps apart at FF,
# and dec_valid held -1.2 ps in flat timing in shift at an offset of 10 ps;
# the offset is 20 ps. At 25 ps, repaired after the tree alone, the repair
# after global routing took buffers back for setup and left -1.6 ps on
# dec_adj_minus[0], so the moved input delay stays for the later stages.
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/top_column_hold.tcl
export FLAT_REFERENCE_OFFSET = 20
export FLAT_REFERENCE_KEPT = 1

# With release 1.4's six groups at the register block, this placement left
# a register 14.42 um from the nearest spare flop, past the reach of
# 13.58 um at 800 ps, so the block gets seven.
export SPARE_ANCHORS = registers/7 slave decisions launch skew_minus skew_plus
