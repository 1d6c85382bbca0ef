# -----------------------------------------------------------------------------
# wire_rc_nets.tcl
# Extracted resistance and capacitance of each routed net against its routed
# length per layer, for the wire RC fit of scripts/fit_wire_rc.py
# -----------------------------------------------------------------------------

# Reads WIRE_RC_ODB (a routed database) and WIRE_RC_SPEF (its extraction at
# the slow corner) and writes WIRE_RC_CSV: per signal or clock net, the sum of
# its extracted resistors (ohm), its extracted wire capacitance (F), and its
# routed length (um) or via count per layer.
set ::clock_tree_built 1
set stage_input $::env(WIRE_RC_ODB)
set scan_stitched 1
source flow/common/open.tcl

# The ECO stage renames a net named like an instance before it extracts, since
# the SPEF reader takes NAME:N of such a net as a pin of that instance; the
# same names are used here so that its SPEF files can be read as well.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

utl::teeStringBegin
read_spef -corner slow $::env(WIRE_RC_SPEF)
set spef_log [utl::teeStringEnd]
set lost [regexp -all -line {^\[WARNING STA-165[1-7]\]} $spef_log]
if {$lost > 0} {
  error "wire_rc_nets: $lost SPEF nodes not found in $::env(WIRE_RC_ODB)"
}

set scene [sta::find_scene slow]
set tech [ord::get_db_tech]
set channel [open $::env(WIRE_RC_CSV) w]
set header "net,type,res_ohm,cap_f"
foreach layer [$tech getLayers] {
  append header ",[$layer getName]"
}
puts $channel $header
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} continue
  set line [format "%s,%s,%.5e,%.5e" [get_full_name $net] [$db_net getSigType] \
    [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance $scene max]]
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  foreach layer [$tech getLayers] length $lengths {
    if {[$layer getRoutingLevel] != 0} {
      append line ",[ord::dbu_to_microns $length]"
    } else {
      append line ",$length"
    }
  }
  puts $channel $line
  incr count
}
close $channel
if {$count == 0} {
  error "wire_rc_nets: no routed nets in $::env(WIRE_RC_ODB)"
}
puts "wire_rc_nets: $count nets written to $::env(WIRE_RC_CSV)"
