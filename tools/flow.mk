BUILD_DIR ?= build
CONSTRAINTS_DIR ?= constraints
FLOW_THREADS ?= 4
LAYOUT_EXE ?= /usr/local/bin/laypnr
DEF_TOOL ?= openroad

build_root = $(abspath $(BUILD_DIR))
platform_dir = $(FLOW_HOME)/platforms/asap7

# Each layout build is a level in a flow variant with a configuration of its
# own: crosstrack_reader and crosstrack_top are release 1.0 (the partition
# also serves release 1.1), and the _1_2 builds are release 1.2, laid out
# again with spare cells. The top's release 1.1 is its ECO on release 1.0.
# Each build lays out the synthesis of its own release's RTL, and release
# 1.3 is a metal-only change of the routed release-1.2 top. The _1250 builds
# are the 1.25 GHz grade, laid out from release 1.3's synthesis against
# constraints of their own (release 1.4), and the _1_5 builds the 1.1 GHz
# part laid out again from the current RTL for less power. The _compact
# builds are the compact derivative of release 1.5, its partition
# synthesized from the compact RTL and its top from release 1.5's netlist.
# The _1_7 builds are the 1.25 GHz grade laid out again from release 1.5's
# synthesis (release 1.7), in the slot of release 1.4. Releases 1.5 to 1.7
# lay out the top's synthesis of release 1.7's RTL. The _1_8 builds are the
# three tops of release 1.8, laid out from the current RTL with the
# partitions of releases 1.5, 1.7 and 1.6.
layout_builds = crosstrack_reader crosstrack_top crosstrack_reader_1_2 crosstrack_top_1_2 crosstrack_top_1_3 \
	crosstrack_reader_1250 crosstrack_top_1250 crosstrack_reader_1_5 crosstrack_top_1_5 \
	crosstrack_reader_compact crosstrack_top_compact crosstrack_reader_1_7 crosstrack_top_1_7 \
	crosstrack_top_1_8 crosstrack_top_1_8_1250 crosstrack_top_1_8_compact
level.crosstrack_reader = crosstrack_reader
level.crosstrack_top = crosstrack_top
level.crosstrack_reader_1_2 = crosstrack_reader
level.crosstrack_top_1_2 = crosstrack_top
level.crosstrack_top_1_3 = crosstrack_top
level.crosstrack_reader_1250 = crosstrack_reader
level.crosstrack_top_1250 = crosstrack_top
level.crosstrack_reader_1_5 = crosstrack_reader
level.crosstrack_top_1_5 = crosstrack_top
level.crosstrack_reader_compact = crosstrack_reader
level.crosstrack_top_compact = crosstrack_top
level.crosstrack_reader_1_7 = crosstrack_reader
level.crosstrack_top_1_7 = crosstrack_top
level.crosstrack_top_1_8 = crosstrack_top
level.crosstrack_top_1_8_1250 = crosstrack_top
level.crosstrack_top_1_8_compact = crosstrack_top
variant.crosstrack_reader = base
variant.crosstrack_top = base
variant.crosstrack_reader_1_2 = release_1_2
variant.crosstrack_top_1_2 = release_1_2
variant.crosstrack_top_1_3 = release_1_3
variant.crosstrack_reader_1250 = grade_1250
variant.crosstrack_top_1250 = grade_1250
variant.crosstrack_reader_1_5 = release_1_5
variant.crosstrack_top_1_5 = release_1_5
variant.crosstrack_reader_compact = compact
variant.crosstrack_top_compact = compact
variant.crosstrack_reader_1_7 = release_1_7
variant.crosstrack_top_1_7 = release_1_7
variant.crosstrack_top_1_8 = release_1_8
variant.crosstrack_top_1_8_1250 = release_1_8_1250
variant.crosstrack_top_1_8_compact = release_1_8_compact
config.crosstrack_reader = flow/crosstrack_reader/config.mk
config.crosstrack_top = flow/crosstrack_top/config.mk
config.crosstrack_reader_1_2 = flow/crosstrack_reader/release_1_2.mk
config.crosstrack_top_1_2 = flow/crosstrack_top/release_1_2.mk
config.crosstrack_top_1_3 = flow/crosstrack_top/release_1_2.mk
config.crosstrack_reader_1250 = flow/crosstrack_reader/grade_1250.mk
config.crosstrack_top_1250 = flow/crosstrack_top/grade_1250.mk
config.crosstrack_reader_1_5 = flow/crosstrack_reader/release_1_5.mk
config.crosstrack_top_1_5 = flow/crosstrack_top/release_1_5.mk
config.crosstrack_reader_compact = flow/crosstrack_reader/compact.mk
config.crosstrack_top_compact = flow/crosstrack_top/compact.mk
config.crosstrack_reader_1_7 = flow/crosstrack_reader/release_1_7.mk
config.crosstrack_top_1_7 = flow/crosstrack_top/release_1_7.mk
config.crosstrack_top_1_8 = flow/crosstrack_top/release_1_8.mk
config.crosstrack_top_1_8_1250 = flow/crosstrack_top/release_1_8_1250.mk
config.crosstrack_top_1_8_compact = flow/crosstrack_top/release_1_8_compact.mk

