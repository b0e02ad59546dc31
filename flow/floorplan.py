# Floorplan: outline, rows, macros, pins and taps
import math
import os
import re

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD_DIR"]
top = env["DESIGN_NAME"]

tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["SC_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(f"{build}/1_synth.v")
design.link(top)
design.evalTclString(f"set_thread_count {env['THREADS']}")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(value, pitch, origin=0.0):
    return origin + math.ceil(round((value - origin) / pitch, 6)) * pitch


site_width = 0.054
row_height = 0.270
lanes = int(env["LANES"])

# Outline from the synthesized area
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(inst.getMaster().getArea() for inst in macros) / dbu**2
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts()
                if not inst.getMaster().isBlock()) / dbu**2
utilization = float(env["CORE_UTILIZATION"]) / 100
aspect = float(env["ASPECT_RATIO"])
core_area = (cell_area + macro_area) / utilization

# The core width is a whole number of sites in every lane slice. Once the
# outline is frozen it is given outright, and utilization follows the netlist.
slice_pitch = lanes * site_width
if env.get("CORE_WIDTH") and env.get("CORE_HEIGHT"):
    core_width = float(env["CORE_WIDTH"])
    core_height = float(env["CORE_HEIGHT"])
    if abs(core_height / row_height - round(core_height / row_height)) > 1e-6 \
            or abs(core_width / slice_pitch - round(core_width / slice_pitch)) > 1e-6:
        raise SystemExit(f"frozen core {core_width} x {core_height} um is off the row or slice grid")
else:
    core_height = snap(math.sqrt(core_area / aspect), row_height)
    core_width = round(round(core_area / core_height / slice_pitch) * slice_pitch, 3)
margin = float(env["CORE_MARGIN"])
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
design.evalTclString(
    f"initialize_floorplan -site {env['SITE']}"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin} {margin} {margin + core_width:.3f} {margin + core_height:.3f}}}")
design.evalTclString(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")

# Macro band
# Each lane slice holds its four capture banks as two facing pairs stacked two
# high, and its pattern table beside them. Lanes 0 and 1 keep the pattern table
# at the west of the slice and lanes 2 and 3 are their mirror image, so every
# pin edge faces a channel and the two middle lanes leave a wide channel for
# the clock trunk and the trigger sequencer.
core_x0, core_y0 = margin, margin
core_x1, core_y1 = margin + core_width, margin + core_height
slice_width = core_width / lanes
channel = float(env["MACRO_CHANNEL"])
north_band = float(env["NORTH_BAND"])

ram_master = block.getDataBase().findMaster("fakeram_256x64")
bank_master = block.getDataBase().findMaster("fakeregfile_128x64")
ram_width = ram_master.getWidth() / dbu
ram_height = ram_master.getHeight() / dbu
bank_width = bank_master.getWidth() / dbu
bank_height = bank_master.getHeight() / dbu
# Putting the macros on track may raise each row by up to 2.16 um, which the
# north band is kept clear of.
band_bottom = snap(core_y1 - north_band - 2 * bank_height - 2 * 2.16 - row_height, row_height, core_y0)


def lane_of(inst):
    match = re.match(r"u_lane\\?\[(\d+)\\?\]/", inst.getName())
    if not match:
        raise SystemExit(f"macro {inst.getName()} is outside the lanes")
    return int(match.group(1))


def mirror_x(orient):
    return {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}[orient]


def first_pin_offset(master, orient):
    """Centre height of the macro's lowest signal pin after orientation."""
    centres = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centres.append((box.yMin() + box.yMax()) / 2 / dbu)
    offset = min(centres)
    height = master.getHeight() / dbu
    return height - offset if orient in ("MX", "R180") else offset


# Macro pins on M4 sit on the M4 tracks (pitch 0.048 um, offset 0.012 um) and
# the macro on a row boundary, so each one may move up to 2.16 um.
m4_pitch, m4_offset = 0.048, 0.012


def on_track_y(master, orient, y):
    offset = first_pin_offset(master, orient)
    y = snap(y, row_height, core_y0)
    while abs(((y + offset - m4_offset) / m4_pitch) - round((y + offset - m4_offset) / m4_pitch)) > 1e-6:
        y = round(y + row_height, 3)
    return y


def place(inst, x, y, orient):
    master = inst.getMaster()
    if lane_of(inst) >= lanes // 2:
        x = core_x0 + core_x1 - x - master.getWidth() / dbu
        x = snap(x - site_width, site_width, core_x0)
        orient = mirror_x(orient)
    x = snap(x, site_width, core_x0)
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"  {inst.getName():48s} {orient:5s} ({x:8.3f}, {y:8.3f})")


