# ==========================================================================
# load.tcl : chip views, corners and the stage's input
# ==========================================================================

source [file dirname [info script]]/settings.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams    {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist}
set corners  [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]

# Liberty by corner: cells, pads, SRAMs and eq_core's own view
set liberty(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set liberty(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]

# The kit characterizes its SRAMs at -55 C for the fast corner
foreach sram $srams {
  lappend liberty(slow) $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  lappend liberty(typ)  $sram_dir/lib/${sram}_typ_1p20V_25C.lib
  lappend liberty(fast) $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# eq_core stays a black box for timing until its views exist
set eq_core_views [expr {[info exists ::env(EQ_CORE_VIEWS)] ? $::env(EQ_CORE_VIEWS) : ""}]
foreach corner {slow typ fast} {
  set view [lindex [glob -nocomplain $eq_core_views/*${corner}*.lib] 0]
  if {$view ne ""} {
    lappend liberty($corner) $view
  } else {
    puts "note: no eq_core view for corner $corner"
  }
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

# Stage database, or the netlist with every LEF
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_lef $::env(EQ_CORE_LEF)
  read_verilog $::env(STAGE_IN)
  link_design jibe_dem
}
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Microns to database units, and back
proc to_dbu {um} {
  return [expr {round($um * $::dbu)}]
}
proc to_um {dbu} {
  return [expr {double($dbu) / $::dbu}]
}

# Instance of a master class, found by the start of its path
proc find_instance {path_start masters} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
    set rest [string range $name [string length $path_start] end]
    if {[string first $path_start $name] == 0 && ($rest eq "" || [regexp {^\\?[./]} $rest])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of [join $masters {, }] under $path_start, found [llength $found]"
  }
  return [lindex $found 0]
}
