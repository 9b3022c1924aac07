# ==========================================================================
# handoff_sdc.tcl : hand-off constraints resolved to plain SDC
# ==========================================================================

# One level, mode and corner a session. The committed SDC counts port
# budgets from the mean clock arrival at the registers through a file of
# the sign-off installation, which chip integration does not have. Its
# reference pins become numbers here, valid for this corner's layout.

set resolved $::env(RESOLVED)
set ports    $::env(PORTS)
set corner   $::env(CORNER)
set sdc      $::env(SDC)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_timing.tcl]
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_parasitics $::env(SPEF) [file dirname $ports]
sta::set_analysis_type_cmd on_chip_variation

# The layout has its clock trees, so the budgets take a reference pin and
# every clock is propagated, as sign-off times it
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Clock arrival at a reference pin
# --------------------------------------------------------------------------

# Latency (ns) of one clock edge at a pin, early (min) or late (max), as
# OpenSTA takes it for a delay with -reference_pin: added to an input
# delay, subtracted from an output delay
proc reference_arrival {pin_name clock edge side} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "reference pin $pin_name not found"
  }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name launch]
        && $name eq $clock && $launch eq $mark} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no propagated $edge edge of $clock at $pin_name"
  }
  set arrival [tcl::mathfunc::$side {*}$found]
  set edge_time [[sta::find_clock $clock] time $edge]
  return [sta::time_sta_ui [expr {$arrival - $edge_time}]]
}

# --------------------------------------------------------------------------
# Constraints as OpenSTA holds them, reference pins resolved
# --------------------------------------------------------------------------

# {commands references}: the lines of write_sdc, where each delay with a
# reference pin takes that pin's clock arrival instead
proc resolved_commands {resolved} {
  # Arrivals are found only after a search, which a query of slack starts
  sta::worst_slack_cmd max
  set written $resolved.written
  write_sdc -no_timestamp -digits 4 $written
  set stream [open $written]
  set lines [split [read $stream] "\n"]
  close $stream
  file delete $written

  set delay_pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
  set commands {}
  set references [dict create]
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {![regexp $delay_pattern $line -> command value clock before pin after]} {
      if {[string match "*-reference_pin*" $line]} {
        error "unresolved reference pin: $line"
      }
      lappend commands $line
      continue
    }
    set flags "$before$after"
    set edge [expr {[string match "*-clock_fall*" $flags] ? "fall" : "rise"}]
    set sides {}
    foreach side {min max} {
      if {[string match "*-$side*" $flags]} {
        lappend sides $side
      }
    }

    # A line for both sides splits, since their arrivals differ
    if {![llength $sides]} {
      set sides {min max}
      set after "$after -add_delay"
    }
    foreach side $sides {
      set arrival [reference_arrival $pin $clock $edge $side]
      dict set references "$clock $edge $side $pin" $arrival
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      set total [format %.4f [expr {$value + $sign * $arrival}]]
      set side_flag [expr {[string match "*-$side*" $flags] ? "" : " -$side"}]
      lappend commands "$command $total -clock \[get_clocks \{$clock\}\]$before$side_flag$after"
    }
  }
  return [list $commands $references]
}

# --------------------------------------------------------------------------
# Lines that differ only in their ports become one
# --------------------------------------------------------------------------

proc port_list {names} {
  set lines {}
  set current ""
  foreach name $names {
    if {[string length "$current $name"] > 62 && $current ne ""} {
      lappend lines $current
      set current $name
    } else {
      set current [string trim "$current $name"]
    }
  }
  lappend lines $current
  return [join $lines " \\\n      "]
}

proc grouped {commands} {
  set order {}
  set groups [dict create]
  foreach line $commands {
    if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> prefix port]} {
      if {![dict exists $groups $prefix]} {
        lappend order [list group $prefix]
      }
      dict lappend groups $prefix $port
    } else {
      lappend order [list line $line]
    }
  }
  set lines {}
  foreach item $order {
    lassign $item kind text
    if {$kind eq "line"} {
      lappend lines $text
    } else {
      lappend lines "$text \\\n    \[get_ports \{[port_list [dict get $groups $text]]\}\]"
    }
  }
  return $lines
}

# --------------------------------------------------------------------------
# Plain SDC
# --------------------------------------------------------------------------

# A file that sources nothing is plain already and keeps its comments. The
# routed layout's clocks are propagated, which the flow and sign-off set
# outside the file, so that line is added.
set stream [open $sdc]
set text [read $stream]
close $stream
set references {}
if {![regexp -line {^\s*source\s} $text]} {
  set stream [open $resolved w]
  puts -nonewline $stream $text
  puts $stream ""
  puts $stream "# [string repeat - 74]"
  puts $stream "# Routed layout"
  puts $stream "# [string repeat - 74]"
  puts $stream ""
  puts $stream "# Added by scripts/handoff_sdc.tcl for the hand-off: the layout has its"
  puts $stream "# clock trees"
  puts $stream "set_propagated_clock \[all_clocks\]"
  close $stream
} else {
  lassign [resolved_commands $resolved] commands references

  set rule "# [string repeat = 74]"
  set stream [open $resolved w]
  puts $stream $rule
  puts $stream "# [file tail $resolved] : [file rootname [file tail $sdc]] at $corner, plain SDC"
  puts $stream $rule
  puts $stream ""
  puts $stream "# Generated by scripts/handoff_sdc.tcl from $sdc, which"
  puts $stream "# gives the reasons for case analysis and exceptions, on the layout of"
  puts $stream "# [file tail $::env(NETLIST)] with its $corner parasitics. Input delays add"
  puts $stream "# and output delays subtract the clock arrival (ns) at these register pins:"
  dict for {key arrival} $references {
    lassign $key clock edge side pin
    puts $stream [format "#   %-8s %-4s %-3s %8.4f  %s" $clock $edge $side $arrival $pin]
  }
  puts $stream ""
  puts $stream [join [grouped $commands] "\n"]
  close $stream
}

# --------------------------------------------------------------------------
# Port slacks under the committed constraints
# --------------------------------------------------------------------------

# The standalone session must find the same figures from the plain file
set stream [open $ports w]
dict for {name figures} [port_slacks] {
  puts $stream "$name $figures"
}
close $stream
puts "handoff_sdc: wrote $resolved ([dict size $references] reference arrivals) and $ports"
