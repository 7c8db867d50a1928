# Testbench build and runs, included by the top Makefile

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 8.333
BENCH_RUNS ?= workload valid_drops lock_switch echo_delays saturation preload_mid commit_mid centring \
	registers core_reset fabric_reset
BENCH_TOP := castlegar_dfe_tb
BENCH_FILES := tb/ahb_lite_monitor.sv tb/castlegar_dfe_tb.sv

# RTL in the order that design.json gives, else the packages first
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# kit models
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_UDP := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
BENCH_CELLS := $(BENCH_DIR)/cells/sg13g2_stdcell_zero_delay.v
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

# Verilator ignores the delayed nets of $recrem, so the kit's reset flip-flops
# would never leave reset. This copy, made at build time and never committed,
# drops the specify blocks and takes every pin straight in.
$(BENCH_CELLS): $(KIT_CELLS)
	mkdir -p $(dir $@)
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' $< > $@

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS) $(KIT_SRAM)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
		$(BENCH_RTL) $(KIT_UDP) $(BENCH_CELLS) $(KIT_SRAM) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

# One run: passes when its last line, after the simulator's own closing lines, is BENCH PASS.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$*.log; then \
		printf '%-14s pass %6.2f s\n' $* $$seconds; \
	else \
		printf '%-14s FAIL %6.2f s, see %s\n' $* $$seconds $(BENCH_DIR)/$*.log; \
		grep -v '^-' $(BENCH_DIR)/$*.log | head -12; exit 1; \
	fi

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(MAKE) --no-print-directory bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0
