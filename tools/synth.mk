BUILD_DIR ?= build
SYNTH_THREADS ?= 4

design_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' designs/$(1).json $(2))

reader_files := $(call design_key,crosstrack_reader,files)
top_files := $(call design_key,crosstrack_top,files)
compact_files := $(call design_key,crosstrack_reader_compact,files)

# Each older release is built from its own RTL. Release 1.3's form of the
# whole design is a copy of the current files with a reverse patch, release
# 1.2's a reverse patch on that copy and release 1.0's one on release 1.2's,
# each in a folder of its own. Release 1.1 is an ECO on release 1.0 and reads
# no RTL, and release 1.4 is the 1.25 GHz grade of release 1.3's RTL.
# Release 1.7's top, which releases 1.5 and 1.6 share, is a copy of the
# current files with a reverse patch of its own.
releases = 1_3 1_2 1_0 1_7
release_patch.1_7 = eco/release_1_7.patch
release_patch.1_3 = eco/release_1_3.patch
release_patch.1_2 = eco/release_1_2.patch
release_patch.1_0 = eco/release_1_0.patch
release_base.1_2 = 1_3
release_base.1_0 = 1_2

release_rtl_dir = $(BUILD_DIR)/rtl_$(1)
$(foreach release,$(releases),$(eval release_changed.$(release) := $(shell sed -n 's|^+++ b/||p' $(release_patch.$(release)))))
release_copied.1_3 := $(sort $(reader_files) $(top_files))
release_copied.1_7 := $(sort $(top_files))
$(foreach release,1_2 1_0,$(eval release_copied.$(release) := $(release_changed.$(release))))
$(foreach release,$(releases),$(eval release_files.$(release) := $(sort $(release_copied.$(release)) $(release_files.$(release_base.$(release))))))
release_copies = $(addprefix $(call release_rtl_dir,$(1))/,$(release_files.$(1)))
files_release = $(foreach file,$(1),$(if $(filter $(file),$(release_files.$(2))),$(call release_rtl_dir,$(2))/$(file),$(file)))
top_files_release = $(call files_release,$(top_files),$(1))
reader_files_release = $(call files_release,$(reader_files),$(1))

# copies of the earlier form first, then the current form of the other files
# that the release copies; a patch without hunks changes nothing
define release_rtl
$(call release_copies,$(1)) &: $(release_copied.$(1)) $(release_patch.$(1)) $(call release_copies,$(release_base.$(1)))
	rm -rf $(call release_rtl_dir,$(1))
	mkdir -p $(call release_rtl_dir,$(1))
	$(if $(release_base.$(1)),cp -R $(call release_rtl_dir,$(release_base.$(1)))/. $(call release_rtl_dir,$(1)))
	for file in $(release_copied.$(1)); do \
		test -f $(call release_rtl_dir,$(1))/$$$$file || { mkdir -p $(call release_rtl_dir,$(1))/$$$$(dirname $$$$file) && cp $$$$file $(call release_rtl_dir,$(1))/$$$$file; } || exit 1; \
	done
	$(if $(release_changed.$(1)),patch -s -F 0 -d $(call release_rtl_dir,$(1)) -p1 --no-backup-if-mismatch < $(release_patch.$(1)))
endef

$(foreach release,$(releases),$(eval $(call release_rtl,$(release))))

.PHONY: synth synth-reader synth-top synth-1.3 rtl-1.3 synth-1.7 synth-compact

synth: synth-reader synth-top synth-1.3 synth-1.7
synth-reader: $(BUILD_DIR)/crosstrack_reader/synth.v
synth-top: $(BUILD_DIR)/crosstrack_top/synth.v
synth-1.3: $(BUILD_DIR)/crosstrack_reader/release_1_3/synth.v $(BUILD_DIR)/crosstrack_top/release_1_3/synth.v
rtl-1.3: $(call release_copies,1_3)
synth-1.7: $(BUILD_DIR)/crosstrack_top/release_1_7/synth.v

# the compact derivative's partition, on the 256x64 bank
compact_netlist = $(BUILD_DIR)/crosstrack_reader/compact/synth.v
synth-compact: $(compact_netlist)

# what each level reads besides its RTL; of its design file only the lists
# of sources and macros count
reader_macros := $(call design_key,crosstrack_reader,macros)
compact_macros := $(call design_key,crosstrack_reader_compact,macros)
top_macros := $(filter-out crosstrack_reader,$(call design_key,crosstrack_top,macros))
synth_inputs = constraints/$(1).sdc $(sdc_helper) tools/synth.tcl tools/libraries.tcl
reader_synth_settings = $(shell gatesyn --version) macros $(reader_macros)
compact_synth_settings = $(shell gatesyn --version) macros $(compact_macros)
top_synth_settings = $(shell gatesyn --version) macros $(top_macros) black box crosstrack_reader

