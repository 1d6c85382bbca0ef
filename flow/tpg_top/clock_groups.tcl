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

# Where delay cells go for a group: the input of the last buffer of its
# branch, which alone drives the group, or, where that buffer drives a single
# standard cell such as a clock gate copy, that cell's clock pin. Delay cells
# go there rather than at the head pin, since the heads of most groups stand
# beside a trunk hub in the north band, where 69 delay cells in one 60 x 80
# um spot beside the tracker left the router's violations gathered (run
# tpg_top-route-7). Ahead of a last buffer that drives a gate copy they stood
# at the middle hub too: 40 delay cells and 15 clkbuf_16 branch buffers in a
# 35 x 40 um spot of the tracker's logic, where every violation of the
# detailed route of tpg_top-route-9 from iteration 18 on lay (34 at
# iteration 18, in a 10 x 17 um window; scratch route with a report each
# iteration). Beside the gate copy they sit at the far end of the branch's
# long net, behind the receiver buffer that the clock tree stage puts there.
# The walk passes over antenna diodes, which a routed database has: stopped
# there, the ECO stage's cells went in at the far end of a 780 um net, ahead
# of the clock tree's own padding (u_part0/clk).
proc single_load {iterm} {
  set output ""
  foreach candidate [[$iterm getInst] getITerms] {
    if {[$candidate isOutputSignal]} {
      set output $candidate
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    if {[string match *__diode_* [[[$load getInst] getMaster] getName]]} continue
    lappend loads $load
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc is_buffer {iterm} {
  return [regexp {__(clkbuf|buf|clkdlybuf4s\d+)_\d+$} [[[$iterm getInst] getMaster] getName]]
}

proc branch_end {head} {
  set iterm [sta::sta_to_db_pin [get_pins $head]]
  while {[is_buffer $iterm]} {
    set load [single_load $iterm]
    if {$load eq ""} {
      break
    }
    if {[is_buffer $load]} {
      set iterm $load
      continue
    }
    if {[[[$load getInst] getMaster] getType] eq "CORE"} {
      return $load
    }
    break
  }
  return $iterm
}
