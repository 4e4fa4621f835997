"""Layout picture of a DEF, by KLayout."""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_file, png_file, *lef_files = sys.argv[1:]

    # Read the DEF with its LEFs, without the power grid
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_special_routing = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1000/0)"

    # Draw the whole die at once
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()
    view.save_image(png_file, 1200, 800)
    print(f"Picture: {png_file}")


if __name__ == "__main__":
    main()
