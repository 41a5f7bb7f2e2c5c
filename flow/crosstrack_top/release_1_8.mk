include $(dir $(DESIGN_CONFIG))release_1_5.mk

# Release 1.8: the current top RTL in release 1.5's layout settings, with
# the partition of release 1.5
