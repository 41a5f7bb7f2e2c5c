BUILD_DIR ?= build
CONSTRAINTS_DIR ?= constraints
FLOW_THREADS ?= 4
LAYOUT_EXE ?= /usr/local/bin/laypnr
DEF_TOOL ?= openroad

build_root = $(abspath $(BUILD_DIR))
platform_dir = $(FLOW_HOME)/platforms/asap7

# work, result and log folders of one level
work_dir = $(build_root)/$(1)/layout
results_dir = $(call work_dir,$(1))/results/asap7/$(1)/base
logs_dir = $(call work_dir,$(1))/logs/asap7/$(1)/base

# the netlist comes from synthesis, so the flow's own synthesis is skipped,
# its two outputs put in place, and -o keeps make from rebuilding them
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(call work_dir,$(1)) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(build_root)/$(1)/synth.v \
	-o $(call results_dir,$(1))/1_2_yosys.v \
	-o $(call results_dir,$(1))/1_2_yosys.sdc

# The layout SDC sources the level's SDC beside it, so the flow's copy only
# points at it. The database is read in again every time, because -o also
# hides a new netlist or SDC from the rule that would redo it.
layout_sdc = $(CONSTRAINTS_DIR)/$(1)_layout.sdc

define take_netlist
	mkdir -p $(call results_dir,$(1))
	cp -p $(BUILD_DIR)/$(1)/synth.v $(call results_dir,$(1))/1_2_yosys.v
	echo "source $(abspath $(call layout_sdc,$(1)))" > $(call results_dir,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth
endef

# every stage leaves its database in the result folder, but the flow's make
# tracks only some of the hooks, so a layout is redone from the stage named
# here (FROM=place starts again from the saved floorplan)
FROM ?= floorplan
stages_from_floorplan = do-floorplan do-place
stages_from_place = do-place
stages = $(or $(stages_from_$(FROM)),$(error FROM is floorplan or place))

# clock tree, routing, fill, final report and GDS from the placed database;
# ROUTE_FROM=grt or finish redoes less
ROUTE_FROM ?= cts
route_stages_from_cts = do-cts do-route do-finish do-gds
route_stages_from_grt = do-route do-finish do-gds
route_stages_from_finish = do-finish do-gds
route_stages = $(or $(route_stages_from_$(ROUTE_FROM)),$(error ROUTE_FROM is cts, grt or finish))

# a DEF beside a stage's database, for tools that can't read it; the flow's
# rule for it has no prerequisite, so an old one is removed first
define stage_def
	rm -f $(call results_dir,$(1))/$(2).odb.def
	$(call orfs,$(1)) $(2).odb.def
endef

# the routed level under the names that sign-off reads
define take_final
	$(call orfs,$(1)) $(route_stages)
	$(call stage_def,$(1),4_cts)
	$(call stage_def,$(1),5_1_grt)
	$(call stage_def,$(1),5_route)
	for file in def gds v spef sdc; do \
		cp $(call results_dir,$(1))/6_final.$$file $(BUILD_DIR)/$(1)/final.$$file || exit 1; \
	done
endef

# The sample buffer's LEF starts its M4 supply rails 24 nm beside two of its
# pins, closer than the end-of-line spacing, so every wire into those pins
# breaks the rule. Layout and sign-off read a run-time copy whose rails start
# where its M4 obstruction does.
sample_buffer_lef = $(BUILD_DIR)/views/fakeregfile_128x64.lef

$(sample_buffer_lef): $(platform_dir)/lef/fakeregfile_128x64.lef
	mkdir -p $(@D)
	sed -e '/PIN VDD/,/END VDD/s/RECT 0.048 /RECT 0.100 /' -e '/PIN VSS/,/END VSS/s/RECT 0.048 /RECT 0.100 /' $< > $@

# views that a DEF of each level needs outside the layout tool
cell_lefs = $(platform_dir)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
reader_lefs = $(cell_lefs) $(sample_buffer_lef) $(platform_dir)/lef/fakeram7_64x256.lef
top_lefs = $(cell_lefs) $(platform_dir)/lef/fakeram7_256x32.lef $(BUILD_DIR)/crosstrack_reader/crosstrack_reader.lef

.PHONY: place-reader place-top abstract-reader timing-reader timing-top \
	route-reader views-reader route-top views-top \
	check-floorplan-reader check-floorplan-top picture-reader picture-top ci-place-reader

# partition through detailed placement
place-reader: $(BUILD_DIR)/crosstrack_reader/placed.def

$(BUILD_DIR)/crosstrack_reader/placed.def: $(BUILD_DIR)/crosstrack_reader/synth.v $(sample_buffer_lef) flow/crosstrack_reader/config.mk $(wildcard flow/scripts/*.tcl) $(CONSTRAINTS_DIR)/crosstrack_reader.sdc $(call layout_sdc,crosstrack_reader)
	$(call take_netlist,crosstrack_reader)
	$(call orfs,crosstrack_reader) $(stages)
	$(call stage_def,crosstrack_reader,3_place)
	cp $(call results_dir,crosstrack_reader)/3_place.odb.def $@

# the placed and stitched partition, for the equivalence check
$(BUILD_DIR)/crosstrack_reader/placed.v: $(BUILD_DIR)/crosstrack_reader/placed.def
	$(call orfs,crosstrack_reader) 3_place.odb.v
	cp $(call results_dir,crosstrack_reader)/3_place.odb.v $@

# partition from the placed database to GDS
route-reader: $(BUILD_DIR)/crosstrack_reader/final.def

$(BUILD_DIR)/crosstrack_reader/final.def: $(BUILD_DIR)/crosstrack_reader/placed.def
	$(call take_final,crosstrack_reader)

# Each Liberty view of the routed partition is written in a session of its
# own, since a session with several corners gives every view the slow
# clock-to-output. The views are written against the level's own SDC, not
# the layout one, whose exception on scan_en would drop that pin's setup arc,
# and without set_driving_cell, which write_timing_model would count into
# every arc.
level_views = $(BUILD_DIR)/$(1)/$(1).lef \
	$(foreach corner,slow typical fast,$(BUILD_DIR)/$(1)/$(1)_$(corner).lib)

define write_views
	grep -v set_driving_cell $(CONSTRAINTS_DIR)/$(1).sdc > $(call results_dir,$(1))/6_final_views.sdc
	for corner in slow typical fast; do \
		$(call orfs,$(1)) run CORNERS=$$corner \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/reader_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	cp $(call results_dir,$(1))/$(1).lef $(BUILD_DIR)/$(1)/
	for corner in slow typical fast; do \
		cp $(call results_dir,$(1))/$(1)_$$corner.lib $(BUILD_DIR)/$(1)/ || exit 1; \
	done
endef

reader_views = $(call level_views,crosstrack_reader)

views-reader abstract-reader: $(reader_views)

$(reader_views) &: $(BUILD_DIR)/crosstrack_reader/final.def flow/scripts/reader_abstract.tcl $(CONSTRAINTS_DIR)/crosstrack_reader.sdc
	$(call write_views,crosstrack_reader)

# top through detailed placement, with the partition as a macro
place-top: $(BUILD_DIR)/crosstrack_top/placed.def

$(BUILD_DIR)/crosstrack_top/placed.def: $(BUILD_DIR)/crosstrack_top/synth.v $(reader_views) flow/crosstrack_top/config.mk $(wildcard flow/scripts/*.tcl) $(CONSTRAINTS_DIR)/crosstrack_top.sdc $(call layout_sdc,crosstrack_top)
	$(call take_netlist,crosstrack_top)
	$(call orfs,crosstrack_top) $(stages)
	$(call stage_def,crosstrack_top,3_place)
	cp $(call results_dir,crosstrack_top)/3_place.odb.def $@

# top from the placed database to GDS, with the routed partition merged
route-top: $(BUILD_DIR)/crosstrack_top/final.def

$(BUILD_DIR)/crosstrack_top/final.def: $(BUILD_DIR)/crosstrack_top/placed.def $(BUILD_DIR)/crosstrack_reader/final.def
	$(call take_final,crosstrack_top)

# placed timing at the slow corner
timing-reader timing-top: timing-%:
	$(call orfs,crosstrack_$*) run CORNERS=slow \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

check-floorplan-reader: $(BUILD_DIR)/crosstrack_reader/placed.def
	CHECK_DEF=$< CHECK_CONFIG=flow/crosstrack_reader/config.mk CHECK_LEFS="$(reader_lefs)" \
		$(DEF_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-top: $(BUILD_DIR)/crosstrack_top/placed.def
	CHECK_DEF=$< CHECK_CONFIG=flow/crosstrack_top/config.mk CHECK_LEFS="$(top_lefs)" \
		$(DEF_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl

# the top's own views for chip integration, written the same way
top_views = $(call level_views,crosstrack_top)

views-top: $(top_views)

$(top_views) &: $(BUILD_DIR)/crosstrack_top/final.def flow/scripts/reader_abstract.tcl $(CONSTRAINTS_DIR)/crosstrack_top.sdc
	$(call write_views,crosstrack_top)

# pictures of a stage's DEF (PICTURE_STAGE=final after routing)
PICTURE_STAGE ?= placed

picture-reader: $(BUILD_DIR)/crosstrack_reader/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(reader_lefs)" PICTURE_PNG=$(BUILD_DIR)/crosstrack_reader/$(PICTURE_STAGE).png \
		$(DEF_TOOL) -no_init -no_splash -exit scripts/layout_picture.tcl

picture-top: $(BUILD_DIR)/crosstrack_top/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(top_lefs)" PICTURE_PNG=$(BUILD_DIR)/crosstrack_top/$(PICTURE_STAGE).png \
		$(DEF_TOOL) -no_init -no_splash -exit scripts/layout_picture.tcl

# CI places the partition, holds it to its floorplan and scan targets, and
# searches the database after global placement for the faults that stop a
# landing. A constraint that matches nothing shows only as a warning where
# the SDC is first read, so the logs are searched for it.
unmatched_constraint = \[WARNING STA-[0-9]+\] .*( not found\.| does nothing)

ci-place-reader: check-floorplan-reader
	test -s $(call logs_dir,crosstrack_reader)/1_synth.log
	@if grep -E '$(unmatched_constraint)' $(call logs_dir,crosstrack_reader)/[1-3]_*.log; then \
		echo "ci: constraints that match nothing"; exit 1; \
	fi
	$(call orfs,crosstrack_reader) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks
