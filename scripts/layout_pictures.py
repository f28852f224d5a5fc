"""Draws the placement by unit, the clock trees and the spare cells of an hpd database or DEF.

Run with openroad -python -no_splash -exit -threads 4 scripts/layout_pictures.py DESIGN OUTDIR
"""
import argparse
import collections
import os
import re
import struct
import sys
import zlib

import odb
import pya

# top-level units, first match wins
UNITS = [
    ("mixers", "#1f77b4", r"g_lane\[\d+\]\.u_mixer\."),
    ("ADC capture and NCOs", "#9ecae1", r"(u_adc_capture|g_lane\[\d+\]\.u_nco)\."),
    ("dump writer", "#17becf", r"u_dump_writer\."),
    ("dump reader", "#e377c2", r"u_dump_reader\."),
    ("moving average 1", "#2ca02c", r"u_ma_sec1\."),
    ("moving average 2", "#98df8a", r"u_ma_sec2\."),
    ("CORDIC", "#ff7f0e", r"u_combiner\.u_cordic\."),
    ("combiner", "#d62728", r"u_combiner\."),
    ("history", "#8c564b", r"u_history\."),
    ("link pass-through", "#9467bd", r"u_passthrough\."),
    ("register port and banks", "#e7ba52", r"(u_regport|u_sys_regs|u_adc_regs|u_bridge_sys|u_bridge_adc)\."),
    ("clock control and resets", "#000000", r"(u_occ_sys|u_occ_adc|u_mux_reg|u_rst_sys|u_rst_adc|u_rst_reg|u_rst_all)\."),
    ("SRAM tie-offs", "#393b79", r"(u_dump_i|u_dump_q|u_ma1|u_ma2|u_hist0|u_hist1)\."),
]
FLOW_CELLS = ("added by the flow", "#d0d0d0")

DOMAINS = [
    ("clk_sys", "#d62728", "#7f0000", ["clk_sys"]),
    ("clk_adc", "#1f77b4", "#08306b", ["clk_adc"]),
    ("clk_reg / clk_scan", "#2ca02c", "#00441b", ["clk_reg", "clk_scan"]),
]

# A net wider than this is a reset, enable or select and says nothing about
# which unit a gate next to it belongs to.
VOTE_FANOUT = 16

WIDTH_PX = 1200
MARGIN = 45.0
LEGEND_COLUMNS = 4
# KLayout's sans-serif stroke font, which scales with the text size
FONT = "2"
OVERSAMPLING = 1
TEXT = 19.0
MACRO_TEXT = 30.0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="routed or placed .odb, or a .def")
    parser.add_argument("outdir", help="folder for place.png, clock_tree.png and spares.png")
    return parser.parse_args()


def read_design(path):
    if not os.path.isfile(path):
        sys.exit("no design at %s" % path)
    database = odb.dbDatabase.create()
    if not path.endswith(".def"):
        odb.read_db(database, path)
        return database.getChip().getBlock()

    # DEF needs the kit views of every master it places
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    odb.read_lef(database, os.path.join(platform, "sg13g2_tech.lef"))
    odb.read_lef(database, os.path.join(platform, "sg13g2_stdcell.lef"))
    with open(path) as stream:
        macros = sorted(set(re.findall(r"\bRM_IHPSG13_\w+", stream.read())))
    for macro in macros:
        odb.read_lef(database, os.path.join(sram, macro + ".lef"))
    odb.read_def(database.getTech(), path)
    return database.getChip().getBlock()


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def plain_name(name):
    return name.replace("\\", "")


def unit_of_name(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def drawn_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]


def spread(unit, open_cells, voters):
    """Give open cells the majority unit of their voters, one ring per pass."""
    while True:
        found = {}
        for number in open_cells:
            tally = collections.Counter(unit[other] for other in voters[number] if unit[other] is not None)
            if tally:
                found[number] = tally.most_common(1)[0][0]
        if not found:
            return [number for number in open_cells if unit[number] is None]
        for number, value in found.items():
            unit[number] = value
        open_cells = [number for number in open_cells if unit[number] is None]


