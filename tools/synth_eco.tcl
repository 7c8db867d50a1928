# Synthesis of a revision of castlegar_dfe whose registers keep the names of
# the released netlist, as a metal-only ECO needs for its name-paired proof
#   gatesyn tools/synth_eco.tcl OUT_DIR ECHO_TAPS SDC RECORD FILE..
#
# RECORD is the register record of the released synthesis. A register that
# nothing reads may otherwise go in one build and stay in the other (the
# lowest bit of the centring difference did, in revision 01), so the
# revision's registers are made like the record's.

set like [lindex $argv 3]
set argv [lreplace $argv 3 3]
rename set_register_policy release_register_policy
proc set_register_policy {args} { release_register_policy -like $::like {*}$args }
source [file join [file dirname [info script]] synth.tcl]
