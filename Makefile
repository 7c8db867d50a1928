# castlegar_dfe

include tools/flow.mk
-include tb/bench.mk

ECHO_TAPS ?= 6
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
# The sign-off modes' own files shape no layout
MODE_CONSTRAINTS := constraints/func.sdc constraints/func150.sdc constraints/functional.sdc constraints/shift.sdc
FLOW_CONSTRAINTS := $(filter-out $(MODE_CONSTRAINTS),$(CONSTRAINTS))
SETTINGS := flow/settings.tcl flow/common.tcl
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
TYPICAL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

export LAYOUT NETLIST SDC FLOW_HOME PDK_ROOT

.PHONY: all model model-study synth floorplan place route gds views picture ci check check-outline-bad checks check-routed check-clocks check-scan \
    fill-timing decap \
    early equivalence source power-sources signoff signoff-150 clean FORCE
all: views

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
$(eval $(call stamp,synth,$(RTL) tools/synth.tcl $(FLOW_CONSTRAINTS),ECHO_TAPS=$(ECHO_TAPS)))
$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH)
	$(SYNTHESIS) $(SYNTH) $(ECHO_TAPS) $(SDC) $(RTL) > $(SYNTH)/synth.log 2>&1 || (tail -30 $(SYNTH)/synth.log; false)

$(SYNTH)/registers.tsv: $(NETLIST)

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

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST) $(LAYOUT)/outline.json $(FLOW_CONSTRAINTS)))
$(eval $(call stage,2_scan,scan_swap,$(LAYOUT)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(LAYOUT)/2_scan.odb $(LAYOUT)/pins.txt))
$(eval $(call stage,4_macros,macros,$(LAYOUT)/3_pins.odb $(LAYOUT)/pins.txt))
$(eval $(call stage,5_grid,grid,$(LAYOUT)/4_macros.odb))
$(eval $(call stage,6_place,place,$(LAYOUT)/5_grid.odb $(FLOW_CONSTRAINTS)))
$(eval $(call stage,6_spares,spares,$(LAYOUT)/6_place.odb $(FLOW_CONSTRAINTS)))
$(eval $(call stage,7_stitch,stitch,$(LAYOUT)/6_spares.odb $(FLOW_CONSTRAINTS)))
$(eval $(call stage,8_detail,detail,$(LAYOUT)/7_stitch.odb $(FLOW_CONSTRAINTS)))

$(eval $(call stage,9_cts,cts,$(LAYOUT)/8_detail.odb $(LAYOUT)/outline.json $(FLOW_CONSTRAINTS)))
$(eval $(call stage,10_groute,groute,$(LAYOUT)/9_cts.odb $(FLOW_CONSTRAINTS)))
$(eval $(call stage,11_route,route,$(LAYOUT)/10_groute.odb $(FLOW_CONSTRAINTS)))
$(eval $(call stage,12_eco,eco,$(LAYOUT)/11_route.odb $(FLOW_CONSTRAINTS)))
$(eval $(call stage,13_fill,fill,$(LAYOUT)/12_eco.odb $(LAYOUT)/12_eco.def $(FLOW_CONSTRAINTS) flow/fill.py flow/fill_rules.toml))

floorplan: $(LAYOUT)/5_grid.odb
place: $(LAYOUT)/8_detail.odb
route: $(LAYOUT)/13_fill.odb

