# Layout drawing for the documents

import os
import re
import struct
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram_256x64.lef",
]


def lef_paths():
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("FLOW_HOME must name the flow scripts that hold the ASAP7 platform")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    return [os.path.join(folder, name) for name in LEF_FILES]


def lef_macros(paths):
    """Return {macro: (class, width, height)} in um."""
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = ["", 0.0, 0.0]
            elif name and words[0] == "CLASS":
                macros[name][0] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                macros[name][1:] = [float(words[1]), float(words[3])]
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return {name: tuple(value) for name, value in macros.items()}


def read_floorplan(def_path, macros):
    """Read the die, the placed components and the blockages of a DEF, in um."""
    plan = {"die": None, "components": [], "placement_blockages": []}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    rect = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    scale = 1000.0
    section = None
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) / scale for n in re.findall(r"-?\d+", line)]
                plan["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("END COMPONENTS") or line.startswith("END BLOCKAGES"):
                section = None
            elif line.startswith("SPECIALNETS"):
                break
            elif section == "components":
                found = component.match(line)
                if not found or found.group(2) not in macros:
                    continue
                name, cell, x, y, orient = found.groups()
                kind, width, height = macros[cell]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = float(x) / scale
                y = float(y) / scale
                plan["components"].append((name.replace("\\", ""), cell, kind, (x, y, x + width, y + height)))
            elif section == "blockages":
                found = rect.search(line)
                if not found:
                    continue
                words = line.split()
                if words[1] == "PLACEMENT" and "SOFT" not in words:
                    plan["placement_blockages"].append(tuple(float(n) / scale for n in found.groups()))
    return plan


def read_routing(def_path, paths):
    """Read the signal wires of a DEF with KLayout, as {layer: Region} in nm."""
    # The reader warns once for each pin and via purpose left out here
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = paths
    config.macro_resolution_mode = 1
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_cell_outlines = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_labels = False
    config.produce_net_names = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    wires = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and re.fullmatch(r"M\d", info.name):
            # Copy the shapes, because a region made from an iterator is gone with its layout
            wires[info.name] = db.Region()
            wires[info.name].insert(top.begin_shapes_rec(index))
    return wires


class Canvas:
    """A layout in um drawn by KLayout's view with fixed layer styles."""

    def __init__(self, background="#ffffff"):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.background = background

    def layer(self, name, fill=None, frame=None, width=1, dither=0):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((index, fill, frame, width, dither))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def text(self, layer, label, x, y, size, halign=1, valign=1, upright=False):
        rotation = db.DTrans.R90 if upright else db.DTrans.R0
        text = db.DText(label, db.DTrans(rotation, db.DVector(x, y)))
        text.size = size
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def render(self, path, window, width, text_color="#202020"):
        """Draw the window (x0, y0, x1, y1) in um to an indexed PNG of the given width."""
        view = lay.LayoutView()
        view.set_config("background-color", self.background)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        # Use the plain stroke font, which scales with the text size
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", text_color)
        view.set_config("cell-box-visible", "false")
        view.set_config("min-inst-label-size", "1000")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()

        # Later layers in the list are drawn on top
        for index, fill, frame, line_width, dither in self.styles:
            props = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            props.source = f"{info.layer}/{info.datatype}@1"
            # Leave frame-only layers hollow
            if fill is None:
                props.dither_pattern = 1
                props.fill_color = 0
            else:
                props.fill_color = int(fill.lstrip("#"), 16)
                props.dither_pattern = dither
            props.frame_color = int((frame or fill or "#000000").lstrip("#"), 16)
            props.width = line_width
            view.insert_layer(view.end_layers(), props)

        x0, y0, x1, y1 = window
        height = round(width * (y1 - y0) / (x1 - x0))
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        pixels = view.get_pixels_with_options(width, height, 0, 1, 0.0, db.DBox(x0, y0, x1, y1))
        colors = write_indexed_png(path, pixels)
        view._destroy()
        return width, height, colors


def write_indexed_png(path, pixels):
    """Write a KLayout pixel buffer as a palette PNG and return the number of colours."""
    width = pixels.width()
    height = pixels.height()
    # Skip the width and height at the start of the raw buffer
    raw = numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint32)[2:]
    argb = raw.reshape(height, width) & 0xFFFFFF
    palette, indexed = numpy.unique(argb, return_inverse=True)
    if len(palette) > 256:
        raise ValueError(f"{path}: {len(palette)} colours, a palette holds 256")
    indexed = indexed.reshape(height, width).astype(numpy.uint8)
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = indexed

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rgb = bytearray()
    for color in palette:
        rgb += bytes(((int(color) >> 16) & 0xFF, (int(color) >> 8) & 0xFF, int(color) & 0xFF))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", bytes(rgb)))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))
    return len(palette)
