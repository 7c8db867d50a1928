# castlegar_dfe

include tools/flow.mk
-include tb/bench.mk

ECHO_TAPS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
BUILD := build/flow
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
STAMPS := $(BUILD)/stamps
NETLIST := $(SYNTH)/castlegar_dfe.v
PACKAGES := rtl/castlegar_pkg.sv $(filter-out rtl/castlegar_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL ?= $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC := constraints/flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl flow/common.tcl
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
TYPICAL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

export LAYOUT NETLIST SDC FLOW_HOME PDK_ROOT

.PHONY: all synth floorplan place ci check early equivalence source power-sources clean FORCE
all: $(LAYOUT)/8_detail.odb

# A stage runs again when the content of its inputs changes, not their dates:
# it depends on a stamp of their checksums, which is rewritten only when they
# differ. stamp NAME, INPUTS, WORDS

define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@(sha256sum $(2); echo "$(3)") > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(eval $(call stamp,synth,$(RTL) tools/synth.tcl $(CONSTRAINTS),ECHO_TAPS=$(ECHO_TAPS)))
$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH)
	$(SYNTHESIS) $(SYNTH) $(ECHO_TAPS) $(SDC) $(RTL) > $(SYNTH)/synth.log 2>&1 || (tail -30 $(SYNTH)/synth.log; false)

$(eval $(call stamp,area,$(NETLIST) flow/netlist_area.py))
$(SYNTH)/area.json: $(STAMPS)/area.sha256
	python3 flow/netlist_area.py $(NETLIST) --liberty $(word 1,$(TYPICAL_LIBS)) --liberty $(word 2,$(TYPICAL_LIBS)) --json $@ | tee $(SYNTH)/area.txt

synth: $(SYNTH)/area.json

# Outline, pin places and SRAM slots
$(eval $(call stamp,outline,$(SYNTH)/area.json flow/outline.py flow/settings.tcl))
$(LAYOUT)/outline.json: $(STAMPS)/outline.sha256
	@mkdir -p $(LAYOUT)
	python3 flow/outline.py $(SYNTH)/area.json --settings flow/settings.tcl --liberty $(word 1,$(TYPICAL_LIBS)) \
	    --json $@ --tcl $(LAYOUT)/outline.tcl

$(eval $(call stamp,plan,$(LAYOUT)/outline.json $(NETLIST) flow/plan.py flow/settings.tcl))
$(LAYOUT)/pins.txt: $(STAMPS)/plan.sha256
	python3 flow/plan.py $(LAYOUT)/outline.json $(NETLIST) --settings flow/settings.tcl --sram-lef $(SRAM_LEF) \
	    --pins $@ --macros $(LAYOUT)/macros.txt

# Layout stages: NUMBER_NAME, script, inputs besides the stage before
define stage
$$(eval $$(call stamp,$(1),$(3) flow/$(2).tcl $(SETTINGS)))
$(LAYOUT)/$(1).odb: $(STAMPS)/$(1).sha256
	$(LAYOUT_TOOL) flow/$(2).tcl > $(LAYOUT)/$(1).log 2>&1 || (tail -30 $(LAYOUT)/$(1).log; false)
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST) $(LAYOUT)/outline.json $(CONSTRAINTS)))
$(eval $(call stage,2_scan,scan_swap,$(LAYOUT)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(LAYOUT)/2_scan.odb $(LAYOUT)/pins.txt))
$(eval $(call stage,4_macros,macros,$(LAYOUT)/3_pins.odb $(LAYOUT)/pins.txt))
$(eval $(call stage,5_grid,grid,$(LAYOUT)/4_macros.odb))
$(eval $(call stage,6_place,place,$(LAYOUT)/5_grid.odb $(CONSTRAINTS)))
$(eval $(call stage,7_stitch,stitch,$(LAYOUT)/6_place.odb $(CONSTRAINTS)))
$(eval $(call stage,8_detail,detail,$(LAYOUT)/7_stitch.odb $(CONSTRAINTS)))

floorplan: $(LAYOUT)/5_grid.odb
place: $(LAYOUT)/8_detail.odb

# Checks of the placed layout
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEF)

equivalence: $(LAYOUT)/8_detail.odb
	$(EQUIVALENCE) $(LAYOUT)/8_detail.v $(BUILD)/equivalence $(ECHO_TAPS) $(SYNTH)/stages $(RTL)

check: $(LAYOUT)/8_detail.odb
	python3 scripts/check_floorplan.py $(LAYOUT)/8_detail.def --outline $(LAYOUT)/outline.json \
	    --settings flow/settings.tcl --limits signoff/castlegar_dfe.limits.toml \
	    $(addprefix --lef ,$(KIT_LEFS)) --json $(LAYOUT)/floorplan_check.json

early: $(LAYOUT)/8_detail.odb
	signoff run signoff/castlegar_dfe.toml --early $(LAYOUT)/8_detail.def

source:
	signoff run signoff/castlegar_dfe.toml --only lock,design,bench

# Feed points of the IR-drop check from the placed straps
power-sources: $(LAYOUT)/5_grid.odb
	python3 flow/power_sources.py $(LAYOUT)/5_grid.def --config signoff/castlegar_dfe.toml

# Continuous integration: every step runs, and the last line counts them
CI_STEPS := source place equivalence early check
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

FORCE:

clean:
	rm -rf $(BUILD)
