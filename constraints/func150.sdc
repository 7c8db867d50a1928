# Functional mode of the 150 MHz speed grade

set core_period 6.667
source [file join [file dirname [info script]] functional.sdc]
