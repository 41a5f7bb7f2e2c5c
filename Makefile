BUILD_DIR ?= build
PYTHON ?= python3
SIGNOFF_CORES ?= 8

# Stage stamps. A stage's output depends on its stamp, which holds the hashes
# of the files that the stage reads, its settings and the stamps of the stages
# before it. The stamp is rewritten only when that content changes, so a stage
# is redone for a change of content, never for the new dates of a checkout.
stamp_dir = $(BUILD_DIR)/stamps
stamp = $(addprefix $(stamp_dir)/,$(1))

# $(1) stamp, $(2) files, $(3) earlier stamps, $(4) name of the variable that
# holds the settings. The check also runs under make -n, which then lists
# only the stages that are due.
define stamp_rule
$(call stamp,$(1)): private export STAMP_FILES = $(2)
$(call stamp,$(1)): private export STAMP_AFTER = $(call stamp,$(3))
$(call stamp,$(1)): private export STAMP_SETTINGS = $$($(4))
$(call stamp,$(1)): $(2) $(call stamp,$(3)) FORCE
	+@scripts/stamp.sh $$@
endef

.PHONY: FORCE
FORCE:

# the sign-off helper that every level's SDC sources
sdc_helper = /opt/signoff/sdc.tcl

# a recipe that fails leaves no output that looks finished
.DELETE_ON_ERROR:

include tools/flow.mk
include tools/synth.mk
include tools/sim.mk
include tools/measure.mk
include tools/latency.mk
include tools/scan.mk
include tools/assertions.mk
include tools/bank.mk
include tools/queue.mk

levels = crosstrack_reader crosstrack_top

# sign-off configurations of the levels in the speed grade that GRADE names
graded = $(addsuffix $(grade_suffix),$(1))

.PHONY: all cases model-test bench-signoff mutants early ci ci-summary signoff handoff scan-shift

all: signoff handoff measure scan-shift mask-list picture-reader picture-top picture-routed picture-spares picture-eco all-1250 all-compact

# the measures and pictures of the 1.25 GHz grade and of the compact
# derivative
.PHONY: all-1250 all-compact
all-1250 all-compact: all-%:
	$(MAKE) GRADE=$* measure scan-shift picture-routed

# reference model and generated vectors
cases:
	$(PYTHON) model/generate_cases.py

model-test:
	$(PYTHON) -m pytest -p no:cacheprovider -q model

# sign-off function checks on the RTL, partition first
bench-signoff:
	for level in $(call graded,$(levels)); do \
		signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
			--out $(BUILD_DIR)/signoff-bench/$$level || exit 1; \
	done

mutants:
	for level in $(levels); do \
		signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
			--out $(BUILD_DIR)/signoff-mutants/$$level || exit 1; \
	done

# constraints and taps before routing: the placed partition, the synthesized top
early: place-reader $(synth_netlist.crosstrack_top)
	signoff run signoff/$(call graded,crosstrack_reader).toml --early $(folder.$(current.crosstrack_reader))/placed.def \
		-j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff-early/$(call graded,crosstrack_reader)
	signoff run signoff/$(call graded,crosstrack_top).toml --early $(synth_netlist.crosstrack_top) \
		-j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff-early/$(call graded,crosstrack_top)

# the function checks and early checks of the 1.25 GHz grade, for CI, and
# of the compact derivative
.PHONY: bench-1250 early-1250 bench-compact early-compact four-state-compact
bench-1250 early-1250: %-1250:
	$(MAKE) --no-print-directory GRADE=1250 $(if $(filter bench,$*),bench-signoff,$*)
bench-compact early-compact four-state-compact: %-compact:
	$(MAKE) --no-print-directory GRADE=compact $(if $(filter bench,$*),bench-signoff,$*)

# every level of the three parts and every older release from the
# netlists to GDS, then the whole sign-off of each part's two levels, the
# partitions first, since a top's check of levels reads its partition's run.
# The frozen tables of the 1.1 GHz part start from release 1.3's layouts,
# those of the 1.25 GHz grade from release 1.4's and those of the compact
# derivative from release 1.5's, built in the same run (SIGNOFF_ARGS=--record
# or --release passes on to every run).
SIGNOFF_ARGS ?=
signoff_levels = crosstrack_reader crosstrack_reader_1250 crosstrack_reader_compact \
	crosstrack_top crosstrack_top_1250 crosstrack_top_compact