def assign_units(block, cells):
    """Unit index per cell, or None for cells added by the flow.

    Only flops and wrapper cells keep their hierarchical names after the flat
    synthesis, while gates are named _N_. A gate is taken to belong to the
    unit of the registers it feeds, because the units register their outputs
    and put their logic in front of their own flops. Gates whose loads never
    reach a named cell (those driving only pins or SRAMs) take the majority
    of their neighbours on narrow nets instead.
    """
    index_of = {inst.getId(): number for number, inst in enumerate(cells)}
    unit = [None] * len(cells)
    added = [False] * len(cells)
    unknown = []
    for number, inst in enumerate(cells):
        name = plain_name(inst.getName())
        unit[number] = unit_of_name(name)
        if unit[number] is not None:
            continue
        if re.match(r"(u_\w+|g_lane\[\d+\])\.", name):
            unknown.append(name)
        elif not re.fullmatch(r"_\d+_", name) and "$" not in name:
            added[number] = True
    if unknown:
        sys.exit("no unit for %d instances, for example %s" % (len(unknown), unknown[0]))

    # loads of each cell, and neighbours on narrow nets
    loads = collections.defaultdict(list)
    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        drivers = []
        receivers = []
        for iterm in net.getITerms():
            number = index_of.get(iterm.getInst().getId())
            if number is None:
                continue
            if iterm.isOutputSignal():
                drivers.append(number)
            else:
                receivers.append(number)
        for number in drivers:
            loads[number].extend(receivers)
        members = drivers + receivers
        if len(members) <= VOTE_FANOUT:
            for number in members:
                neighbours[number].extend(other for other in members if other != number)

    open_cells = [number for number in range(len(cells)) if unit[number] is None]
    open_cells = spread(unit, open_cells, loads)
    open_cells = spread(unit, open_cells, neighbours)
    unattributed = sum(1 for number in open_cells if not added[number])
    return [None if added[number] else unit[number] for number in range(len(cells))], unattributed


def clock_trees(block):
    """Domain of every net and cell reached from the clock pins."""
    net_domain = {}
    cell_domain = {}
    sinks = collections.Counter()
    for domain, (_, _, _, pins) in enumerate(DOMAINS):
        for pin in pins:
            stack = [block.findBTerm(pin).getNet()]
            while stack:
                net = stack.pop()
                if net.getId() in net_domain:
                    continue
                net_domain[net.getId()] = (domain, net)
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    master = inst.getMaster().getName()
                    # flops, latches and SRAMs end a tree, and a clock gate passes only its CLK
                    if inst.getMaster().isBlock() or re.search(r"_s?df|_dl[hl]", master):
                        sinks[domain] += 1
                        continue
                    if "gcp" in master and iterm.getMTerm().getName() != "CLK":
                        continue
                    cell_domain.setdefault(inst.getId(), (domain, inst))
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            stack.append(output.getNet())
    return net_domain, cell_domain, sinks


def wire_segments(net):
    """Centre lines of the routed wire, or fly lines from the driver when unrouted."""
    wire = net.getWire()
    if wire is None:
        ends = [iterm.getBBox() for iterm in net.getITerms()]
        drivers = [iterm.getBBox() for iterm in net.getITerms() if iterm.isOutputSignal()]
        drivers += [bterm.getBBox() for bterm in net.getBTerms()]
        if not drivers:
            return [], False
        return [(centre(drivers[0]), centre(box)) for box in ends], False

    segments = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2]) if opcode == odb.dbWireDecoder.POINT \
                else tuple(decoder.getPoint_ext()[:2])
            if previous is not None and previous != point:
                segments.append((previous, point))
            previous = point
    return segments, True


class Picture:
    """A scratch layout drawn with the KLayout layout view."""

    def __init__(self, block, legend_rows):
        self.die = block.getDieArea()
        self.micron = block.getDefUnits()
        self.layout = pya.Layout()
        self.layout.dbu = 1.0 / self.micron
        self.top = self.layout.create_cell(block.getName())
        self.styles = []

        # canvas: die, pin margin, legend rows below
        self.scale = (WIDTH_PX - 2) / (self.die.dx() / self.micron + 2 * MARGIN)
        self.row = 1.7 * TEXT
        legend_height = legend_rows * self.row + MARGIN + TEXT
        self.canvas = pya.DBox(self.die.xMin() / self.micron - MARGIN,
                               self.die.yMin() / self.micron - MARGIN - legend_height,
                               self.die.xMax() / self.micron + MARGIN,
                               self.die.yMax() / self.micron + MARGIN)
        self.legend_top = self.die.yMin() / self.micron - MARGIN - TEXT
        self.legend_entry = 0

    def style(self, fill, frame=None, hollow=False, width=1):
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((layer, fill, frame or fill, hollow, width))
        return layer

    def label_style(self, colour="#000000"):
        # The view marks each text origin in the frame colour, so text layers get a white frame.
        return self.style(colour, "#ffffff")

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))

    def line(self, layer, start, end, width_um):
        path = pya.Path([pya.Point(*start), pya.Point(*end)], int(width_um * self.micron))
        self.top.shapes(layer).insert(path)

    def dot(self, layer, x, y, radius_um):
        circle = pya.Polygon.ellipse(pya.Box(int(x), int(y), int(x), int(y)).enlarged(int(radius_um * self.micron)), 12)
        self.top.shapes(layer).insert(circle)

    def text(self, layer, string, x_um, y_um, height_um, halign=pya.Text.HAlignLeft, valign=pya.Text.VAlignBottom):
        text = pya.Text(string, int(x_um * self.micron), int(y_um * self.micron))
        text.size = int(height_um * self.micron)
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def legend(self, swatch_layer, text_layer, label, shape="box"):
        column = self.legend_entry % LEGEND_COLUMNS
        row = self.legend_entry // LEGEND_COLUMNS
        self.legend_entry += 1
        width = (self.canvas.width() - 2 * MARGIN) / LEGEND_COLUMNS
        x = self.canvas.left + MARGIN + column * width
        y = self.legend_top - (row + 1) * self.row
        unit = self.micron
        if shape == "box":
            self.box(swatch_layer, x * unit, y * unit, (x + 1.6 * TEXT) * unit, (y + TEXT) * unit)
        elif shape == "line":
            self.line(swatch_layer, (x * unit, (y + TEXT / 2) * unit), ((x + 1.6 * TEXT) * unit, (y + TEXT / 2) * unit), 3.5)
        else:
            self.dot(swatch_layer, (x + 0.8 * TEXT) * unit, (y + TEXT / 2) * unit, TEXT / 3)
        self.text(text_layer, label, x + 2.2 * TEXT, y + 0.1 * TEXT, TEXT * 0.8)

    def save(self, path):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", FONT)
        view.set_config("text-color", "#000000")
        view.set_config("text-point-mode", "false")
        view.set_config("cell-box-visible", "false")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, hollow, width in self.styles:
            info = self.layout.get_info(layer)
            node = pya.LayerPropertiesNode()
            node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 1 if hollow else 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(round(self.canvas.height() * self.scale))
        view.save_image_with_options(path, WIDTH_PX, height, 0, OVERSAMPLING, 0, self.canvas, False)
        mark_generated(path)
        return WIDTH_PX, height


