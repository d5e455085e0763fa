# LEGALIZATION
# Only the cells in movable may move. Every other placed cell is locked
# while the detailed placer runs and set back to placed afterwards, so that
# the frozen placement stays as it was.
proc legalize_only {block movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
