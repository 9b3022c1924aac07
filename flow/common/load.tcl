# ==========================================================================
# load.tcl : kit views, corners and a stage database
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners  [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]

# Liberty by corner
set liberty(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set liberty(typ)  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set liberty(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $liberty($corner)
}

# Stage database or netlist
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
  source $platform/setRC.tcl
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
}
