# -----------------------------------------------------------------------------
# worker_edges.tcl
# Wires on the detailed router's worker edges
# -----------------------------------------------------------------------------

# The router's iterations on a routed database open workers of 7 x 7
# global-route cells, offset by 0, 2 and 5 cells in turn, and a worker takes
# a pin as its own wherever a routed wire of the pin's net has a vertex on it
# inside the worker. A vertex on a worker's edge over a pin whose access
# points all lie in the next worker stops the router (DRT-1231), as the route
# stage splits its wires on those edges. In run tpg_top-route-13 the ECO
# stage's router stopped in its second iteration on such a vertex, on an
# edge of the workers offset by 2 cells, after the first iteration's edges
# had been cleared. clear_worker_edge_wires destroys the wires of such nets,
# which the next detailed route then routes again from their guides, and
# returns their count. The ECO and test-mode hold stages use it.
proc clear_worker_edge_wires {} {
  global block
  set grid [$block getGCellGrid]
  set edges [dict create]
  foreach axis {x y} coordinates [list [$grid getGridX] [$grid getGridY]] {
    for {set i 0} {$i < [llength $coordinates]} {incr i} {
      if {$i % 7 in {0 2 5}} {
        dict set edges $axis[lindex $coordinates $i] 1
      }
    }
  }
  set vertices [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
    $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
  set decoder [odb::dbWireDecoder]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    set on_edge 0
    while {!$on_edge && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode ni $vertices} continue
      lassign [$decoder getPoint] x y
      if {![dict exists $edges x$x] && ![dict exists $edges y$y]} continue
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set on_edge 1
          break
        }
      }
    }
    if {$on_edge} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
