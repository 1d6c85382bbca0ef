# -----------------------------------------------------------------------------
# clock_groups.tcl
# Clock groups: arrivals and branch ends
# -----------------------------------------------------------------------------

# Shared by the clock tree stage, which puts receivers and delay cells at the
# branch ends, and by the clock balance of the ECO stage. Kept apart from the
# balance so that a change to the balance alone does not rebuild the clock
# tree. A group is the set of clock pins behind one head pin, with an offset
# that the clock tree stage wrote for it.

proc group_arrival {group} {
  lassign $group head pins offset
  set total 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      error "clock balance: no arrival at $pin"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins] + $offset}]
}

proc group_spread {groups} {
  set values [lmap group [dict values $groups] {group_arrival $group}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The input of the last buffer of a branch, which alone drives the group.
# Delay cells go in there rather than at the head pin, since the heads of
# most groups stand beside a trunk hub in the north band, where 69 delay
# cells in one 60 x 80 um spot beside the tracker left the router's
# violations gathered (run tpg_top-route-7). Where the branch's long net
# ends there, the clock tree stage has put a receiver buffer ahead of that
# last buffer, so the walk passes it and the delay cells sit between the two
# on short nets rather than at the end of the long net.
proc branch_end {head} {
  set iterm [sta::sta_to_db_pin [get_pins $head]]
  while {1} {
    set master [[$iterm getInst] getMaster]
    if {![regexp {__(clkbuf|buf|clkdlybuf4s\d+)_\d+$} [$master getName]]} {
      return $iterm
    }
    set output ""
    foreach candidate [[$iterm getInst] getITerms] {
      if {[$candidate isOutputSignal]} {
        set output $candidate
      }
    }
    set loads [lmap load [[$output getNet] getITerms] {if {![$load isInputSignal]} continue; set load}]
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} {
      return $iterm
    }
    set next [lindex $loads 0]
    if {![regexp {__(clkbuf|buf|clkdlybuf4s\d+)_\d+$} [[[$next getInst] getMaster] getName]]} {
      return $iterm
    }
    set iterm $next
  }
}
