include $(dir $(DESIGN_CONFIG))config.mk

# spare groups after global placement, ahead of the scan chains
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/place_spares.tcl
export SPARE_PITCH = 23 30
export SPARE_CLEARANCE = 3
export SPARE_EDGE = 4
export SPARE_ANCHORS = registers sequencer solver streamer