$(eval $(call stamp_rule,crosstrack_reader.synth,$(reader_files) $(call synth_inputs,crosstrack_reader),,reader_synth_settings))
$(eval $(call stamp_rule,crosstrack_top.synth,$(top_files) $(call synth_inputs,crosstrack_top),,top_synth_settings))
$(eval $(call stamp_rule,crosstrack_top.release.synth,$(call top_files_release,1_0) $(call synth_inputs,crosstrack_top),,top_synth_settings))
$(eval $(call stamp_rule,crosstrack_top.release_1_2.synth,$(call top_files_release,1_2) $(call synth_inputs,crosstrack_top),,top_synth_settings))
$(eval $(call stamp_rule,crosstrack_top.release_1_3.synth,$(call top_files_release,1_3) $(call synth_inputs,crosstrack_top),,top_synth_settings))
$(eval $(call stamp_rule,crosstrack_top.release_1_7.synth,$(call top_files_release,1_7) $(call synth_inputs,crosstrack_top),,top_synth_settings))
$(eval $(call stamp_rule,crosstrack_reader.release_1_3.synth,$(call reader_files_release,1_3) $(call synth_inputs,crosstrack_reader),,reader_synth_settings))
$(eval $(call stamp_rule,crosstrack_reader_compact.synth,$(compact_files) $(call synth_inputs,crosstrack_reader_compact),,compact_synth_settings))

# partition, as its own netlist; $(1) netlist, $(2) sources, $(3) macros
# and $(4) constraints where they are not release 1.5's
define synth_reader
	mkdir -p $(@D)
	SYNTH_TOP=crosstrack_reader \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES="$(2)" \
	SYNTH_MACROS="$(or $(3),$(reader_macros))" \
	SYNTH_BLACKBOX="" \
	SYNTH_SDC=$(or $(4),constraints/crosstrack_reader.sdc) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
endef

$(BUILD_DIR)/crosstrack_reader/synth.v: $(call stamp,crosstrack_reader.synth)
	$(call synth_reader,$@,$(reader_files))

$(BUILD_DIR)/crosstrack_reader/release_1_3/synth.v: $(call stamp,crosstrack_reader.release_1_3.synth)
	$(call synth_reader,$@,$(call reader_files_release,1_3))

$(compact_netlist): $(call stamp,crosstrack_reader_compact.synth)
	$(call synth_reader,$@,$(compact_files),$(compact_macros),constraints/crosstrack_reader_compact.sdc)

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

# the older releases' tops, for their own layouts; the current synthesis
# above is the equivalence reference
$(BUILD_DIR)/crosstrack_top/release_1_3/synth.v: $(call stamp,crosstrack_top.release_1_3.synth)
	$(call synth_top,$@,$(call top_files_release,1_3))

$(BUILD_DIR)/crosstrack_top/release_1_7/synth.v: $(call stamp,crosstrack_top.release_1_7.synth)
	$(call synth_top,$@,$(call top_files_release,1_7))

$(BUILD_DIR)/crosstrack_top/release_1_0/synth.v: $(call stamp,crosstrack_top.release.synth)
	$(call synth_top,$@,$(call top_files_release,1_0))

$(BUILD_DIR)/crosstrack_top/release_1_2/synth.v: $(call stamp,crosstrack_top.release_1_2.synth)
	$(call synth_top,$@,$(call top_files_release,1_2))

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
	SYNTH_BLACKBOX="" \
	REFERENCE_REMOVED_PORTS=scan_out \
	REFERENCE_OUT=$(equivalence_dir) \
	REFERENCE_BUDGET=1800 \
	SYNTH_THREADS=$(EQCHECK_THREADS) \
	gatesyn tools/reference.tcl > $(equivalence_dir)/reference.log 2>&1 || { tail -40 $(equivalence_dir)/reference.log; exit 1; }
	python3 scripts/drop_output_ports.py $(EQCHECK_NETLIST) $(equivalence_dir)/in/net.v --top crosstrack_reader --port scan_out
	cp -rL $(EQCHECK_STAGES) $(equivalence_dir)/in/stages
	cd $(equivalence_dir) && eqcheck --config job.yaml

