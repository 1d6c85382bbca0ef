# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its partitions
# -----------------------------------------------------------------------------

set mode     $::env(SIGNOFF_MODE)
set corner   $::env(FLAT_CORNER)
set reports  $::env(FLAT_REPORTS)
set label    "$mode $corner"
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FLAT-TIMING FAIL: $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "FLAT-TIMING FAIL: $::label, [llength $::failures] failures"
    exit 1
  }
  puts "FLAT-TIMING PASS: $::label"
  exit 0
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing input file '$path'"
    finish
  }
  return $path
}

# Report text of a command. An error stops the run, because an empty report
# would read as a clean one.
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "'[lindex $command 0]' failed: $result"
    finish
  }
  return $text
}

if {$mode ni {func shift capture}} {
  fail "SIGNOFF_MODE must be func, shift or capture, not '$mode'"
  finish
}
if {$corner ni {slow typical fast}} {
  fail "FLAT_CORNER must be slow, typical or fast, not '$corner'"
  finish
}
file mkdir $reports
set prefix $reports/${mode}_$corner

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

# The SRAM has a typical view only, which stands in at every corner. The
# partition is read as its netlist, and its own Liberty is never loaded.
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_lib [dict get {
  slow    sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast    sky130_fd_sc_hd__ff_n40C_1v95
} $corner]
set pll_lib [dict get {
  slow    tpg_pll_ss_100C_1v60
  typical tpg_pll_tt_025C_1v80
  fast    tpg_pll_ff_n40C_1v95
} $corner]
read_liberty [need_file $kit_libs/$cell_lib.lib]
read_liberty [need_file $::env(FLAT_SRAM_LIB)]
read_liberty [need_file $::env(FLAT_VIEWS)/$pll_lib.lib]

