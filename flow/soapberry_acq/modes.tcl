# Functional and shift modes

# Read both modes' constraints and time each at every corner of the session
# Scan steps between fe_clk and clk are false for hold in functional mode but run on one clock in shift
# mode, so hold is repaired in both. The first mode read takes over the scenes of the corners; shift
# mode gets a scene of its own at each corner.
proc read_modes {} {
  global cell_libraries corners
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach corner $corners {
    set libraries [list $::env(PLATFORM)/lib/[dict get $cell_libraries $corner] {*}$::env(LIBS_[string toupper $corner])]
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}
