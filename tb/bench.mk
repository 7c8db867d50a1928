# Testbench build and runs, included by the top Makefile

LEVEL ?= castlegar_dfe
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 8.333
BENCH_RUNS ?= workload valid_drops lock_switch echo_delays saturation preload_mid commit_mid centring \
	registers core_reset fabric_reset lock_lost
BENCH_TOP := castlegar_dfe_tb
BENCH_FILES := tb/ahb_lite_monitor.sv tb/castlegar_dfe_tb.sv

# Level. The derivative's runs take their vectors from the first folder that
# holds the case, as the bench does.
ifeq ($(LEVEL),castlegar_dfe)
BENCH_DESIGN := design.json
BENCH_DEFINES :=
BENCH_SRAM := RM_IHPSG13_1P_512x16_c2_bm_bist
BENCH_CASES := tests/cases
BENCH_150_CASES := commit_mid=tests/cases/extra_150
BENCH_DIR ?= build/bench
else ifeq ($(LEVEL),castlegar_dfe_lr)
BENCH_DESIGN := designs/castlegar_dfe_lr.json
BENCH_DEFINES := CASTLEGAR_LONG_REACH
BENCH_SRAM := RM_IHPSG13_1P_1024x16_c2_bm_bist
BENCH_CASES := tests/cases/long_reach tests/cases
BENCH_150_CASES := commit_mid=tests/cases/extra_150 echo_delays=tests/cases/long_reach_150
BENCH_DIR ?= build/bench/$(LEVEL)
else
$(error LEVEL=$(LEVEL) is neither castlegar_dfe nor castlegar_dfe_lr)
endif
bench_case = $(firstword $(wildcard $(addsuffix /$(1),$(BENCH_CASES))) tests/cases/$(1))

# RTL in the order that the design file gives, else the packages first
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# kit models
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_UDP := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_SRAM := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/$(BENCH_SRAM).v
BENCH_CELLS := $(BENCH_DIR)/cells/sg13g2_stdcell_functional.v
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_LEVEL := $(BENCH_DIR)/level.txt

.PHONY: bench bench-build bench-latency-bad bench-150-extra $(addprefix bench-,$(BENCH_RUNS)) FORCE

bench-build: $(BENCH_BINARY)

# The level's defines and SRAM model, rewritten only when they change, so
# that a folder switched to the other level builds again
$(BENCH_LEVEL): FORCE
	@mkdir -p $(dir $@)
	@echo '$(LEVEL) $(BENCH_DEFINES) $(BENCH_SRAM)' | cmp -s - $@ || echo '$(LEVEL) $(BENCH_DEFINES) $(BENCH_SRAM)' > $@

FORCE:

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

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS) $(KIT_SRAM) $(BENCH_LEVEL)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
		$(BENCH_RTL) $(KIT_UDP) $(BENCH_CELLS) $(KIT_SRAM) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

# One run (name, plusargs): passes when its last line, after the simulator's
# own closing lines, is BENCH PASS.
define bench_run
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) $(2) > $(BENCH_DIR)/$(1).log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$(1).log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$(1).log; then \
		printf '%-14s pass %6.2f s\n' $(1) $$seconds; \
	else \
		printf '%-14s FAIL %6.2f s, see %s\n' $(1) $$seconds $(BENCH_DIR)/$(1).log; \
		grep -v '^-' $(BENCH_DIR)/$(1).log | head -12; exit 1; \
	fi
endef

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	$(call bench_run,$*,+test=$* +period_ns=$(BENCH_PERIOD_NS))

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(MAKE) --no-print-directory bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

# Runs at the 150 MHz grade's period on the level's cases whose unpaused
# commit lands where it does at that period, each given as RUN=FOLDER
BENCH_150_PERIOD_NS := 6.667
BENCH_150_RUNS := $(foreach case,$(BENCH_150_CASES),$(firstword $(subst =, ,$(case))))
BENCH_150_TARGETS := $(addprefix bench-,$(addsuffix -150,$(BENCH_150_RUNS)))

.PHONY: $(BENCH_150_TARGETS)
$(BENCH_150_TARGETS): bench-%-150: $(BENCH_BINARY)
	$(call bench_run,$*-150,+test=$* +cases=$(patsubst $*=%,%,$(filter $*=%,$(BENCH_150_CASES))) \
		+period_ns=$(BENCH_150_PERIOD_NS))

bench-150-extra: $(BENCH_BINARY)
	@failed=0; \
	for target in $(BENCH_150_TARGETS); do \
		$(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_150_TARGETS)) runs at $(BENCH_150_PERIOD_NS) ns failed"; \
	test $$failed -eq 0

# The latency check on a copy of one case whose timing errors are each put one
# sample later. It passes only if that run fails on the timing-error latency.
LATENCY_BAD_CASE ?= workload
LATENCY_BAD_DIR := $(BENCH_DIR)/shifted
LATENCY_BAD_FROM := $(call bench_case,$(LATENCY_BAD_CASE))

bench-latency-bad: $(BENCH_BINARY)
	rm -rf $(LATENCY_BAD_DIR)
	mkdir -p $(LATENCY_BAD_DIR)
	cp -r $(LATENCY_BAD_FROM) $(LATENCY_BAD_DIR)/
	@original=$(LATENCY_BAD_FROM)/te_sample.hex; \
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
