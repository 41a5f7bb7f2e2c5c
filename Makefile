BUILD_DIR ?= build
PYTHON ?= python3
SIGNOFF_CORES ?= 8

include tools/synth.mk
include tools/flow.mk
include tools/sim.mk

levels = crosstrack_reader crosstrack_top

.PHONY: all cases model-test bench-signoff mutants early ci ci-summary signoff

all: place-top

# reference model and generated vectors
cases:
	$(PYTHON) model/generate_cases.py

model-test:
	$(PYTHON) -m pytest -p no:cacheprovider -q model

# sign-off function checks on the RTL, partition first
bench-signoff:
	for level in $(levels); do \
		signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
			--out $(BUILD_DIR)/signoff-bench/$$level || exit 1; \
	done

mutants:
	for level in $(levels); do \
		signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
			--out $(BUILD_DIR)/signoff-mutants/$$level || exit 1; \
	done

# constraints and taps before routing: the placed partition, the synthesized top
early: $(BUILD_DIR)/crosstrack_reader/placed.def $(BUILD_DIR)/crosstrack_top/synth.v
	signoff run signoff/crosstrack_reader.toml --early $(BUILD_DIR)/crosstrack_reader/placed.def \
		-j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff-early/crosstrack_reader
	signoff run signoff/crosstrack_top.toml --early $(BUILD_DIR)/crosstrack_top/synth.v \
		-j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff-early/crosstrack_top

# the landing checks, each counted; the last line gives the totals
ci_steps = model-test mutants ci-place-reader equivalence-reader early four-state

ci:
	@mkdir -p $(BUILD_DIR)/ci
	@passed=0; failed=0; \
	for step in $(ci_steps); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step > $(BUILD_DIR)/ci/$$step.log 2>&1; then \
			echo "$$step: pass"; passed=$$((passed + 1)); \
		else \
			tail -n 30 $(BUILD_DIR)/ci/$$step.log; echo "$$step: FAIL"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
