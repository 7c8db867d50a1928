# Revision 01 (loss-of-lock flag and metal revision): the patch on a copy of
# the sources, its testbench runs and its broken copies. Include it after
# tb/bench.mk, whose variables it uses.

REV01_DIR ?= build/rev01
REV01_SRC := $(REV01_DIR)/src
REV01_DESIGN := $(REV01_DIR)/design.json
REV01_PATCH := eco/rev01/rev01.patch
REV01_COPIED := rtl tb model tests/cases design.json
REV01_INPUTS := $(REV01_PATCH) $(sort $(shell find $(REV01_COPIED) -type f -not -name '*.pyc'))
REV01_NETLIST ?= $(REV01_DIR)/layout/final.v

# Each fault must fail the runs that hold the new checks, and each check must
# fail on one of them. ID is shown failing on release 1.1's RTL instead.
REV01_FAULTS := set_broken clear_broken
REV01_FAULT_RUNS := lock_lost
REV01_CHECKS := 'loss in traffic' 'hresetn alone' 'core_rst_n alone' 'CLEAR_OVERRUN' 'same cycle' 'LOCK_ENABLE'

# Read from the patched copy's design.json once rev01-source has written it
REV01_FIELD = $(shell python3 -c 'import functools, json, sys; \
	print(" ".join(functools.reduce(lambda value, key: value[key], sys.argv[2].split("."), json.load(open(sys.argv[1])))))' \
	$(REV01_DESIGN) $(1))
REV01_RTL = $(call REV01_FIELD,files)
REV01_BENCH_FILES = $(call REV01_FIELD,bench.files)
REV01_RUNS = $(patsubst +test=%,%,$(call REV01_FIELD,bench.plusargs))

# The four-state runs go through tools/sim.mk, whose recursive calls read it
# alone, so the bench's top and period are passed along.
REV01_SIM = $(MAKE) --no-print-directory -f tb/bench.mk -f tools/sim.mk BENCH_TOP=$(BENCH_TOP) \
	BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) BENCH_FILES="$(REV01_BENCH_FILES)" SIM_RUNS="$(REV01_RUNS)"

.PHONY: rev01-source rev01-model rev01-bench rev01-xcheck rev01-xcheck-netlist rev01-faults

