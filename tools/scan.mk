SCAN_DIR ?= $(BUILD_DIR)/scan$(grade_suffix)
SCAN_READER_NETLIST ?= $(final_dir.$(current.crosstrack_reader))/final.v
SCAN_TOP_NETLIST ?= $(final_dir.$(current.crosstrack_top))/final.v
SCAN_SEED ?= 1
SCAN_PLUSARGS ?=

scan_chains = $(call reports_dir,$(placed_build.$(1)))/scan_chains.txt
SCAN_READER_CHAINS ?= $(call scan_chains,crosstrack_reader)
SCAN_TOP_CHAINS ?= $(call scan_chains,crosstrack_top)
scan_models = models/fakeram7_256x32.sv models/$(bank_macro).sv models/fakeregfile_128x64.sv
scan_cells = $(latency_dir)/cells.v

.PHONY: scan-shift scan-shift-reader scan-shift-top

scan-shift: scan-shift-reader scan-shift-top

# expected lengths: the partition's own chains, then chain 4r+c of the top
# through chain c of reader r, then the top's own
$(SCAN_DIR)/reader/lengths.f: $(SCAN_READER_CHAINS)
	mkdir -p $(@D)
	awk '$$1 == "chain" { printf "+length%d=%d\n", $$2, $$3 }' $< > $@.part
	test $$(wc -l < $@.part) -eq 4
	mv $@.part $@

$(SCAN_DIR)/top/lengths.f: $(SCAN_READER_CHAINS) $(SCAN_TOP_CHAINS)
	mkdir -p $(@D)
	{ for reader in 0 1 2 3; do \
		awk -v reader=$$reader '$$1 == "chain" { printf "+length%d=%d\n", 4 * reader + $$2, $$3 }' $<; \
	done; \
	awk '$$1 == "chain" { printf "+length%d=%d\n", $$2, $$3 }' $(word 2,$^); } > $@.part
	test $$(wc -l < $@.part) -eq 20
	mv $@.part $@

# Poppy runs four-state from X, without the cells' timing. Verilator is not
# used here, because with these zero-delay models a flop behind a deeper clock
# branch takes its neighbour's new value and chains come out about half as long.
scan_run = printf '%s\n' $(scan_cells) $(scan_models) $(2) tb/scan_shift_tb.sv > $(SCAN_DIR)/$(1)/files.f; \
	poppy sim -f $(SCAN_DIR)/$(1)/files.f -f $(SCAN_DIR)/$(1)/lengths.f $(3) --top scan_shift_tb -nospecify \
		--build-threads $(SIM_THREADS) --threads $(SIM_THREADS) +seed=$(SCAN_SEED) $(SCAN_PLUSARGS) \
		> $(SCAN_DIR)/$(1)/run.log 2>&1 || { tail -n 30 $(SCAN_DIR)/$(1)/run.log; exit 1; }; \
	grep -E '^chain |chains,' $(SCAN_DIR)/$(1)/run.log; \
	grep -qx 'SCAN PASS' $(SCAN_DIR)/$(1)/run.log

scan-shift-reader: $(scan_cells) $(SCAN_READER_NETLIST) $(SCAN_DIR)/reader/lengths.f tb/scan_shift_tb.sv
	@$(call scan_run,reader,$(SCAN_READER_NETLIST))

scan-shift-top: $(scan_cells) $(SCAN_READER_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_DIR)/top/lengths.f tb/scan_shift_tb.sv
	@$(call scan_run,top,$(SCAN_READER_NETLIST) $(SCAN_TOP_NETLIST),-DSCAN_TOP)
