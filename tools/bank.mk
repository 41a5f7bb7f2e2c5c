BUILD_DIR ?= build
SIM_SEED ?= 1

bank_dir = $(BUILD_DIR)/bank

# sources of a test of the whole top with the partition of design $(1)
top_test_files = +incdir+tests $(sim_cells) $(call design_key,$(1),files) $(filter rtl/top/%,$(top_files)) \
	$(wildcard $(addprefix models/,$(addsuffix .sv,$(sort $(call design_key,$(1),macros) $(filter-out $(reader_macros),$(top_macros)))))) \
	tb/crosstrack_bench_pkg.sv tb/axi_master.sv

bank_partition := $(compact_files)
bank_memory := $(filter %/coefficient_bank.sv,$(bank_partition))

bank_unit_files := +incdir+tests $(sim_cells) \
	$(filter %/crosstrack_pkg.sv %/clock_gate.sv %/relay_station.sv %/coefficient_bank.sv %/coefficient_memory.sv %/coefficient_streamer.sv,$(bank_partition)) \
	models/fakeram_256x64.sv tests/bank/bank_harness.sv
bank_top_files := $(call top_test_files,crosstrack_reader_compact)

# each bench, its sources and the fault that it must catch
bank_benches = held_beat bound commit_stream commit_reset reset_command
bank_files.held_beat = $(bank_unit_files)
bank_files.bound = $(bank_top_files)
bank_files.commit_stream = $(bank_unit_files)
bank_files.commit_reset = $(bank_unit_files)
bank_files.reset_command = $(bank_unit_files)

# One run of bench $(1) with the bank's source $(2), its log in folder $(3).
# It passes when the simulator exits 0 and the log's last line is BENCH PASS.
define bank_run
mkdir -p $(3); \
printf '%s\n' $(subst $(bank_memory),$(2),$(bank_files.$(1))) tests/bank/bank_$(1)_tb.sv > $(3)/$(1).f; \
start=$$(date +%s.%N); \
if poppy sim -f $(3)/$(1).f --top bank_$(1)_tb --seed $(SIM_SEED) > $(3)/$(1).log 2>&1 < /dev/null \
	&& [ "$$(tail -n 1 $(3)/$(1).log)" = "BENCH PASS" ]; then result=pass; else result=FAIL; fi; \
end=$$(date +%s.%N)
endef

.PHONY: bank-tests bank-faults bank-reset-command

bank_time = awk -v start="$$start" -v end="$$end" 'BEGIN { printf "%6.2f s", end - start }'

bank-tests:
	@failed=0; \
	$(foreach bench,$(bank_benches), \
		$(call bank_run,$(bench),$(bank_memory),$(bank_dir)/clean); \
		printf '%-14s %-4s %s\n' $(bench) $$result "$$($(bank_time))"; \
		[ $$result = pass ] || { failed=1; grep -m 5 ERROR $(bank_dir)/clean/$(bench).log; };) \
	exit $$failed

# Each fault is a patch on a copy of the bank. Its bench must pass on the
# bank as it is and fail on the copy with its own verdict, so that a copy
# which does not build is never taken for a caught fault.
bank_fault_dir = $(bank_dir)/faults/$(1)

bank-faults:
	@failed=0; \
	$(foreach bench,$(bank_benches), \
		rm -rf $(call bank_fault_dir,$(bench)); \
		mkdir -p $(call bank_fault_dir,$(bench))/$(dir $(bank_memory)); \
		cp $(bank_memory) $(call bank_fault_dir,$(bench))/$(bank_memory); \
		patch -s -F 0 -d $(call bank_fault_dir,$(bench)) -p1 --no-backup-if-mismatch < tests/bank/faults/$(bench).patch || exit 1; \
		$(call bank_run,$(bench),$(bank_memory),$(bank_dir)/clean); \
		clean=$$result; \
		$(call bank_run,$(bench),$(call bank_fault_dir,$(bench))/$(bank_memory),$(call bank_fault_dir,$(bench))); \
		if [ $$clean = pass ] && [ $$result = FAIL ] && grep -q 'BENCH FAIL' $(call bank_fault_dir,$(bench))/$(bench).log; then \
			verdict=caught; else verdict=MISSED; failed=1; fi; \
		printf '%-14s clean %-4s fault %-4s %s\n' $(bench) $$clean $$result $$verdict;) \
	exit $$failed

# commands presented in the first cycles after a core reset
bank-reset-command:
	@$(call bank_run,reset_command,$(bank_memory),$(bank_dir)/clean); \
	grep -E '^(load|commit) presented' $(bank_dir)/clean/reset_command.log; \
	printf '%-14s %-4s %s\n' reset_command $$result "$$($(bank_time))"; \
	[ $$result = pass ]
