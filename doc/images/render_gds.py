# Layout picture from a GDS
# Run as: klayout -zz -r doc/images/render_gds.py -rd gds=GDS -rd png=PNG -rd lyp=LAYER_PROPERTIES -rd width=N
import pya

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)

# Show every level of the hierarchy
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")

# Write the picture at the layout's aspect ratio
box = view.cellview(0).cell.dbbox()
pixels = int(width)
view.save_image(png, pixels, int(pixels * box.height() / box.width()))
