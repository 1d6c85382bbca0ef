# -----------------------------------------------------------------------------
# abstract.tcl
# Partition abstract and timing views
# -----------------------------------------------------------------------------

# One corner per session: with several corners loaded, every view would get
# the slow corner's clock-to-output times and hide hold misses at the top.
set level   $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set stage   $::env(ABSTRACT_STAGE)
set corner  $::env(ABSTRACT_CORNER)
set_thread_count $::env(NUM_CORES)

read_db $results/$stage.odb
switch $corner {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  fast    { set libs $::env(FAST_LIB_FILES) }
  typical { set libs $::env(LIB_FILES) }
}
foreach lib $libs {
  read_liberty $lib
}
regexp {__([A-Za-z0-9_]+)\.lib$} [lindex $libs 0] -> corner_name

# Parasitics
# The routed partition has its extracted parasitics, an earlier stage only
# the placement estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [expr {$stage eq "6_final"}]
if {$routed} {
  read_spef $results/6_final_$corner.spef
} else {
  estimate_parasitics -placement
}

# Constraints
# The partition's own SDC, read with timing_view set so that the clock port has
# no driving cell: write_timing_model would count its delay into every arc.
# Port delays and derates are set aside by the command itself.
set ::clock_tree_built [expr {[regexp {^[0-3]_} $stage] ? 0 : 1}]
set ::timing_view 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner_name $results/${level}_$corner_name.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef

  # Antenna areas of the pins. The abstract carries no antenna areas, so the top's antenna check would see
  # no gate behind an input pin and no driver behind an output. Each pin gets
  # the sum of the cell LEF's gate and diffusion areas on its net inside.
  set cell_antenna [dict create]
  set channel [open $::env(SC_LEF)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> cell_pin]} continue
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind value]} {
      dict set cell_antenna $macro/$cell_pin $kind $value
    }
  }
  close $channel

  set block [ord::get_db_block]
  set pin_antenna [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set totals [dict create GATE 0.0 DIFF 0.0]
    foreach iterm [$net getITerms] {
      set key [[$iterm getInst] getMaster]
      set key "[$key getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $cell_antenna $key]} continue
      dict for {kind value} [dict get $cell_antenna $key] {
        dict set totals $kind [expr {[dict get $totals $kind] + $value}]
      }
    }
    dict set pin_antenna [$bterm getName] $totals
  }

  set channel [open $results/$level.lef]
  set lines [split [read $channel] \n]
  close $channel
  set output {}
  set pin ""
  set annotated 0
  foreach line $lines {
    lappend output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $pin_antenna $pin]} {
      set totals [dict get $pin_antenna $pin]
      if {[dict get $totals GATE] > 0.0} {
        lappend output [format "    ANTENNAGATEAREA %.4f ;" [dict get $totals GATE]]
      }
      if {[dict get $totals DIFF] > 0.0} {
        lappend output [format "    ANTENNADIFFAREA %.4f ;" [dict get $totals DIFF]]
      }
      incr annotated
      set pin ""
    }
  }
  set signal_pins [llength [lsearch -all -inline -regexp $lines {^\s*USE\s+SIGNAL\s*;}]]
  if {$annotated != $signal_pins} {
    error "abstract: antenna areas for $annotated of $signal_pins signal pins"
  }
  set channel [open $results/$level.lef w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts "abstract: antenna areas written for $annotated pins"
}
