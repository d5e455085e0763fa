# MACROS
# Banks stand upright in two rows, group A (banks 0 to 3) on the north edge and
# group B (banks 4 to 7) on the south edge. Each row is two facing pairs whose
# pins meet in a channel, with read data at the end nearest the lane strip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set east_band 38.0
set hist_channel 14.0

set banks {}
set hists {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend hists [$inst getName]
  }
}

set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_span [expr {$core_right - $east_band - $core_left}]
set channel [expr {($bank_span - 4 * $bank_width) / 2.0}]

# Slot of each bank in its row, from west to east, and its orientation.
set slots {0 0 1 1 2 2 3 3 4 0 5 1 6 2 7 3}
set orients {0 MY 1 R0 2 MY 3 R0 4 R180 5 MX 6 R180 7 MX}
foreach name [lsort -dictionary $banks] {
  regexp {(?:u_bank|g_bank\\?\[)([0-7])} $name -> index
  set slot [dict get $slots $index]
  set x [expr {$core_left + $slot * $bank_width + (($slot + 1) / 2) * $channel}]
  if {$index < 4} {
    set y [expr {$core_top - $bank_height}]
  } else {
    set y $core_bottom
  }
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orients $index]
}

# The filter history macros sit in the east band, beside the decimation logic,
# with their pins towards the banks.
set hist_master [[ord::get_db] findMaster fakeregfile_128x64]
set hist_height [ord::dbu_to_microns [$hist_master getHeight]]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set x [expr {$core_right - $east_band + $hist_channel}]
foreach name [lsort -dictionary $hists] {
  regexp {u_hist([01])} $name -> index
  if {$index == 0} {
    set y [expr {$middle + 1.0}]
  } else {
    set y [expr {$middle - 1.0 - $hist_height}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}
