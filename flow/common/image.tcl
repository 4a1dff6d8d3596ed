# Layout picture

# Read the layout as DEF
read_lef $::env(PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros, pins and the grid, without signal wires
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 900 $::env(IMAGE_PNG)
