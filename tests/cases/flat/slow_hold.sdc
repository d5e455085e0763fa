# a hold margin at the slow corner alone, which the paths miss there
source [file join [file dirname [info script]] mini.sdc]
if {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) eq "SS"} {
  set_clock_uncertainty -hold 400 [get_clocks clk]
}