lower_row = on_track_y(bank_master, "R0", band_bottom)
upper_row = on_track_y(bank_master, "MX", lower_row + bank_height)
print(f"south band {lower_row - core_y0:.2f} um, macro rows at y = {lower_row:.3f} and {upper_row:.3f} um, "
      f"north band {core_y1 - upper_row - bank_height:.2f} um")

for lane in range(lanes):
    lane_macros = sorted((inst for inst in macros if lane_of(inst) == lane), key=lambda i: i.getName())
    rams = [inst for inst in lane_macros if inst.getMaster() == ram_master]
    banks = [inst for inst in lane_macros if inst.getMaster() == bank_master]
    if len(rams) != 1 or len(banks) != 4:
        raise SystemExit(f"lane {lane}: expected 1 pattern table and 4 capture banks")

    # Lanes of the eastern half take the layout of their mirror lane in the
    # western half, flipped about the middle of the core in place().
    west_lane = min(lane, lanes - 1 - lane)
    slice_x0 = core_x0 + west_lane * slice_width
    pair_west = slice_x0 + ram_width + channel
    pair_east = pair_west + bank_width + channel

    # Pins of the lower row face east or west into the pair's channel, and
    # the upper row is flipped so all four clock pins meet in the middle.
    place(rams[0], slice_x0, lower_row, "MY")
    place(banks[0], pair_west, lower_row, "MY")
    place(banks[1], pair_east, lower_row, "R0")
    place(banks[2], pair_west, upper_row, "R180")
    place(banks[3], pair_east, upper_row, "MX")

# Keep-outs
# The halo keeps the placer out and the blockage keeps the legalizer out. Rows
# are cut around the same outline when the taps go in.
halo = float(env["MACRO_HALO"])
for inst in macros:
    odb.dbBox_create(inst, to_dbu(halo), to_dbu(halo), to_dbu(halo), to_dbu(halo))
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - to_dbu(halo), box.yMin() - to_dbu(halo),
                          box.xMax() + to_dbu(halo), box.yMax() + to_dbu(halo))

design.evalTclString(
    f"tapcell -distance {env['TAP_DISTANCE']} -tapcell_master {env['TAP_CELL']}"
    f" -endcap_master {env['TAP_CELL']} -halo_width_x {halo} -halo_width_y {halo}")

# Pins
# Both long edges take their pins on M5 tracks (pitch 0.048 um, offset
# 0.012 um). The south edge holds each lane's 114 PHY pins within its own
# slice, receive group first, and the two datapath clocks in the middle.
m5_pitch, m5_offset = 0.048, 0.012
pin_layer = env["PIN_LAYER"]
pin_depth = float(env["PIN_DEPTH"])


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def place_pins(names, x0, x1, edge):
    """Spread the pins evenly from x0 to x1 along the south or north edge."""
    step = (x1 - x0) / max(len(names) - 1, 1)
    for index, name in enumerate(names):
        bterm = block.findBTerm(name)
        if bterm is None:
            raise SystemExit(f"no port {name}")
        x = round(m5_offset + round((x0 + index * step - m5_offset) / m5_pitch) * m5_pitch, 3)
        y = pin_depth / 2 if edge == "south" else die_height - pin_depth / 2
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {pin_layer} -location {{{x} {y:.3f}}}"
            f" -pin_size {{0.024 {pin_depth}}} -force_to_die_boundary")


pin_margin = 1.0
for lane in range(lanes):
    slice_x0 = core_x0 + lane * slice_width
    lane_pins = (bits(f"phy_rx{lane}_data", 56) + [f"phy_rx{lane}_valid"]
                 + bits(f"phy_tx{lane}_data", 56) + [f"phy_tx{lane}_valid"])
    place_pins(lane_pins, slice_x0 + pin_margin, slice_x0 + slice_width - pin_margin, "south")
