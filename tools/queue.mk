BUILD_DIR ?= build
SIM_SEED ?= 1
SIM_THREADS ?= 4

queue_dir = $(BUILD_DIR)/queue

queue_files := $(call top_test_files,crosstrack_reader) tests/queue/queue_retention_tb.sv
queue_skew_buffer := $(filter %/skew_buffer.sv,$(queue_files))

# a case that the fault must fail
queue_reported = FAIL apply at t0+2047, ninth change at t0+2049

# one run with the skew buffer's source $(1) and its log in folder $(2), which
# passes when the simulator exits 0 and the log's last line is BENCH PASS
define queue_run
mkdir -p $(2); \
printf '%s\n' $(subst $(queue_skew_buffer),$(1),$(queue_files)) > $(2)/files.f; \
start=$$(date +%s.%N); \
if poppy sim -f $(2)/files.f --top queue_retention_tb --seed $(SIM_SEED) > $(2)/run.log 2>&1 < /dev/null \
	&& [ "$$(tail -n 1 $(2)/run.log)" = "BENCH PASS" ]; then result=pass; else result=FAIL; fi; \
end=$$(date +%s.%N)
endef

queue_time = awk -v start="$$start" -v end="$$end" 'BEGIN { printf "%6.2f s", end - start }'
queue_cases = grep -E '^(pass|FAIL) '

.PHONY: queue-tests queue-faults queue-verilator

queue-tests:
	@$(call queue_run,$(queue_skew_buffer),$(queue_dir)/clean); \
	$(queue_cases) $(queue_dir)/clean/run.log; \
	printf '%-10s %-4s %s\n' retention $$result "$$($(queue_time))"; \
	[ $$result = pass ] || { grep -m 10 ERROR $(queue_dir)/clean/run.log; exit 1; }

# the bench must pass on the skew buffer as it is and fail with its own
# verdict on a patched copy, so that a copy which does not build is never
# taken for a caught fault
queue_fault_dir = $(queue_dir)/faults/retention

queue-faults:
	@rm -rf $(queue_fault_dir); \
	mkdir -p $(queue_fault_dir)/$(dir $(queue_skew_buffer)); \
	cp $(queue_skew_buffer) $(queue_fault_dir)/$(queue_skew_buffer); \
	patch -s -F 0 -d $(queue_fault_dir) -p1 --no-backup-if-mismatch < tests/queue/faults/retention.patch || exit 1; \
	$(call queue_run,$(queue_skew_buffer),$(queue_dir)/clean); \
	clean=$$result; \
	$(call queue_run,$(queue_fault_dir)/$(queue_skew_buffer),$(queue_fault_dir)); \
	$(queue_cases) $(queue_fault_dir)/run.log; \
	if [ $$clean = pass ] && [ $$result = FAIL ] && grep -q 'BENCH FAIL' $(queue_fault_dir)/run.log \
		&& grep -q -x -F '$(queue_reported)' $(queue_fault_dir)/run.log; then \
		verdict=caught; else verdict=MISSED; fi; \
	printf '%-10s clean %-4s fault %-4s %s\n' retention $$clean $$result $$verdict; \
	[ $$verdict = caught ]

# the same bench in Verilator, which stops at the first $error unless the
# limit is raised, and closes its log with lines of its own that start with "- "
queue-verilator:
	mkdir -p $(queue_dir)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
		--top-module queue_retention_tb --Mdir $(queue_dir)/verilator -o queue_retention_tb \
		$(queue_files) > $(queue_dir)/verilator/build.log 2>&1 \
		|| { grep -A3 '%Error' $(queue_dir)/verilator/build.log | head -40; exit 1; }
	$(queue_dir)/verilator/queue_retention_tb +verilator+error+limit+1000 > $(queue_dir)/verilator/run.log 2>&1 < /dev/null || true
	@$(queue_cases) $(queue_dir)/verilator/run.log
	@test "$$(grep -v '^- ' $(queue_dir)/verilator/run.log | tail -n 1)" = "BENCH PASS"
