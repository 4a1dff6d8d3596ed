# Read the kit and the level's macros

# Read technology, cells and macros
read_lef $::env(PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the slow corner
read_liberty $::env(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach library $::env(LIBS_SLOW) {
  read_liberty $library
}

# Bar the cells that the kit update bans
# The delay gates go too, so that repairs pad hold with buffers.
source $::env(FLOW_COMMON)/banned_cells.tcl
set_dont_use $banned_cells
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
