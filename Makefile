# castlegar_dfe and its long-reach derivative castlegar_dfe_lr

include tools/flow.mk
-include tb/bench.mk
include tools/sim.mk

# Level: the base or the derivative, each from its own make include and in
# its own build folder
LEVEL ?= castlegar_dfe
LEVELS := castlegar_dfe castlegar_dfe_lr
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is none of $(LEVELS))
endif
include flow/$(LEVEL).mk

ECHO_TAPS ?= 6
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
BUILD := build/$(LEVEL)
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
STAMPS := $(BUILD)/stamps
NETLIST := $(SYNTH)/$(TOP).v
PACKAGES := rtl/castlegar_pkg.sv $(filter-out rtl/castlegar_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL ?= $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC := constraints/flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
# The sign-off modes' own files shape no layout
MODE_CONSTRAINTS := constraints/func.sdc constraints/func150.sdc constraints/functional.sdc constraints/shift.sdc
FLOW_CONSTRAINTS := $(filter-out $(MODE_CONSTRAINTS),$(CONSTRAINTS))

# Layout settings: the base's, then the level's own, whose values win
SETTINGS_FILES := flow/settings.tcl $(LEVEL_SETTINGS)
SETTINGS_ARGS := $(addprefix --settings ,$(SETTINGS_FILES))
SETTINGS := $(SETTINGS_FILES) flow/common.tcl
ifneq ($(SRAM_MASTER),$(lastword $(shell sed -n 's/^set sram_master \([A-Za-z0-9_]*\).*/\1/p' $(SETTINGS_FILES))))
$(error flow/$(LEVEL).mk names $(SRAM_MASTER), the layout settings another SRAM)
endif
ifneq ($(TOP),$(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN) 2>/dev/null))
$(error flow/$(LEVEL).mk names $(TOP), and $(DESIGN) another top or none)
endif

# The SRAM's views
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_LEF = $(KIT_REF)/sg13g2_sram/lef/$(SRAM_MASTER).lef
SRAM_GDS = $(KIT_REF)/sg13g2_sram/gds/$(SRAM_MASTER).gds
SRAM_LIB = $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)
SRAM_MODEL = $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MASTER).v
TYPICAL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib

export LAYOUT NETLIST SDC FLOW_HOME PDK_ROOT TOP DEFINES LEVEL_SETTINGS

.PHONY: all model model-study synth floorplan place route gds views picture ci check check-outline-bad checks check-routed check-clocks check-scan \
    fill-timing decap \
    early equivalence source power-sources signoff signoff-level signoff-150 clean FORCE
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
$(eval $(call stamp,synth,$(RTL) tools/synth.tcl $(FLOW_CONSTRAINTS),ECHO_TAPS=$(ECHO_TAPS) TOP=$(TOP) DEFINES=$(DEFINES)))
$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH)
	$(SYNTHESIS) $(SYNTH) $(ECHO_TAPS) $(SDC) $(RTL) > $(SYNTH)/synth.log 2>&1 || (tail -30 $(SYNTH)/synth.log; false)

$(SYNTH)/registers.tsv: $(NETLIST)

$(eval $(call stamp,area,$(NETLIST) flow/netlist_area.py))
$(SYNTH)/area.json: $(STAMPS)/area.sha256
	python3 flow/netlist_area.py $(NETLIST) --liberty $(word 1,$(TYPICAL_LIBS)) --liberty $(word 2,$(TYPICAL_LIBS)) --json $@ | tee $(SYNTH)/area.txt

synth: $(SYNTH)/area.json

# Outline, pin places and SRAM slots
$(eval $(call stamp,outline,$(SYNTH)/area.json flow/outline.py $(SETTINGS_FILES)))
$(LAYOUT)/outline.json: $(STAMPS)/outline.sha256
	@mkdir -p $(LAYOUT)
	python3 flow/outline.py $(SYNTH)/area.json $(SETTINGS_ARGS) --liberty $(word 1,$(TYPICAL_LIBS)) \
	    --json $@ --tcl $(LAYOUT)/outline.tcl

$(eval $(call stamp,plan,$(LAYOUT)/outline.json $(NETLIST) flow/plan.py $(SETTINGS_FILES)))
$(LAYOUT)/pins.txt: $(STAMPS)/plan.sha256
	python3 flow/plan.py $(LAYOUT)/outline.json $(NETLIST) $(SETTINGS_ARGS) --sram-lef $(SRAM_LEF) \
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
$(eval $(call stage,13_fill,fill,$(LAYOUT)/12_eco.odb $(LAYOUT)/12_eco.def $(FLOW_CONSTRAINTS) flow/fill.py flow/fill_rules.toml $(FILL_LOCAL_RULES)))

