# ==========================================================================
# global_place.tcl : bank-port regions and timing-driven global placement
# ==========================================================================

source [file dirname [info script]]/load.tcl
source flow/common/checks.tcl
source flow/common/dont_use.tcl
source flow/common/layers.tcl

read_constraints $::env(SDC)

# The flow leaves scan_en free, so that its net is buffered and shift
# paths are timed along with the functional ones
unset_case_analysis [get_ports scan_en]

# The forwarded clock's buffer belongs to ddr_out, and the timing-driven
# placer's repair took it out otherwise
set_dont_touch [get_cells {u_ddr_out/u_clock_buffer u_ddr_out/u_clock_delay_*}]

# The nets between pads and ports stay as they are. Pads are never
# swapped (dont_use), and are not held otherwise, since the timing-driven
# placer stops on a held load (RSZ-3006).
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# --------------------------------------------------------------------------
# Ties
# --------------------------------------------------------------------------

# A tie cell for each eight pins, the kit's fanout limit. A wrapper's
# single tielo drove an SRAM's 143 test inputs at 1.56 ns slew, against
# the SRAM's 0.6 ns limit, and repair leaves constant nets alone; one tie
# a pin (R20) took 1,904 cells.
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Each tie keeps the first of up to eight loads of one macro, or of one
# module, in pin order, and takes the others from the ties next to it
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
  set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set owner [$load getInst]
  if {[[$owner getMaster] isBlock]} {
    set key "$master [$owner getName]"
    set order [[$load getBBox] xMin]
  } else {
    set key "$master [regsub {(\\?/)?[^/]*$} [$owner getName] {}]"
    set order [$owner getName]
  }
  dict lappend tie_groups $key [list $order $inst $net $load]
}
set ties_removed 0
dict for {key members} $tie_groups {
  set members [lsort -dictionary -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    set kept_net [lindex $members $first 2]
    foreach member [lrange $members [expr {$first + 1}] [expr {$first + 7}]] {
      lassign $member order inst net load
      $load disconnect
      $load connect $kept_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ties_removed
    }
  }
}
puts "ties: $ties_removed removed, [dict size $tie_groups] groups"

# --------------------------------------------------------------------------
# Bank ports at their macro's pin edge
# --------------------------------------------------------------------------

# Each bank port goes into the rows under its macro's south halo: 40 um
# between stacked macros, the top of the band under the lowest ones. Its
# cells are laid out here, each under the macro pins that it serves, and
# held while the rest is placed. Placement regions were tried first, and
# the placer diverged on them (GPL-0304).
proc macro_pin_x {inst memory} {
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $memory} {
        lappend xs [expr {([[$other getBBox] xMin] + [[$other getBBox] xMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

set held {}
foreach {port memory_path} $bank_ports {
  set memory [find_instance $memory_path $srams]
  set box [$memory getBBox]
  set y1 [expr {[$box yMin] - [to_dbu $macro_halo]}]
  set y0 [expr {$y1 - [to_dbu $port_rows_depth]}]

  # Rows wholly inside the strip
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] >= $y0 && [$rbox yMax] <= $y1
        && [$rbox xMax] > [$box xMin] && [$rbox xMin] < [$box xMax]} {
      lappend rows $row
      set used($row) {}
    }
  }
  # The outer rows stay free, so that legalizing later finds room inside
  set rows [lrange [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows] 1 end-1]
  if {![llength $rows]} {
    error "no rows under $memory_path for $port"
  }

  # The port's cells, in the order of their macro pins
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set rest [string range $name [string length $port] end]
    if {[string first $port $name] == 0 && [regexp {^\\?[./]} $rest]} {
      set x [macro_pin_x $inst $memory]
      if {$x eq ""} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      lappend members [list $x $inst]
    }
  }
  if {![llength $members]} {
    error "no cells found under $port"
  }

  # First free sites at or after the target, trying each row in turn. The
  # ends of the strip stay free, since legalizing pushed the outermost
  # cells past the macro's edge.
  set site  [to_dbu 0.48]
  set inset [to_dbu 10.0]
  set index 0
  foreach member [lsort -real -index 0 $members] {
    lassign $member target inst
    set width [[$inst getMaster] getWidth]
    set done 0
    for {set step 0} {!$done && $step < 4000} {incr step} {
      set row [lindex $rows [expr {($index + $step) % [llength $rows]}]]
      set rbox [$row getBBox]
      set shift [expr {($step / [llength $rows]) * $site}]
      set x [expr {[$rbox xMin] + (($target - [$rbox xMin]) / $site) * $site + $shift}]
      set x [expr {max(max([$rbox xMin], [$box xMin] + $inset), min($x, min([$rbox xMax], [$box xMax] - $inset) - $width))}]
      set x [expr {[$rbox xMin] + (($x - [$rbox xMin]) / $site) * $site}]
      set free 1
      foreach span $used($row) {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend used($row) [list $x [expr {$x + $width}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$rbox yMin]
        $inst setPlacementStatus FIRM
        lappend held [$inst getName]
        set done 1
      }
    }
    if {!$done} {
      error "no room for [$inst getName] under $memory_path"
    }
    incr index
  }
  puts [format "%-16s %5d cells in %d rows from %.1f to %.1f" $port [llength $members] \
    [llength $rows] [to_um $y0] [to_um $y1]]
}

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5
# One site of padding each side leaves room for the tree's and hold
# repair's buffers, which could not be legalized in the pointer arrays and
# bank-port rows without it
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# The bank ports' registers stay FIRM where they were laid out, so no later
# legalization can push one out of its rows: in run R09 the legalizer at 9
# threads moved one outside, at 4 and 6 it did not. The ports' other cells
# move again only to legalize. All are found again by name, because the
# placer's repair can remove a held buffer and leave its handle stale.
set firm_registers 0
foreach name $held {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    incr firm_registers
  } else {
    $inst setPlacementStatus PLACED
  }
}
puts "bank-port registers held FIRM: $firm_registers"

estimate_parasitics -placement
report_corners $::env(REPORTS)/3_1_global_place_slack.txt

write_db $::env(STAGE_OUT)
