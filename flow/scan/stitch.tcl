# ==========================================================================
# stitch.tcl : scan chains stitched by placed location
# ==========================================================================

# Scan flops of the block, as dbInst handles
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine order over tiles, then over rows inside a tile, so that
# neighbours in a chain stand close and no stripe runs across the die
proc serpentine {insts tile row} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x  [ord::dbu_to_microns $x]
    set y  [ord::dbu_to_microns $y]
    set tile_row [expr {int($y / $tile)}]
    set tile_col [expr {int($x / $tile)}]
    if {$tile_row % 2} {
      set tile_col [expr {100000 - $tile_col}]
    }
    set line [expr {int(($y - $tile_row * $tile) / $row)}]
    set along [expr {$line % 2 ? -$x : $x}]
    lappend keyed [list $tile_row $tile_col $line $along $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer [lsort -index 3 -real $keyed]]]] {
    lappend ordered [lindex $item end]
  }
  return $ordered
}

# Cut a list into count pieces of nearly equal length
proc split_even {items count} {
  set pieces {}
  set total [llength $items]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    lappend pieces [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc q_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    [$inst findITerm Q] connect $net
  }
  return $net
}

# Join one segment: SCD of each flop from the previous Q, starting at the
# head net. Returns the Q net of the last flop.
proc stitch_segment {head flops enable} {
  set net $head
  foreach inst $flops {
    connect_pin $inst SCD $net
    connect_pin $inst SCE $enable
    set net [q_net $inst]
  }
  return $net
}

# A chain must not end on the first stage of a synchronizer: move such a
# flop away from the end.
proc safe_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match */first\$* [[lindex $flops $i] getName]]} break
  }
  if {$i == $last} {
    return $flops
  }
  set tail [lrange $flops $i+1 end]
  set keep [lindex $flops $i]
  return [concat [lrange $flops 0 [expr {$i - 1}]] $tail [list $keep]]
}

# Drop a tie cell that no longer drives anything
proc remove_dead_tie {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
  }
}

proc write_chain_file {file chains} {
  set out [open $file w]
  puts $out "\{\"chains\": \["
  set first 1
  foreach chain $chains {
    lassign $chain name scan_in scan_out cells
    if {!$first} { puts $out "," }
    set first 0
    set quoted {}
    foreach cell $cells {
      lappend quoted "\"[string map {\\ \\\\} $cell]\""
    }
    puts -nonewline $out "  \{\"name\": \"$name\", \"scan_in\": \"$scan_in\", \"scan_out\": \"$scan_out\", \"cells\": \[[join $quoted {, }]\]\}"
  }
  puts $out "\n\]\}"
  close $out
}
