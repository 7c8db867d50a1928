# Functional mode at 120 MHz

set core_period 8.333
source [file join [file dirname [info script]] functional.sdc]
