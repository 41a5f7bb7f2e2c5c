include $(dir $(DESIGN_CONFIG))compact.mk

# Release 1.8 of the compact derivative: the current top RTL in release
# 1.6's layout settings, with the partition of release 1.6
