# -----------------------------------------------------------------------------
# fill.tcl
# Top fill stage: the common one, then a timing repair on the routed wires
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Pins without access
# -----------------------------------------------------------------------------

# On the routed top, the router's pin access can find no access point for a
# pin of an unchanged cell beside a resized or added one (DRT-1231), and the
# call stops. Each router call of this stage therefore takes the wires off
# every net of the cells named, routes those nets globally again and tries
# once more, up to five times.
rename detailed_route detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route_once {*}$args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt > 5 || [llength $pins] == 0} {
      error $message
    }

    global_route -start_incremental
    foreach {line pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "detailed_route: no instance $inst_name for DRT-1231"
      }
      puts "detailed_route: attempt $attempt, wires off the nets of $inst_name"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
  }
}

source flow/common/fill.tcl

# -----------------------------------------------------------------------------
# Timing repair on routed wires
# -----------------------------------------------------------------------------

# The top leaves global route with a few setup misses at ss and hold misses at
# ff, which the repairs before routing did not see on estimated wires. They
# are repaired here on wires extracted from the filled database. The fillers
# come out first so that the resized and added cells find room, and go back
# once the changed cells' nets are routed again.
remove_fillers
read_routed_parasitics $results/5_3_fill.odb 5_3_eco

repair_routed 5_3_eco {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN) -verbose
}
fill_and_write
