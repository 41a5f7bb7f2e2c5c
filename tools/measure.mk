BUILD_DIR ?= build
MEASURE_DIR ?= $(BUILD_DIR)/measure$(grade_suffix)
LAYOUT_EXE ?= /usr/local/bin/laypnr

# the layout databases are read by the tool that wrote them
measure_run = $(LAYOUT_EXE) -no_init -no_splash -exit

nldm_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
cell_libraries = $(foreach vt,LVT RVT SLVT, \
	$(nldm_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(nldm_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(nldm_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(nldm_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(nldm_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
slow_libraries.crosstrack_reader = $(call cell_libraries,SS) \
	$(nldm_dir)/fakeregfile_128x64.lib $(nldm_dir)/$(bank_macro).lib
slow_libraries.crosstrack_top = $(call top_slow_libraries,$(current.crosstrack_reader))
top_slow_libraries = $(call cell_libraries,SS) $(nldm_dir)/fakeram7_256x32.lib $(final_dir.$(1))/crosstrack_reader_slow.lib

mode_sdc = $(call build_sdc,$(current.$(1)),$(2))
build_sdc = $(CONSTRAINTS_DIR)/$(call constraint_set,$(1))_$(2).sdc
flow_setting = $(shell sed -n 's/^export $(2) *= *//p' $(call config_files,$(config.$(current.$(1)))) | tail -n 1)
halo = $(call flow_setting,$(1),MACRO_ROWS_HALO_X) $(call flow_setting,$(1),MACRO_ROWS_HALO_Y)

# the last database of a build's layout, and the extracted parasitics that
# the flow writes beside the final one
layout_stages = 3_place 4_cts 5_route 6_final
last_database = $(lastword $(wildcard $(foreach stage,$(layout_stages),$(call results_dir,$(1))/$(stage).odb) $(call final_results_dir,$(1))/6_final.odb))
last_spef = $(if $(filter %/6_final.odb,$(call last_database,$(1))),$(wildcard $(dir $(call last_database,$(1)))6_final.spef))
latest_database = $(call last_database,$(current.$(1)))
final_spef = $(call last_spef,$(current.$(1)))

# a released layout is read from its final database alone
released_database = $(call final_results_dir,$(1))/6_final.odb
released_spef = $(call final_results_dir,$(1))/6_final.spef

.PHONY: measure-utilization measure-channels measure-clock measure-layout-views measure-spares

measure-utilization:
	MEASURE_DATABASE=$(call results_dir,$(placed_build.crosstrack_top))/2_floorplan.odb MEASURE_HALO="$(call halo,crosstrack_top)" \
		$(measure_run) scripts/measure_utilization.tcl
	MEASURE_DATABASE=$(call results_dir,$(placed_build.crosstrack_top))/3_place.odb MEASURE_HALO="$(call halo,crosstrack_top)" \
		$(measure_run) scripts/measure_utilization.tcl
	MEASURE_DATABASE=$(call results_dir,$(placed_build.crosstrack_reader))/3_place.odb MEASURE_HALO="$(call halo,crosstrack_reader)" \
		$(measure_run) scripts/measure_utilization.tcl
	MEASURE_DATABASE=$(call results_dir,$(placed_build.crosstrack_reader))/2_floorplan.odb MEASURE_HALO="$(call halo,crosstrack_reader)" \
		MEASURE_SPARES_DATABASE=$(call results_dir,$(placed_build.crosstrack_reader))/3_place.odb \
		MEASURE_TARGET=52 $(measure_run) scripts/measure_utilization.tcl

# distance from the logic to the nearest spare of each kind; the reach is
# set from the platform's wire figures and the slow corner's cell tables
spare_reach = $(call spare_reach_of,$(1),$(call latest_database,$(1)),$(current.$(1)))
spare_reach_of = MEASURE_DATABASE=$(2) MEASURE_LIBERTY="$(call cell_libraries,SS)" \
	MEASURE_RC=$(platform_dir)/setRC.tcl MEASURE_PERIOD=$(call core_period,$(3)) MEASURE_EDGE=$(call flow_setting,$(1),SPARE_EDGE) \
	MEASURE_CLEARANCE=$(call flow_setting,$(1),SPARE_CLEARANCE) $(measure_run) scripts/measure_spares.tcl

measure-spares:
	@status=0; \
	$(foreach level,crosstrack_reader crosstrack_top,echo "$(call spare_reach,$(level))"; $(call spare_reach,$(level)) || status=1;) \
	exit $$status

measure-channels:
	MEASURE_DATABASE=$(call latest_database,crosstrack_top) MEASURE_HALO="$(call flow_setting,crosstrack_top,MACRO_ROWS_HALO_X)" \
		MEASURE_LIMIT=12 $(measure_run) scripts/measure_channels.tcl

# The partition's own arrivals first, which the top adds to its arrival at
# each partition's clock pin. The mean arrival at each port group's registers
# must stay within 10 ps of the reference release's, whose final layouts are
# measured first: the release that release 1.8 replaces in each part,
# release 1.5 at 1.1 GHz, release 1.7 at 1.25 GHz and release 1.6 in the
# compact derivative.
reference_build.crosstrack_reader = $(reference_build.$(GRADE).crosstrack_reader)
reference_build.crosstrack_top = $(reference_build.$(GRADE).crosstrack_top)
reference_build.1100.crosstrack_reader = crosstrack_reader_1_5
reference_build.1100.crosstrack_top = crosstrack_top_1_5
reference_build.1250.crosstrack_reader = crosstrack_reader_1_7
reference_build.1250.crosstrack_top = crosstrack_top_1_7
reference_build.compact.crosstrack_reader = crosstrack_reader_compact
reference_build.compact.crosstrack_top = crosstrack_top_compact
reference_dir = $(MEASURE_DIR)/$(reference_build.crosstrack_top)

# $(1) partition build, $(2) top build, $(3) and $(4) the functions that give
# a build's database and parasitics, $(5) output folder, $(6) settings of the
# top's run
define clock_measure
	mkdir -p $(5)
	MEASURE_DATABASE=$(call $(3),$(1)) MEASURE_SPEF=$(call $(4),$(1)) \
		MEASURE_LIBERTY="$(slow_libraries.crosstrack_reader)" MEASURE_SDC=$(call build_sdc,$(1),func) \
		MEASURE_PARTITION=$(5)/partition_clock.txt $(measure_run) scripts/measure_clock.tcl
	MEASURE_DATABASE=$(call $(3),$(2)) MEASURE_SPEF=$(call $(4),$(2)) \
		MEASURE_LIBERTY="$(call top_slow_libraries,$(1))" MEASURE_SDC=$(call build_sdc,$(2),func) \
		MEASURE_PARTITION=$(5)/partition_clock.txt MEASURE_LIMITS="clk 595 axi_clk 714" \
		MEASURE_ARRIVALS=$(5)/arrivals.txt $(6) $(measure_run) scripts/measure_clock.tcl
endef

measure-clock:
	$(call clock_measure,$(reference_build.crosstrack_reader),$(reference_build.crosstrack_top),released_database,released_spef,$(reference_dir))
	$(call clock_measure,$(current.crosstrack_reader),$(current.crosstrack_top),last_database,last_spef,$(MEASURE_DIR), \
		MEASURE_ARRIVAL_REFERENCE=$(reference_dir)/arrivals.txt)

# The enable setup slack of every clock gate at the gate's own clock pin,
# on the database that the clock tree step saved, by gate group
gate_measure = MEASURE_DATABASE=$(call results_dir,$(current.$(1)))/4_cts.odb MEASURE_LIBERTY="$(slow_libraries.$(1))" \
	MEASURE_SDC=$(call mode_sdc,$(1),func) $(measure_run) scripts/measure_gates.tcl

.PHONY: measure-gates

measure-gates:
	$(call gate_measure,crosstrack_reader)
	$(call gate_measure,crosstrack_top)

# Netlist and parasitics of each level's last database, for flat timing and
# the Vt count until sign-off has written its own. The parasitics are the
# flow's extraction where it has finished, else estimates from the placement.
layout_spef = $(MEASURE_DIR)/layout/$(1).spef

define layout_views
	MEASURE_DATABASE=$(call latest_database,$(1)) MEASURE_LIBERTY="$(slow_libraries.$(1))" \
		MEASURE_SDC=$(call mode_sdc,$(1),func) MEASURE_NETLIST=$(MEASURE_DIR)/layout/$(1).v \
		$(if $(call final_spef,$(1)),,MEASURE_SPEF=$(call layout_spef,$(1))) \
		$(measure_run) scripts/write_layout_views.tcl > $(MEASURE_DIR)/layout/$(1).log 2>&1 \
		|| { tail -n 20 $(MEASURE_DIR)/layout/$(1).log; exit 1; }
	$(if $(call final_spef,$(1)),cp $(call final_spef,$(1)) $(call layout_spef,$(1)))
	echo "$(1): $(call latest_database,$(1)), parasitics $(if $(call final_spef,$(1)),extracted,estimated)" \
		| tee $(MEASURE_DIR)/layout/$(1).source
endef

measure-layout-views:
	mkdir -p $(MEASURE_DIR)/layout
	$(call layout_views,crosstrack_reader)
	$(call layout_views,crosstrack_top)
