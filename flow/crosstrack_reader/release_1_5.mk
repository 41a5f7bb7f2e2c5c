include $(dir $(DESIGN_CONFIG))release_1_2.mk

# the outline of release 1.3, which release 1.5 replaces
export OUTLINE_WIDTH = 69.12

# Each clock gate is copied beside its registers, and leaves take up to 40
# registers with the largest buffer among the leaf drivers, at a skew limit
# of 30 ps. The tree has 139 buffers where release 1.3 has 279, at a
# latency about 4 ps later. Without the copies, the tree was balanced to
# the correlator totals behind their one gate and came out 45 ps later.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" -sink_clustering_size 40 -clone_clock_gates -max_skew 30

# The register block spreads wider in this placement, and one group left
# registers up to 17.2 um from a spare of a kind, and two groups up to
# 16.5 um, past the reach of 15.3 um, so it gets four groups spread over it.
export SPARE_ANCHORS = registers/4 sequencer solver streamer