read_verilog [need_file $::env(FLAT_PART_NETLIST)]
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
if {![link_design tpg_top]} {
  fail "tpg_top does not link"
  finish
}

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    fail "$partition is not resolved from the partition netlist"
    finish
  }
  set leaves [llength [get_cells -quiet $partition/*]]
  puts [format "FLAT-TIMING cells %-8s %6d" $partition $leaves]
  if {$leaves == 0} {
    fail "$partition holds no cells"
    finish
  }
}

# -----------------------------------------------------------------------------
# Parasitics across partition boundaries
# -----------------------------------------------------------------------------

# The timer keeps one parasitic network for each net, on its top-level
# segment, so a partition's port net read with read_spef -path is dropped
# and the partition side of every boundary net would go unannotated. Each
# port net of a partition copy is therefore joined to its top net in a
# stitched copy of the top SPEF. Coupling capacitance is grounded, as the
# timer does by default.

proc spef_unit {fields} {
  lassign $fields keyword value unit
  set scale [dict get {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1.0 KOHM 1e3 MOHM 1e6} [string toupper $unit]]
  return [expr {$value * $scale}]
}

# Port nets of the partition, by port name without escapes: the port and
# net as written, conns, caps, resistors and total capacitance, with mapped
# names resolved
proc read_port_nets {path} {
  set file [open $path r]
  set names [dict create]
  set nets [dict create]
  set section ""
  set net ""
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} continue
    set first [lindex $fields 0]
    switch -- $first {
      *C_UNIT   { set ::part_c_unit [spef_unit $fields] }
      *R_UNIT   { set ::part_r_unit [spef_unit $fields] }
      *NAME_MAP { set section names }
      *PORTS    { set section ports }
      *D_NET {
        set section conn
        set net [spef_name $names [lindex $fields 1]]
        set total [lindex $fields 2]
        set ports {}
        set conns {}
        set caps {}
        set resistors {}
      }
      *CONN     { set section conn }
      *CAP      { set section cap }
      *RES      { set section res }
      *END {
        if {[llength $ports] > 1} {
          error "partition net $net holds ports $ports"
        }
        if {[llength $ports] == 1} {
          set port [lindex $ports 0]
          dict set nets [string map {\\ {}} $port] [list $port $net $conns $caps $resistors $total]
        }
        set section ""
      }
      default {
        switch -- $section {
          names {
            dict set names $first [lindex $fields 1]
          }
          conn {
            if {$first eq "*P"} {
              lappend ports [lindex $fields 1]
            } elseif {$first eq "*I"} {
              lappend conns [lreplace $fields 1 1 [spef_name $names [lindex $fields 1]]]
            }
          }
          cap {
            lappend caps [lmap field [lrange $fields 1 end] {spef_name $names $field}]
          }
          res {
            lappend resistors [lmap field [lrange $fields 1 end] {spef_name $names $field}]
          }
        }
      }
    }
  }
  close $file
  return $nets
}

# Mapped name (*12 or *12:A) to the written name
proc spef_name {names token} {
  if {![string match {\**} $token]} {
    return $token
  }
  set colon [string first : $token]
  if {$colon < 0} {
    if {[dict exists $names $token]} { return [dict get $names $token] }
    return $token
  }
  set key [string range $token 0 $colon-1]
  if {[dict exists $names $key]} {
    return "[dict get $names $key][string range $token $colon end]"
  }
  return $token
}

# Node of a partition port net as a node of the stitched top net. The port
# itself becomes internal node base, the net's own nodes base+k. A divider
# inside a flat instance name is escaped once the partition path is added.
proc stitch_node {node part_net port partition top_net base} {
  if {$node eq $port} {
    return "$top_net:$base"
  }
  set colon [string last : $node]
  if {$colon < 0} {
    error "unknown node $node on partition net $part_net"
  }
  set owner  [string range $node 0 $colon-1]
  set suffix [string range $node $colon+1 end]
  if {$owner eq $part_net} {
    return "$top_net:[expr {$base + $suffix}]"
  }
  return "$partition/[string map {/ \\/} $owner]:$suffix"
}

proc stitch_spef {top_path part_path partitions out_path} {
  set ::unjoined {}
  set port_nets [read_port_nets $part_path]
  set in  [open $top_path r]
  set out [open $out_path w]
  set names [dict create]
  set section ""
  set stitched 0
  set block {}
  while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set first [lindex $fields 0]
    if {$first eq "*C_UNIT"} { set c_unit [spef_unit $fields] }
    if {$first eq "*R_UNIT"} { set r_unit [spef_unit $fields] }
    if {$first eq "*NAME_MAP"} { set section names }
    if {$section eq "names" && [string match {\*[0-9]*} $first]} {
      dict set names $first [lindex $fields 1]
    }
    if {$first eq "*D_NET"} {
      set section net
      set block [list $line]
      continue
    }
    if {$section ne "net"} {
      puts $out $line
      continue
    }
    lappend block $line
    if {$first ne "*END"} continue

    set section ""
    set c_scale [expr {$::part_c_unit / $c_unit}]
    set r_scale [expr {$::part_r_unit / $r_unit}]
    incr stitched [stitch_net $block $names $port_nets $partitions $c_scale $r_scale $out]
  }
  close $in
  close $out
  return $stitched
}

# Writes one top net, joined to every partition port net that it reaches.
# Returns the number of port nets joined.
proc stitch_net {block names port_nets partitions c_scale r_scale out} {
  set header [regexp -all -inline {\S+} [lindex $block 0]]
  set top_net [lindex $header 1]
  set total [lindex $header 2]

  # Partition pins on this net
  set joins {}
  foreach line $block {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ne "*I"} continue
    set pin [spef_name $names [lindex $fields 1]]
    set colon [string last : $pin]
    set partition [string range $pin 0 $colon-1]
    if {$partition ni $partitions} continue
    set port [string map {\\ {}} [string range $pin $colon+1 end]]
    if {![dict exists $port_nets $port]} {
      lappend ::unjoined $partition/$port
      continue
    }
    lappend joins [lindex $fields 1] $partition $port
  }
  if {![llength $joins]} {
    puts $out [join $block \n]
    return 0
  }

  # Partition pins of the top net become internal nodes
  set renamed {}
  set added {}
  set index 0
  foreach {token partition port} $joins {
    incr index
    set base [expr {$index * 1000000}]
    dict set renamed $token "$top_net:$base"
    dict set renamed [spef_name $names $token] "$top_net:$base"
    lassign [dict get $port_nets $port] port part_net conns caps resistors part_total
    set total [expr {$total + $part_total * $c_scale}]
    lappend added $partition $port $part_net $conns $caps $resistors $base
  }

  # Top net sections
  set section ""
  set top_conns {}
  set top_caps {}
  set top_resistors {}
  foreach line [lrange $block 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    set first [lindex $fields 0]
    if {$first in {*CONN *CAP *RES *END}} {
      set section $first
      continue
    }
    set joined [dict exists $renamed [lindex $fields 1]]
    set fields [lmap field $fields {expr {[dict exists $renamed $field] ? [dict get $renamed $field] : $field}}]
    switch -- $section {
      *CONN {
        if {!$joined} {
          lappend top_conns $line
        }
      }
      *CAP { lappend top_caps [lrange $fields 1 end] }
      *RES { lappend top_resistors [lrange $fields 1 end] }
    }
  }

  # Partition sections, with coupling capacitance put on this net's node
  foreach {partition port part_net conns caps resistors base} $added {
    set pins [lmap conn $conns {lindex $conn 1}]
    foreach conn $conns {
      lappend top_conns [join [lreplace $conn 1 1 "$partition/[string map {/ \\/} [lindex $conn 1]]"]]
    }
    foreach cap $caps {
      set node [lindex $cap 0]
      if {[llength $cap] == 3 && $node ne $port && [string first $part_net: $node] != 0 && $node ni $pins} {
        set node [lindex $cap 1]
      }
      set node [stitch_node $node $part_net $port $partition $top_net $base]
      lappend top_caps [list $node [expr {[lindex $cap end] * $c_scale}]]
    }
    foreach resistor $resistors {
      lassign $resistor from to value
      set from [stitch_node $from $part_net $port $partition $top_net $base]
      set to   [stitch_node $to   $part_net $port $partition $top_net $base]
      lappend top_resistors [list $from $to [expr {$value * $r_scale}]]
    }
  }

  puts $out "*D_NET $top_net $total"
  puts $out *CONN
  puts $out [join $top_conns \n]
  puts $out *CAP
  set count 0
  foreach cap $top_caps {
    puts $out "[incr count] [join $cap]"
  }
  puts $out *RES
  set count 0
  foreach resistor $top_resistors {
    puts $out "[incr count] [join $resistor]"
  }
  puts $out *END
  puts $out ""
  return [expr {[llength $joins] / 3}]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The run goes on without the top SPEF so that partial results can be read,
# but it fails.
set top_spef  $::env(FLAT_TOP_SPEF)
set part_spef [need_file $::env(FLAT_PART_SPEF)]
if {$top_spef ne "" && [file readable $top_spef]} {
  set stitched_spef ${prefix}_stitched.spef
  if {[catch {stitch_spef $top_spef $part_spef $partitions $stitched_spef} joined]} {
    fail "SPEF stitching failed: $joined"
    finish
  }
  puts "FLAT-TIMING stitched port nets $joined"
  read_spef $stitched_spef

  # A partition pin without a port net must be unused inside
  foreach name $::unjoined {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "input"} {
      set inside [get_fanout -from $pin -endpoints_only -flat]
    } else {
      set inside [get_fanin -to $pin -startpoints_only -flat]
    }
    if {[llength $inside]} {
      fail "partition pin $name has no port net in $part_spef"
    }
  }
  puts "FLAT-TIMING unused partition pins [llength $::unjoined]"
} else {
  fail "no top parasitics '$top_spef', so top nets carry pin loads only"
  set top_spef ""
}
foreach partition $partitions {
  read_spef -path $partition $part_spef
}

set annotation [capture {report_parasitic_annotation -report_unannotated}]
set annotation_file [open ${prefix}_annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "unreadable parasitic annotation report"
  finish
}

# Unused adder outputs, dummy clock loads and the unused SRAM read port drive
# nothing, so only a driver with a load counts.
proc has_load {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set loaded 1
    }
  }
  $edges finish
  return $loaded
}

set loaded {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
    continue
  }
  if {$name eq "" || $section eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name is not found"
    finish
  }
  if {$section eq "partial"} {
    lappend partial $name
  } elseif {[has_load $pin]} {
    lappend loaded $name
  }
}
puts "FLAT-TIMING unannotated drivers $unannotated, [llength $loaded] of them with loads, [llength $partial] partially annotated"
if {$top_spef ne "" && [llength $loaded]} {
  fail "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
}
if {$top_spef ne "" && [llength $partial]} {
  fail "[llength $partial] drivers partially annotated, first [lindex $partial 0]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The tree is built, so the SDC places the port delays at the mean clock
# arrival of this layout. A warning while the SDC is read, such as a name
# that matches nothing, fails the run.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
foreach sdc $::env(FLAT_SDC) {
  set sdc_text [capture [list source [need_file $sdc]]]
  puts -nonewline $sdc_text
  set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_text]
  if {[llength $sdc_warnings]} {
    fail "[llength $sdc_warnings] warnings while reading $sdc, first '[lindex $sdc_warnings 0]'"
  }
}
set_propagated_clock [all_clocks]

# The slack of a set_max_delay that ends at a pin, or empty
proc max_delay_slack {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    return ""
  }
  foreach path_end [find_timing_paths -to $object -path_delay max -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {[$path_end is_path_delay] && [string is double -strict $slack] && abs($slack) < 1e6} {
      return $slack
    }
  }
  return ""
}

# LOCK has no arc in the PLL model, so the first flop of its synchronizer
# sees only an unclocked arrival, which check_setup lists as unconstrained
# although the SDC bounds it. An unconstrained endpoint passes only with
# such a bound, and every other line of check_setup fails.
set setup_problems [capture {check_setup -verbose}]
set bounded {}
set unexplained {}
set section ""
foreach line [split $setup_problems \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    set section unconstrained
    continue
  }
  if {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
    set slack [max_delay_slack $name]
    if {$slack ne ""} {
      lappend bounded [format "%8.3f  %s" $slack $name]
      continue
    }
    lappend unexplained "unconstrained endpoint $name"
    continue
  }
  set section other
  lappend unexplained $line
}
set check_file [open ${prefix}_check_setup.rpt w]
puts $check_file $setup_problems
if {[llength $bounded]} {
  puts $check_file "Unclocked endpoints bounded by set_max_delay (slack, pin):"
  puts $check_file [join $bounded \n]
}
close $check_file
foreach line $bounded {
  puts "FLAT-TIMING unclocked endpoint, bounded by set_max_delay: [string trim $line]"
}
if {[llength $unexplained]} {
  fail "check_setup is not clean ([lindex $unexplained 0]), listed in ${prefix}_check_setup.rpt"
}

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------

# Every input pin of a leaf cell on a clock network: tree buffers, clock
# gates, muxes, register, latch and SRAM clock pins, and the PLL's REF. At
# the typical corner only the register and macro clock pins are held to the
# limit, as in the sign-off.
set slew_limit [dict get $::env(FLAT_CLOCK_SLEW_LIMITS) $corner]
if {![string is double -strict $slew_limit]} {
  fail "clock slew limit '$slew_limit' of the $corner corner is not a number"
  finish
}
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set slew_file [open ${prefix}_clock_slew.rpt w]
set clock_pins 0
set slew_over 0
foreach class {tree sink} {
  set slowest($class) ""
}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "no slew at clock pin $name"
      continue
    }
    set class [expr {[dict exists $register_clock_pins $name] ? "sink" : "tree"}]
    incr clock_pins
    puts $slew_file [format "%-4s %7.3f  %s" $class $slew $name]
    if {$slowest($class) eq "" || $slew > [lindex $slowest($class) 0]} {
      set slowest($class) [list $slew $name]
    }
    if {($class eq "sink" || $corner ne "typical") && $slew > $slew_limit} {
      incr slew_over
    }
  }
}
close $slew_file
if {$clock_pins == 0 || $slowest(sink) eq ""} {
  fail "no clock pins found"
  finish
}
foreach class {tree sink} {
  if {$slowest($class) eq ""} continue
  lassign $slowest($class) slew name
  puts [format "FLAT-TIMING clock slew %-7s %-7s %-4s worst %6.3f ns  %s" $mode $corner $class $slew $name]
}
puts "FLAT-TIMING clock slew $mode $corner $clock_pins pins, $slew_over over $slew_limit ns"
if {$slew_over} {
  fail "clock pin slew over $slew_limit ns at $slew_over pins in $label, listed in ${prefix}_clock_slew.rpt"
}

# Slack is signed off at the slow and fast corners only
if {$corner eq "typical"} {
  puts "FLAT-TIMING typical corner: clock pin slew only, slack is not judged"
  finish
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Every path, with the total negative slack, and the worst path of every
# group written out
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $slack] || ![string is double -strict $total] || abs($slack) > 1e6} {
    fail "no $check path, or unreadable slack '$slack' or TNS '$total'"
    continue
  }
  puts [format "FLAT-TIMING all   %-7s %-4s %s worst %8.3f ns  TNS %9.3f ns" $mode $corner $side $slack $total]

  set path_report [capture {
    report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }]
  set path_file [open ${prefix}_$check.rpt w]
  puts $path_file $path_report
  close $path_file
  if {![regexp -line {^Startpoint: (\S+)} $path_report -> start] ||
      ![regexp -line {^Endpoint: (\S+)} $path_report -> end] ||
      ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path_report -> path_slack]} {
    fail "unreadable $check path report ${prefix}_$check.rpt"
    continue
  }
  puts "FLAT-TIMING all   $side path $start -> $end slack $path_slack"
  if {$slack < 0} {
    fail "$side slack [format %.3f $slack] ns in $label"
  }
}

# Each kind of check on its own. Recovery and removal end at the registers'
# asynchronous pins, setup and hold at every other register and macro pin
# and at the outputs.
set async_pins [all_registers -async_pins]
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ni {RESET_B SET_B}} {
    lappend data_pins $pin
  }
}
set data_pins [concat $data_pins [get_pins {u_pll/EN u_pll/TRIM[*]}] [all_outputs]]
foreach {check side pins roles} [list \
    setup    max $data_pins  {setup {output setup}} \
    hold     min $data_pins  {hold {output hold}} \
    recovery max $async_pins {recovery} \
    removal  min $async_pins {removal}] {
  set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -sort_by_slack]
  set worst_end ""
  foreach path_end $ends {
    if {[$path_end check_role] ni $roles && ![$path_end is_path_delay]} continue
    if {$worst_end eq "" || [get_property $path_end slack] < [get_property $worst_end slack]} {
      set worst_end $path_end
    }
  }
  if {$worst_end eq ""} {
    fail "no $check check in $label"
    continue
  }
  set slack [get_property $worst_end slack]
  set start [get_full_name [get_property $worst_end startpoint]]
  set end   [get_full_name [get_property $worst_end endpoint]]
  puts [format "FLAT-TIMING %-8s %-7s %-4s worst %8.3f ns  %s -> %s" $check $mode $corner $slack $start $end]
  if {$slack < 0} {
    fail "$check slack [format %.3f $slack] ns in $label"
  }
}

# -----------------------------------------------------------------------------
# PLL control pins
# -----------------------------------------------------------------------------

# EN and TRIM are checked against REF with the PLL's own 1.5 ns setup and
# 0.8 ns hold. The run fails if the Liberty read gives other figures. In the
# test modes the PLL is bypassed and its settings come from clk_scan, so
# only the crossing's bound applies there, within the setup slack above.
if {$mode eq "func"} {
  set pll_file [open ${prefix}_pll.rpt w]
  foreach {check side margin_name margin} {setup max {library setup time} -1.500 hold min {library hold time} 0.800} {
    set worst ""
    foreach pin [get_pins {u_pll/EN u_pll/TRIM[*]}] {
      set name [get_full_name $pin]
      set text [capture [list report_checks -to $pin -path_delay $side -format full_clock_expanded -digits 3]]
      puts $pll_file $text
      if {![regexp -line {^Endpoint: u_pll \(rising edge-triggered flip-flop clocked by clk_ref\)} $text] ||
          ![regexp -line "^\\s*(-?\[0-9.\]+)\\s+\\S+\\s+$margin_name\$" $text -> value] ||
          ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        fail "no $check check of $name against REF on clk_ref"
        continue
      }
      if {abs($value - $margin) > 0.0005} {
        fail "$name $check margin $value ns, not the PLL's $margin ns"
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
      }
    }
    if {$worst eq ""} continue
    lassign $worst slack name
    puts [format "FLAT-TIMING pll %-5s %-4s worst %8.3f ns at %s" $check $corner $slack $name]
    if {$slack < 0} {
      fail "PLL control $check slack [format %.3f $slack] ns at $name"
    }
  }
  close $pll_file
} else {
  puts "FLAT-TIMING pll $mode: PLL bypassed, EN and TRIM bounded from clk_scan only"
}

if {$mode ne "func"} {
  finish
}

# -----------------------------------------------------------------------------
# Clock arrival at register and SRAM clock pins
# -----------------------------------------------------------------------------

# Latency of the rising edge at a clock pin, late and early, in ns. The
# arrival that the timer gives includes the edge's own time.
proc latency {pin side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# The timer counts the SRAM clock pins among the registers. Clock gates are
# tree cells, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *dlclkp* $cell]} continue
  lappend sinks $pin
}
set sram_cells [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
if {[llength $sram_cells] != 8} {
  fail "found [llength $sram_cells] SRAMs instead of 8"
}

set late  [dict create]
set early [dict create]
set core_sinks {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_property $clock name]
  }
  set max [latency $pin max]
  set min [latency $pin min]
  if {$max eq "" || $min eq ""} {
    fail "no clock arrival at $name"
    continue
  }
  dict set late  $name $max
  dict set early $name $min
  if {"clk_core" in $clocks} {
    lappend core_sinks $name
  }
}

# -----------------------------------------------------------------------------
# Insertion delay of clk_core
# -----------------------------------------------------------------------------

# clk_core is created on u_pll/CLKOUT, so the late arrival at a sink is its
# insertion delay, with the 5% late derate of the SDC.
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
if {![string is double -strict $insertion_limit]} {
  fail "FLAT_INSERTION_LIMIT '$insertion_limit' is not a number"
  finish
}
set insertion_file [open ${prefix}_insertion.rpt w]
set sum 0.0
set worst_pin ""
set lowest_pin ""
foreach name $core_sinks {
  set value [dict get $late $name]
  puts $insertion_file [format "%8.3f  %s" $value $name]
  set sum [expr {$sum + $value}]
  if {$worst_pin eq "" || $value > [dict get $late $worst_pin]} {
    set worst_pin $name
  }
  if {$lowest_pin eq "" || $value < [dict get $late $lowest_pin]} {
    set lowest_pin $name
  }
}
close $insertion_file

set sram_sinks [llength [lsearch -all $core_sinks */clk?]]
if {[llength $core_sinks] == 0 || $sram_sinks != 16} {
  fail "clk_core reaches [llength $core_sinks] sinks, $sram_sinks of them SRAM clock pins instead of 16"
} else {
  set highest [dict get $late $worst_pin]
  set lowest  [dict get $late $lowest_pin]
  set mean    [expr {$sum / [llength $core_sinks]}]
  puts [format "FLAT-TIMING insertion %-4s sinks %d  max %.3f  min %.3f  mean %.3f ns" \
          $corner [llength $core_sinks] $highest $lowest $mean]
  puts "FLAT-TIMING insertion worst pin $worst_pin"
  if {$corner eq "slow" && $highest > $insertion_limit} {
    fail "clk_core insertion [format %.3f $highest] ns at $worst_pin exceeds $insertion_limit ns"
  }
}

