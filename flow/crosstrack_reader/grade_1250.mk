include $(dir $(DESIGN_CONFIG))release_1_2.mk

# the 1.25 GHz grade: the synthesis, outline, pins and spare groups of the
# 1.1 GHz partition, laid out against the 800 ps clock
# release 1.4's own constraints, which release 1.7 rebudgets
export SDC_FILE = $(DESIGN_DIR)/../../constraints/release_1_4/crosstrack_reader_1250_layout.sdc

# The reach at 800 ps is 13.6 um, and the register block spreads over about
# 35 um of height, so it gets four groups spread over it in place of one.
export SPARE_ANCHORS = registers/4 sequencer solver streamer

# The rows west of the sample buffer run 5.24 um from the core's edge, and
# the wmask drivers of the buffer stand at their east ends. Straps at 1.0 um
# in place of 0.744 leave no row end more than 1.2 um from a strap of either
# net, which took the VSS drop there from 0.435% to 0.367%.
export PDN_STRAP_OFFSET = 1.0