# the constraints of each build, by the name of the level's SDC, and the
# core clock period that they set, in ps
constraint_set = $(or $(constraint_set.$(1)),$(level.$(1)))
constraint_set.crosstrack_reader_1250 = release_1_4/crosstrack_reader_1250
constraint_set.crosstrack_top_1250 = crosstrack_top_1250
constraint_set.crosstrack_reader_compact = crosstrack_reader_compact
constraint_set.crosstrack_reader_1_7 = crosstrack_reader_1250
constraint_set.crosstrack_top_1_7 = crosstrack_top_1250
constraint_set.crosstrack_top_1_8_1250 = crosstrack_top_1250
core_period = $(or $(shell sed -n -e 's/^set period \([0-9.]*\)$$/\1/p' \
	-e 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' $(CONSTRAINTS_DIR)/$(call constraint_set,$(1)).sdc), \
	$(error no core clock period in $(CONSTRAINTS_DIR)/$(call constraint_set,$(1)).sdc))

# The build that every later target reads, per level, and the build whose
# placement and scan chains it has, in the speed grade that GRADE names:
# 1100 is the 1.1 GHz part, 1250 the 1.25 GHz grade and compact the compact
# derivative, each with the top of release 1.8 and its partition of
# release 1.5, 1.7 or 1.6.
GRADE ?= 1100
$(if $(filter-out 1100 1250 compact,$(GRADE)),$(error GRADE is 1100, 1250 or compact, not $(GRADE)))
grade_suffix = $(if $(filter 1250 compact,$(GRADE)),_$(GRADE))
grade_build.1100 = _1_5
grade_build.1250 = _1_7
grade_build.compact = _compact
top_grade_build.1100 = _1_8
top_grade_build.1250 = _1_8_1250
top_grade_build.compact = _1_8_compact
current.crosstrack_reader = crosstrack_reader$(grade_build.$(GRADE))
current.crosstrack_top = crosstrack_top$(top_grade_build.$(GRADE))
placed_build.crosstrack_reader = $(current.crosstrack_reader)
placed_build.crosstrack_top = $(current.crosstrack_top)

# the synthesis of each grade's RTL: release 1.5's is the current one, which
# the 1.25 GHz grade lays out too, and the compact derivative's partition
# has its own
synth_netlist.crosstrack_reader = $(BUILD_DIR)/crosstrack_reader/$(if $(filter compact,$(GRADE)),compact/)synth.v
synth_netlist.crosstrack_top = $(BUILD_DIR)/crosstrack_top/synth.v

# work, result and log folders of one build
work_dir = $(build_root)/$(level.$(1))/layout
results_dir = $(call work_dir,$(1))/results/asap7/$(level.$(1))/$(variant.$(1))
logs_dir = $(call work_dir,$(1))/logs/asap7/$(level.$(1))/$(variant.$(1))
reports_dir = $(call work_dir,$(1))/reports/asap7/$(level.$(1))/$(variant.$(1))

# each build's netlist and synthesis stamp, the folder of its routed copies
# and views, and where its final database lies
layout_netlist.crosstrack_reader = $(BUILD_DIR)/crosstrack_reader/release_1_3/synth.v
layout_netlist.crosstrack_top = $(BUILD_DIR)/crosstrack_top/release_1_0/synth.v
layout_netlist.crosstrack_reader_1_2 = $(BUILD_DIR)/crosstrack_reader/release_1_3/synth.v
layout_netlist.crosstrack_top_1_2 = $(BUILD_DIR)/crosstrack_top/release_1_2/synth.v
layout_netlist.crosstrack_reader_1250 = $(BUILD_DIR)/crosstrack_reader/release_1_3/synth.v
layout_netlist.crosstrack_top_1250 = $(BUILD_DIR)/crosstrack_top/release_1_3/synth.v
layout_netlist.crosstrack_reader_1_5 = $(BUILD_DIR)/crosstrack_reader/synth.v
layout_netlist.crosstrack_top_1_5 = $(BUILD_DIR)/crosstrack_top/release_1_7/synth.v
layout_netlist.crosstrack_reader_compact = $(BUILD_DIR)/crosstrack_reader/compact/synth.v
layout_netlist.crosstrack_top_compact = $(BUILD_DIR)/crosstrack_top/release_1_7/synth.v
layout_netlist.crosstrack_reader_1_7 = $(BUILD_DIR)/crosstrack_reader/synth.v
layout_netlist.crosstrack_top_1_7 = $(BUILD_DIR)/crosstrack_top/release_1_7/synth.v
layout_netlist.crosstrack_top_1_8 = $(BUILD_DIR)/crosstrack_top/synth.v
layout_netlist.crosstrack_top_1_8_1250 = $(BUILD_DIR)/crosstrack_top/synth.v
layout_netlist.crosstrack_top_1_8_compact = $(BUILD_DIR)/crosstrack_top/synth.v
layout_synth.crosstrack_reader = crosstrack_reader.release_1_3.synth
layout_synth.crosstrack_top = crosstrack_top.release.synth
layout_synth.crosstrack_reader_1_2 = crosstrack_reader.release_1_3.synth
layout_synth.crosstrack_top_1_2 = crosstrack_top.release_1_2.synth
layout_synth.crosstrack_reader_1250 = crosstrack_reader.release_1_3.synth
layout_synth.crosstrack_top_1250 = crosstrack_top.release_1_3.synth
layout_synth.crosstrack_reader_1_5 = crosstrack_reader.synth
layout_synth.crosstrack_top_1_5 = crosstrack_top.release_1_7.synth
layout_synth.crosstrack_reader_compact = crosstrack_reader_compact.synth
layout_synth.crosstrack_top_compact = crosstrack_top.release_1_7.synth
layout_synth.crosstrack_reader_1_7 = crosstrack_reader.synth
layout_synth.crosstrack_top_1_7 = crosstrack_top.release_1_7.synth
layout_synth.crosstrack_top_1_8 = crosstrack_top.synth
layout_synth.crosstrack_top_1_8_1250 = crosstrack_top.synth
layout_synth.crosstrack_top_1_8_compact = crosstrack_top.synth
routed_dir.crosstrack_reader = $(BUILD_DIR)/crosstrack_reader
routed_dir.crosstrack_top = $(BUILD_DIR)/crosstrack_top/release_1_0
routed_dir.crosstrack_reader_1_2 = $(BUILD_DIR)/crosstrack_reader/release_1_2
routed_dir.crosstrack_top_1_2 = $(BUILD_DIR)/crosstrack_top/release_1_2
routed_dir.crosstrack_top_1_3 = $(BUILD_DIR)/crosstrack_top/release_1_3
routed_dir.crosstrack_reader_1250 = $(BUILD_DIR)/crosstrack_reader/grade_1250
routed_dir.crosstrack_top_1250 = $(BUILD_DIR)/crosstrack_top/grade_1250
routed_dir.crosstrack_reader_1_5 = $(BUILD_DIR)/crosstrack_reader/release_1_5
routed_dir.crosstrack_top_1_5 = $(BUILD_DIR)/crosstrack_top/release_1_5
routed_dir.crosstrack_reader_compact = $(BUILD_DIR)/crosstrack_reader/compact
routed_dir.crosstrack_top_compact = $(BUILD_DIR)/crosstrack_top/compact
routed_dir.crosstrack_reader_1_7 = $(BUILD_DIR)/crosstrack_reader/release_1_7
routed_dir.crosstrack_top_1_7 = $(BUILD_DIR)/crosstrack_top/release_1_7
routed_dir.crosstrack_top_1_8 = $(BUILD_DIR)/crosstrack_top/release_1_8
routed_dir.crosstrack_top_1_8_1250 = $(BUILD_DIR)/crosstrack_top/release_1_8_1250
routed_dir.crosstrack_top_1_8_compact = $(BUILD_DIR)/crosstrack_top/release_1_8_compact
final_variant.crosstrack_reader = base
final_variant.crosstrack_top = eco
final_variant.crosstrack_reader_1_2 = release_1_2
final_variant.crosstrack_top_1_2 = release_1_2
final_variant.crosstrack_top_1_3 = release_1_3
final_variant.crosstrack_reader_1250 = grade_1250
final_variant.crosstrack_top_1250 = grade_1250
final_variant.crosstrack_reader_1_5 = release_1_5
final_variant.crosstrack_top_1_5 = release_1_5
final_variant.crosstrack_reader_compact = compact
final_variant.crosstrack_top_compact = compact
final_variant.crosstrack_reader_1_7 = release_1_7
final_variant.crosstrack_top_1_7 = release_1_7
final_variant.crosstrack_top_1_8 = release_1_8
final_variant.crosstrack_top_1_8_1250 = release_1_8_1250
final_variant.crosstrack_top_1_8_compact = release_1_8_compact
final_stamp.crosstrack_reader = crosstrack_reader.finish
final_stamp.crosstrack_top = crosstrack_top.eco_finish
final_stamp.crosstrack_reader_1_2 = crosstrack_reader_1_2.finish
final_stamp.crosstrack_top_1_2 = crosstrack_top_1_2.finish
final_stamp.crosstrack_top_1_3 = crosstrack_top_1_3.finish
final_stamp.crosstrack_reader_1250 = crosstrack_reader_1250.finish
final_stamp.crosstrack_top_1250 = crosstrack_top_1250.finish
final_stamp.crosstrack_reader_1_5 = crosstrack_reader_1_5.finish
final_stamp.crosstrack_top_1_5 = crosstrack_top_1_5.finish
final_stamp.crosstrack_reader_compact = crosstrack_reader_compact.finish
final_stamp.crosstrack_top_compact = crosstrack_top_compact.finish
final_stamp.crosstrack_reader_1_7 = crosstrack_reader_1_7.finish
final_stamp.crosstrack_top_1_7 = crosstrack_top_1_7.finish
final_stamp.crosstrack_top_1_8 = crosstrack_top_1_8.finish
final_stamp.crosstrack_top_1_8_1250 = crosstrack_top_1_8_1250.finish
final_stamp.crosstrack_top_1_8_compact = crosstrack_top_1_8_compact.finish
final_results_dir = $(call work_dir,$(1))/results/asap7/$(level.$(1))/$(final_variant.$(1))

# the folder of each build's finished copies: the top's release 1.1 is the
# ECO's, release 1.0's routed top stays in its own folder
final_dir.crosstrack_reader = $(BUILD_DIR)/crosstrack_reader
final_dir.crosstrack_top = $(BUILD_DIR)/crosstrack_top/release_1_1
final_dir.crosstrack_reader_1_2 = $(BUILD_DIR)/crosstrack_reader/release_1_2
final_dir.crosstrack_top_1_2 = $(BUILD_DIR)/crosstrack_top/release_1_2
final_dir.crosstrack_top_1_3 = $(BUILD_DIR)/crosstrack_top/release_1_3
final_dir.crosstrack_reader_1250 = $(BUILD_DIR)/crosstrack_reader/grade_1250
final_dir.crosstrack_top_1250 = $(BUILD_DIR)/crosstrack_top/grade_1250
final_dir.crosstrack_reader_1_5 = $(BUILD_DIR)/crosstrack_reader/release_1_5
final_dir.crosstrack_top_1_5 = $(BUILD_DIR)/crosstrack_top/release_1_5
final_dir.crosstrack_reader_compact = $(BUILD_DIR)/crosstrack_reader/compact
final_dir.crosstrack_top_compact = $(BUILD_DIR)/crosstrack_top/compact
final_dir.crosstrack_reader_1_7 = $(BUILD_DIR)/crosstrack_reader/release_1_7
final_dir.crosstrack_top_1_7 = $(BUILD_DIR)/crosstrack_top/release_1_7
final_dir.crosstrack_top_1_8 = $(BUILD_DIR)/crosstrack_top/release_1_8
final_dir.crosstrack_top_1_8_1250 = $(BUILD_DIR)/crosstrack_top/release_1_8_1250
final_dir.crosstrack_top_1_8_compact = $(BUILD_DIR)/crosstrack_top/release_1_8_compact

# the partition build whose views and GDS a top build reads
partition.crosstrack_top = crosstrack_reader
partition.crosstrack_top_1_2 = crosstrack_reader_1_2
partition.crosstrack_top_1_3 = crosstrack_reader_1_2
partition.crosstrack_top_1250 = crosstrack_reader_1250
partition.crosstrack_top_1_5 = crosstrack_reader_1_5
partition.crosstrack_top_compact = crosstrack_reader_compact
partition.crosstrack_top_1_7 = crosstrack_reader_1_7
partition.crosstrack_top_1_8 = crosstrack_reader_1_5
partition.crosstrack_top_1_8_1250 = crosstrack_reader_1_7
partition.crosstrack_top_1_8_compact = crosstrack_reader_compact

# The netlist comes from synthesis, so the flow's own synthesis is skipped,
# its two outputs put in place, and -o keeps make from rebuilding them. The
# flow's stages of one call run in order even under make -j, since its GDS
# merge does not wait for the final report that writes its DEF.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(config.$(1)) \
	FLOW_VARIANT=$(variant.$(1)) \
	WORK_HOME=$(call work_dir,$(1)) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(layout_netlist.$(1))) \
	-o $(call results_dir,$(1))/1_2_yosys.v \
	-o $(call results_dir,$(1))/1_2_yosys.sdc

# The layout SDC sources the level's SDC beside it, so the flow's copy only
# points at it. The database is read in again every time, because -o also
# hides a new netlist or SDC from the rule that would redo it.
layout_sdc = $(CONSTRAINTS_DIR)/$(call constraint_set,$(1))_layout.sdc

define take_netlist
	mkdir -p $(call results_dir,$(1))
	cp -p $(layout_netlist.$(1)) $(call results_dir,$(1))/1_2_yosys.v
	echo "source $(abspath $(call layout_sdc,$(1)))" > $(call results_dir,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth
endef

# a DEF beside a stage's database, for tools that can't read it; the flow's
# rule for it has no prerequisite, so an old one is removed first
define stage_def
	rm -f $(call results_dir,$(1))/$(2).odb.def
	$(call orfs,$(1)) $(2).odb.def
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
# the coefficient bank's memory in the grade
bank_macro = $(if $(filter compact,$(GRADE)),fakeram_256x64,fakeram7_64x256)
reader_lefs = $(cell_lefs) $(sample_buffer_lef) $(platform_dir)/lef/$(bank_macro).lef
top_lefs = $(cell_lefs) $(platform_dir)/lef/fakeram7_256x32.lef $(final_dir.$(current.crosstrack_reader))/crosstrack_reader.lef

# the folder of each build's placed DEF and netlist
folder.crosstrack_reader = $(BUILD_DIR)/crosstrack_reader
folder.crosstrack_top = $(BUILD_DIR)/crosstrack_top
folder.crosstrack_reader_1_2 = $(BUILD_DIR)/crosstrack_reader/release_1_2
folder.crosstrack_top_1_2 = $(BUILD_DIR)/crosstrack_top/release_1_2
folder.crosstrack_top_1_3 = $(BUILD_DIR)/crosstrack_top/release_1_2
folder.crosstrack_reader_1250 = $(BUILD_DIR)/crosstrack_reader/grade_1250
folder.crosstrack_top_1250 = $(BUILD_DIR)/crosstrack_top/grade_1250
folder.crosstrack_reader_1_5 = $(BUILD_DIR)/crosstrack_reader/release_1_5
folder.crosstrack_top_1_5 = $(BUILD_DIR)/crosstrack_top/release_1_5
folder.crosstrack_reader_compact = $(BUILD_DIR)/crosstrack_reader/compact
folder.crosstrack_top_compact = $(BUILD_DIR)/crosstrack_top/compact
folder.crosstrack_reader_1_7 = $(BUILD_DIR)/crosstrack_reader/release_1_7
folder.crosstrack_top_1_7 = $(BUILD_DIR)/crosstrack_top/release_1_7
folder.crosstrack_top_1_8 = $(BUILD_DIR)/crosstrack_top/release_1_8
folder.crosstrack_top_1_8_1250 = $(BUILD_DIR)/crosstrack_top/release_1_8_1250
folder.crosstrack_top_1_8_compact = $(BUILD_DIR)/crosstrack_top/release_1_8_compact

.PHONY: place-reader place-top release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-1.6 release-1.7 release-1.8 grade-1100 grade-1250 place-reader-1250 route-reader-1250 place-top-1250 abstract-reader timing-reader timing-top \
	grade-compact place-reader-compact route-reader-compact place-top-compact \
	route-reader views-reader route-top views-top \
	check-floorplan-reader check-floorplan-top picture-reader picture-top ci-place-reader

# Stamps of the layout stages. A hook counts for the stage whose variable
# names it in the build's configuration, together with the scripts that it
# sources, and a hook under any other variable counts for the floorplan. A
# configuration file may include another, whose settings it overrides. Both
# SDCs are read where the netlist is taken in, ahead of the floorplan.
hook_variables.place = PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL \
	PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL \
	PRE_RESIZE_TCL POST_RESIZE_TCL PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
hook_variables.cts = PRE_CTS_TCL POST_CTS_TCL
hook_variables.route = FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL \
	PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL PRE_FILLCELL_TCL POST_FILLCELL_TCL
hook_variables.finish = PRE_DENSITY_FILL_TCL POST_DENSITY_FILL_TCL PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
later_hook_variables = $(foreach stage,place cts route finish,$(hook_variables.$(stage)))

config_includes = $(shell sed -n 's|^include \$$(dir \$$(DESIGN_CONFIG))\([A-Za-z0-9_.-]*\.mk\) *$$|$(dir $(1))\1|p' $(1))
config_files = $(sort $(foreach file,$(call config_includes,$(1)),$(call config_files,$(file)))) $(1)
config_hooks = $(shell sed -n 's|^\(override \)\{0,1\}export \([A-Z0-9_]*\) *[?:]\{0,1\}= *\$$(DESIGN_DIR)/\.\./scripts/\([A-Za-z0-9_.-]*\.tcl\) *$$|\2:flow/scripts/\3|p' \
	$(call config_files,$(config.$(1))) | awk -F: '{ hook[$$1] = $$0 } END { for (name in hook) print hook[name] }' | sort)
$(foreach build,$(layout_builds),$(eval config_hooks.$(build) := $(call config_hooks,$(build))))

hook_variable = $(firstword $(subst :, ,$(1)))
hook_file = $(lastword $(subst :, ,$(1)))
stage_hook_variables = $(if $(filter floorplan,$(2)), \
	$(filter-out $(later_hook_variables),$(foreach hook,$(config_hooks.$(1)),$(call hook_variable,$(hook)))), \
	$(hook_variables.$(2)))
stage_hooks = $(foreach hook,$(config_hooks.$(1)),$(if $(filter $(call stage_hook_variables,$(1),$(2)),$(call hook_variable,$(hook))),$(call hook_file,$(hook))))

sourced_scripts = $(if $(1),$(shell sed -n 's|.*source \[file join \[file dirname \[info script\]\] \([A-Za-z0-9_.-]*\.tcl\)\].*|flow/scripts/\1|p' $(1)))
with_sourced = $(sort $(1) $(call sourced_scripts,$(1)))
hook_files = $(call with_sourced,$(call with_sourced,$(call stage_hooks,$(1),$(2))))

# a script that no stage hashes would change nothing, so it stops make
stage_scripts = $(foreach build,$(layout_builds),$(foreach stage,floorplan place cts route finish,$(call hook_files,$(build),$(stage))))
check_scripts = flow/scripts/reader_abstract.tcl flow/scripts/placed_checks.tcl flow/scripts/placed_timing.tcl
eco_scripts = flow/scripts/eco.tcl
metal_scripts = flow/scripts/metal_eco.tcl flow/scripts/spare_eco.tcl flow/scripts/metal_route.tcl \
	flow/scripts/metal_load.tcl scripts/splice_routes.py
unstamped_scripts := $(filter-out $(stage_scripts) $(check_scripts) $(eco_scripts) $(metal_scripts),$(wildcard flow/scripts/*.tcl))
$(if $(unstamped_scripts),$(error no stage stamp covers $(unstamped_scripts): name it in a configuration or among the check scripts))

layout_constraints = $(call layout_sdc,$(1)) $(CONSTRAINTS_DIR)/$(call constraint_set,$(1)).sdc $(sdc_helper)
layout_settings = $(LAYOUT_EXE) $(shell $(LAYOUT_EXE) -version) $(FLOW_HOME)

# $(1) build, $(2) stamps of other builds that its floorplan reads
define layout_stamps
$(call stamp_rule,$(1).floorplan,$(call config_files,$(config.$(1))) $(call layout_constraints,$(1)) $(call hook_files,$(1),floorplan),$(layout_synth.$(1)) $(2),layout_settings)
$(call stamp_rule,$(1).place,$(call hook_files,$(1),place),$(1).floorplan,layout_settings)
$(call stamp_rule,$(1).cts,$(call hook_files,$(1),cts),$(1).place,layout_settings)
$(call stamp_rule,$(1).route,$(call hook_files,$(1),route),$(1).cts,layout_settings)
$(call stamp_rule,$(1).finish,$(call hook_files,$(1),finish),$(1).route,layout_settings)
$(call stamp_rule,$(1).views,flow/scripts/reader_abstract.tcl $(CONSTRAINTS_DIR)/$(call constraint_set,$(1)).sdc $(sdc_helper),$(final_stamp.$(1)),layout_settings)
endef

$(eval $(call layout_stamps,crosstrack_reader))
$(eval $(call layout_stamps,crosstrack_top,crosstrack_reader.views))
$(eval $(call layout_stamps,crosstrack_reader_1_2))
$(eval $(call layout_stamps,crosstrack_top_1_2,crosstrack_reader_1_2.views))
$(eval $(call layout_stamps,crosstrack_reader_1250))
$(eval $(call layout_stamps,crosstrack_top_1250,crosstrack_reader_1250.views))
$(eval $(call layout_stamps,crosstrack_reader_1_5))
$(eval $(call layout_stamps,crosstrack_top_1_5,crosstrack_reader_1_5.views))
$(eval $(call layout_stamps,crosstrack_reader_compact))
$(eval $(call layout_stamps,crosstrack_top_compact,crosstrack_reader_compact.views))
$(eval $(call layout_stamps,crosstrack_reader_1_7))
$(eval $(call layout_stamps,crosstrack_top_1_7,crosstrack_reader_1_7.views))
$(eval $(call layout_stamps,crosstrack_top_1_8,crosstrack_reader_1_5.views))
$(eval $(call layout_stamps,crosstrack_top_1_8_1250,crosstrack_reader_1_7.views))
$(eval $(call layout_stamps,crosstrack_top_1_8_compact,crosstrack_reader_compact.views))

# Layout stages of one build. Each runs the flow's stages unconditionally
# from the database that the stage before saved, so make alone decides what
# is redone. $(1) build, $(2) outputs of other stages that its floorplan
# reads, $(3) those that its GDS reads.
define layout_stages
$(call results_dir,$(1))/2_floorplan.odb: $(layout_netlist.$(1)) $(2) $(call stamp,$(1).floorplan)
	$$(call take_netlist,$(1))
	$$(call orfs,$(1)) do-floorplan

$(folder.$(1))/placed.def: $(call results_dir,$(1))/2_floorplan.odb $(call stamp,$(1).place)
	$$(call orfs,$(1)) do-place
	$$(call stage_def,$(1),3_place)
	mkdir -p $$(@D)
	cp $(call results_dir,$(1))/3_place.odb.def $$@

$(call results_dir,$(1))/4_cts.odb: $(folder.$(1))/placed.def $(call stamp,$(1).cts)
	$$(call orfs,$(1)) do-cts
	$$(call stage_def,$(1),4_cts)

$(call results_dir,$(1))/5_route.odb: $(call results_dir,$(1))/4_cts.odb $(call stamp,$(1).route)
	$$(call orfs,$(1)) do-route
	$$(call stage_def,$(1),5_1_grt)
	$$(call stage_def,$(1),5_route)

# the routed level, with its database
$(routed_dir.$(1))/final.def: $(call results_dir,$(1))/5_route.odb $(3) $(call stamp,$(1).finish)
	$$(call orfs,$(1)) do-finish do-gds
	mkdir -p $(routed_dir.$(1))
	for file in gds v spef sdc odb def; do \
		cp $(call results_dir,$(1))/6_final.$$$$file $(routed_dir.$(1))/final.$$$$file || exit 1; \
	done

# the placed and stitched netlist, for the equivalence check
$(folder.$(1))/placed.v: $(folder.$(1))/placed.def
	$$(call orfs,$(1)) 3_place.odb.v
	cp $(call results_dir,$(1))/3_place.odb.v $$@
endef

# Each Liberty view of a routed level is written in a session of its own,
# since a session with several corners gives every view the slow
# clock-to-output. The views are written against the level's own SDC, not
# the layout one, whose exception on scan_en would drop that pin's setup arc,
# and without set_driving_cell, which write_timing_model would count into
# every arc.
level_views = $(final_dir.$(1))/$(level.$(1)).lef \
	$(foreach corner,slow typical fast,$(final_dir.$(1))/$(level.$(1))_$(corner).lib)

define write_views
	grep -v set_driving_cell $(CONSTRAINTS_DIR)/$(call constraint_set,$(1)).sdc > $(call final_results_dir,$(1))/6_final_views.sdc
	for corner in slow typical fast; do \
		$(call orfs,$(1)) run CORNERS=$$corner FLOW_VARIANT=$(final_variant.$(1)) \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/reader_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	mkdir -p $(final_dir.$(1))
	cp $(call final_results_dir,$(1))/$(level.$(1)).lef $(final_dir.$(1))/
	for corner in slow typical fast; do \
		cp $(call final_results_dir,$(1))/$(level.$(1))_$$corner.lib $(final_dir.$(1))/ || exit 1; \
	done
endef

define views_rule
$(call level_views,$(1)) &: $(final_dir.$(1))/final.def $(call stamp,$(1).views)
	$$(call write_views,$(1))
endef

# partitions, then the tops with the partition of their release as a macro,
# its routed GDS merged at the end
$(eval $(call layout_stages,crosstrack_reader,$(sample_buffer_lef)))
$(eval $(call layout_stages,crosstrack_reader_1_2,$(sample_buffer_lef)))
$(eval $(call layout_stages,crosstrack_reader_1250,$(sample_buffer_lef)))
$(eval $(call layout_stages,crosstrack_reader_1_5,$(sample_buffer_lef)))
$(eval $(call layout_stages,crosstrack_reader_compact,$(sample_buffer_lef)))
$(eval $(call layout_stages,crosstrack_reader_1_7,$(sample_buffer_lef)))
$(foreach build,crosstrack_reader crosstrack_reader_1_2 crosstrack_reader_1250 crosstrack_reader_1_5 crosstrack_reader_compact crosstrack_reader_1_7,$(eval $(call views_rule,$(build))))
$(foreach build,crosstrack_top crosstrack_top_1_2 crosstrack_top_1250 crosstrack_top_1_5 crosstrack_top_compact crosstrack_top_1_7 \
	crosstrack_top_1_8 crosstrack_top_1_8_1250 crosstrack_top_1_8_compact, \
	$(eval $(call layout_stages,$(build),$(call level_views,$(partition.$(build))),$(final_dir.$(partition.$(build)))/final.def)))
$(foreach build,crosstrack_top crosstrack_top_1_2 crosstrack_top_1250 crosstrack_top_1_5 crosstrack_top_compact crosstrack_top_1_7 \
	crosstrack_top_1_8 crosstrack_top_1_8_1250 crosstrack_top_1_8_compact,$(eval $(call views_rule,$(build))))

# The top's release 1.1 is an ECO that sources every change file in
# eco/changes, in name order, on the routed release-1.0 database, then
# routes what changed. The flow's own final stages extract it and merge the
# partitions' GDS.
eco_changes = $(sort $(wildcard eco/changes/*.tcl))
eco_results = $(call final_results_dir,crosstrack_top)

$(eval $(call stamp_rule,crosstrack_top.eco,$(eco_scripts) $(eco_changes) $(call layout_constraints,crosstrack_top),crosstrack_top.finish,layout_settings))
$(eval $(call stamp_rule,crosstrack_top.eco_finish,$(call hook_files,crosstrack_top,finish),crosstrack_top.eco,layout_settings))

$(eco_results)/5_route.odb: $(BUILD_DIR)/crosstrack_top/release_1_0/final.def $(call stamp,crosstrack_top.eco)
	mkdir -p $(eco_results)
	cp $(BUILD_DIR)/crosstrack_top/release_1_0/final.odb $(eco_results)/5_0_start.odb
	cp $(BUILD_DIR)/crosstrack_top/release_1_0/final.sdc $(eco_results)/5_route.sdc
	rm -f $@
	ECO_CHANGES="$(abspath $(eco_changes))" $(call orfs,crosstrack_top) run FLOW_VARIANT=eco \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco
	test -s $@

$(final_dir.crosstrack_top)/final.def: $(eco_results)/5_route.odb $(BUILD_DIR)/crosstrack_reader/final.def $(call stamp,crosstrack_top.eco_finish)
	$(call orfs,crosstrack_top) FLOW_VARIANT=eco do-finish do-gds
	mkdir -p $(@D)
	for file in gds v spef sdc odb def; do \
		cp $(eco_results)/6_final.$$file $(@D)/final.$$file || exit 1; \
	done

# Release 1.3 is a metal-only change of the routed release-1.2 top. The
# change files in eco/metal take spare cells, the changed nets are routed
# in a session of their own with every other net held, and the wire is
# spliced into the patched layout. The flow's final report and GDS merge
# follow. The reach is the one that make measure-spares derives for the top.
metal_changes = $(sort $(wildcard eco/metal/*.tcl))
metal_results = $(call final_results_dir,crosstrack_top_1_3)
SPARE_REACH ?= 15.28
ECO_ROUTE_MARGIN ?= 10
metal_settings = $(layout_settings) reach $(SPARE_REACH) margin $(ECO_ROUTE_MARGIN)

$(eval $(call stamp_rule,crosstrack_top_1_3.patch,$(metal_scripts) $(metal_changes),crosstrack_top_1_2.finish,metal_settings))
$(eval $(call stamp_rule,crosstrack_top_1_3.finish,$(call hook_files,crosstrack_top_1_3,finish),crosstrack_top_1_3.patch,layout_settings))
$(eval $(call stamp_rule,crosstrack_top_1_3.views,flow/scripts/reader_abstract.tcl $(CONSTRAINTS_DIR)/crosstrack_top.sdc $(sdc_helper),crosstrack_top_1_3.finish,layout_settings))

metal_run = $(call orfs,crosstrack_top_1_3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2)

$(metal_results)/6_1_fill.odb: $(routed_dir.crosstrack_top_1_2)/final.def $(call stamp,crosstrack_top_1_3.patch)
	mkdir -p $(metal_results)
	cp $(routed_dir.crosstrack_top_1_2)/final.odb $(metal_results)/6_0_start.odb
	cp $(routed_dir.crosstrack_top_1_2)/final.sdc $(metal_results)/6_0_start.sdc
	rm -f $@
	ECO_CHANGES="$(abspath $(metal_changes))" SPARE_REACH=$(SPARE_REACH) $(call metal_run,metal_eco,6_0_patch)
	$(call spare_reach_of,crosstrack_top,$(metal_results)/6_0_patched.odb,crosstrack_top_1_3) > $(metal_results)/6_0_spare_reach.txt \
		|| { cat $(metal_results)/6_0_spare_reach.txt; exit 1; }
	ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) $(call metal_run,metal_route,6_0_route)
	python3 scripts/splice_routes.py $(metal_results)/6_0_patched.def $(metal_results)/6_0_routes.def \
		$(metal_results)/6_0_route_plan.txt $(metal_results)/6_0_branches.txt $(metal_results)/6_0_spliced.def
	$(call metal_run,metal_load,6_0_load)
	cp $(metal_results)/6_0_start.sdc $(metal_results)/6_1_fill.sdc
	test -s $@

$(routed_dir.crosstrack_top_1_3)/final.def: $(metal_results)/6_1_fill.odb $(final_dir.crosstrack_reader_1_2)/final.def \
		$(call stamp,crosstrack_top_1_3.finish)
	$(call orfs,crosstrack_top_1_3) do-6_report do-gds
	cp $(metal_results)/6_1_fill.sdc $(metal_results)/6_final.sdc
	mkdir -p $(@D)
	for file in gds v spef sdc odb def; do \
		cp $(metal_results)/6_final.$$file $(@D)/final.$$file || exit 1; \
	done

$(eval $(call views_rule,crosstrack_top_1_3))

# releases by number, and the current one by level
release-1.0: $(BUILD_DIR)/crosstrack_top/release_1_0/final.def
release-1.1: $(final_dir.crosstrack_top)/final.def
release-1.2: $(final_dir.crosstrack_reader_1_2)/final.def $(final_dir.crosstrack_top_1_2)/final.def
release-1.3: $(final_dir.crosstrack_top_1_3)/final.def
release-1.4: $(final_dir.crosstrack_reader_1250)/final.def $(final_dir.crosstrack_top_1250)/final.def
release-1.5: $(final_dir.crosstrack_reader_1_5)/final.def $(final_dir.crosstrack_top_1_5)/final.def
release-1.6: $(final_dir.crosstrack_reader_compact)/final.def $(final_dir.crosstrack_top_compact)/final.def
release-1.7: $(final_dir.crosstrack_reader_1_7)/final.def $(final_dir.crosstrack_top_1_7)/final.def
release-1.8: grade-1100 grade-1250 grade-compact
grade-1100: $(final_dir.crosstrack_reader_1_5)/final.def $(final_dir.crosstrack_top_1_8)/final.def
grade-1250: $(final_dir.crosstrack_reader_1_7)/final.def $(final_dir.crosstrack_top_1_8_1250)/final.def
grade-compact: $(final_dir.crosstrack_reader_compact)/final.def $(final_dir.crosstrack_top_1_8_compact)/final.def
place-reader-compact: $(folder.crosstrack_reader_compact)/placed.def
route-reader-compact: $(final_dir.crosstrack_reader_compact)/final.def
place-top-compact: $(folder.crosstrack_top_1_8_compact)/placed.def
place-reader-1250: $(folder.crosstrack_reader_1_7)/placed.def
route-reader-1250: $(final_dir.crosstrack_reader_1_7)/final.def
place-top-1250: $(folder.crosstrack_top_1_8_1250)/placed.def
place-reader: $(folder.$(current.crosstrack_reader))/placed.def
place-top: $(folder.$(current.crosstrack_top))/placed.def
route-reader: $(final_dir.$(current.crosstrack_reader))/final.def
route-top: $(final_dir.$(current.crosstrack_top))/final.def
views-reader abstract-reader: $(call level_views,$(current.crosstrack_reader))
views-top: $(call level_views,$(current.crosstrack_top))

# placed timing at the slow corner
timing-reader timing-top: timing-%:
	$(call orfs,$(placed_build.crosstrack_$*)) run CORNERS=slow \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

define check_floorplan
	CHECK_DEF=$< CHECK_CONFIG="$(call config_files,$(config.$(1)))" CHECK_LEFS="$(2)" \
		$(DEF_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl
endef

check-floorplan-reader: $(folder.$(current.crosstrack_reader))/placed.def
	$(call check_floorplan,$(current.crosstrack_reader),$(reader_lefs))

check-floorplan-top: $(folder.$(current.crosstrack_top))/placed.def
	$(call check_floorplan,$(current.crosstrack_top),$(top_lefs))

# Each mode's constraints as written by a session that has read them on the
# routed level at the slow corner, so that the port budgets name the register
# clock pin nearest the tree's mean arrival and need no helper to be read.
modes = func shift

define write_mode_sdc
	MODE_LIBERTY="$(slow_libraries.$(level.$(1)))" MODE_DATABASE=$(call final_results_dir,$(1))/6_final.odb \
		MODE_SPEF=$(call final_results_dir,$(1))/6_final.spef MODE_SDC=$(CONSTRAINTS_DIR)/$(call constraint_set,$(1))_$(2).sdc \
		MODE_SDC_OUT=$(final_dir.$(1))/$(level.$(1))_$(2).sdc \
		$(LAYOUT_EXE) -no_init -no_splash -exit scripts/write_mode_sdc.tcl > $(final_dir.$(1))/$(level.$(1))_$(2)_sdc.log 2>&1 \
		|| { tail -n 20 $(final_dir.$(1))/$(level.$(1))_$(2)_sdc.log; exit 1; }
	test -s $(final_dir.$(1))/$(level.$(1))_$(2).sdc

endef

.PHONY: mode-sdc-reader mode-sdc-top

mode-sdc-reader: route-reader
	$(foreach mode,$(modes),$(call write_mode_sdc,$(current.crosstrack_reader),$(mode)))

mode-sdc-top: route-top views-reader
	$(foreach mode,$(modes),$(call write_mode_sdc,$(current.crosstrack_top),$(mode)))

# pictures of a stage's DEF (PICTURE_STAGE=final after routing)
PICTURE_STAGE ?= placed
picture_dir = $(if $(filter final,$(PICTURE_STAGE)),$(final_dir.$(1)),$(folder.$(1)))

picture-reader: $(call picture_dir,$(current.crosstrack_reader))/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(reader_lefs)" PICTURE_PNG=$(<D)/$(PICTURE_STAGE).png \
		$(DEF_TOOL) -no_init -no_splash -exit scripts/layout_picture.tcl

picture-top: $(call picture_dir,$(current.crosstrack_top))/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(top_lefs)" PICTURE_PNG=$(<D)/$(PICTURE_STAGE).png \
		$(DEF_TOOL) -no_init -no_splash -exit scripts/layout_picture.tcl

# CI places the partition, holds it to its floorplan and scan targets, and
# searches the database after global placement for the faults that stop a
# landing. A constraint that matches nothing shows only as a warning where
# the SDC is first read, so the logs are searched for it.
unmatched_constraint = \[WARNING STA-[0-9]+\] .*( not found\.| does nothing)

ci-place-reader: check-floorplan-reader
	test -s $(call logs_dir,$(current.crosstrack_reader))/1_synth.log
	@if grep -E '$(unmatched_constraint)' $(call logs_dir,$(current.crosstrack_reader))/[1-3]_*.log; then \
		echo "ci: constraints that match nothing"; exit 1; \
	fi
	$(call orfs,$(current.crosstrack_reader)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks
