# ==========================================================================
# electrical.tcl : slew and capacitance misses that repair_design leaves
# ==========================================================================
# Sourced by eco.tcl in every session (after repair_design in the functional
# sessions, ahead of the hold repair in the shift sessions), with the routed
# database's extracted parasitics loaded at the slow and fast corners. In run R14 the ECO's repair_design found 36 slew and 80
# capacitance misses on the routed wires and inserted 4 buffers: it plans
# its buffering on estimated wires, which it judged clean, and sign-off
# then read 42 slew and 37 capacitance pins over at the slow corner
# (u_pilot_path/_1490_/B1 at 3.708 ns against 2.507). Here each net that
# still misses a limit at the slow corner is mended directly: its driver
# takes the next stronger cell of its kind, or, where the kind has none, a
# strong buffer goes beside the driver and takes over all its loads. In
# run R16 a buffer put halfway between the driver and its loads left the
# driver (sg13g2_a22oi_1, no stronger kind) 306 fF of wire and 3.9 ns of
# slew on nets of about 3 mm in u_pilot_path.
#
# The pads' own pins, whose Liberty limits lie below any board load, are
# held to their tables by sign-off ([[timing.macro_pin]]) and left out.

proc electrical_violators {file} {
  report_check_types -scenes slow -max_slew -max_capacitance -violators > $file
  set pins {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || $line in {"max slew" "max capacitance"}
        || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      close $in
      error "electrical.tcl: unparsed line in $file: $line"
    }
    if {[string match {u_pad_*/u_cell/pad} $pin]} continue
    lappend pins $pin
  }
  close $in
  return [lsort -unique $pins]
}

# Next stronger master of the same kind (sg13g2_KIND_N) that repair may
# use, or ""
proc stronger_master {master} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> kind drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${kind}_*] {
    set name [get_name $cell]
    if {![regexp "^${kind}_(\[0-9\]+)\$" $name -> other]} continue
    if {$other <= $drive || [get_property $cell dont_use]} continue
    if {$best eq "" || $other < [lindex $best 1]} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

set electrical_report $reports/${tag}_electrical_before.txt
set violators [electrical_violators $electrical_report]
puts "electrical: [llength $violators] pins over a slew or capacitance limit at slow after repair_design"

# The nets behind them, each with its driving pin
set electrical_nets {}
foreach name $violators {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # A port: its pad is the buffer at the edge
    if {[get_ports -quiet $name] ne ""} continue
    error "electrical.tcl: no pin or port $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict set electrical_nets [get_full_name $net] $net
}

# Each net's mend is chosen first; the buffers go in before any driver is
# resized, since insert_buffer stops on a resized cell's stale parasitics
# (EST-0104) in the same session
set swaps {}
set buffers {}
set skipped {}
dict for {net_name net} $electrical_nets {
  # A synchronizer's first stage drives its second directly (sync_cell)
  if {[string match */first $net_name]} {
    lappend skipped $net_name
    continue
  }
  set dbnet [sta::sta_to_db_net $net]
  set driver ""
  set loads {}
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  # Clock nets belong to the tree, whose balance a resize would move
  if {$driver eq "" || [llength $loads] == 0 || [$dbnet isDoNotTouch]
      || [$dbnet getSigType] eq "CLOCK"} {
    lappend skipped $net_name
    continue
  }
  # A held cell (a bank port's register, FIRM) keeps its size and gets a
  # buffer
  set inst [$driver getInst]
  if {[$inst isDoNotTouch]} {
    lappend skipped $net_name
    continue
  }
  set master [[$inst getMaster] getName]
  set stronger [expr {[$inst getPlacementStatus] eq "FIRM" ? "" : [stronger_master $master]}]
  if {$stronger ne ""} {
    lappend swaps [list $inst $master $stronger $net_name]
    continue
  }
  # A buffer beside the driver
  lassign [$inst getLocation] dx dy
  set x [to_um $dx]
  set y [to_um $dy]
  lappend buffers [list $net $net_name $x $y [$inst getName] $master [llength $loads]]
}
set index 0
foreach entry $buffers {
  lassign $entry net net_name x y driver master loads
  set made [insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list $x $y] -buffer_name electrical_buffer_$index -net_name electrical_net_$index]
  if {$made eq "" || [$block findInst [get_full_name $made]] eq "NULL"} {
    error "electrical.tcl: no buffer made on $net_name"
  }
  puts "electrical: [get_full_name $made] on $net_name (driver $driver, $master, $loads loads)"
  incr index
}
foreach entry $swaps {
  lassign $entry inst master stronger net_name
  $inst swapMaster [[ord::get_db] findMaster $stronger]
  puts "electrical: [$inst getName] $master -> $stronger for $net_name"
}
puts "electrical: [llength $swaps] drivers resized, [llength $buffers] buffers inserted, [llength $skipped] nets left ([join $skipped {, }])"
