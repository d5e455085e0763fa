source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
set ::env(DIE_AREA) [dict get $geometry die]
set ::env(CORE_AREA) [dict get $geometry core]
puts "Top die [dict get $geometry die], core [dict get $geometry core]"
