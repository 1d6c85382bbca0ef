# -----------------------------------------------------------------------------
# grt.tcl
# Top global route: the common stage without its last electrical repair
# -----------------------------------------------------------------------------

# The common stage ends with a second electrical repair and an incremental
# global route after the antenna diodes. At the top that incremental route
# stopped with GRT-0116 (overflow) after the first route had none (run
# tpg_top-grt-6); the same stage without it routed with no overflow and
# passed its checks. The top's ECO stage repairs slew and capacitance on the
# extracted wires of the detailed route instead, so the top runs the common
# script with that one block left out. The block is found by its first and
# last lines, which must each appear once, so that an edit of the common
# script stops this stage rather than changing it unseen.
set channel [open flow/common/grt.tcl]
set common [read $channel]
close $channel

set block_first "# Timing repair and the incremental routes after it left long nets over the\n"
set block_after "check_placement -verbose\n"
foreach line [list $block_first $block_after] {
  set at [string first $line $common]
  if {$at < 0 || $at != [string last $line $common]} {
    error "grt: '[string trim $line]' does not appear exactly once in flow/common/grt.tcl"
  }
}
set first [string first $block_first $common]
set after [string first $block_after $common]
if {$after < $first} {
  error "grt: the final repair block of flow/common/grt.tcl is not where this stage expects it"
}
puts "grt: common stage without lines [expr {[regexp -all \n [string range $common 0 $first]] + 1}]-[regexp -all \n [string range $common 0 [expr {$after - 1}]]] (final electrical repair)"
set stage [string replace $common $first [expr {$after - 1}]]

# The first electrical repair once also split every net longer than 400 um
# (-max_wire_length), which cut the antenna diodes of tpg_top-route-9 to
# 1,714 from 2,817 with the platform's wire values. With the wire values
# fitted to extraction it cost the critical paths: after that repair this
# stage on the clock tree of tpg_top-route-9 gave -5.483 ns setup at ss, a
# scratch run without the limit -2.573 ns, and the repair warned (RSZ-0065)
# that a limit under 3,160 um adds wire delay. The fitted resistance makes
# the slew repair buffer long nets on its own, so the limit is left out.
eval $stage
