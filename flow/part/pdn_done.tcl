source $::env(PART_FLOW)/m6_layer.tcl

# RAIL VIA END-CAPS
# The stacked vias from the M1 rails to the M5 straps end their M2 landing
# exactly 5 nm past the outer V1 cuts, which the DRC deck takes for no
# end-cap (V1.S.3). Router vias and the scan flops' own V1 on the first M2
# track beside a rail then sit 27 nm from such a cut, where the deck wants
# 30 nm. The landing is drawn 6 nm past the outer cuts.
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set end_cap [ord::microns_to_dbu 0.006]

foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set landings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set cuts {}
      foreach cut [$via getBoxes] {
        if {[[$cut getTechLayer] getName] eq "V1"} {
          lappend cuts $cut
        }
      }
      if {[llength $cuts] == 0} {
        continue
      }
      lassign [$box getViaXY] x y
      set left [expr {$x + [tcl::mathfunc::min {*}[lmap cut $cuts { $cut xMin }]] - $end_cap}]
      set right [expr {$x + [tcl::mathfunc::max {*}[lmap cut $cuts { $cut xMax }]] + $end_cap}]
      set bottom [expr {$y + [tcl::mathfunc::min {*}[lmap cut $cuts { $cut yMin }]]}]
      set top [expr {$y + [tcl::mathfunc::max {*}[lmap cut $cuts { $cut yMax }]]}]
      lappend landings [list $left $bottom $right $top]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach landing $landings {
    odb::dbSBox_create $swire $m2 {*}$landing DRCFILL
  }
  puts "$net_name: M2 end-caps on [llength $landings] rail vias"
}
