# -----------------------------------------------------------------------------
# grt.tcl
# Top global route: the common stage without its last electrical repair, and
# with a wire length limit in its first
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

# Antenna diodes on long nets
# Global route put 3,696 antenna diodes at the top, up to 55 on one net; the
# nets with the most are two-pin nets from a repeater to a single flop 420 to
# 530 um away, and 603 of the 677 pins over the slew limit on the extracted wires lay on
# nets that carry diodes (run tpg_top-route-8). The electrical repair before
# global route therefore also splits every net longer than max_wire_length.
# On the same clock tree, a scratch global route with 400 um put in 2,513
# buffers in place of 670 and 1,714 diodes in place of 2,817, with no
# overflow, 0.8% more cell area and setup -0.061 ns at ss against -0.151 ns.
set max_wire_length 400
set repair_line "repair_design -slew_margin 20 -cap_margin 20 -verbose\n"
set at [string first $repair_line $stage]
if {$at < 0 || $at != [string last $repair_line $stage]} {
  error "grt: '[string trim $repair_line]' does not appear exactly once in the stage"
}
set stage [string replace $stage $at [expr {$at + [string length $repair_line] - 1}] \
  "repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length -verbose\n"]
puts "grt: electrical repair before global route splits nets over $max_wire_length um"
eval $stage
