# Picture of the final layout from its GDS (klayout -b -r layout_image.py -rd gds=... -rd image=... -rd width=...)
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
size = int(width)
view.save_image(image, size, int(size * 1.39))
