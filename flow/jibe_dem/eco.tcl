# ==========================================================================
# eco.tcl : one ECO session on the routed chip, extracted parasitics
# ==========================================================================

# eco_rounds.sh runs this file once for each mode in every round, each
# session on a fresh extraction of its input (extract.tcl). The functional
# session (ECO_MODE func) repairs slew, capacitance, setup and hold, the
# shift session (ECO_MODE shift, the shift constraints) slew, capacitance
# and hold. Only the new and resized cells move, and only the nets whose
# pins were added, moved or resized lose their wires and are routed again.
# Nets made here are timed without wire until the next session's
# extraction, so a session that changes nothing writes no database and the
# rounds end there.
source [file dirname [info script]]/load.tcl
source flow/common/checks.tcl
source flow/common/dont_use.tcl
source flow/common/layers.tcl

# Registers keep their size here. A bank port's register is FIRM in its
# rows, and in run R18 the legalizer could place an upsized one only
# outside them.
set_dont_use [get_lib_cells {*/sg13g2_sdfrbpq_2 */sg13g2_sdfrbp_2}]

set eco_mode $::env(ECO_MODE)
set tag [file rootname [file tail $::env(STAGE_OUT)]]
set reports $::env(REPORTS)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_touch [get_cells {u_ddr_out/u_clock_buffer u_ddr_out/u_clock_delay_*}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# Corner SPEF files beside extract.tcl's nominal one
set spef_base [file rootname $::env(SPEF)]
foreach corner $corners {
  if {![file exists $spef_base.$corner.spef]} {
    error "no $corner SPEF file beside $::env(SPEF)"
  }
  read_spef -corner $corner $spef_base.$corner.spef
}

# The check (ECO_MODE check) times one corner on the SDC alone, as
# sign-off does. With two corners in a session the forwarded clock's
# latency mixes them, and the output bus reads several ns short.
if {$eco_mode eq "check"} {
  report_corners $reports/${tag}.txt
  report_checks -path_delay min_max -digits 3 > $reports/${tag}_paths.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_electrical.txt
  exit
}

if {$eco_mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  source [file dirname [info script]]/flow_paths.tcl
}
report_corners $reports/${tag}_before.txt

# Cells as they stand: location and master
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The incremental route must see the capacity that the top was routed
# with (grt.tcl). With the blocks' reductions on Metal2 and Metal3 it found
# no path for a resized repeater's net between the SRAM columns in R26 and
# stopped (GRT-0183, heap underflow during 3D maze routing).
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
remove_fillers
global_route -start_incremental
# An optional netlist edit ahead of the repair (ECO_EDIT, a script of its
# own); the nets it rewires go into ::eco_touched_nets, and lose their
# wires below with those of the changed cells
set ::eco_touched_nets {}
if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""} {
  source $::env(ECO_EDIT)
}
if {$eco_mode eq "func"} {
  # The routed wires left weak cells on long nets (R11: 102 pins over the
  # slew limit at the slow corner, 3.37 ns at worst)
  unset_case_analysis [get_ports test_mode]
  # repair_design runs in the first round only. It counts antenna diodes
  # as fanout, which sign-off does not, and in a trial on R20's routed
  # database it hung one more buffer on the same u_di_arbiter net in every
  # round. Later rounds mend slew and capacitance below.
  if {$::env(ECO_REPAIR_DESIGN)} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  # What repair_design leaves on the routed wires is mended directly
  source [file dirname [info script]]/electrical.tcl
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
}
if {$eco_mode eq "shift"} {
  # Hold buffers of earlier rounds can load weak drivers too (R14: one
  # capacitance miss in shift at fast)
  source [file dirname [info script]]/electrical.tcl
}
if {[catch {repair_timing -hold -hold_margin 0.05 -setup_margin 0.0} message]} {
  puts "hold repair stopped: $message"
}

# Only new and resized cells move in the legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend changed $inst
  } elseif {[lindex $before($name) 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# Cells that repair removed, fillers aside
set removed 0
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex $before($name) 1]]} {
    incr removed
  }
}
puts "eco: $removed cells removed"

# Nothing changed: the input database stands, with every net extracted
if {[llength $changed] == 0 && $removed == 0 && [llength $::eco_touched_nets] == 0} {
  set out [open $reports/${tag}_changes.txt w]
  puts $out "0 0"
  close $out
  puts "eco: 0 cells new, resized or moved, no database written"
  exit
}

# A bank port's register is FIRM in its rows. When repair has resized one,
# it is legalized with the new cells and must stay in its bank's rows: in
# run R18 five upsized registers were left overlapping their neighbours.
set resized_firm {}
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    lappend resized_firm [list $inst [$inst getLocation]]
  }
}
detailed_placement -max_displacement {1500 300}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [info exists before([$inst getName])]} {
    $inst setPlacementStatus PLACED
  }
}
foreach entry $resized_firm {
  lassign $entry inst location
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set strip_ok 0
  foreach {port memory_path} $bank_ports {
    if {[string first $port [$inst getName]] != 0} continue
    set box [[find_instance $memory_path $srams] getBBox]
    set top [expr {[$box yMin] - [to_dbu $macro_halo]}]
    set bottom [expr {$top - [to_dbu $port_rows_depth]}]
    set strip_ok [expr {$y1 >= $bottom && $y1 + [[$inst getMaster] getHeight] <= $top
                        && $x1 >= [$box xMin] && $x1 + [[$inst getMaster] getWidth] <= [$box xMax]}]
  }
  if {!$strip_ok} {
    error "eco.tcl: resized bank-port register [$inst getName] left its rows for [to_um $x1] [to_um $y1]"
  }
  $inst setPlacementStatus FIRM
  puts [format "eco: resized bank-port register %s moved %.2f um, stays FIRM in its rows" \
    [$inst getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells new, resized or moved"

# Their nets lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach net $::eco_touched_nets {
  dict set nets [$net getName] $net
}
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
set out [open $reports/${tag}_changes.txt w]
puts $out "[expr {[llength $changed] + $removed}] [dict size $nets]"
close $out
global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt

# Fill goes in before each detailed route, as in route.tcl. Placed after
# the route (run R12), it left a database on which a later round's router
# held 983 Metal1 and Metal2 spacing violations through every pass.
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill
global_connect
detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas -report_file $reports/${tag}_antenna.rpt] && $rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement $fill
  global_connect
  detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_placement -verbose
check_supplies
report_corners $reports/${tag}_after.txt
write_db $::env(STAGE_OUT)
