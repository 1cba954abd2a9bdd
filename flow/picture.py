import os

import pya

# run as: klayout -zz -r flow/picture.py -rd gds_file=IN.gds -rd png_file=OUT.png
platform = os.environ["PLATFORM_DIR"]

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 640, 462)
print(f"picture: wrote {png_file}")
