# Synthesis of one level with gatesyn
#   TOP=castlegar_dfe_lr DEFINES="CASTLEGAR_LONG_REACH" gatesyn tools/synth.tcl OUT_DIR ECHO_TAPS SDC FILE..

lassign $argv out_dir echo_taps sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "castlegar_dfe"}]
set defines [expr {[info exists ::env(DEFINES)] ? $::env(DEFINES) : ""}]
set sram [expr {"CASTLEGAR_LONG_REACH" in $defines ? "RM_IHPSG13_1P_1024x16_c2_bm_bist" : "RM_IHPSG13_1P_512x16_c2_bm_bist"}]

set_thread_count 8

# Slow corner first: it sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef

# Scan twins and latches come only from the layout's swap and the RTL's own
# clock gates. Delay cells are left to hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

set define_options {}
foreach define $defines { lappend define_options -define $define }
read_rtl -top $top -parameter ECHO_TAPS=$echo_taps {*}$define_options {*}$sources

# Registers pair by name with the RTL's for the equivalence checks, store
# the true value, and stay even where they equal another one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n hresetn}

# Units stay apart by name only, so that cells can be counted by unit
set units {sample_input feedforward_filter feedback_filter echo_window combiner error_unit
    lock_detector coefficient_bank ahb_registers config_transfer coefficient_access status_transfer}
set declared {}
foreach source $sources {
    set text [read [set channel [open $source]]]
    close $channel
    foreach {whole name} [regexp -all -inline {(?n)^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)} $text] { lappend declared $name }
}
set kept [lmap unit $units { if {$unit ni $declared} continue; set unit }]
if {[llength $kept]} { set_keep_hierarchy -in_place {*}$kept }

read_sdc -read_dir /opt/signoff $sdc

# The RTL's clock gates stay, also one whose enable turns out constant
set gates [get_cells -hierarchical *gate_cell* -quiet]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
