# The layout tool's own stream command, as a procedure that the GDS stage calls
# flow/common/gds.tcl reaches it only through this procedure, so that a change of tool changes this file.

# Stream the loaded design to GDS with the layouts of its standard cells
# Cells whose names match allow_empty (the macros) are written as empty cells, which the merge fills.
proc layout_stream {tech cell_gds allow_empty out} {
  write_gds -tech $tech -cells $cell_gds -allow_empty $allow_empty $out
}
