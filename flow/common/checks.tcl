# ==========================================================================
# checks.tcl : stage checks that stop the flow
# ==========================================================================

# Constraints, read so that a name matching nothing stops the run
proc read_constraints {sdc} {
  tee -variable said -quiet [list read_sdc $sdc]
  puts $said
  set unmatched [regexp -all -line -inline {^.*(not found|matches nothing|no matching).*$} $said]
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# Every endpoint constrained, every register clocked. Scan data and enable
# pins stay unconnected until the chains are stitched after placement, so
# they are left out here.
proc check_constrained {} {
  set file [file rootname $::env(STAGE_OUT)].check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $file
  set found {}
  set scan 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {/SC[DE]} $line]} {
      incr scan
    } elseif {[regexp {^\s+\S} $line]} {
      lappend found [string trim $line]
    }
  }
  close $stream
  puts "check_setup: [llength $found] unconstrained or unclocked items, $scan unstitched scan pins left out"
  if {[llength $found]} {
    error "check_setup found unconstrained or unclocked logic:\n[join [lrange $found 0 49] \n]"
  }
}

# Every supply pin on its net, and each net one piece. Before legal
# placement, cells stand off the rows, so only the grid itself is traced.
proc check_supplies {{stage placed}} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr loose
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are unconnected"
  }
  set scope [expr {$stage eq "placed" ? {} : {-floorplanning}}]
  check_power_grid -net VDD {*}$scope
  check_power_grid -net VSS {*}$scope
}

# Legal placement, macros included
proc check_legal {} {
  check_placement -verbose
}

# Setup and hold at each corner, in ns
proc report_corners {file} {
  set out [open $file w]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach {check side} {setup max hold min} {
      set wns [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
      set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      puts $out [format "%-5s %-5s wns %8.3f tns %10.3f" $name $check $wns $tns]
    }
  }
  close $out
  puts [exec cat $file]
}