# Copy and patch, again whenever the content of an input changes. Any offset
# or fuzz fails, because the patch was made against release 1.1's sources.
$(REV01_DIR)/source.sha256: $(REV01_INPUTS) rev01-always
	@mkdir -p $(@D)
	@(sha256sum $(REV01_INPUTS); echo "$(REV01_SRC)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

rev01-always:

$(REV01_DESIGN): $(REV01_DIR)/source.sha256
	rm -rf $(REV01_SRC)
	mkdir -p $(REV01_SRC)/tests
	cp -r rtl tb model design.json $(REV01_SRC)/
	cp -r tests/cases $(REV01_SRC)/tests/
	@patch -p1 -d $(REV01_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $(REV01_PATCH) > $(REV01_DIR)/patch.log 2>&1 \
		&& ! grep -q -i "offset\|fuzz" $(REV01_DIR)/patch.log \
		|| { cat $(REV01_DIR)/patch.log; echo "rev01-source: $(REV01_PATCH) does not apply cleanly"; exit 1; }
	python3 -c 'import json, sys; \
		root = sys.argv[1] + "/"; \
		design = json.load(open(root + "design.json")); \
		bench = design["bench"]; \
		design["files"] = [root + name for name in design["files"]]; \
		design["inc"] = [root + name for name in design["inc"]]; \
		design["model"] = root + design["model"]; \
		bench["files"] = [root + name for name in bench["files"]]; \
		bench["inc"] = [root + name for name in bench["inc"]]; \
		bench["data"] = [root + name for name in bench["data"]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(REV01_SRC) $@.new
	mv $@.new $@

rev01-source: $(REV01_DESIGN)

# Model self-check, and the patched vectors against a fresh generation
rev01-model: $(REV01_DESIGN)
	python3 -B $(REV01_SRC)/model/castlegar_model.py
	python3 -B $(REV01_SRC)/model/generate_cases.py --check

rev01-bench: $(REV01_DESIGN)
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(REV01_DIR)/bench BENCH_RTL="$(REV01_RTL)" \
		BENCH_FILES="$(REV01_BENCH_FILES)" BENCH_RUNS="$(REV01_RUNS)"

rev01-xcheck: $(REV01_DESIGN)
	$(REV01_SIM) xcheck BENCH_RTL="$(REV01_RTL)" SIM_DIR=$(REV01_DIR)/sim

rev01-xcheck-netlist: $(REV01_DESIGN)
	$(REV01_SIM) xcheck-netlist SIM_NETLIST=$(REV01_NETLIST) SIM_DIR=$(REV01_DIR)/sim

# The runs that hold the new checks, four-state, on the patched copy (must
# pass), on each copy broken by a patch of eco/rev01/faults and on release
# 1.1's RTL (must fail). The checks that failed are read from each log.
REV01_FAULT_DIR := $(REV01_DIR)/faults

rev01-faults: $(REV01_DESIGN)
	@rm -rf $(REV01_FAULT_DIR)
	@mkdir -p $(REV01_FAULT_DIR)
	@for run in $(REV01_FAULT_RUNS); do \
		$(REV01_SIM) xcheck-$$run BENCH_RTL="$(REV01_RTL)" SIM_DIR=$(REV01_FAULT_DIR)/patched \
			> $(REV01_FAULT_DIR)/patched.log 2>&1 \
			|| { cat $(REV01_FAULT_DIR)/patched.log; echo "rev01-faults: $$run fails on the patched copy itself"; exit 1; }; \
		echo "patched copy: $$run passes"; \
	done
	@failed=0; \
	for fault in $(REV01_FAULTS); do \
		copy=$(REV01_FAULT_DIR)/$$fault; \
		mkdir -p $$copy; \
		cp -r $(REV01_SRC)/rtl $$copy/; \
		if ! patch -p1 -d $$copy --batch --fuzz=0 --no-backup-if-mismatch < eco/rev01/faults/$$fault.patch \
			> $$copy/patch.log 2>&1 || grep -q -i "offset\|fuzz" $$copy/patch.log; then \
			cat $$copy/patch.log; echo "rev01-faults: $$fault.patch does not apply cleanly"; exit 1; fi; \
		rtl="$(patsubst $(REV01_SRC)/%,$(REV01_FAULT_DIR)/$$fault/%,$(REV01_RTL))"; \
		for run in $(REV01_FAULT_RUNS); do \
			if $(REV01_SIM) xcheck-$$run BENCH_RTL="$$rtl" SIM_DIR=$$copy/sim > $$copy/$$run.out 2>&1; then \
				echo "$$fault: $$run passes, so the fault went unseen"; failed=$$((failed + 1)); \
			else \
				echo "$$fault: $$run fails"; \
				grep "^\[[0-9]*\] $$run: " $$copy/sim/$$run.log | sed 's/^/    /'; \
			fi; \
		done; \
	done; \
	mkdir -p $(REV01_FAULT_DIR)/release_1.1; \
	for run in $(REV01_FAULT_RUNS); do \
		if $(REV01_SIM) xcheck-$$run BENCH_RTL="$(patsubst $(REV01_SRC)/%,%,$(REV01_RTL))" \
			SIM_DIR=$(REV01_FAULT_DIR)/release_1.1/sim > $(REV01_FAULT_DIR)/release_1.1/$$run.out 2>&1 \
			|| ! grep -q "^\[[0-9]*\] $$run: ID: " $(REV01_FAULT_DIR)/release_1.1/sim/$$run.log; then \
			echo "release 1.1's RTL: $$run shows no failing ID check"; failed=$$((failed + 1)); \
		else \
			echo "release 1.1's RTL: $$run fails on ID"; \
			grep -m 2 "^\[[0-9]*\] $$run: ID: " $(REV01_FAULT_DIR)/release_1.1/sim/$$run.log | sed 's/^/    /'; \
		fi; \
	done; \
	for check in $(REV01_CHECKS); do \
		copies=""; \
		for fault in $(REV01_FAULTS); do \
			if cat $(REV01_FAULT_DIR)/$$fault/sim/*.log 2>/dev/null | grep -q "^\[[0-9]*\] [a-z_]*: $$check: "; then \
				copies="$$copies $$fault"; fi; \
		done; \
		if [ -n "$$copies" ]; then \
			printf '%-18s failed on%s\n' "$$check" "$$copies"; \
		else \
			printf '%-18s never failed\n' "$$check"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "rev01-faults: $$failed problems"; \
	test $$failed -eq 0
