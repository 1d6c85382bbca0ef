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

# Clock only. The top brings its own port environment, and a driving cell
# here would be counted into every arc of the model.
create_clock -name clk_core -period 13.333 [get_ports clk]
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ *clkbuf*"]] > 0} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner_name $results/${level}_$corner_name.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
