import pya

# Run as: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 1200, 810)
print(f"wrote {png}")
