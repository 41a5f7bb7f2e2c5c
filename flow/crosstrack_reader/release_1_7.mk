include $(dir $(DESIGN_CONFIG))grade_1250.mk

# Release 1.7: the 1.25 GHz grade laid out again from release 1.5's
# synthesis, with its clock gates, in the outline, pins, spare groups and
# grids of release 1.4. The outline stays that of release 1.4, which is
# release 1.3's.
export SDC_FILE = $(DESIGN_DIR)/../../constraints/crosstrack_reader_1250_layout.sdc
export OUTLINE_WIDTH = 69.12

# release 1.5's tree, each clock gate copied beside its registers; the top
# delays the partitions' clock feed to release 1.4's arrival, since a longer
# tree in here would cost each of the four partitions its power
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" -sink_clustering_size 40 -clone_clock_gates -max_skew 30

# A first layout, at release 1.4's west input budget, was left by the
# router with one short on M4 between two bank read nets at the bank's pin
# column (51.1, 45.5 um). Rerouting the nets of every pin within a micron
# of each marker left cleared it in one round; the layout at the budget
# below needs none.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/route_repair.tcl

# With release 1.4's four groups at the register block, this placement left
# a register 13.88 um from the nearest spare buffer and flop, past the reach
# of 13.58 um at 800 ps, and with five one 13.74 um from the nearest spare
# oai21, so the block gets six. Twenty groups then start the partition at
# 52.52%, over the bar of 52.5%, so the streamer's own group goes: it stood
# 3.9 um from the grid group at (34.5, 75.0) um.
export SPARE_ANCHORS = registers/6 sequencer solver
