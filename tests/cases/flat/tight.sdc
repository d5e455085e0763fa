# a period that the boundary paths miss
set period 150.0
source [file join [file dirname [info script]] mini.sdc]
