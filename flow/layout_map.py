# Picture of the routed block by function, without signal metal (klayout -b -r)
import os
import re

import pya

def_path = os.environ["LAYOUT_MAP_DEF"]
png_path = os.environ["LAYOUT_MAP_PNG"]
lef_paths = os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
image_width = 1200

# Cell sizes from the LEFs
sizes = {}
for path in lef_paths:
    with open(path) as file:
        text = file.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if found:
            sizes[name] = (float(found.group(1)), float(found.group(2)))

# Groups, first match wins
# Buffers that repair and the port buffering add carry no module prefix, so
# they get a group of their own rather than a lane's colour.
# Spare cells that a metal revision uses are listed in LAYOUT_MAP_USED.
used_spares = set()
if os.environ.get("LAYOUT_MAP_USED"):
    with open(os.environ["LAYOUT_MAP_USED"]) as file:
        used_spares = {line.strip() for line in file if line.strip() and not line.startswith("#")}
groups = [
    ("used", re.compile(r"^(" + "|".join(sorted(used_spares)) + r")$" if used_spares else r"^$^"), 0x00b050,
     "spare cells used by the metal revision"),
    ("spare", re.compile(r"^spare_g"), 0xff0000, "spare cell groups"),
    ("eco", re.compile(r"^(.*/)?(eco|spare)_hold_"), 0xff00ff, "hold ECO delay cells"),
    ("clock", re.compile(r"^(clkbuf|clkload|delaybuf|u_clock_mux/)"), 0x606060, "clock buffers and mux"),
    ("lane0", re.compile(r"^u_lane\[0\]/"), 0x4e79a7, "lane 0"),
    ("lane1", re.compile(r"^u_lane\[1\]/"), 0x59a14f, "lane 1"),
    ("lane2", re.compile(r"^u_lane\[2\]/"), 0xedc948, "lane 2"),
    ("lane3", re.compile(r"^u_lane\[3\]/"), 0xf28e2b, "lane 3"),
    ("shared", re.compile(r"^u_"), 0xb07aa1, "shared logic"),
    ("buffers", re.compile(r"."), 0xc9c2bd, "hold, port, repair buffers"),
]
physical_only = re.compile(r"^(TAPCELL|FILLER|DECAP)")
macro_clock_pins = {"wclk", "rclk", "clk"}
pin_styles = [
    ("rx", re.compile(r"^phy_rx"), 0x17becf, "phy_rx pins"),
    ("tx", re.compile(r"^phy_tx"), 0xd62728, "phy_tx pins"),
    ("clock_pins", re.compile(r"^(clk_g4|clk_g3|hclk|scan_clk)$"), 0x000000, "clock pins"),
    ("other_pins", re.compile(r"."), 0x1f3a93, "AHB-Lite, reset, scan pins"),
]

# Upper levels of the clk_dp and hclk trees, from the pins through the muxes
# to the fourth level of buffers
trunk_nets = {
    "clk_dp": re.compile(r"^(clk_g4|clk_g3|scan_clk|u_clock_mux/branch_\w+|clk_dp|clk_dp_regs"
                         r"|delaynet_\d+_clk_dp|clknet_[0-3]_[\d_]*(clk_dp|clk_dp_regs|scan_clk))$"),
    "hclk": re.compile(r"^(hclk|hclk_root|hclk_root_regs|delaynet_\d+_hclk"
                       r"|clknet_[0-3]_[\d_]*(hclk_root|hclk_root_regs))$"),
}
trunk_colours = {"clk_dp": 0x000000, "hclk": 0xc2185b}
trunk_labels = {"clk_dp": "clk_dp trunk, root to level 3", "hclk": "hclk trunk, root to level 3"}


def unescape(name):
    return name.replace("\\", "")


