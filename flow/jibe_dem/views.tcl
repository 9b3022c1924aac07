# ==========================================================================
# views.tcl : chip abstract LEF and one corner's Liberty
# ==========================================================================

# One corner a session: with several loaded, the fast view gets the slow
# clock-to-output.
source [file dirname [info script]]/load.tcl
source flow/common/checks.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views.tcl writes one corner a session, CORNERS is '$corner'"
}
if {[lsearch -glob $liberty($corner) *eq_core*] < 0} {
  error "no eq_core view for corner $corner under '$eq_core_views'"
}

read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Timing repair's gate cloning names a clone and its net at the top with a
# plain '/' (clonenet_1_u_out_formatter/head_clk in R26), which this
# session reads as a level of hierarchy, so the SPEF annotated neither.
# Such names, whose first level is no module instance, get the escaped
# '/' that the tree builder gives its own nets.
set escaped 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {![regexp {^([^/\\]+)/} $name -> first] || [$block findModInst $first] ne "NULL"} continue
  $object rename [string map {/ \\/} $name]
  incr escaped
}
puts "views.tcl: $escaped flat names with a plain '/' escaped"
read_spef $::env(SPEF)

# Every loaded net must carry the corner's parasitics. A port's net that
# reaches only its pad cell and bond pad has no wire of its own.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || $net eq "NULL"} continue
  set pins  [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] + [llength $ports] < 2} continue
  set masters [lsort -unique [lmap pin $pins { get_property [get_cells -of_objects $pin] ref_name }]]
  if {[llength $ports] && [lsearch -not -regexp $masters {^(sg13g2_IOPad|bondpad_)}] < 0} continue
  lappend unannotated [get_full_name $net]
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets have no parasitics in $::env(SPEF), first [lindex $unannotated 0]"
}

write_timing_model -library_name jibe_dem_$corner -cell_name jibe_dem $::env(VIEWS)/jibe_dem_$corner.lib

# Abstract: outline, the signal pins on the bond pads, every layer blocked
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/jibe_dem.lef
}
