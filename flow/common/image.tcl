# Layout picture

# Read the layout as DEF
read_lef $::env(PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells and macros over the lower metal, without the top straps and signal wires
save_image -width 900 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE_PNG)
