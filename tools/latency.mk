BUILD_DIR ?= build
SIM_THREADS ?= 4
LATENCY_PERIOD_NS ?= $(shell echo $(call core_period,$(current.crosstrack_top)) | awk '{ print $$1 / 1000 }')

latency_dir = $(BUILD_DIR)/measure$(grade_suffix)/latency
latency_models = models/fakeram7_256x32.sv models/$(bank_macro).sv models/fakeregfile_128x64.sv
latency_bench = tb/crosstrack_bench_pkg.sv tb/axi_master.sv tb/latency_tb.sv
cell_models = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# netlist sets by stage: synth is the synthesized pair, final the routed and
# scan-stitched pair; each runs at the shortest and the longest set delay
LATENCY_STAGES ?= synth final
LATENCY_SET_DELAYS ?= 48 8163
LATENCY_PLUSARGS ?=
latency_netlist.synth = $(synth_netlist.$(1))
latency_netlist.final = $(final_dir.$(current.$(1)))/final.v
latency_netlists = $(call latency_netlist.$(1),crosstrack_reader) $(call latency_netlist.$(1),crosstrack_top)

.PHONY: latency $(addprefix latency-,$(LATENCY_STAGES))

# The kit models only its RVT cells, and repeats its primitives in every
# file, so the run takes one copy of each primitive and the RVT modules again
# under the LVT and SLVT names.
$(latency_dir)/cells.v: $(cell_models)
	mkdir -p $(@D)
	for flavour in R L SL; do \
		awk -v flavour=$$flavour ' \
			/^primitive / { name = $$2; sub(/[ (].*/, "", name); keep = flavour == "R" && !(name in seen); seen[name] = 1; inside = 1 } \
			inside { if (keep) print; if (/^endprimitive/) inside = 0; next } \
			{ gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour); print }' $(cell_models); \
	done > $@

latency: $(addprefix latency-,$(LATENCY_STAGES))

# scan_en and scan_in are held at 0 by the bench, so the scan-stitched
# netlists run in the functional mode
define latency_rule
latency-$(1): $(latency_dir)/cells.v $(call latency_netlists,$(1)) $(latency_models) $(latency_bench)
	mkdir -p $(latency_dir)/$(1)
	printf '%s\n' $(latency_dir)/cells.v $(latency_models) $(call latency_netlists,$(1)) $(latency_bench) > $(latency_dir)/$(1)/files.f
	@for delay in $(LATENCY_SET_DELAYS); do \
		log=$(latency_dir)/$(1)/set_delay_$$$$delay.log; \
		echo "poppy sim -f $(latency_dir)/$(1)/files.f --top latency_tb -nospecify +set_delay=$$$$delay $(LATENCY_PLUSARGS)"; \
		poppy sim -f $(latency_dir)/$(1)/files.f --top latency_tb -nospecify --build-threads $(SIM_THREADS) \
			+period_ns=$(LATENCY_PERIOD_NS) +set_delay=$$$$delay $(LATENCY_PLUSARGS) > $$$$log 2>&1 \
			|| { tail -n 30 $$$$log; exit 1; }; \
		if grep -q '^cycles from the port' $$$$log; then sed -n '/^cycles from the port/,$$$$p' $$$$log; else tail -n 30 $$$$log; fi; \
		test "$$$$(tail -n 1 $$$$log)" = "BENCH PASS" || exit 1; \
	done
endef

$(foreach stage,$(LATENCY_STAGES),$(eval $(call latency_rule,$(stage))))