# Every register of a partition is on clk_core, so each must count among
# the sinks above
foreach partition $partitions {
  set registers [llength [lsearch -all -glob [dict keys $late] $partition/*]]
  set reached   [llength [lsearch -all -glob $core_sinks $partition/*]]
  puts [format "FLAT-TIMING insertion %-8s clk_core reaches %5d of %5d registers" $partition $reached $registers]
  if {$registers == 0 || $reached != $registers} {
    fail "clk_core reaches $reached of $registers registers of $partition"
  }
}

# -----------------------------------------------------------------------------
# Skew across partition boundaries
# -----------------------------------------------------------------------------

# Clock pin of the register behind a data pin. SRAM port 0 pins end in 0 and
# belong to clk0, port 1 pins to clk1.
proc register_clock {pin} {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::register_clocks $instance]} {
    return [dict get $::register_clocks $instance]
  }
  if {[regexp {^[a-z]+([01])} [get_property $pin lib_pin_name] -> port] && [dict exists $::register_clocks $instance/clk$port]} {
    return [dict get $::register_clocks $instance/clk$port]
  }
  return ""
}

set register_clocks [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[get_property $pin lib_pin_name] in {clk0 clk1}} {
    dict set register_clocks $name $name
  } else {
    dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $name
  }
}

# Midway between early and late, so the OCV derates cancel
proc arrival {name} {
  expr {([dict get $::late $name] + [dict get $::early $name]) / 2.0}
}

# Registers on either side of each partition port, launch first. scan_en and
# test_mode are held by case analysis and reach every flop, so they are left
# out.
set skew_limit $::env(FLAT_BOUNDARY_SKEW_LIMIT)
if {$skew_limit ne "" && ![string is double -strict $skew_limit]} {
  fail "FLAT_BOUNDARY_SKEW_LIMIT '$skew_limit' is not a number"
  finish
}
set boundary_file [open ${prefix}_boundary.rpt w]
foreach partition $partitions {
  set pairs [dict create]
  foreach port [get_pins $partition/*] {
    set port_name [get_property $port lib_pin_name]
    if {$port_name in {clk scan_en test_mode}} continue
    set launches [get_fanin  -to   $port -startpoints_only -flat]
    set captures [get_fanout -from $port -endpoints_only -flat]
    foreach launch $launches {
      set launch_clock [register_clock $launch]
      if {$launch_clock eq ""} continue
      foreach capture $captures {
        set capture_clock [register_clock $capture]
        if {$capture_clock eq ""} continue
        dict set pairs "$launch_clock $capture_clock" 1
      }
    }
  }

  set worst ""
  set worst_pair ""
  foreach pair [dict keys $pairs] {
    lassign $pair launch capture
    set skew [expr {[arrival $capture] - [arrival $launch]}]
    puts $boundary_file [format "%-8s %8.3f  %s -> %s" $partition $skew $launch $capture]
    if {$worst eq "" || abs($skew) > abs($worst)} {
      set worst $skew
      set worst_pair "$launch -> $capture"
    }
  }
  if {$worst eq ""} {
    fail "no register pairs across the boundary of $partition"
    continue
  }
  puts [format "FLAT-TIMING boundary skew %-8s %-4s pairs %5d  worst %7.3f ns  %s" \
          $partition $corner [dict size $pairs] $worst $worst_pair]
  if {$corner eq "slow" && $skew_limit ne "" && abs($worst) > $skew_limit} {
    fail "boundary skew [format %.3f $worst] ns of $partition exceeds $skew_limit ns"
  }
}
close $boundary_file
if {$skew_limit eq ""} {
  puts "FLAT-TIMING boundary skew has no limit set, reported only"
}

finish
