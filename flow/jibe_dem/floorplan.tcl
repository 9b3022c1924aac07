# ==========================================================================
# floorplan.tcl : die, core rows, tracks and the pad ring
# ==========================================================================

source [file dirname [info script]]/load.tcl
source flow/common/dont_use.tcl

# --------------------------------------------------------------------------
# Synthesis buffers
# --------------------------------------------------------------------------

# ABC's buffers go before placement, so that repair sizes the nets afresh.
# Pads are held first, since the Liberty of an input pad reads as a
# buffer. Macros are not held: 1,205 port buffers between bank-port
# registers and SRAM pins stayed in R20 when they were.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set buffers {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^sg13g2_buf_} $cell]} {
    lappend buffers [get_property $inst full_name]
  }
}
puts "synthesis buffers: [llength $buffers]"
if {[llength $buffers]} {
  remove_buffers {*}[get_cells $buffers]
}
unset_dont_touch [get_cells *]

# Scan flops go in before the power grid, which scan_replace cannot pass
# on this kit. The chains are stitched after placement.
scan_replace

# --------------------------------------------------------------------------
# Die and core
# --------------------------------------------------------------------------

# The core's corner sits on the cells' track grid (0.48 um across,
# 0.42 um up), so that cell pins fall on routing tracks.
set site_width 0.48
set track_y    0.42
set core_x0 [expr {ceil($ring_depth / $site_width) * $site_width}]
set core_y0 [expr {ceil($ring_depth / $track_y) * $track_y}]
set core_x1 [expr {floor(($die_width - $ring_depth) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site CoreSite

# Tracks on the cells' grid for Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

# Cells, SRAM array and periphery, eq_core and the ring's core side. The
# ring's abutted pins then join these nets, and so do the bond pads' pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# --------------------------------------------------------------------------
# Pad ring
# --------------------------------------------------------------------------

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site   IOLibSite \
  -corner_site     IOLibCSite \
  -offset          $bond_offset

# Supply pads by kind, in name order
foreach {kind master} $pad_masters {
  set supply($kind) {}
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend supply($kind) $inst
    }
  }
}

# Signal pad: the pad cell on the port's net
proc pad_of_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "port $port drives no pad cell"
}

# Slot i of an edge starts 2 um into its 85 um pitch, so that every gap
# between pads, and between a pad and a corner, takes a whole I/O filler.
set placed {}
foreach {edge row} {south IO_SOUTH west IO_WEST east IO_EAST north IO_NORTH} {
  set slot 0
  foreach name [set pads_$edge] {
    if {$name ne "-"} {
      if {[info exists supply($name)]} {
        if {![llength $supply($name)]} {
          error "the ring lists more $name pads than the netlist holds"
        }
        set inst [lindex $supply($name) 0]
        set supply($name) [lrange $supply($name) 1 end]
      } else {
        set inst [pad_of_port $name]
      }
      set offset [expr {$bond_offset + $corner_size + 2.0 + $slot * $pad_pitch}]
      place_pad -row $row -location $offset [$inst getName]
      lappend placed [$inst getName]
    }
    incr slot
  }
}

# Every pad cell has its slot
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [[$inst getMaster] getType] ne "PAD_SPACER"
      && [lsearch -exact $placed [$inst getName]] < 0} {
    error "pad [$inst getName] has no slot in the ring"
  }
}

place_corners $corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
# Bond pads outside every pad cell; the command's own form takes names by
# pattern, so it is given the database instances.
set pad_insts {}
foreach name $placed {
  lappend pad_insts [$block findInst $name]
}
pad::place_bondpads [pad::find_master $bond_master] $pad_insts R0 \
  [to_dbu 5.0] [to_dbu [expr {-$bond_size}]]
remove_io_rows

# --------------------------------------------------------------------------
# Area
# --------------------------------------------------------------------------

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  incr cells
}
set report [open $::env(REPORTS)/2_1_floorplan_area.txt w]
puts $report "standard cells      [format %8d $cells]"
puts $report "standard-cell area  [format %12.0f $cell_area] um2"
puts $report "die                 [format %.2f $die_width] x [format %.2f $die_height] um"
puts $report "core                [format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f $core_height] um"
close $report

write_db $::env(STAGE_OUT)
