# Layout stream

# Read the final layout
source $::env(FLOW_COMMON)/load.tcl
source $::env(STREAM_TOOL)
read_db $::env(BUILD)/6_final.odb

# Stream the routed design with the standard cells' layouts, leaving each macro an empty cell
# gds_merge.py then fills every macro from its own GDS file, defining each cell once. Merging the macros'
# files here would add the contents of cells that several files name alike (the kit's SRAMs share 76
# names, and the slice's GDS holds the top's standard cells) into one cell, drawing them over again.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$master getName]
  }
}
set macros [lsort -unique $macros]
if {[llength $macros] == 0} {
  error "the level has no macros to merge"
}
layout_stream $::env(PLATFORM)/sg13g2.lyt $::env(PLATFORM)/gds/sg13g2_stdcell.gds \
  "^([join $macros |])\$" $::env(BUILD)/6_stream.gds
