include $(dir $(DESIGN_CONFIG))release_1_7.mk

# Release 1.8 of the 1.25 GHz grade: the current top RTL in release 1.7's
# layout settings, with the partition of release 1.7
