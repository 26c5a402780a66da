# klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd lyp=FILE -rd out=FILE [-rd width=800]
import pya

width = int(globals().get("width", "800"))
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(out, width, height, 0, 0, 0, box, False)
