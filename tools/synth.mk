BUILD_DIR ?= build
SYNTH_THREADS ?= 4

design_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' designs/$(1).json $(2))

reader_files := $(call design_key,crosstrack_reader,files)
top_files := $(call design_key,crosstrack_top,files)

# The released top is built from its own RTL, and its ECO takes it on to the
# current one. The release's form of each file that changed since is made by
# the reverse patch in eco/, applied to copies.
release_patch = eco/release_1_0.patch
release_rtl_dir = $(BUILD_DIR)/rtl_1_0
release_changed := $(shell sed -n 's|^+++ b/||p' $(release_patch))
release_copies = $(addprefix $(release_rtl_dir)/,$(release_changed))
top_files_release := $(foreach file,$(top_files),$(if $(filter $(file),$(release_changed)),$(release_rtl_dir)/$(file),$(file)))

$(release_copies) &: $(release_changed) $(release_patch)
	rm -rf $(release_rtl_dir)
	for file in $(release_changed); do \
		mkdir -p $(release_rtl_dir)/$$(dirname $$file) && cp $$file $(release_rtl_dir)/$$file || exit 1; \
	done
	patch -s -F 0 -d $(release_rtl_dir) -p1 --no-backup-if-mismatch < $(release_patch)

.PHONY: synth synth-reader synth-top

synth: synth-reader synth-top
synth-reader: $(BUILD_DIR)/crosstrack_reader/synth.v
synth-top: $(BUILD_DIR)/crosstrack_top/synth.v

# what each level reads besides its RTL; of its design file only the lists
# of sources and macros count
reader_macros := $(call design_key,crosstrack_reader,macros)
top_macros := $(filter-out crosstrack_reader,$(call design_key,crosstrack_top,macros))
synth_inputs = constraints/$(1).sdc $(sdc_helper) tools/synth.tcl tools/libraries.tcl
reader_synth_settings = $(shell gatesyn --version) macros $(reader_macros)
top_synth_settings = $(shell gatesyn --version) macros $(top_macros) black box crosstrack_reader

$(eval $(call stamp_rule,crosstrack_reader.synth,$(reader_files) $(call synth_inputs,crosstrack_reader),,reader_synth_settings))
$(eval $(call stamp_rule,crosstrack_top.synth,$(top_files) $(call synth_inputs,crosstrack_top),,top_synth_settings))
$(eval $(call stamp_rule,crosstrack_top.release.synth,$(top_files_release) $(call synth_inputs,crosstrack_top),,top_synth_settings))

# partition, as its own netlist
$(BUILD_DIR)/crosstrack_reader/synth.v: $(call stamp,crosstrack_reader.synth)
	mkdir -p $(@D)
	SYNTH_TOP=crosstrack_reader \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES="$(reader_files)" \
	SYNTH_MACROS="$(reader_macros)" \
	SYNTH_BLACKBOX="" \
	SYNTH_SDC=constraints/crosstrack_reader.sdc \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# top, with the partition left as a black box; $(1) netlist, $(2) sources
define synth_top
	mkdir -p $(@D)
	SYNTH_TOP=crosstrack_top \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES="$(2)" \
	SYNTH_MACROS="$(top_macros)" \
	SYNTH_BLACKBOX=crosstrack_reader \
	SYNTH_SDC=constraints/crosstrack_top.sdc \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
endef

$(BUILD_DIR)/crosstrack_top/synth.v: $(call stamp,crosstrack_top.synth)
	$(call synth_top,$@,$(top_files))

$(BUILD_DIR)/crosstrack_top/release_1_0/synth.v: $(call stamp,crosstrack_top.release.synth)
	$(call synth_top,$@,$(top_files_release))

# the last netlist that CI builds, placed and scan-stitched
EQCHECK_NETLIST ?= $(folder.$(current.crosstrack_reader))/placed.v
EQCHECK_STAGES ?= $(BUILD_DIR)/crosstrack_reader/stages
EQCHECK_THREADS ?= 4

# the checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with everything it reads one level below
equivalence_dir = $(realpath $(BUILD_DIR))/crosstrack_reader/eqcheck

.PHONY: equivalence-reader

equivalence-reader: $(EQCHECK_NETLIST)
	rm -rf $(equivalence_dir)
	mkdir -p $(equivalence_dir)/in
	SYNTH_TOP=crosstrack_reader \
	SYNTH_FILES="$(reader_files)" \
	SYNTH_MACROS="$(reader_macros)" \
	REFERENCE_REMOVED_PORTS=scan_out \
	REFERENCE_OUT=$(equivalence_dir) \
	SYNTH_THREADS=$(EQCHECK_THREADS) \
	gatesyn tools/reference.tcl > $(equivalence_dir)/reference.log 2>&1 || { tail -40 $(equivalence_dir)/reference.log; exit 1; }
	python3 scripts/drop_output_ports.py $(EQCHECK_NETLIST) $(equivalence_dir)/in/net.v --top crosstrack_reader --port scan_out
	cp -rL $(EQCHECK_STAGES) $(equivalence_dir)/in/stages
	cd $(equivalence_dir) && eqcheck --config job.yaml
