BUILD_DIR ?= build
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.909
SIM_SEED ?= 1
SIM_ONLY ?=

# the compact derivative simulates its top with the compact partition's RTL
sim_dir = $(BUILD_DIR)/sim$(if $(filter compact,$(GRADE)),_compact)
sim_design = designs/crosstrack_top$(if $(filter compact,$(GRADE)),_compact).json
sim_key = $(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda node, key: node[key], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else value)' $(sim_design) $(1))

sim_rtl := $(call sim_key,files)
# the hardened partition is a macro too, but it simulates as its RTL
sim_models := $(wildcard $(foreach macro,$(call sim_key,macros),models/$(macro).sv))
sim_bench_top := $(call sim_key,bench top)
sim_bench := $(call sim_key,bench files)
sim_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim_binary = $(sim_dir)/verilator/$(sim_bench_top)

.PHONY: bench bench-build four-state

bench-build: $(sim_binary)

# of the design file only the lists of sources and the bench's top count
sim_settings = verilator $(shell verilator --version) top $(sim_bench_top)

$(eval $(call stamp_rule,bench.build,$(sim_cells) $(sim_rtl) $(sim_models) $(sim_bench),,sim_settings))

$(sim_binary): $(call stamp,bench.build)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
		--top-module $(sim_bench_top) --Mdir $(@D) -o $(sim_bench_top) \
		$(sim_cells) $(sim_rtl) $(sim_models) $(sim_bench) > $(@D)/build.log 2>&1 \
		|| { grep -A3 '%Error' $(@D)/build.log | head -40; exit 1; }

# Every run of the bench with binary $(1), its logs in $(2). Each run ends
# with lines of Verilator's own that start with "- ", so the verdict is the
# last line before them.
define bench_runs
	mkdir -p $(2)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(sim_design) > $(2)/plusargs.txt
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		case "$$name" in *$(SIM_ONLY)*) ;; *) continue ;; esac; \
		log=$(2)/$$name.log; \
		start=$$(date +%s.%N); \
		$(1) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
			result=pass; \
		else \
			result=FAIL; \
			failed=1; \
		fi; \
		awk -v name="$$name" -v result="$$result" -v start="$$start" -v end="$$end" \
			'BEGIN { printf "%-22s %-4s %6.2f s\n", name, result, end - start }'; \
	done < $(2)/plusargs.txt; \
	exit $$failed
endef

bench: $(sim_binary)
	$(call bench_runs,$(sim_binary),$(sim_dir)/runs)

four-state:
	mkdir -p $(sim_dir)/four_state
	printf '%s\n' $(sim_cells) $(sim_rtl) $(sim_models) tb/crosstrack_bench_pkg.sv tb/axi_master.sv \
		tb/four_state_tb.sv > $(sim_dir)/four_state/files.f
	poppy sim -f $(sim_dir)/four_state/files.f --top four_state_tb --seed $(SIM_SEED) \
		--build-threads $(SIM_THREADS) +period_ns=$(SIM_PERIOD_NS) > $(sim_dir)/four_state/run.log 2>&1 \
		|| { tail -n 20 $(sim_dir)/four_state/run.log; exit 1; }
	@tail -n 2 $(sim_dir)/four_state/run.log
	@test "$$(tail -n 1 $(sim_dir)/four_state/run.log)" = "BENCH PASS"