floorplan: $(LAYOUT)/5_grid.odb
place: $(LAYOUT)/8_detail.odb
route: $(LAYOUT)/13_fill.odb

# The fill stage writes the final database, DEF, netlist and parasitics
FINAL := $(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/final_slow.spef $(LAYOUT)/final_fast.spef
$(FINAL) $(LAYOUT)/final.odb: $(LAYOUT)/13_fill.odb

# GDS: the DEF with the kit's cell and SRAM layouts
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEF)
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
KIT_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_GDS)
$(eval $(call stamp,gds,$(LAYOUT)/final.def $(LAYOUT)/outline.json flow/gds.py,TOP=$(TOP)))
$(LAYOUT)/final.gds: $(STAMPS)/gds.sha256
	python3 flow/gds.py $(LAYOUT)/final.def --top $(TOP) --outline $(LAYOUT)/outline.json \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    $(addprefix --lef ,$(TECH_LEF) $(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --out $@

gds: $(LAYOUT)/final.gds

# Views for the chip: GDS, L-shaped LEF, Liberty of each mode at each corner
# (a session each), netlist, parasitics and the constraints of each mode.
# views_of STAMP, LAYOUT, VIEWS
define views_of
$$(eval $$(call stamp,$(1),$(2)/final.def $(2)/final.v $(2)/final_slow.spef $(2)/final_fast.spef $(2)/final.gds \
    $(LAYOUT)/pins.txt flow/views.tcl flow/abstract.py flow/pin_table.py \
    scripts/view_arcs.py $(FLOW_CONSTRAINTS) $(MODE_CONSTRAINTS) $(SETTINGS) $(PIN_ORDER)))
$(3)/$(TOP).lef: $(STAMPS)/$(1).sha256
	@mkdir -p $(3)
	for corner in slow fast; do \
	    for mode in func func150 shift; do \
	        LAYOUT=$(2) VIEW_CORNER=$$$$corner VIEWS=$(3) SDC=constraints/$$$$mode.sdc $(LAYOUT_TOOL) flow/views.tcl \
	            > $(3)/$$$${mode}_$$$$corner.log 2>&1 || { tail -30 $(3)/$$$${mode}_$$$$corner.log; exit 1; }; \
	    done; \
	    cp $(2)/final_$$$$corner.spef $(3)/$(TOP)_$$$$corner.spef; \
	done
	python3 scripts/view_arcs.py $(addprefix $(3)/$(TOP)_,slow.lib fast.lib func150_slow.lib func150_fast.lib shift_slow.lib shift_fast.lib) \
	    --netlist $(2)/final.v --cell $(TOP) > $(3)/view_arcs.txt || { cat $(3)/view_arcs.txt; exit 1; }
	cp $(2)/final.gds $(3)/$(TOP).gds
	cp $(2)/final.v $(3)/$(TOP).v
	python3 flow/pin_table.py $(LAYOUT)/pins.txt --outline $(LAYOUT)/outline.json $(SETTINGS_ARGS) \
	    --out $(3)/afe_pins.rst $(addprefix --match ,$(PIN_ORDER))
	python3 flow/abstract.py $(3)/abstract.lef --outline $(LAYOUT)/outline.json --pins $(LAYOUT)/pins.txt \
	    --def $(2)/final.def $(addprefix --lef ,$(KIT_LEFS)) --out $$@
endef

VIEWS := $(BUILD)/views
$(eval $(call views_of,views,$(LAYOUT),$(VIEWS)))

views: $(VIEWS)/$(TOP).lef

# Pin order on the notch's edges, for the integration notes. The
# derivative's table must give the base's order and offsets.
.PHONY: pin-table
pin-table: $(LAYOUT)/pins.txt
	@mkdir -p $(dir $(PIN_TABLE))
	python3 flow/pin_table.py $< --outline $(LAYOUT)/outline.json $(SETTINGS_ARGS) --out $(PIN_TABLE) \
	    $(addprefix --match ,$(PIN_ORDER))

# Picture of the released layout, committed under doc/, or of another stage
PICTURE_STAGE ?= final
picture: $(LAYOUT)/$(PICTURE_STAGE).def
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	PICTURE=$(LAYOUT_PICTURE) PICTURE_DEF=$< QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
	    > $(LAYOUT)/picture.log 2>&1 || (tail -20 $(LAYOUT)/picture.log; false)

# Placement coloured by unit for the run records, with each unit's spread
STAGE ?= 8_detail
UNITS_DIR ?= $(BUILD)/units
.PHONY: unit-picture
unit-picture: PICTURE ?= runs/$(TOP)_units.png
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
	    $(SETTINGS_ARGS) --limits $(LIMITS) \
	    $(addprefix --lef ,$(KIT_LEFS)) --json $(LAYOUT)/floorplan_check.json

# The check must refuse an outline that is not the level's own: the base's
# die one site wider, or the derivative's one row taller under its notch
BAD_OUTLINE_wider := one site wider
BAD_OUTLINE_taller := one row taller
GROW_wider := o["width_um"] += 0.48; o["die"][1][0] += 0.48; o["die"][2][0] += 0.48
GROW_taller := o["height_um"] += 3.78; o["die"][2][1] += 3.78; o["die"][3][1] += 3.78; \
    o["die"][4][1] += 3.78; o["die"][5][1] += 3.78; o["notch"][0][1] += 3.78; o["notch"][1][1] += 3.78
check-outline-bad: $(LAYOUT)/8_detail.odb
	python3 -c 'import json, sys; o = json.load(open(sys.argv[1])); $(GROW_$(OUTLINE_BAD)); \
	    json.dump(o, open(sys.argv[2], "w"))' $(LAYOUT)/outline.json $(LAYOUT)/outline_$(OUTLINE_BAD).json
	@if python3 scripts/check_floorplan.py $(LAYOUT)/8_detail.def --outline $(LAYOUT)/outline_$(OUTLINE_BAD).json \
	    $(SETTINGS_ARGS) --limits $(LIMITS) \
	    $(addprefix --lef ,$(KIT_LEFS)) > $(LAYOUT)/floorplan_check_$(OUTLINE_BAD).txt; then \
	    echo "check-outline-bad: a die $(BAD_OUTLINE_$(OUTLINE_BAD)) passed"; exit 1; \
	else \
	    echo "check-outline-bad: a die $(BAD_OUTLINE_$(OUTLINE_BAD)) fails:"; grep MISS $(LAYOUT)/floorplan_check_$(OUTLINE_BAD).txt; \
	fi

# Setup endpoints by path class at the slow corner, on a placed stage with
# placement wires and ideal clocks, for the run records
CLASS_STAGE ?= 8_detail
CLASS_SDC ?= $(SDC)
CLASSES ?= $(BUILD)/classes
.PHONY: path-classes
path-classes: $(LAYOUT)/$(CLASS_STAGE).odb
	@mkdir -p $(CLASSES)
	CLASS_DEF=$(LAYOUT)/$(CLASS_STAGE).def CLASS_SRAM=$(SRAM_MASTER) CLASS_TREE=0 CLASS_SDC=$(CLASS_SDC) CLASS_SLACK=100 \
	    CLASS_PATHS=$(CLASSES)/$(CLASS_STAGE).tsv openroad -exit -no_init -threads $(THREADS) scripts/path_classes.tcl \
	    > $(CLASSES)/$(CLASS_STAGE).log 2>&1 || (tail -20 $(CLASSES)/$(CLASS_STAGE).log; false)
	python3 scripts/path_classes.py $(CLASSES)/$(CLASS_STAGE).tsv --margin 0.25 --examples 2 \
	    --json $(CLASSES)/$(CLASS_STAGE).json | tee $(CLASSES)/$(CLASS_STAGE).txt

# Checks of the routed layout that sign-off leaves to the project
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

check-routed: $(LAYOUT)/final.def
	python3 scripts/check_floorplan.py $(LAYOUT)/final.def --routed --outline $(LAYOUT)/outline.json \
	    $(SETTINGS_ARGS) --limits $(LIMITS) \
	    $(addprefix --lef ,$(KIT_LEFS)) --json $(LAYOUT)/routed_check.json

# Skew and mean clock arrival at every corner, the means against the
# level's own targets
check-clocks: $(FINAL)
	python3 scripts/check_clocks.py --netlist $(LAYOUT)/final.v --top $(TOP) --sdc constraints/func.sdc --work $(BUILD)/clocks \
	    --corner slow $(LAYOUT)/final_slow.spef $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib,$(SRAM_LIB)_slow_1p08V_125C.lib \
	    --corner typ $(LAYOUT)/final.spef $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib,$(SRAM_LIB)_typ_1p20V_25C.lib \
	    --corner fast $(LAYOUT)/final_fast.spef $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib,$(SRAM_LIB)_fast_1p32V_m55C.lib \
	    $(CLOCK_MEANS) --json $(BUILD)/clocks/clocks.json

check-scan: $(FINAL)
	python3 scripts/scan_shift.py $(LAYOUT)/final.v --top $(TOP) --def $(LAYOUT)/final.def $(addprefix --lef ,$(KIT_LEFS)) \
	    --cells $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --models $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	    --models $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    --models $(SRAM_MODEL) --work $(BUILD)/scan

# Timing with the database's fill taken as grounded metal, on our own
# extraction, against the repair margins
fill-timing: $(LAYOUT)/final.def
	python3 scripts/fill_timing.py $< $(SETTINGS_ARGS) --work $(BUILD)/fill_timing --json $(BUILD)/fill_timing/fill_timing.json --jobs $(THREADS)

# Decap of the routed and the final layout, which may not hold less
decap: $(LAYOUT)/final.def
	python3 scripts/decap_capacitance.py routed=$(LAYOUT)/11_route.def final=$(LAYOUT)/final.def --not-below routed \
	    --work $(BUILD)/decap --json $(BUILD)/decap/decap.json

# The four-state runs of the testbench on the RTL and the routed netlist,
# and their check on an RTL copy with an unreset register
CHECKS := check-routed check-clocks check-scan fill-timing decap xcheck xcheck-netlist xcheck-bad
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
	python3 scripts/metal_density.py $(LAYOUT)/final.gds --top $(TOP) --outline $(LAYOUT)/outline.json \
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
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(LAYOUT)/final.gds -rd topcell=$(TOP) \
	    -rd report=$(abspath $(ANTENNA))/antenna.lyrdb -rd threads=$(THREADS) > $(ANTENNA)/antenna.log 2>&1 \
	    || (tail -20 $(ANTENNA)/antenna.log; false)
	python3 scripts/antenna_report.py $(ANTENNA)/antenna.lyrdb --deck $(ANTENNA)/strict.drc --top $(TOP) \
	    --stand Ant.b=220 --json $(ANTENNA)/antenna.json

# Power by class and by unit from sign-off's instance table, with the
# registers behind clock gates
SIGNOFF_RUN ?= build/signoff/$(LEVEL)
POWER := $(BUILD)/power
POWER_UNITS := u_config_transfer,u_ahb_registers,u_status_transfer,u_coefficient_access,u_coefficient_port
.PHONY: power-breakdown
power-breakdown: $(LAYOUT)/final.v
	@mkdir -p $(POWER)
	python3 scripts/power_breakdown.py $(SIGNOFF_RUN)/power/instances.tsv --netlist $(LAYOUT)/final.v \
	    --json $(POWER)/breakdown.json --units-of $(POWER_UNITS) > $(POWER)/breakdown.txt
	cat $(POWER)/breakdown.txt

# The whole sign-off of both levels, each rebuilt as needed: the project's
# own checks, then the sign-off command on the routed layout, the power
# breakdown of its table and the 150 MHz configuration. The levels run side
# by side, and each level's lines are printed once both have ended.
signoff:
	@mkdir -p build/signoff; failed=0; \
	for level in $(LEVELS); do \
	    ( $(MAKE) --no-print-directory LEVEL=$$level signoff-level > build/signoff/$$level.make.log 2>&1; \
	      echo $$? > build/signoff/$$level.make.status ) & \
	done; \
	wait; \
	for level in $(LEVELS); do \
	    cat build/signoff/$$level.make.log; \
	    status=$$(cat build/signoff/$$level.make.status); \
	    echo "make signoff-level LEVEL=$$level: exit $$status"; \
	    test "$$status" = 0 || failed=1; \
	done; \
	test $$failed -eq 0

signoff-level: views power-sources
	@failed=0; \
	$(MAKE) --no-print-directory checks || failed=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/$(LEVEL) || failed=1; \
	$(MAKE) --no-print-directory power-breakdown || failed=1; \
	$(MAKE) --no-print-directory signoff-150 || failed=1; \
	test $$failed -eq 0

# The 150 MHz grade's configuration: the workload's power and the IR drop at
# that current, on the same layout, which the main run has judged in full
# at both grades' periods. The bench and placement give the figures of the
# limits' own goals.
signoff-150: power-sources
	signoff run $(SIGNOFF_150) --only lock,bench,placement,power,ir,goals -j $(THREADS) \
	    --out build/signoff/$(LEVEL)_150

early: $(LAYOUT)/8_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/8_detail.def --out build/signoff/$(LEVEL)_early

source:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$(LEVEL)_source

# Reference model: its self-check, and the committed vectors against a fresh generation
model:
	python3 model/castlegar_model.py
	python3 model/generate_cases.py --check

model-study:
	python3 model/phase_ramp.py

# Feed points of the IR-drop check from the routed straps
power-sources: $(LAYOUT)/final.def
	python3 flow/power_sources.py $(LAYOUT)/final.def --out $(FEED_POINTS)

# Every bench run at the 150 MHz grade's period. The locked commit_mid holds
# the landing period that a commit made while the engine runs had at
# 120 MHz, and so does the derivative's echo_delays, so those runs fail here
# (listed in signoff/pending); bench-150-extra runs their copies with the
# landing measured at 6.667 ns.
.PHONY: bench-150
bench-150:
	$(MAKE) --no-print-directory bench BENCH_PERIOD_NS=6.667

# The RTL's schedule checks on broken copies: the base's echo windows read on
# the phase 2 edge, one cycle before the capture; its feedforward selects
# start a phase late; the derivative's SRAM clock gate stays open. Each
# passes only if the bench run stops on its own check.
SCHEDULE_FAULTS := castlegar_dfe:read-phase2 castlegar_dfe:select castlegar_dfe_lr:sram-clock
.PHONY: sram-schedule-bad
sram-schedule-bad:
	@mkdir -p $(BENCH_DIR); failed=0; \
	for fault in $(SCHEDULE_FAULTS); do \
	    level=$${fault%%:*}; kind=$${fault#*:}; \
	    ( $(MAKE) --no-print-directory LEVEL=$$level schedule-bad-one FAULT=$$kind \
	        > $(BENCH_DIR)/schedule_bad_$$kind.log 2>&1; echo $$? > $(BENCH_DIR)/schedule_bad_$$kind.status ) & \
	done; \
	wait; \
	for fault in $(SCHEDULE_FAULTS); do \
	    kind=$${fault#*:}; cat $(BENCH_DIR)/schedule_bad_$$kind.log; \
	    test "$$(cat $(BENCH_DIR)/schedule_bad_$$kind.status)" = 0 || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

.PHONY: schedule-bad-one
schedule-bad-one:
	python3 scripts/sram_schedule_bad.py --fault $(FAULT) --level $(LEVEL) --design $(DESIGN) \
	    --work $(BENCH_DIR)/schedule_bad_$(FAULT) --period-ns $(BENCH_PERIOD_NS)

# Continuous integration: every step runs, and the last line counts them.
# The two levels' steps run side by side, each level's in order, with each
# level's lines printed once it ends.
CI_STEPS := model sram-schedule-bad
CI_LEVEL_STEPS := source place equivalence early check check-outline-bad xcheck xcheck-bad
CI_DIR := build/ci
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.log $(CI_DIR)/*.result; touch $(addprefix $(CI_DIR)/,$(addsuffix .result,steps $(LEVELS))); \
	for level in $(LEVELS); do \
	    ( for step in $(CI_LEVEL_STEPS); do \
	        if $(MAKE) --no-print-directory LEVEL=$$level $$step >> $(CI_DIR)/$$level.log 2>&1; then \
	            echo "PASS $$level $$step" >> $(CI_DIR)/$$level.result; \
	        else echo "FAIL $$level $$step" >> $(CI_DIR)/$$level.result; fi; \
	    done ) & \
	done; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step >> $(CI_DIR)/steps.log 2>&1; then echo "PASS $$step"; \
	    else echo "FAIL $$step"; fi >> $(CI_DIR)/steps.result; \
	done; \
	wait; \
	for name in steps $(LEVELS); do cat $(CI_DIR)/$$name.log; done; \
	cat $(addprefix $(CI_DIR)/,$(addsuffix .result,steps $(LEVELS))) > $(CI_DIR)/all.result; \
	cat $(CI_DIR)/all.result; \
	passed=$$(grep -c '^PASS' $(CI_DIR)/all.result); failed=$$(grep -c '^FAIL' $(CI_DIR)/all.result); \
	expected=$$(( $(words $(CI_STEPS)) + $(words $(LEVELS)) * $(words $(CI_LEVEL_STEPS)) )); \
	echo "$$passed passed, $$failed failed, of $$expected steps"; \
	test $$failed -eq 0 && test $$passed -eq $$expected

FORCE:

clean:
	rm -rf $(BUILD)