middle = core_x0 + core_width / 2
place_pins(["clk_g4", "clk_g3"], middle - 0.48, middle + 0.48, "south")

# The north edge holds AHB-Lite around hclk at the middle, then trig_out,
# dp_resetn and the scan controls, with the chain ends spread on both sides.
ahb_pitch = 0.48
ahb_inputs = (["hresetn", "ahb_hsel", "ahb_hready"] + bits("ahb_htrans", 2) + ["ahb_hwrite"]
              + bits("ahb_hsize", 3) + bits("ahb_hburst", 3) + bits("ahb_hprot", 4)
              + bits("ahb_haddr", 16) + bits("ahb_hwdata", 32))
ahb_outputs = (["ahb_hreadyout", "ahb_hresp"] + bits("ahb_hrdata", 32)
               + ["trig_out", "dp_resetn", "scan_clk", "scan_mode", "scan_en"])
west_end = middle - len(ahb_inputs) * ahb_pitch
east_end = middle + len(ahb_outputs) * ahb_pitch
place_pins(ahb_inputs + ["hclk"] + ahb_outputs, west_end, east_end, "north")

chains = int(env["SCAN_CHAINS"])
chain_ends = [[f"scan_in[{chain}]", f"scan_out[{chain}]"] for chain in range(chains)]
west_chains = sum(chain_ends[:chains // 2], [])
east_chains = sum(chain_ends[chains // 2:], [])
place_pins(west_chains, core_x0 + pin_margin, west_end - 2 * ahb_pitch, "north")
place_pins(east_chains, east_end + 2 * ahb_pitch, core_x1 - pin_margin, "north")

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if not bterm.getBPins() or bterm.getFirstPinPlacementStatus() == "NONE"]
if unplaced:
    raise SystemExit(f"ports without a pin: {' '.join(unplaced)}")

# Port registers
# Each receive and transmit register is put beside its own pin, staggered
# over the lowest rows of the core, and fixed while the logic is placed
# around it. The placement stage frees it again for legalization and repair.
# Synthesis names the registers after their nets, so they are found from the
# ports through buffers and inverters.
def port_registers(bterm):
    """Flops reached from a port through cells with one input, or on the
    receive side through the port's only load (phy_rx valid)."""
    found = []
    nets = [bterm.getNet()]
    receive = bterm.getIoType() == "INPUT"
    for _ in range(4):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                if iterm.isInputSignal() != receive:
                    continue
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith("DFF"):
                    found.append(inst)
                    continue
                inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
                outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
                if len(outputs) != 1:
                    continue
                if len(inputs) == 1:
                    following.append((outputs if receive else inputs)[0].getNet())
                elif receive and len([pin for pin in net.getITerms() if pin.isInputSignal()]) == 1:
                    following.append(outputs[0].getNet())
        nets = [net for net in following if net is not None]
    return found


port_rows = int(env["PORT_ROWS"])
row_orient = {row.getOrigin()[1]: row.getOrient() for row in block.getRows()}
phy_pins = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("phy_")),
                  key=lambda bterm: bterm.getBBox().xMin())
held = 0
for index, bterm in enumerate(phy_pins):
    pin_x = (bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2 / dbu
    for inst in port_registers(bterm):
        if inst.getPlacementStatus() == "FIRM":
            continue
        width = inst.getMaster().getWidth() / dbu
        x = snap(pin_x - width / 2, site_width, core_x0)
        y = core_y0 + (index % port_rows) * row_height
        inst.setOrient(row_orient[to_dbu(y)])
        inst.setLocation(to_dbu(x), to_dbu(y))
        inst.setPlacementStatus("FIRM")
        held += 1
print(f"{held} port registers placed at their pins")

# Macro clock gates
# Each SRAM clock pin has a clock gate of its own, found as the only driver of
# the pin's net. The gate takes its final drive here, so its place is legal as
# it stands. A pin loads 25 fF. At the Liberty tables' 23 fF point an ICGx2
# gives 79 ps of slew at TT against the limit of 60, so a write or pattern
# table clock takes an ICGx8DC (22 ps at TT, 33 ps at SS) and a read clock an
# ICGx5 (36 ps at TT), whose 2.4 fF clock pin loads hclk's few leaf-level nets
# less than the ICGx8DC's 6.4 fF. The gate is put outside the halo at
# the pin's edge: on the pin's row
# where that is free, else on the nearest free site of the rows next to it,
# clear of the taps, the end caps and the gates placed before it. It stays
# FIRM through placement (flow/global_place.tcl) and the clock tree stage
# feeds it in place of a leaf buffer, so the gated wire to the pin stays
# under a few microns.
macro_clock_pins = {"fakeregfile_128x64": ("wclk", "rclk"), "fakeram_256x64": ("clk",)}
db = block.getDataBase()
gate_masters = {"wclk": "ICGx8DC_ASAP7_75t_SL", "clk": "ICGx8DC_ASAP7_75t_SL", "rclk": "ICGx5_ASAP7_75t_SL"}
taken = []
for inst in block.getInsts():
    if inst.getPlacementStatus() in ("FIRM", "PLACED", "LOCKED") and not inst.getMaster().isBlock():
        box = inst.getBBox()
        taken.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    taken.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
row_spans = {}
for row in block.getRows():
    box = row.getBBox()
    row_spans.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))


