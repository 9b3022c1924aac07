# ==========================================================================
# macros.tcl : SRAM columns, eq_core and their keep-outs
# ==========================================================================

source [file dirname [info script]]/load.tcl

set core   [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set row_height 3.78
set site_width 0.48

# Snap to the rows and sites counted from the core's corner
proc snap_x {x} {
  global core_x0 site_width
  return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
}
proc snap_y {y} {
  global core_y0 row_height
  return [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%-12s %-34s at %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# --------------------------------------------------------------------------
# SRAM columns
# --------------------------------------------------------------------------

# The outer columns sit one halo inside the core, the centre one midway.
# Each column starts one halo above the logic band, and stacked macros are
# two halos and 40 um of bank-port rows apart. R0 puts every pin on the
# south edge.
set column_width [to_um [[[find_instance u_dibank0 $srams] getMaster] getWidth]]
set column_x(west)   [snap_x [expr {$core_x0 + $macro_halo}]]
set column_x(centre) [snap_x [expr {($core_x0 + $core_x1 - $column_width) / 2}]]
set column_x(east)   [expr {[snap_x [expr {$core_x1 - $macro_halo - $column_width}]] - $site_width}]
set band_top [expr {$core_y0 + $band_depth}]

foreach {column names} $columns {
  set y [expr {$band_top + $macro_halo}]
  foreach name $names {
    set inst [find_instance $name $srams]
    # Each macro goes to the next row up, so no gap falls below its size
    set y [snap_y $y]
    set top [expr {$y + [to_um [[$inst getMaster] getHeight]]}]
    place_fixed $inst $column_x($column) $y $macro_orient
    set y [expr {$top + $macro_stack_gap}]
  }
  if {$top + $macro_halo > $core_y1 + 1e-3} {
    error "column $column ends above the core"
  }
}

# --------------------------------------------------------------------------
# eq_core
# --------------------------------------------------------------------------

# In the band under the centre column, with room above it for the symbol
# bank's port rows and the lowest SRAM's halo
set eq_core [find_instance $eq_core_instance eq_core]
set eq_width  [to_um [[$eq_core getMaster] getWidth]]
set eq_height [to_um [[$eq_core getMaster] getHeight]]
set eq_x [snap_x [expr {$column_x(centre) + ($column_width - $eq_width) / 2}]]
set eq_y [snap_y [expr {$core_y0 + $eq_core_margin}]]
place_fixed $eq_core $eq_x $eq_y R0
set headroom [expr {$band_top - ($eq_y + $eq_height + $eq_core_halo)}]
if {$headroom < $port_rows_depth} {
  error "eq_core leaves [format %.1f $headroom] um of rows under the centre column, [format %.1f $port_rows_depth] needed"
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# Rows are cut under every macro and eq_core's halo. The SRAMs' wider
# halos are hard blockages over the rows that remain.
cut_rows -halo_width_x $eq_core_halo -halo_width_y $eq_core_halo
foreach {column names} $columns {
  foreach name $names {
    set box [[find_instance $name $srams] getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - [to_dbu $macro_halo]}] [expr {[$box yMin] - [to_dbu $macro_halo]}] \
      [expr {[$box xMax] + [to_dbu $macro_halo]}] [expr {[$box yMax] + [to_dbu $macro_halo]}]
  }
}

write_db $::env(STAGE_OUT)
