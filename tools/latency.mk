BUILD_DIR ?= build
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.909

latency_dir = $(BUILD_DIR)/measure/latency
LATENCY_NETLISTS ?= $(BUILD_DIR)/crosstrack_reader/synth.v $(BUILD_DIR)/crosstrack_top/synth.v
latency_models = models/fakeram7_256x32.sv models/fakeram7_64x256.sv models/fakeregfile_128x64.sv
latency_bench = tb/crosstrack_bench_pkg.sv tb/axi_master.sv tb/latency_tb.sv
cell_models = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

.PHONY: latency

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

latency: $(latency_dir)/cells.v $(LATENCY_NETLISTS) $(latency_models) $(latency_bench)
	printf '%s\n' $(latency_dir)/cells.v $(latency_models) $(LATENCY_NETLISTS) $(latency_bench) > $(latency_dir)/files.f
	poppy sim -f $(latency_dir)/files.f --top latency_tb -nospecify --build-threads $(SIM_THREADS) \
		+period_ns=$(SIM_PERIOD_NS) > $(latency_dir)/run.log 2>&1 || { tail -n 30 $(latency_dir)/run.log; exit 1; }
	@sed -n '/^cycles from the port/,$$p' $(latency_dir)/run.log
	@test "$$(tail -n 1 $(latency_dir)/run.log)" = "BENCH PASS"