# DEF: die, components, pins and the trunk nets' wires
units = 1000.0
design = ""
die = None
components = []
pins = []
wires = {key: [] for key in trunk_nets}
masters = {}
macro_gates = set()
section = None
statement = []
with open(def_path) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = pya.DBox(float(words[2]) / units, float(words[3]) / units,
                               float(words[6]) / units, float(words[7]) / units)
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += words
        if words[-1] != ";":
            continue
        tokens, statement = statement, []
        name = unescape(tokens[1])

        if section == "COMPONENTS":
            master = tokens[2]
            masters[name] = master
            if physical_only.match(master):
                continue
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED"):
                    x, y = float(tokens[index + 2]) / units, float(tokens[index + 3]) / units
                    orient = tokens[index + 5]
                    break
            else:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            components.append((name, master, pya.DBox(x, y, x + width, y + height)))

        elif section == "PINS" and ("PLACED" in tokens or "FIXED" in tokens):
            index = tokens.index("PLACED" if "PLACED" in tokens else "FIXED")
            if "POWER" in tokens or "GROUND" in tokens:
                continue
            pins.append((name, float(tokens[index + 2]) / units, float(tokens[index + 3]) / units))

        elif section == "NETS":
            # The clock gate of an SRAM clock pin is the GCLK pin on that pin's net
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(tokens[:tokens.index("+")] if "+" in tokens else tokens))
            if any(masters.get(unescape(inst), "").startswith("fake") and pin in macro_clock_pins
                   for inst, pin in connections):
                macro_gates.update(unescape(inst) for inst, pin in connections if pin == "GCLK")
            kind = next((key for key, pattern in trunk_nets.items() if pattern.match(name)), None)
            if kind is None:
                continue
            # Connections come first and are in parentheses too, so points
            # count only from the first routing keyword on.
            index = 0
            points = None
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    points = []
                    index += 2
                elif points is None:
                    index += 1
                elif token == "(":
                    x = points[-1][0] if tokens[index + 1] == "*" else float(tokens[index + 1]) / units
                    y = points[-1][1] if tokens[index + 2] == "*" else float(tokens[index + 2]) / units
                    if points:
                        wires[kind].append((points[-1], (x, y)))
                    points.append((x, y))
                    index = tokens.index(")", index) + 1
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                else:
                    index += 1

# klayout exits with 0 on SystemExit and prints nothing, so errors are raised.
if die is None:
    raise RuntimeError(f"{def_path} has no DIEAREA")
if not components:
    raise RuntimeError(f"{def_path} has no placed components")
for kind, segments in wires.items():
    if not segments:
        raise RuntimeError(f"{def_path}: no routed wire on the {kind} trunk")

# Picture layout
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
layer_numbers = {}
styles = []


def layer(key, colour, frame=None, fill=True, width=1):
    if key not in layer_numbers:
        layer_numbers[key] = layout.layer(len(layer_numbers) + 1, 0)
        styles.append((len(layer_numbers), colour, frame if frame is not None else colour, fill, width))
    return layer_numbers[key]


# Lowest first: cells, macros, trunks, pins, text
for key, _, colour, _ in groups:
    layer(key, colour)
layer("macro_gate", 0x00e5ff, 0x000000, True, 2)
layer("macro", 0x000000, 0x000000, False, 2)
for key in trunk_nets:
    layer(f"trunk_{key}", trunk_colours[key])
for key, _, colour, _ in pin_styles:
    layer(key, colour)
layer("die", 0x000000, 0x000000, False, 1)
layer("text", 0x000000)



def shapes(key):
    return top.shapes(layer_numbers[key])


shapes("die").insert(die)