def mark_generated(path):
    with open(path, "rb") as stream:
        data = stream.read()
    chunk = b"Comment\0Generated by scripts/layout_pictures.py"
    text = struct.pack(">I", len(chunk)) + b"tEXt" + chunk + struct.pack(">I", zlib.crc32(b"tEXt" + chunk))
    with open(path, "wb") as stream:
        stream.write(data[:33] + text + data[33:])


def draw_outline(picture, block):
    frame = picture.style("#000000", hollow=True, width=2)
    die = picture.die
    picture.box(frame, die.xMin(), die.yMin(), die.xMax(), die.yMax())

    # pin marks stand outside the die edge
    marks = picture.style("#404040")
    length = 12 * picture.micron
    half = 1.0 * picture.micron
    for bterm in block.getBTerms():
        box = bterm.getBBox()
        x, y = centre(box)
        if box.yMax() >= die.yMax():
            picture.box(marks, x - half, die.yMax(), x + half, die.yMax() + length)
        elif box.yMin() <= die.yMin():
            picture.box(marks, x - half, die.yMin() - length, x + half, die.yMin())
        elif box.xMin() <= die.xMin():
            picture.box(marks, die.xMin() - length, y - half, die.xMin(), y + half)
        else:
            picture.box(marks, die.xMax(), y - half, die.xMax() + length, y + half)


