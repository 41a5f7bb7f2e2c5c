BUILD_DIR ?= build
ASSERTIONS_THREADS ?= 1

assertions_dir = $(BUILD_DIR)/assertions
assertions_cells = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
assertions_harnesses = relay_station register_node fit_solver axi_slave

assertions_files.relay_station = tb/checkers/reset_arming.sv rtl/common/relay_station.sv \
	tb/checkers/relay_station_checker.sv
assertions_files.register_node = rtl/common/crosstrack_pkg.sv tb/checkers/reset_arming.sv \
	rtl/common/relay_station.sv rtl/common/register_node.sv \
	tb/checkers/relay_station_checker.sv tb/checkers/register_node_checker.sv
assertions_files.fit_solver = $(assertions_cells) rtl/common/clock_gate.sv rtl/reader/multiply_accumulate.sv \
	rtl/reader/restoring_divider.sv rtl/reader/fit_solver.sv \
	tb/checkers/reset_arming.sv tb/checkers/fit_solver_checker.sv
assertions_files.axi_slave = rtl/common/crosstrack_pkg.sv rtl/top/axi_slave.sv \
	tb/checkers/reset_arming.sv tb/checkers/axi_slave_checker.sv

# harness, case, and the assertion that the case must fire (none for a case
# that must pass)
assertions_cases = \
	relay_station:clean:none \
	relay_station:short_reset:none \
	relay_station:shortest_reset:protocol.stop_while_stalled \
	relay_station:hold_refused_token:protocol.hold_refused_token \
	relay_station:stop_while_stalled:protocol.stop_while_stalled \
	register_node:clean:none \
	register_node:request_only_when_idle:top_node.request_only_when_idle \
	register_node:response_only_when_busy:top_node.response_only_when_busy \
	register_node:top_responses_never_meet:top_node.responses_never_meet \
	register_node:claimed_request_when_idle:partition_node.claimed_request_when_idle \
	register_node:partition_responses_never_meet:partition_node.responses_never_meet \
	fit_solver:clean:none \
	fit_solver:solver_inputs_held:protocol.solver_inputs_held \
	fit_solver:scaled_term_within_clamp:protocol.scaled_term_within_clamp \
	axi_slave:clean:none \
	axi_slave:write_response_held:protocol.write_response_held \
	axi_slave:read_response_held:protocol.read_response_held \
	axi_slave:single_request_period:protocol.single_request_period

assertions_binary = $(assertions_dir)/$(1)/$(1)_forced

.PHONY: assertions-forced assertions-bench

# one Verilator build for each harness, with the checkers bound
define assertions_build
$(call assertions_binary,$(1)): $(assertions_files.$(1)) tb/forced/$(1)_forced.sv
	mkdir -p $$(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(ASSERTIONS_THREADS) \
		--top-module $(1)_forced --Mdir $$(@D) -o $(1)_forced $$^ > $$(@D)/build.log 2>&1 \
		|| { grep -A3 '%Error' $$(@D)/build.log | head -40; exit 1; }
endef

$(foreach harness,$(assertions_harnesses),$(eval $(call assertions_build,$(harness))))

# A case with an expected assertion passes only when the run stops on exactly
# that assertion. A case with none passes only when the run ends on its own
# last line with no assertion fired.
assertions-forced: $(foreach harness,$(assertions_harnesses),$(call assertions_binary,$(harness)))
	@failed=0; \
	for entry in $(assertions_cases); do \
		harness=$${entry%%:*}; \
		rest=$${entry#*:}; \
		name=$${rest%%:*}; \
		expected=$${rest#*:}; \
		log=$(assertions_dir)/$$harness/$$name.log; \
		$(assertions_dir)/$$harness/$${harness}_forced +case=$$name > $$log 2>&1 < /dev/null; \
		status=$$?; \
		fired=$$(grep -c 'Assertion failed in ' $$log); \
		verdict=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$expected" = none ]; then \
			if [ $$status -eq 0 ] && [ $$fired -eq 0 ] && [ "$$verdict" = "FORCED PASS" ] && ! grep -q '%Error' $$log; then \
				result=pass; \
			else \
				result=FAIL; \
			fi; \
		else \
			if [ $$status -ne 0 ] && [ $$fired -eq 1 ] && grep -q "Assertion failed in [^ ]*\.$$expected: " $$log; then \
				result=pass; \
			else \
				result=FAIL; \
			fi; \
		fi; \
		printf '%-14s %-31s %-50s %s\n' $$harness $$name "expects $${expected#protocol.}" $$result; \
		if [ $$result = FAIL ]; then \
			failed=$$((failed + 1)); \
			grep -v '^- ' $$log | tail -n 5; \
		fi; \
	done; \
	echo "$$failed cases failed"; \
	test $$failed -eq 0

# Every run of the testbench on the RTL with every checker bound, the same
# build as the bench target's with the checkers added. Sign-off's own bench
# lists leave the checkers out, because its design check counts a bind as
# reaching inside the design.
assertions_checkers = tb/checkers/reset_arming.sv tb/checkers/relay_station_checker.sv \
	tb/checkers/register_node_checker.sv tb/checkers/fit_solver_checker.sv tb/checkers/axi_slave_checker.sv
assertions_bench_binary = $(assertions_dir)/bench/$(sim_bench_top)

# The twelve runs take seconds, and the optimizing compile of the model took
# four minutes, so the model is compiled without optimization.
$(assertions_bench_binary): $(sim_rtl) $(sim_models) $(sim_bench) $(assertions_checkers) $(sim_design)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
		--top-module $(sim_bench_top) --Mdir $(@D) -o $(sim_bench_top) \
		$(sim_cells) $(sim_rtl) $(sim_models) $(assertions_checkers) $(filter-out $(assertions_checkers),$(sim_bench)) \
		> $(@D)/build.log 2>&1 || { grep -A3 '%Error' $(@D)/build.log | head -40; exit 1; }

assertions-bench: $(assertions_bench_binary)
	$(call bench_runs,$(assertions_bench_binary),$(assertions_dir)/bench)
