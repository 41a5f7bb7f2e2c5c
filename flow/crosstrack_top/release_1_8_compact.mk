include $(dir $(DESIGN_CONFIG))compact.mk

# Release 1.8 of the compact derivative: the current top RTL in release
# 1.6's layout settings, with the partition of release 1.6

# At release 1.6's aim of 297 ps the tree builder took BUFx4 where release
# 1.6 has BUFx8 for the column's delay, and the column's port registers came
# out 10.5 to 16.4 ps after release 1.6's in the extracted layout (axi_phase
# +6.5 ps), with the partitions 1.4 to 1.9 ps before. Aimed 10 ps earlier,
# the column's groups lie -1.7 to +8.4 ps and the partitions' -1.4 to
# -0.8 ps from release 1.6's.
export COLUMN_AIM = 287
