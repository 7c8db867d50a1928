# Testbench build and runs, included by the top Makefile

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 8.333
BENCH_RUNS ?= workload valid_drops lock_switch echo_delays saturation preload_mid commit_mid centring \
	registers core_reset fabric_reset lock_lost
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
KIT_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_SRAM := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
BENCH_CELLS := $(BENCH_DIR)/cells/sg13g2_stdcell_functional.v
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build bench-latency-bad $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

# Verilator cell models, made at build time and never committed. The kit's
# Verilog models do not work there: Verilator ignores the delayed nets of
# $recrem, so the reset flip-flops never leave reset, and it updates a UDP
# flip-flop at once, so the second stage of a synchronizer sees the first
# stage's new value. Synthesis writes the cells from the kit's Liberty instead,
# and the clock gates, which it skips, come from the kit's Verilog without
# their specify blocks.
$(BENCH_CELLS): $(KIT_LIBERTY) $(KIT_CELLS)
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_LIBERTY); write_verilog -noattr $@.liberty"
	awk '/^module sg13g2_(s)?lgcp_/,/^endmodule/' $(KIT_CELLS) \
		| sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' > $@.gates
	cat $@.liberty $@.gates > $@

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

# The latency check on a copy of one case whose timing errors are each put one
# sample later. It passes only if that run fails on the timing-error latency.
LATENCY_BAD_CASE ?= workload
LATENCY_BAD_DIR := $(BENCH_DIR)/shifted

bench-latency-bad: $(BENCH_BINARY)
	rm -rf $(LATENCY_BAD_DIR)
	mkdir -p $(LATENCY_BAD_DIR)
	cp -r tests/cases/$(LATENCY_BAD_CASE) $(LATENCY_BAD_DIR)/
	@original=tests/cases/$(LATENCY_BAD_CASE)/te_sample.hex; \
	shifted=$(LATENCY_BAD_DIR)/$(LATENCY_BAD_CASE)/te_sample.hex; \
	words=0; \
	while read -r word rest; do \
		case "$$word" in \
			//*) echo "$$word $$rest" ;; \
			*[!0-9a-fA-F]*|"") echo "bench-latency-bad: unparsed line '$$word $$rest' in $$original" >&2; exit 1 ;; \
			*) printf '%08x\n' $$((0x$$word + 1)); words=$$((words + 1)) ;; \
		esac; \
	done < $$original > $$shifted; \
	if [ $$words -eq 0 ] || cmp -s $$original $$shifted; then \
		echo "bench-latency-bad: the shift no longer applies to $$original"; exit 1; fi; \
	echo "bench-latency-bad: $$words sample indices shifted by one"
	@$(BENCH_BINARY) +test=$(LATENCY_BAD_CASE) +cases=$(LATENCY_BAD_DIR) +period_ns=$(BENCH_PERIOD_NS) \
		> $(LATENCY_BAD_DIR)/$(LATENCY_BAD_CASE).log 2>&1 || true; \
	if grep -q "core cycles after x(.*), not the specified" $(LATENCY_BAD_DIR)/$(LATENCY_BAD_CASE).log \
		&& grep -v '^- ' $(LATENCY_BAD_DIR)/$(LATENCY_BAD_CASE).log | tail -n 1 | grep -q "^BENCH FAIL"; then \
		echo "bench-latency-bad: the shifted timing errors were caught"; \
		grep -m 1 "not the specified" $(LATENCY_BAD_DIR)/$(LATENCY_BAD_CASE).log; \
	else \
		echo "bench-latency-bad: the shifted timing errors went unseen, see $(LATENCY_BAD_DIR)/$(LATENCY_BAD_CASE).log"; \
		exit 1; \
	fi
