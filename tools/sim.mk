# Four-state runs of the testbench under Poppy, and the check that they see an unreset register

ifndef BENCH_FILES
include tb/bench.mk
endif

# each level in its own folder, with the bench's defines and SRAM model
SIM_DIR ?= build/$(LEVEL)/sim
SIM_SEED ?= 1
SIM_THREADS := 1
SIM = poppy sim --threads $(SIM_THREADS)
SIM_RUNS ?= $(BENCH_RUNS)
SIM_FILES := $(SIM_DIR)/files.f
SIM_BAD_DIR := $(SIM_DIR)/unreset

.PHONY: xcheck xcheck-bad xcheck-netlist $(addprefix xcheck-,$(SIM_RUNS))

# file list: RTL, the kit's own cell and SRAM models, bench
define sim_file_list
	mkdir -p $(dir $(2))
	printf '%s\n' -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) '--timescale 1ns/1ps' $(1) '-v $(KIT_UDP)' \
		'-v $(KIT_CELLS)' $(KIT_SRAM) $(BENCH_FILES) > $(2)
endef

$(SIM_FILES): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_DESIGN) $(BENCH_LEVEL)
	$(call sim_file_list,$(BENCH_RTL),$@)

# One run: passes when Poppy exits 0 and the last line of the bench is BENCH PASS.
$(addprefix xcheck-,$(SIM_RUNS)): xcheck-%: $(SIM_FILES)
	@status=0; \
	$(SIM) -f $(SIM_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) +test=$* +period_ns=$(BENCH_PERIOD_NS) \
		> $(SIM_DIR)/$*.log 2>&1 || status=$$?; \
	last=$$(grep -v '^- ' $(SIM_DIR)/$*.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
		echo "$* four-state: pass"; \
	else \
		echo "$* four-state: FAIL (exit $$status), see $(SIM_DIR)/$*.log"; \
		grep -v '^- ' $(SIM_DIR)/$*.log | head -12; exit 1; \
	fi

xcheck: $(SIM_FILES)
	@failed=0; \
	for run in $(SIM_RUNS); do \
		$(MAKE) --no-print-directory -f tools/sim.mk xcheck-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(SIM_RUNS)) four-state runs failed"; \
	test $$failed -eq 0

# Every run on the level's routed netlist, as handed off with its fill, decap,
# tie and spare cells, from an unknown start, without the cells' timing checks
SIM_NETLIST ?= build/$(LEVEL)/layout/final.v
SIM_NETLIST_DIR := $(SIM_DIR)/netlist

xcheck-netlist: $(SIM_NETLIST) $(BENCH_FILES)
	mkdir -p $(SIM_NETLIST_DIR)
	printf '%s\n' -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) '--timescale 1ns/1ps' -nospecify $(SIM_NETLIST) \
		'-v $(KIT_UDP)' '-v $(KIT_CELLS)' $(KIT_SRAM) $(BENCH_FILES) > $(SIM_NETLIST_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
		status=0; \
		$(SIM) -f $(SIM_NETLIST_DIR)/files.f --top $(BENCH_TOP) --seed $(SIM_SEED) +test=$$run \
			+period_ns=$(BENCH_PERIOD_NS) > $(SIM_NETLIST_DIR)/$$run.log 2>&1 || status=$$?; \
		last=$$(grep -v '^- ' $(SIM_NETLIST_DIR)/$$run.log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
			echo "$$run four-state on the netlist: pass"; \
		else \
			echo "$$run four-state on the netlist: FAIL, see $(SIM_NETLIST_DIR)/$$run.log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$failed of $(words $(SIM_RUNS)) four-state netlist runs failed"; \
	test $$failed -eq 0

# The same check on a copy of the RTL whose vid_data register has lost its
# reset. It passes only if the registers run fails on that output, unknown or
# not cleared.
xcheck-bad: $(BENCH_RTL) $(BENCH_FILES)
	rm -rf $(SIM_BAD_DIR)
	mkdir -p $(SIM_BAD_DIR)/rtl
	cp $(BENCH_RTL) $(SIM_BAD_DIR)/rtl/
	sed -i "/vid_data <= '0;/d" $(SIM_BAD_DIR)/rtl/combiner.sv
	@if cmp -s rtl/combiner.sv $(SIM_BAD_DIR)/rtl/combiner.sv; then \
		echo "xcheck-bad: the patch no longer applies to rtl/combiner.sv"; exit 1; fi
	$(call sim_file_list,$(addprefix $(SIM_BAD_DIR)/,$(BENCH_RTL)),$(SIM_BAD_DIR)/files.f)
	@$(SIM) -f $(SIM_BAD_DIR)/files.f --top $(BENCH_TOP) --seed $(SIM_SEED) +test=registers \
		+period_ns=$(BENCH_PERIOD_NS) > $(SIM_BAD_DIR)/registers.log 2>&1 || true; \
	if grep -q "unknown core output\|core outputs not cleared" $(SIM_BAD_DIR)/registers.log \
		&& ! grep -v '^- ' $(SIM_BAD_DIR)/registers.log | tail -n 1 | grep -qx "BENCH PASS"; then \
		echo "xcheck-bad: the unreset vid_data register was caught"; \
		grep -m 1 "unknown core output\|core outputs not cleared" $(SIM_BAD_DIR)/registers.log; \
	else \
		echo "xcheck-bad: the unreset vid_data register went unseen"; exit 1; \
	fi
