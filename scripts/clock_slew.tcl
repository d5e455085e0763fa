# CLOCK TREE SLEWS
# Prints the worst slew of every pin on a clock net, and of every register
# clock pin, for one corner and one mode. The SDC picks its mode from
# SIGNOFF_MODE.
read_db $::env(ODB_FILE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
}
set_propagated_clock [all_clocks]

set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  dict set names [get_full_name $pin] 1
}

foreach name [dict keys $names] {
  set pin [get_pins $name]
  puts "slew $name [get_property $pin slew_max]"
}
puts "clock pins [dict size $names]"
