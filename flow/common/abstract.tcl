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
}
