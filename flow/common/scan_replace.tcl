# -----------------------------------------------------------------------------
# scan_replace.tcl
# Replace every flop by its scan twin
# -----------------------------------------------------------------------------

# The kit names each scan flop after its plain flop (dfrtp_1 and sdfrtp_1,
# edfxtp_1 and sedfxtp_1). Instances keep their names and nets, and SCE joins
# scan_en. SCD stays open until the chains are stitched after placement.
set db        [ord::get_db]
set block     [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no scan_en net in $level"
}

set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $plain -> base]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "scan_replace: $plain has no scan twin"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan_replace: $replaced flops replaced"