# Release 1.3's RTL against the synthesis of release 1.7's RTL at each level
# (the partition's is the current one), so that the clock gates of release
# 1.5 are seen to change no register's behaviour. The
# checker compares a macro at its pins, so a gated memory clock never equals
# release 1.3's. The reference therefore takes release 1.5's three memory
# gates from a patch on release 1.3's copy, and those gates are compared with
# the patch, not with release 1.3. Both sides tie scan_out low, so no port is
# taken off. Another netlist can be given, with its stages folder beside it.
EQCHECK_RELEASE_NETLIST.crosstrack_reader ?= $(BUILD_DIR)/crosstrack_reader/synth.v
EQCHECK_RELEASE_NETLIST.crosstrack_top ?= $(BUILD_DIR)/crosstrack_top/release_1_7/synth.v
EQCHECK_RELEASE_BUDGET ?= 600

memory_gates_patch = eco/release_1_3_memory_gates.patch
memory_gates_dir = $(BUILD_DIR)/rtl_1_3_memory_gates
memory_gates_copies = $(addprefix $(memory_gates_dir)/,$(release_files.1_3))
memory_gates_files = $(patsubst $(call release_rtl_dir,1_3)/%,$(memory_gates_dir)/%,$(1))

$(memory_gates_copies) &: $(call release_copies,1_3) $(memory_gates_patch)
	rm -rf $(memory_gates_dir)
	mkdir -p $(memory_gates_dir)
	cp -R $(call release_rtl_dir,1_3)/. $(memory_gates_dir)
	patch -s -F 0 -d $(memory_gates_dir) -p1 --no-backup-if-mismatch < $(memory_gates_patch)

reference_files.crosstrack_reader = $(call memory_gates_files,$(call reader_files_release,1_3))
reference_files.crosstrack_top = $(call memory_gates_files,$(call top_files_release,1_3))
reference_macros.crosstrack_reader = $(reader_macros)
reference_macros.crosstrack_top = $(top_macros)
reference_blackbox.crosstrack_top = crosstrack_reader
equivalence_run_dir = $(realpath $(BUILD_DIR))/$(1)/$(2)

# $(1) level, $(2) target, $(3) its folder, $(4) reference sources,
# $(5) netlist, whose stages folder lies beside it
define equivalence_run
.PHONY: $(2)

$(2): $(5) $(4)
	test -n "$$(realpath $$(BUILD_DIR))"
	rm -rf $$(call equivalence_run_dir,$(1),$(3))
	mkdir -p $$(call equivalence_run_dir,$(1),$(3))/in
	SYNTH_TOP=$(1) \
	SYNTH_FILES="$(4)" \
	SYNTH_MACROS="$$(reference_macros.$(1))" \
	SYNTH_BLACKBOX="$$(reference_blackbox.$(1))" \
	REFERENCE_REMOVED_PORTS="" \
	REFERENCE_OUT=$$(call equivalence_run_dir,$(1),$(3)) \
	REFERENCE_BUDGET=$$(EQCHECK_RELEASE_BUDGET) \
	SYNTH_THREADS=$$(EQCHECK_THREADS) \
	gatesyn tools/reference.tcl > $$(call equivalence_run_dir,$(1),$(3))/reference.log 2>&1 || { tail -40 $$(call equivalence_run_dir,$(1),$(3))/reference.log; exit 1; }
	cp $(5) $$(call equivalence_run_dir,$(1),$(3))/in/net.v
	cp -rL $$(dir $(5))stages $$(call equivalence_run_dir,$(1),$(3))/in/stages
	cd $$(call equivalence_run_dir,$(1),$(3)) && eqcheck --config job.yaml
endef

$(foreach level,crosstrack_reader crosstrack_top,$(eval $(call equivalence_run,$(level),equivalence-release-$(level),eqcheck_release,$(reference_files.$(level)),$(EQCHECK_RELEASE_NETLIST.$(level)))))

# The top's synthesized netlist, which release 1.8 lays out in all three
# parts, against the current top RTL, the partition a black box. Another
# netlist can be given, with its stages folder beside it.
EQCHECK_TOP_NETLIST ?= $(BUILD_DIR)/crosstrack_top/synth.v

$(eval $(call equivalence_run,crosstrack_top,equivalence-top,eqcheck_top,$(top_files),$(EQCHECK_TOP_NETLIST)))

# The partition's synthesized netlist, which release 1.5 and the 1.25 GHz
# grade of release 1.7 both lay out, against the current partition RTL.
# The tops of both in release 1.8 are the netlist that equivalence-top
# proves.
$(eval $(call equivalence_run,crosstrack_reader,equivalence-1250,eqcheck_1250,$(reader_files),$(BUILD_DIR)/crosstrack_reader/synth.v))

.PHONY: equivalence-release

equivalence-release: equivalence-release-crosstrack_reader equivalence-release-crosstrack_top
