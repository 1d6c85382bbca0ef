# -----------------------------------------------------------------------------
# legalize.tcl
# Cells held in place while a repair's changed cells are legalized
# -----------------------------------------------------------------------------

# Shared by the ECO stage and the top's test-mode hold stage. The changed
# cells get the placement's padding, and every other placed cell is locked,
# so that the next detailed_placement moves only the changed cells. Returns
# the locked cells, which unlock_cells sets PLACED again.
proc lock_unchanged {changed} {
  global block
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  foreach inst $changed {
    dpl::set_padding_inst $inst $padding $padding
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
