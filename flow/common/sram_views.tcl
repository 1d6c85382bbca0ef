# -----------------------------------------------------------------------------
# sram_views.tcl
# Run-time SRAM views for the flow
# -----------------------------------------------------------------------------

lassign $argv out
set macro sky130_sram_1kbyte_1rw1r_32x256_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out

# Liberty without the 0.04 ns pin slew limit
# The limit lies below anything a standard cell drives at the slow corner and
# stops repair_design (RSZ-0090). The SDC sets its own limit on these pins.
set in [open $kit/lib/${macro}_TT_1p8V_25C.lib]
set text [read $in]
close $in
set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
if {$removed == 0} { error "no 0.04 ns max_transition found in the $macro Liberty" }
set lib [open $out/${macro}_TT_1p8V_25C.lib w]
puts -nonewline $lib $text
close $lib
puts "sram_views: removed $removed max_transition limits"

# LEF with a gate area on every input
# The kit's LEF has no antenna values, so the router would not protect the nets.
set in [open $kit/lef/${macro}.lef]
set text [read $in]
close $in
set added [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text]
if {$added == 0} { error "no input pins found in the $macro LEF" }
set lef [open $out/${macro}.lef w]
puts -nonewline $lef $text
close $lef
puts "sram_views: added ANTENNAGATEAREA to $added input pins"