counts = {key: 0 for key, *_ in groups}
gates_drawn = 0
for name, master, box in components:
    if master.startswith("fake"):
        shapes("macro").insert(box)
        number = re.search(r"capture_bank\[(\d)\]", name)
        label = f"B{number.group(1)}" if number else "pattern"
        text = pya.DText(label, pya.DTrans(box.center() - pya.DPoint()))
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        shapes("text").insert(text)
        continue
    # An SRAM clock gate is drawn as a 4 um square
    if name in macro_gates:
        gates_drawn += 1
        half = 2.0
        box = pya.DBox(box.center().x - half, box.center().y - half, box.center().x + half, box.center().y + half)
        shapes("macro_gate").insert(box)
        continue
    key = next(key for key, pattern, *_ in groups if pattern.match(name))
    counts[key] += 1
    # Delay cells and spares are a few pixels wide, so each is drawn as a
    # 1.5 um square, and a used spare as a 3 um one.
    if key in ("eco", "spare", "used"):
        half = 1.5 if key == "used" else 0.75
        box = pya.DBox(box.center().x - half, box.center().y - half, box.center().x + half, box.center().y + half)
    shapes(key).insert(box)

trunk_width = 0.7
for kind, segments in wires.items():
    for start, end in segments:
        path = pya.DPath([pya.DPoint(*start), pya.DPoint(*end)], trunk_width)
        shapes(f"trunk_{kind}").insert(path)

pin_length = 1.6
pin_width = 0.45
for name, x, y in pins:
    key = next(key for key, pattern, *_ in pin_styles if pattern.match(name))
    length = 2.5 * pin_length if key == "clock_pins" else pin_length
    width = 2 * pin_width if key == "clock_pins" else pin_width
    if y <= die.bottom + 1 or y >= die.top - 1:
        box = pya.DBox(x - width / 2, y - length / 2, x + width / 2, y + length / 2)
    else:
        box = pya.DBox(x - length / 2, y - width / 2, x + length / 2, y + width / 2)
    shapes(key).insert(box)

# Legend under the die
legend_order = ["lane0", "lane1", "lane2", "lane3", "shared", "buffers", "clock"]
legend_order += [key for key in ("eco", "spare", "used") if counts[key]]
labels = {key: label for key, _, _, label in groups}
entries = [(key, labels[key]) for key in legend_order]
entries += [("macro", "capture banks B0 to B3, pattern table")]
if gates_drawn:
    entries += [("macro_gate", "SRAM clock gates")]
entries += [(f"trunk_{key}", trunk_labels[key]) for key in trunk_nets]
entries += [(key, label) for key, _, _, label in pin_styles]
columns = 3
column_width = die.width() / columns
row_height = 6.0
swatch = 3.0
legend_top = die.bottom - 6.0
for index, (key, label) in enumerate(entries):
    column, row = index % columns, index // columns
    x = die.left + column * column_width
    y = legend_top - row * row_height
    shapes(key).insert(pya.DBox(x, y - swatch, x + swatch, y))
    shapes("text").insert(pya.DText(label, pya.DTrans(pya.DVector(x + swatch + 1.5, y - swatch / 2))))
legend_bottom = legend_top - ((len(entries) + columns - 1) // columns) * row_height
title = f"{design}, {die.width():.2f} x {die.height():.2f} um, from {os.path.basename(def_path)}"
shapes("text").insert(pya.DText(title, pya.DTrans(pya.DVector(die.left, die.top + 4.0))))

# Render
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, colour, frame, fill, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.begin_layers(), node)

for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                   ("text-font", "0"), ("apply-text-trans", "false"), ("bitmap-oversampling", "2")):
    view.set_config(key, value)
view.max_hier()
frame = pya.DBox(die.left - 4.0, legend_bottom - 2.0, die.right + 4.0, die.top + 8.0)
view.zoom_box(frame)
image_height = int(round(image_width * frame.height() / frame.width()))
view.save_image(png_path, image_width, image_height)

summary = ", ".join(f"{key} {count}" for key, count in counts.items())
print(f"layout_map: {len(components)} cells ({summary}, SRAM clock gates {gates_drawn}), {len(pins)} pins, "
      f"{sum(len(segments) for segments in wires.values())} trunk segments, {png_path} {image_width} x {image_height}")