signoff: release-1.8 release-1.7 release-1.6 release-1.5 release-1.4 release-1.3 release-1.1 release-1.2 synth synth-1.3 synth-compact
	status=0; \
	for level in $(signoff_levels); do \
		signoff run signoff/$$level.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/$$level || status=1; \
	done; \
	exit $$status

# the reverse patches that give release 1.3's and release 1.7's RTL, written
# again after each change of the RTL: the text before a patch's first blank
# line stays
release_commit.1.3 = 89d2eb1
release_commit.1.7 = 056f3d7
release_paths.1.3 = rtl ':!rtl/compact'
release_paths.1.7 = rtl

.PHONY: release-1.3-patch release-1.7-patch
release-1.3-patch release-1.7-patch: release-%-patch:
	sed -n '1,/^$$/p' eco/release_$(subst .,_,$*).patch > eco/release_$(subst .,_,$*).patch.new
	git diff -R --src-prefix=b/ --dst-prefix=a/ $(release_commit.$*) -- $(release_paths.$*) | grep -v -E '^(diff --git|index )' >> eco/release_$(subst .,_,$*).patch.new
	mv eco/release_$(subst .,_,$*).patch.new eco/release_$(subst .,_,$*).patch

# The masks that release 1.3 changed: the top's frozen check of the routed
# release-1.3 top against release 1.2's, in a run of its own, with every
# base layer, the clock tree and every routing and cut layer of the
# technology LEF held. Its configuration is the top's own with the layout,
# the partition's views and the frozen table of release 1.3.
tech_lef = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
mask_dir = $(BUILD_DIR)/masks

.PHONY: mask-list