def draw_macros(picture, block, colour, label_colour):
    outline = picture.style(colour, hollow=True, width=2)
    label = picture.label_style(label_colour)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            picture.box(outline, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            name = plain_name(inst.getName()).split(".")[0]
            x, y = centre(box)
            picture.text(label, name, x / picture.micron, y / picture.micron, MACRO_TEXT,
                         pya.Text.HAlignCenter, pya.Text.VAlignCenter)


def place_picture(block, path):
    cells = drawn_cells(block)
    units, unattributed = assign_units(block, cells)
    picture = Picture(block, 1 + len(UNITS) // LEGEND_COLUMNS)

    added = picture.style(FLOW_CELLS[1])
    layers = [picture.style(colour) for _, colour, _ in UNITS]
    counts = collections.Counter()
    for inst, unit in zip(cells, units):
        box = inst.getBBox()
        picture.box(added if unit is None else layers[unit], box.xMin(), box.yMin(), box.xMax(), box.yMax())
        counts[unit] += 1

    draw_macros(picture, block, "#000000", "#000000")
    draw_outline(picture, block)

    legend_text = picture.label_style()
    for unit, (label, _, _) in enumerate(UNITS):
        picture.legend(layers[unit], legend_text, label)
    picture.legend(added, legend_text, FLOW_CELLS[0])

    size = picture.save(path)
    print("%s: %dx%d, %d cells, %d unattributed gates drawn as flow cells"
          % (path, size[0], size[1], len(cells), unattributed))
    for unit, (label, colour, _) in enumerate(UNITS):
        print("  %-26s %s %6d" % (label, colour, counts[unit]))
    print("  %-26s %s %6d" % (FLOW_CELLS[0], FLOW_CELLS[1], counts[None]))


def clock_picture(block, path):
    net_domain, cell_domain, sinks = clock_trees(block)
    picture = Picture(block, 2)

    wires = [picture.style(colour) for _, colour, _, _ in DOMAINS]
    draw_macros(picture, block, "#808080", "#808080")
    draw_outline(picture, block)

    lengths = collections.Counter()
    unrouted = collections.Counter()
    for domain, net in net_domain.values():
        segments, routed = wire_segments(net)
        unrouted[domain] += not routed
        for start, end in segments:
            picture.line(wires[domain], start, end, 2.0)
            lengths[domain] += abs(end[0] - start[0]) + abs(end[1] - start[1])

    # buffers as dots, gates and muxes as squares
    dots = [picture.style(dark) for _, _, dark, _ in DOMAINS]
    squares = picture.style("#000000")
    buffers = collections.Counter()
    for domain, inst in cell_domain.values():
        x, y = centre(inst.getBBox())
        if re.search(r"_(buf|inv|dlygate)", inst.getMaster().getName()):
            picture.dot(dots[domain], x, y, 4.5)
            buffers[domain] += 1
        else:
            half = 6 * picture.micron
            picture.box(squares, x - half, y - half, x + half, y + half)

    # clock pin names, either side of a pair
    names = picture.label_style()
    sides = collections.defaultdict(list)
    for _, _, _, pins in DOMAINS:
        for pin in pins:
            box = block.findBTerm(pin).getBBox()
            sides[box.yMax() >= picture.die.yMax()].append((centre(box)[0] / picture.micron, pin))
    for north, pins in sides.items():
        if north:
            y = picture.die.yMax() / picture.micron + 16
            valign = pya.Text.VAlignBottom
        else:
            y = picture.die.yMin() / picture.micron - 16
            valign = pya.Text.VAlignTop
        for order, (x, pin) in enumerate(sorted(pins)):
            if order % 2 == 0 and len(pins) > 1:
                picture.text(names, pin, x - 6, y, TEXT * 0.9, pya.Text.HAlignRight, valign)
            else:
                picture.text(names, pin, x + 6, y, TEXT * 0.9, pya.Text.HAlignLeft, valign)

    buffer_swatch = picture.style("#404040")
    for domain, (label, _, _, _) in enumerate(DOMAINS):
        picture.legend(wires[domain], names, "%s (%d buffers)" % (label, buffers[domain]), "line")
    picture.legend(buffer_swatch, names, "clock buffer or inverter", "dot")
    picture.legend(squares, names, "clock gate or clock mux")

    size = picture.save(path)
    print("%s: %dx%d" % (path, size[0], size[1]))
    for domain, (label, _, _, _) in enumerate(DOMAINS):
        nets = sum(1 for value, _ in net_domain.values() if value == domain)
        print("  %-20s %4d nets (%d drawn as fly lines) %4d buffers %5d sinks %7.0f um drawn"
              % (label, nets, unrouted[domain], buffers[domain], sinks[domain], lengths[domain] / picture.micron))
    marked = {net.getId() for net in block.getNets() if net.getSigType() == "CLOCK"}
    print("  clock nets not reached from a clock pin: %d" % len(marked - set(net_domain)))


def spare_picture(block, path):
    """Spare cells over the placement, free and used, each drawn larger than its cell."""
    picture = Picture(block, 1)
    others = picture.style("#e0e0e0")
    free = picture.style("#1f77b4")
    used = picture.style("#d62728")
    counts = collections.Counter()
    spares = []
    for inst in drawn_cells(block):
        if inst.getName().startswith("spare_"):
            spares.append(inst)
            continue
        box = inst.getBBox()
        picture.box(others, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    draw_macros(picture, block, "#000000", "#000000")
    draw_outline(picture, block)
    half = 3.5 * picture.micron
    for inst in spares:
        output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        net = output[0].getNet() if output else None
        is_used = net is not None and not net.getName().startswith("spare_")
        x, y = centre(inst.getBBox())
        picture.box(used if is_used else free, x - half, y - half, x + half, y + half)
        counts[is_used] += 1
    legend_text = picture.label_style()
    picture.legend(free, legend_text, "free spare cell (%d)" % counts[False])
    picture.legend(used, legend_text, "used spare cell (%d)" % counts[True])
    picture.legend(others, legend_text, "other cells")
    size = picture.save(path)
    print("%s: %dx%d, %d spare cells, %d used" % (path, size[0], size[1], len(spares), counts[True]))


def main():
    arguments = parse_arguments()
    block = read_design(arguments.design)
    os.makedirs(arguments.outdir, exist_ok=True)
    place_picture(block, os.path.join(arguments.outdir, "place.png"))
    clock_picture(block, os.path.join(arguments.outdir, "clock_tree.png"))
    spare_picture(block, os.path.join(arguments.outdir, "spares.png"))


main()
