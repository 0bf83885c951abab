# Layout picture from a DEF
#
# python3 layout_picture.py DEF OUTPUT.png [WIDTH_PX] [DRC_REPORT]
# Reads the LEFs named by TECH_LEF, SC_LEFS and MACRO_LEFS, and draws cell
# outlines, SRAMs and tiles, pins and the M5 power straps without KLayout's GUI.
# Fill, decap and tap cells are left out. With the detailed router's report,
# each violation is drawn as a black mark.
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: layout_picture.py DEF OUTPUT.png [WIDTH_PX] [DRC_REPORT]")
    def_file, output = sys.argv[1:3]
    width_px = int(sys.argv[3]) if len(sys.argv) >= 4 else 800
    drc_report = sys.argv[4] if len(sys.argv) == 5 else None

    # Read the DEF with the kit's LEFs
    # KLayout takes relative LEF paths from the DEF's folder, so make them absolute
    lefs = [os.path.abspath(path) for path in
            [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_routing_blockages = False
    config.produce_obstructions = True
    config.produce_pins = True
    config.produce_labels = False
    layout = kdb.Layout()
    print(f"picture: reading {def_file}", flush=True)
    layout.read(def_file, options)
    top = layout.top_cell()
    die = top.dbbox()
    height_px = max(1, round(width_px * die.height() / die.width()))
    print(f"picture: die {die.width():.1f} x {die.height():.1f} um", flush=True)

    # Redraw as outlines on a few layers: SRAMs, cells, pins and M5 straps
    picture = kdb.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("picture")
    layers = {
        "sram": (picture.layer(1, 0), "#5b7fbf", 0),
        "cell": (picture.layer(2, 0), "#e0a040", 0),
        "pin": (picture.layer(3, 0), "#d02020", 0),
        "strap": (picture.layer(4, 0), "#b0b0b0", 0),
        "die": (picture.layer(5, 0), "#000000", 1),
        "drc": (picture.layer(6, 0), "#000000", 0),
    }
    canvas.shapes(layers["die"][0]).insert(top.bbox())
    srams = cells = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("fakeram") or name == "pce_tile":
            canvas.shapes(layers["sram"][0]).insert(instance.bbox())
            srams += 1
        elif "_ASAP7_" in name and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
            canvas.shapes(layers["cell"][0]).insert(instance.bbox())
            cells += 1
    for info in layout.layer_infos():
        name = info.name or ""
        if name.endswith(".PIN"):
            for shape in top.shapes(layout.layer(info)).each():
                box = shape.bbox()
                if box.height() > 20000:
                    canvas.shapes(layers["strap"][0]).insert(box)
                else:
                    canvas.shapes(layers["pin"][0]).insert(box.enlarged(150, 150))
        elif name in ("M5", "M5.NET", "M5.SPNET", "M5.VIA"):
            for shape in top.shapes(layout.layer(info)).each():
                if shape.bbox().height() > 20000:
                    canvas.shapes(layers["strap"][0]).insert(shape.bbox())
    print(f"picture: {srams} SRAMs, {cells} cells", flush=True)

    # Mark the router's violations
    if drc_report:
        marks = 0
        corners = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
        with open(drc_report) as report:
            for line in report:
                found = corners.search(line)
                if found:
                    x0, y0, x1, y1 = (float(value) for value in found.groups())
                    box = kdb.DBox(x0, y0, x1, y1).enlarged(0.2, 0.2)
                    canvas.shapes(layers["drc"][0]).insert(box.to_itype(picture.dbu))
                    marks += 1
        print(f"picture: {marks} violations from {drc_report}", flush=True)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for key in ("strap", "sram", "cell", "pin", "drc", "die"):
        layer, colour, dither = layers[key]
        props = klay.LayerPropertiesNode()
        info = picture.get_info(layer)
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    die = canvas.dbbox()
    view.zoom_box(die.enlarged(1.0, 1.0))
    view.save_image(output, width_px, height_px)
    print(f"picture: {output}, {width_px} x {height_px} px", flush=True)


main()