mask-list: release-1.3 release-1.2
	mkdir -p $(mask_dir)
	layers=$$(awk '$$1 == "LAYER" { name = $$2 } $$1 == "TYPE" && ($$2 == "ROUTING" || $$2 == "CUT") && !seen[name]++ { printf "%s\"%s\"", sep, name; sep = ", " }' $(tech_lef)); \
	sed -e 's|^start = "build/crosstrack_top/release_1_3/final.def"$$|start = "build/crosstrack_top/release_1_2/final.def"|' \
		-e 's|build/crosstrack_top/release_1_8/final|build/crosstrack_top/release_1_3/final|' \
		-e 's|build/crosstrack_reader/release_1_5/|build/crosstrack_reader/release_1_2/|g' \
		-e "s/^keep = \[.*\]$$/keep = [\"ports\", \"pins\", \"pin_order\", \"outline\", \"base_layers\", \"clock_tree\"]\nlayers = [$$layers]/" \
		signoff/crosstrack_top.toml > $(mask_dir)/crosstrack_top.toml
	grep -q '^layers = \["V0", "M1",' $(mask_dir)/crosstrack_top.toml
	grep -q '^start = "build/crosstrack_top/release_1_2/final.def"$$' $(mask_dir)/crosstrack_top.toml
	grep -q '^def = "build/crosstrack_top/release_1_3/final.def"$$' $(mask_dir)/crosstrack_top.toml
	signoff run $(mask_dir)/crosstrack_top.toml --only frozen -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff-masks/crosstrack_top || true
	$(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["frozen"]["items"]; \
		rows = [(item["name"][6:], item["text"].split(":")[0]) for item in items if item["name"].startswith("layer/")]; \
		print("\n".join(f"{layer:4} {text}" for layer, text in rows)); sys.exit(0 if rows else 1)' \
		$(BUILD_DIR)/signoff-masks/crosstrack_top/report.json | tee $(mask_dir)/masks.txt

# Release 1.4's power at the sign-off workload, against which release 1.7
# is judged. Release 1.4 can no longer pass the power goals of its level
# names, so its configurations are written from the grade's with release
# 1.4's layouts, constraints and release 1.3's RTL, and run for power alone.
release_1_4_dir = $(BUILD_DIR)/release_1_4

.PHONY: power-1.4

power-1.4: release-1.4 rtl-1.3 synth-1.3
	mkdir -p $(release_1_4_dir)
	for level in crosstrack_reader crosstrack_top; do \
		sed -e 's|"rtl/|"build/rtl_1_3/rtl/|' -e 's|/release_1_7\.mk"|/grade_1250.mk"|' \
			-e 's|"constraints/crosstrack_reader_1250\.sdc"|"constraints/release_1_4/crosstrack_reader_1250.sdc"|' \
			designs/$${level}_1250.json > $(release_1_4_dir)/$${level}_1250.json || exit 1; \
		sed -e "s|^design = .*|design = \"$(release_1_4_dir)/$${level}_1250.json\"|" \
			-e 's|/release_1_7/|/grade_1250/|g' -e 's|/release_1_8_1250/|/grade_1250/|g' -e 's|^synth = "build/\([a-z_]*\)/synth\.v"|synth = "build/\1/release_1_3/synth.v"|' \
			-e 's|"constraints/crosstrack_reader_1250_|"constraints/release_1_4/crosstrack_reader_1250_|' \
			-e 's|"build/signoff/crosstrack_reader_1250/report\.json"|"$(release_1_4_dir)/signoff/crosstrack_reader_1250/report.json"|' \
			signoff/$${level}_1250.toml > $(release_1_4_dir)/$${level}_1250.toml || exit 1; \
		! grep -n 'release_1_[78]\|"rtl/' $(release_1_4_dir)/$${level}_1250.json $(release_1_4_dir)/$${level}_1250.toml || exit 1; \
	done
	for level in crosstrack_reader crosstrack_top; do \
		signoff run $(release_1_4_dir)/$${level}_1250.toml --only power -j $(SIGNOFF_CORES) \
			--out $(release_1_4_dir)/signoff/$${level}_1250 || exit 1; \
	done

# views for chip integration, for both levels: GDS, LEF, Liberty by corner,
# netlist, SPEF by corner and SDC by mode. The platform's extraction rules
# have a single RC corner, so each corner's SPEF is the same extraction.
handoff_dir = $(BUILD_DIR)/handoff$(grade_suffix)

define handoff_level
	cp $(2)/final.gds $(handoff_dir)/$(1).gds
	cp $(2)/final.v $(handoff_dir)/$(1).v
	cp $(2)/$(1).lef $(handoff_dir)/
	for corner in slow typical fast; do \
		cp $(2)/$(1)_$$corner.lib $(handoff_dir)/ || exit 1; \
		cp $(2)/final.spef $(handoff_dir)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in $(modes); do \
		cp $(2)/$(1)_$$mode.sdc $(handoff_dir)/ || exit 1; \
	done

endef

# both grades and the compact derivative, each in a folder of its own
handoff:
	$(MAKE) --no-print-directory handoff-grade GRADE=1100
	$(MAKE) --no-print-directory handoff-grade GRADE=1250
	$(MAKE) --no-print-directory handoff-grade GRADE=compact

.PHONY: handoff-grade
handoff-grade: route-top views-reader views-top mode-sdc-reader mode-sdc-top
	rm -rf $(handoff_dir)
	mkdir -p $(handoff_dir)
	$(foreach level,$(levels),$(call handoff_level,$(level),$(final_dir.$(current.$(level)))))
	ls -l $(handoff_dir)
	test $$(ls $(handoff_dir) | wc -l) -eq 22

# the routed top from its GDS, with the partitions merged
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: picture-routed picture-spares picture-eco

picture-routed: route-top
	$(KLAYOUT_PYTHON) scripts/gds_picture.py $(final_dir.$(current.crosstrack_top))/final.gds $(final_dir.$(current.crosstrack_top))/routed.png

# the spare groups of both levels, the partition's drawn in every instance
picture-spares: route-top
	$(KLAYOUT_PYTHON) scripts/spare_picture.py $(final_dir.$(current.crosstrack_top))/final.def \
		$(final_dir.$(current.crosstrack_reader))/final.def $(final_dir.$(current.crosstrack_top))/spares.png \
		$(addprefix --lef ,$(sample_buffer_lef) $(filter %$(bank_macro).lef %fakeram7_256x32.lef %crosstrack_reader.lef,$(reader_lefs) $(top_lefs)))

# the spares that release 1.3 uses, and the wire of the nets that it changed
picture-eco: release-1.3
	$(KLAYOUT_PYTHON) scripts/eco_picture.py $(final_dir.crosstrack_top_1_3)/final.def \
		$(metal_results)/6_0_route_plan.txt $(final_dir.crosstrack_top_1_3)/eco.png \
		$(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(cell_lefs)))

