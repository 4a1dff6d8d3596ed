# Read the kit and the level's macros

# Read technology, cells and macros
read_lef $::env(PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read one corner, the slow one unless the stage names another
# A stage that repairs at several corners names them all in CORNERS, and each gets a scene of its own.
set cell_libraries [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C.lib \
  typ sg13g2_stdcell_typ_1p20V_25C.lib \
  fast sg13g2_stdcell_fast_1p32V_m40C.lib]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(PLATFORM)/lib/[dict get $cell_libraries $corner]
    foreach library $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $library
    }
  }
  set corner [lindex $corners 0]
} else {
  set corner slow
  if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
  }
  read_liberty $::env(PLATFORM)/lib/[dict get $cell_libraries $corner]
  foreach library $::env(LIBS_[string toupper $corner]) {
    read_liberty $library
  }
}

# Bar the cells that the kit update bans
# The delay gates go too, so that repairs pad hold with buffers.
source $::env(FLOW_COMMON)/banned_cells.tcl
set_dont_use $banned_cells
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