# The fill stage writes the final database, DEF, netlist and parasitics
FINAL := $(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/final_slow.spef $(LAYOUT)/final_fast.spef
$(FINAL) $(LAYOUT)/final.odb: $(LAYOUT)/13_fill.odb

# GDS: the DEF with the kit's cell and SRAM layouts
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEF)
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
KIT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds
$(eval $(call stamp,gds,$(LAYOUT)/final.def $(LAYOUT)/outline.json flow/gds.py))
$(LAYOUT)/final.gds: $(STAMPS)/gds.sha256
	python3 flow/gds.py $(LAYOUT)/final.def --top castlegar_dfe --outline $(LAYOUT)/outline.json \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    $(addprefix --lef ,$(TECH_LEF) $(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --out $@

gds: $(LAYOUT)/final.gds

# Views for the chip: GDS, L-shaped LEF, Liberty of each mode at each corner
# (a session each), netlist, parasitics and the constraints of each mode.
# views_of STAMP, LAYOUT, VIEWS
define views_of
$$(eval $$(call stamp,$(1),$(2)/final.def $(2)/final.v $(2)/final_slow.spef $(2)/final_fast.spef $(2)/final.gds \
    $(LAYOUT)/pins.txt flow/views.tcl flow/abstract.py flow/pin_table.py \
    scripts/view_arcs.py $(FLOW_CONSTRAINTS) $(MODE_CONSTRAINTS) $(SETTINGS)))
$(3)/castlegar_dfe.lef: $(STAMPS)/$(1).sha256
	@mkdir -p $(3)
	for corner in slow fast; do \
	    for mode in func func150 shift; do \
	        LAYOUT=$(2) VIEW_CORNER=$$$$corner VIEWS=$(3) SDC=constraints/$$$$mode.sdc $(LAYOUT_TOOL) flow/views.tcl \
	            > $(3)/$$$${mode}_$$$$corner.log 2>&1 || { tail -30 $(3)/$$$${mode}_$$$$corner.log; exit 1; }; \
	    done; \
	    cp $(2)/final_$$$$corner.spef $(3)/castlegar_dfe_$$$$corner.spef; \
	done
	python3 scripts/view_arcs.py $(addprefix $(3)/castlegar_dfe_,slow.lib fast.lib func150_slow.lib func150_fast.lib shift_slow.lib shift_fast.lib) \
	    --netlist $(2)/final.v > $(3)/view_arcs.txt || { cat $(3)/view_arcs.txt; exit 1; }
	cp $(2)/final.gds $(3)/castlegar_dfe.gds
	cp $(2)/final.v $(3)/castlegar_dfe.v
	python3 flow/pin_table.py $(LAYOUT)/pins.txt --outline $(LAYOUT)/outline.json --settings flow/settings.tcl \
	    --out $(3)/afe_pins.rst
	python3 flow/abstract.py $(3)/abstract.lef --outline $(LAYOUT)/outline.json --pins $(LAYOUT)/pins.txt \
	    --def $(2)/final.def $(addprefix --lef ,$(KIT_LEFS)) --out $$@
endef

VIEWS := $(BUILD)/views
$(eval $(call views_of,views,$(LAYOUT),$(VIEWS)))

views: $(VIEWS)/castlegar_dfe.lef

# Pin order on the notch's edges, for the integration notes
.PHONY: pin-table
pin-table: $(LAYOUT)/pins.txt
	python3 flow/pin_table.py $< --outline $(LAYOUT)/outline.json --settings flow/settings.tcl --out doc/afe_pins.rst

# Picture of the released layout, committed under doc/
picture: $(LAYOUT)/final.def
	PICTURE=doc/castlegar_dfe_layout.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
	    > $(LAYOUT)/picture.log 2>&1 || (tail -20 $(LAYOUT)/picture.log; false)

# Placement coloured by unit for the run records, with each unit's spread
STAGE ?= 8_detail
UNITS_DIR ?= $(BUILD)/units
.PHONY: unit-picture
unit-picture: PICTURE ?= runs/castlegar_dfe_units.png
unit-picture: $(LAYOUT)/$(STAGE).def
	@mkdir -p $(UNITS_DIR) $(dir $(PICTURE))
	DEF=$< PICTURE=$(PICTURE) UNIT_TABLE=$(UNITS_DIR)/$(STAGE)_units.txt QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/unit_picture.tcl > $(UNITS_DIR)/$(STAGE)_units.log 2>&1 \
	    || (tail -20 $(UNITS_DIR)/$(STAGE)_units.log; false)

# Checks of the placed layout

equivalence: $(LAYOUT)/8_detail.odb
	$(EQUIVALENCE) $(LAYOUT)/8_detail.v $(NETLIST) $(BUILD)/equivalence $(ECHO_TAPS) $(SYNTH)/stages $(RTL)

check: $(LAYOUT)/8_detail.odb
	python3 scripts/check_floorplan.py $(LAYOUT)/8_detail.def --outline $(LAYOUT)/outline.json \
	    --settings flow/settings.tcl --limits signoff/castlegar_dfe.limits.toml \
	    $(addprefix --lef ,$(KIT_LEFS)) --json $(LAYOUT)/floorplan_check.json

# The check must refuse an outline that is not the frozen one: here the die
# is one site wider
check-outline-bad: $(LAYOUT)/8_detail.odb
	python3 -c 'import json, sys; o = json.load(open(sys.argv[1])); o["width_um"] += 0.48; o["die"][1][0] += 0.48; \
	    o["die"][2][0] += 0.48; json.dump(o, open(sys.argv[2], "w"))' $(LAYOUT)/outline.json $(LAYOUT)/outline_wide.json
	@if python3 scripts/check_floorplan.py $(LAYOUT)/8_detail.def --outline $(LAYOUT)/outline_wide.json \
	    --settings flow/settings.tcl --limits signoff/castlegar_dfe.limits.toml \
	    $(addprefix --lef ,$(KIT_LEFS)) > $(LAYOUT)/floorplan_check_wide.txt; then \
	    echo "check-outline-bad: a die one site wider passed"; exit 1; \
	else \
	    echo "check-outline-bad: a die one site wider fails:"; grep MISS $(LAYOUT)/floorplan_check_wide.txt; \
	fi

# Setup endpoints by path class at the slow corner, on a placed stage with
# placement wires and ideal clocks, for the run records
CLASS_STAGE ?= 8_detail
CLASSES := $(BUILD)/classes
.PHONY: path-classes
path-classes: $(LAYOUT)/$(CLASS_STAGE).odb
	@mkdir -p $(CLASSES)
	CLASS_DEF=$(LAYOUT)/$(CLASS_STAGE).def CLASS_TREE=0 CLASS_SDC=$(SDC) CLASS_SLACK=100 \
	    CLASS_PATHS=$(CLASSES)/$(CLASS_STAGE).tsv openroad -exit -no_init -threads $(THREADS) scripts/path_classes.tcl \
	    > $(CLASSES)/$(CLASS_STAGE).log 2>&1 || (tail -20 $(CLASSES)/$(CLASS_STAGE).log; false)
	python3 scripts/path_classes.py $(CLASSES)/$(CLASS_STAGE).tsv --margin 0.25 --examples 2 \
	    --json $(CLASSES)/$(CLASS_STAGE).json | tee $(CLASSES)/$(CLASS_STAGE).txt

# Checks of the routed layout that sign-off leaves to the project
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist

check-routed: $(LAYOUT)/final.def
	python3 scripts/check_floorplan.py $(LAYOUT)/final.def --routed --outline $(LAYOUT)/outline.json \
	    --settings flow/settings.tcl --limits signoff/castlegar_dfe.limits.toml \
	    $(addprefix --lef ,$(KIT_LEFS)) --json $(LAYOUT)/routed_check.json

# Mean clock arrival at the registers that the chip balances to: release
# 1.2's, within 50 ps on core_clk and 100 ps on hclk at every corner
CLOCK_MEANS := --mean core_clk:slow:1.4189 --mean core_clk:typ:0.8802 --mean core_clk:fast:0.5769 \
    --mean hclk:slow:0.7321 --mean hclk:typ:0.4601 --mean hclk:fast:0.3097 \
    --tolerance core_clk:0.05 --tolerance hclk:0.1

check-clocks: $(FINAL)
	python3 scripts/check_clocks.py --netlist $(LAYOUT)/final.v --sdc constraints/func.sdc --work $(BUILD)/clocks \
	    --corner slow $(LAYOUT)/final_slow.spef $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib,$(SRAM_LIB)_slow_1p08V_125C.lib \
	    --corner typ $(LAYOUT)/final.spef $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib,$(SRAM_LIB)_typ_1p20V_25C.lib \
	    --corner fast $(LAYOUT)/final_fast.spef $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib,$(SRAM_LIB)_fast_1p32V_m55C.lib \
	    $(CLOCK_MEANS) --json $(BUILD)/clocks/clocks.json

check-scan: $(FINAL)
	python3 scripts/scan_shift.py $(LAYOUT)/final.v --def $(LAYOUT)/final.def $(addprefix --lef ,$(KIT_LEFS)) \
	    --cells $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --models $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	    --models $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    --models $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v --work $(BUILD)/scan

# Timing with the database's fill taken as grounded metal, on our own
# extraction, against the repair margins
fill-timing: $(LAYOUT)/final.def
	python3 scripts/fill_timing.py $< --work $(BUILD)/fill_timing --json $(BUILD)/fill_timing/fill_timing.json --jobs $(THREADS)

# Decap of the routed and the final layout, which may not hold less
decap: $(LAYOUT)/final.def
	python3 scripts/decap_capacitance.py routed=$(LAYOUT)/11_route.def final=$(LAYOUT)/final.def --not-below routed \
	    --work $(BUILD)/decap --json $(BUILD)/decap/decap.json

CHECKS := check-routed check-clocks check-scan fill-timing decap
checks:
	@failed=0; \
	for step in $(CHECKS); do \
	    if $(MAKE) --no-print-directory $$step; then echo "PASS $$step"; else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	test $$failed -eq 0

# Density and the stricter antenna rules on the final GDS
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DENSITY := $(BUILD)/density
ANTENNA := $(BUILD)/antenna

.PHONY: density antenna-strict

density: $(LAYOUT)/final.gds
	@mkdir -p $(DENSITY)
	python3 scripts/metal_density.py $(LAYOUT)/final.gds --top castlegar_dfe --outline $(LAYOUT)/outline.json \
	    --pdk-root $(PDK_ROOT) --chip-layer TopMetal2 --json $(DENSITY)/density.json --text $(DENSITY)/density.txt

# The kit's deck takes a net for protected once any layer joins it to a
# diode. The copy counts each layer below that join as unprotected, so a
# driver reached only on a higher metal no longer hides an antenna. A ratio
# up to 220 against the limit of 200 may stand (sign-off notes, closing
# traps, ihp-sg13g2). KLayout takes a relative report path from the GDS's
# folder and still exits 0 when it cannot write there, so the report gets an
# absolute path and the old one is removed first.
antenna-strict: $(LAYOUT)/final.gds
	@mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA)/strict.drc
	rm -f $(ANTENNA)/antenna.lyrdb
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(LAYOUT)/final.gds -rd topcell=castlegar_dfe \
	    -rd report=$(abspath $(ANTENNA))/antenna.lyrdb -rd threads=$(THREADS) > $(ANTENNA)/antenna.log 2>&1 \
	    || (tail -20 $(ANTENNA)/antenna.log; false)
	python3 scripts/antenna_report.py $(ANTENNA)/antenna.lyrdb --deck $(ANTENNA)/strict.drc --top castlegar_dfe \
	    --stand Ant.b=220 --json $(ANTENNA)/antenna.json

# Power by class and by unit from sign-off's instance table, with the
# registers behind clock gates
SIGNOFF_RUN ?= build/signoff/castlegar_dfe
POWER := $(BUILD)/power
POWER_UNITS := u_config_transfer,u_ahb_registers,u_status_transfer,u_coefficient_access,u_coefficient_port
.PHONY: power-breakdown
power-breakdown: $(LAYOUT)/final.v
	@mkdir -p $(POWER)
	python3 scripts/power_breakdown.py $(SIGNOFF_RUN)/power/instances.tsv --netlist $(LAYOUT)/final.v \
	    --json $(POWER)/breakdown.json --units-of $(POWER_UNITS) > $(POWER)/breakdown.txt
	cat $(POWER)/breakdown.txt

# The whole sign-off: every result rebuilt as needed, the project's own
# checks, then the sign-off command on the routed layout and the power
# breakdown of its table
signoff: views power-sources
	@failed=0; \
	$(MAKE) --no-print-directory checks || failed=1; \
	signoff run signoff/castlegar_dfe.toml -j $(THREADS) || failed=1; \
	$(MAKE) --no-print-directory power-breakdown || failed=1; \
	$(MAKE) --no-print-directory signoff-150 || failed=1; \
	test $$failed -eq 0

# The 150 MHz grade's configuration: the workload's power and the IR drop at
# that current, on the same layout, which the main run has judged in full
# at both grades' periods. The bench and placement give the figures of the
# limits' own goals.
signoff-150: power-sources
	signoff run signoff/castlegar_dfe_150.toml --only lock,bench,placement,power,ir,goals -j $(THREADS) \
	    --out build/signoff/castlegar_dfe_150

early: $(LAYOUT)/8_detail.odb
	signoff run signoff/castlegar_dfe.toml --early $(LAYOUT)/8_detail.def --out build/signoff/early

source:
	signoff run signoff/castlegar_dfe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/source

# Reference model: its self-check, and the committed vectors against a fresh generation
model:
	python3 model/castlegar_model.py
	python3 model/generate_cases.py --check

model-study:
	python3 model/phase_ramp.py

# Feed points of the IR-drop check from the routed straps
power-sources: $(LAYOUT)/final.def
	python3 flow/power_sources.py $(LAYOUT)/final.def --config signoff/castlegar_dfe.shared.toml

# Every bench run at the 150 MHz grade's period. commit_mid's vectors hold
# the landing period that a commit made while the engine runs had at
# 120 MHz, so that run fails here (listed in signoff/pending).
.PHONY: bench-150
bench-150:
	$(MAKE) --no-print-directory bench BENCH_PERIOD_NS=6.667

# The SRAM schedule check on a copy of the RTL whose echo windows read on the
# phase 2 edge, one cycle before the capture. It passes only if the bench run
# stops on that check.
.PHONY: sram-schedule-bad
sram-schedule-bad:
	python3 scripts/sram_schedule_bad.py --work $(BENCH_DIR)/schedule_bad --period-ns $(BENCH_PERIOD_NS)

# Continuous integration: every step runs, and the last line counts them
CI_STEPS := model source sram-schedule-bad place equivalence early check check-outline-bad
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