def free(x0, y0, x1, y1):
    if not any(a <= x0 and x1 <= b for a, b in row_spans.get(y0, [])):
        return False
    return not any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in taken)


gates = 0
for inst in macros:
    box = inst.getBBox()
    for name in macro_clock_pins[inst.getMaster().getName()]:
        iterm = inst.findITerm(name)
        net = iterm.getNet()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()] if net else []
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("ICG"):
            raise SystemExit(f"{inst.getName()}/{name} is not driven by a clock gate")
        gate = drivers[0].getInst()
        master = db.findMaster(gate_masters[name])
        if master is None:
            raise SystemExit(f"no master {gate_masters[name]}")
        gate.swapMaster(master)
        pin = iterm.getBBox()
        pin_x = (pin.xMin() + pin.xMax()) / 2
        pin_y = (pin.yMin() + pin.yMax()) / 2 / dbu
        width = to_dbu(master.getWidth() / dbu)
        height = to_dbu(row_height)
        west = pin_x - box.xMin() < box.xMax() - pin_x
        if west:
            first_x = to_dbu(snap(box.xMin() / dbu - halo - master.getWidth() / dbu - site_width,
                                  site_width, core_x0) - site_width)
        else:
            first_x = to_dbu(snap(box.xMax() / dbu + halo, site_width, core_x0))
        pin_row = to_dbu(snap(pin_y - row_height, row_height, core_y0))
        place_at = None
        for step in range(40):
            x = first_x - step * to_dbu(site_width) if west else first_x + step * to_dbu(site_width)
            for rows in (0, 1, -1, 2, -2):
                y = pin_row + rows * height
                if free(x, y, x + width, y + height):
                    place_at = (x, y)
                    break
            if place_at:
                break
        if place_at is None:
            raise SystemExit(f"no free site beside {inst.getName()}/{name}")
        x, y = place_at
        gate.setOrient(row_orient[y])
        gate.setLocation(x, y)
        gate.setPlacementStatus("FIRM")
        taken.append((x, y, x + width, y + height))
        distance = abs((x + width / 2) - pin_x) / dbu + abs((y + height / 2) / dbu - pin_y)
        print(f"  {gate.getName():56s} {master.getName():20s} ({x / dbu:8.3f}, {y / dbu:8.3f}) "
              f"for {inst.getName()}/{name}, {distance:.2f} um from the pin")
        gates += 1
print(f"{gates} macro clock gates placed at their pins")

# Result
stdcell_area = sum(inst.getMaster().getArea() for inst in block.getInsts()
                   if not inst.getMaster().isBlock()) / dbu**2
print(f"utilization {100 * (stdcell_area + macro_area) / (core_width * core_height):.1f}% "
      f"with taps, {len(block.getRows())} rows")
design.writeDb(f"{build}/2_floorplan.odb")
