# ==========================================================================
# sta_standalone.tcl : hand-off views timed on their own
# ==========================================================================

# Run by scripts/sta_standalone.sh, which hides the sign-off installation.
# The shell script judges the lines between the two SDC markers, where any
# warning or error fails the check.

set reports $::env(REPORTS)
set label   $::env(LABEL)
file mkdir $reports

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_timing.tcl]
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_parasitics $::env(SPEF) $reports
sta::set_analysis_type_cmd on_chip_variation

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

puts "standalone: reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts [expr {[string match "Error*" $message] ? $message : "Error: $message"}]
  puts "STANDALONE FAIL ($label): the SDC stops"
  exit 1
}
puts "standalone: SDC read"

# --------------------------------------------------------------------------
# Setup and hold
# --------------------------------------------------------------------------

set figures [port_slacks]
set setup [dict get $figures "design setup"]
set hold  [dict get $figures "design hold"]
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3 > $reports/hold.rpt
report_tns -digits 3 > $reports/tns.rpt
check_setup -verbose > $reports/check_setup.txt

# --------------------------------------------------------------------------
# Ports against the committed constraints
# --------------------------------------------------------------------------

# Where the plain file stands for a committed one, every port's slack and
# the design's must be the same within 1 ps
set differences {}
set compared 0
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set stream [open $::env(REFERENCE)]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[string match "design *" $line]} {
      set key [lrange $line 0 1]
      set wanted [lrange $line 2 end]
    } else {
      set key [lindex $line 0]
      set wanted [lrange $line 1 end]
    }
    incr compared
    if {![dict exists $figures $key]} {
      lappend differences "$key: not in the design"
      continue
    }
    set found [dict get $figures $key]
    foreach want $wanted have $found {
      if {$want eq $have} continue
      if {![string is double -strict $want] || ![string is double -strict $have] || abs($want - $have) > 0.001} {
        lappend differences "$key: $found against $wanted"
        break
      }
    }
  }
  close $stream
  if {$compared < 3} {
    lappend differences "reference $::env(REFERENCE) holds no port"
  }
}

puts "standalone: $label setup $setup ns, hold $hold ns"
if {$compared} {
  puts "standalone: $label [expr {$compared - 2}] ports and the design's setup and hold compared with $::env(REFERENCE), [llength $differences] differ"
}
foreach difference [lrange $differences 0 19] {
  puts "Difference: $difference"
}
if {[llength $differences]} {
  puts "STANDALONE FAIL ($label): slacks differ from the committed constraints"
  exit 1
}
puts "STANDALONE DONE ($label)"