# the landing checks, each counted; the last line gives the totals. The
# steps run one at a time, so their sign-off runs and simulator builds take
# most of the cores.
CI_CORES ?= 14
ci_steps = model-test mutants bench-1250 bench-compact bank-tests bank-faults queue-tests queue-faults assertions-forced assertions-bench \
	ci-place-reader equivalence-reader equivalence-release equivalence-top equivalence-1250 early early-1250 early-compact four-state four-state-compact

ci:
	@mkdir -p $(BUILD_DIR)/ci
	@passed=0; failed=0; \
	for step in $(ci_steps); do \
		echo "== $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory SIGNOFF_CORES=$(CI_CORES) SIM_THREADS=$(CI_CORES) $$step > $(BUILD_DIR)/ci/$$step.log 2>&1; then \
			echo "$$step: pass, $$(($$(date +%s) - start)) s"; passed=$$((passed + 1)); \
		else \
			tail -n 30 $(BUILD_DIR)/ci/$$step.log; echo "$$step: FAIL, $$(($$(date +%s) - start)) s"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# targets that the sign-off command does not measure, each with its verdict
.PHONY: measure measure-vt flat-timing
measure_steps = measure-utilization measure-spares measure-channels measure-vt measure-clock measure-gates flat-timing latency

measure:
	@mkdir -p $(MEASURE_DIR)
	@passed=0; failed=0; \
	for step in $(measure_steps); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step > $(MEASURE_DIR)/$$step.log 2>&1; then \
			echo "$$step: pass"; passed=$$((passed + 1)); \
		else \
			grep -E 'FAIL|error' $(MEASURE_DIR)/$$step.log | head -n 20; echo "$$step: FAIL"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sign-off's final netlists and parasitics once it has written them for
# both levels, else the last layout databases
signoff_out = $(BUILD_DIR)/signoff
signed = $(and $(wildcard $(signoff_out)/$(call graded,crosstrack_reader)/layout/final.v),$(wildcard $(signoff_out)/$(call graded,crosstrack_top)/layout/final.v))
final_netlist = $(if $(signed),$(signoff_out)/$(call graded,$(1))/layout/final.v,$(MEASURE_DIR)/layout/$(1).v)
signoff_corner.slow = SS
signoff_corner.fast = FF
final_parasitics = $(if $(signed),$(signoff_out)/$(call graded,$(1))/parasitics/$(signoff_corner.$(2)).spef,$(MEASURE_DIR)/layout/$(1).spef)

measure-vt: $(if $(signed),,measure-layout-views)
	$(PYTHON) scripts/measure_vt.py --top $(call final_netlist,crosstrack_top) \
		--partition $(call final_netlist,crosstrack_reader) --limit 35

# flat timing across both levels, one session for each mode and corner
FLAT_TOOL ?= sta
flat_libraries.slow = $(call cell_libraries,SS)
flat_libraries.fast = $(call cell_libraries,FF)
flat_macros = $(foreach macro,fakeram7_256x32 fakeregfile_128x64 $(bank_macro),$(nldm_dir)/$(macro).lib)

flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(call mode_sdc,crosstrack_top,$(1)) \
	FLAT_PARTITION_SDC=$(CONSTRAINTS_DIR)/$(call constraint_set,$(current.crosstrack_reader)).sdc \
	FLAT_LIBERTY="$(flat_libraries.$(2)) $(flat_macros)" \
	FLAT_TOP_NETLIST=$(call final_netlist,crosstrack_top) FLAT_PARTITION_NETLIST=$(call final_netlist,crosstrack_reader) \
	FLAT_TOP_SPEF=$(call final_parasitics,crosstrack_top,$(2)) FLAT_PARTITION_SPEF=$(call final_parasitics,crosstrack_reader,$(2)) \
	$(FLAT_TOOL) -no_init -no_splash -exit scripts/flat_timing.tcl > $(MEASURE_DIR)/flat/$(1)_$(2).log 2>&1

flat-timing: $(if $(signed),,measure-layout-views)
	mkdir -p $(MEASURE_DIR)/flat
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_run,$(mode),$(corner)) || failed=1; \
		grep -E '^(hop |bus |budget |Found |$(mode) $(corner)|flat timing)' $(MEASURE_DIR)/flat/$(mode)_$(corner).log;)) \
	test $$failed -eq 0
