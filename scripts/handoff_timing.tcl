# ==========================================================================
# handoff_timing.tcl : parasitics and port slacks of a hand-off session
# ==========================================================================

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Sign-off writes the top's SPEF with the divider |, under which this
# OpenSTA matches none of the flat netlist's escaped names. A copy with the
# divider / is read instead, as in flat timing.
proc read_parasitics {spef folder} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $channel
  if {$divider ne "/"} {
    set copy [file join $folder [file tail $spef]]
    exec sed {s/^\*DIVIDER .*/*DIVIDER \//} $spef > $copy
    set spef $copy
  }
  read_spef $spef
  sta::with_output_to_variable text { report_parasitic_annotation }
  puts [string trim $text]
}

# --------------------------------------------------------------------------
# Port slacks
# --------------------------------------------------------------------------

proc slack_figure {value} {
  if {[string is double -strict $value]} {
    return [format %.4f $value]
  }
  return none
}

# Worst path slack (ns) from each input and to each output, setup then
# hold; none where no constrained path passes
proc port_slack {object direction side} {
  set worst none
  foreach path [find_timing_paths $direction $object -path_delay $side] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return [slack_figure $worst]
}

# {name figures} of the design and of every port, in name order
proc port_slacks {} {
  set figures [dict create \
    "design setup" [slack_figure [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    "design hold"  [slack_figure [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  set ports {}
  foreach object [all_inputs] {
    lappend ports [list [get_full_name $object] -from $object]
  }
  foreach object [all_outputs] {
    lappend ports [list [get_full_name $object] -to $object]
  }
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name direction object
    dict set figures $name "[port_slack $object $direction max] [port_slack $object $direction min]"
  }
  return $figures
}
