include $(dir $(DESIGN_CONFIG))release_1_5.mk

# The compact derivative: release 1.5's partition with the coefficient bank
# on the 256x64 memory, in an outline of its own at 52% starting
# utilization. The clock tree, spare groups and grids are release 1.5's.
undefine OUTLINE_WIDTH
export SDC_FILE = $(DESIGN_DIR)/../../constraints/crosstrack_reader_compact_layout.sdc
export ADDITIONAL_LEFS = $(WORK_HOME)/../../views/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The height follows from the top's 3:1 shape: the margins of 2.976 um and
# channels of 12 um of its outline script, and its column of 5,477 um2,
# which is the top's 2,374.0 um2 of cells at 52% (its outline step's log in
# release 1.5, whose top netlist this derivative keeps) beside two skew
# buffers of 8.36 by 42.0 um with 1 um halos.
export TOP_SHAPE = 3 2.976 12.0 5477.1
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/compact_outline.tcl
