# ==========================================================================
# views.tcl : eq_core abstract LEF and one corner's Liberty
# ==========================================================================

# One corner a session: with several loaded, the fast view gets the slow
# clock-to-output and hides hold misses at the top.
source flow/common/load.tcl
source flow/common/checks.tcl

# write_timing_model counts a port's driving cell into every arc, so the
# SDC leaves its drivers out for this session. The inputs' constraints are
# taken at the slowest edge that the top guarantees for setup and at a sharp
# edge for hold, and each view holds that edge as the pin's max_transition,
# which the top's repair meets.
set ::writing_views 1
set ::view_input_transition 0.30
read_constraints $::env(SDC)
set edged {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend edged $port
  }
}
set_input_transition -max $::view_input_transition $edged
set_input_transition -min 0.0 $edged
set_propagated_clock [all_clocks]
if {[file exists [file rootname $::env(STAGE_IN)].spef]} {
  read_spef [file rootname $::env(STAGE_IN)].spef
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set view $::env(VIEWS)/eq_core_$corner.lib
write_timing_model -library_name eq_core_$corner -cell_name eq_core $view

# Transition limit on every signal input but the clock
set file [open $view]
set text [read $file]
close $file
set limited 0
set edited {}
foreach line [split $text "\n"] {
  lappend edited $line
  if {[regexp {^(\s*)pin\("?([^")]+)"?\) \{$} $line -> indent pin_name]} {
    set current $pin_name
  } elseif {[regexp {^(\s*)direction : input;$} $line -> indent]
            && $current ni {clk VDD VSS}} {
    lappend edited "${indent}max_transition : $::view_input_transition;"
    incr limited
  }
}
if {$limited < 80} {
  error "views.tcl: max_transition on $limited input pins of $view only"
}
set file [open $view w]
puts -nonewline $file [join $edited "\n"]
close $file
puts "views.tcl: max_transition $::view_input_transition ns on $limited input pins"
# Metal1 to Metal4 are blocked whole. Metal5 and TopMetal1 keep only their
# real shapes (the supply vias and straps), so the top routes over the
# block on Metal5.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/eq_core.full.lef
  write_abstract_lef -bloat_factor 1 $::env(VIEWS)/eq_core.shapes.lef
  exec python3 flow/eq_core/abstract.py $::env(VIEWS)/eq_core.full.lef \
    $::env(VIEWS)/eq_core.shapes.lef {Metal5 TopMetal1} $::env(VIEWS)/eq_core.lef
  file delete $::env(VIEWS)/eq_core.full.lef $::env(VIEWS)/eq_core.shapes.lef
}
