#!/usr/bin/env python3
# Layout pictures of a level by unit, and of the top's core clock tree
import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# units of each level: key, legend text, colour
UNITS = {
    "prach_top": [
        ("partition", "lane partition", "#e3e3e3"),
        ("sram_bank", "occasion SRAM", "#00573f"),
        ("sram_transform", "working SRAM", "#002a55"),
        ("merge", "merge", "#e69f00"),
        ("occasion", "occasion control", "#56b4e9"),
        ("bank", "occasion banks", "#009e73"),
        ("transform", "transform (FFT)", "#0050a0"),
        ("formatter", "formatter output", "#d55e00"),
        ("registers", "AHB-Lite registers", "#cc79a7"),
        ("clock", "clock tree cells", "#000000"),
        ("other", "other", "#a8a8a8"),
    ],
    "prach_lane": [
        ("crossing", "crossing FIFO", "#e69f00"),
        ("filter", "filter bank", "#0050a0"),
        ("rotation", "carrier rotation", "#56b4e9"),
        ("nco", "NCO", "#d55e00"),
        ("halfband", "half-band", "#009e73"),
        ("clock", "clock tree cells", "#000000"),
        ("other", "other", "#a8a8a8"),
    ],
}

# Cells are matched by the RTL hierarchy in their names, first rule first.
# Yosys names a flop after the widest net on its output, which is often the
# level's own signal between two units, so those signals name their driver.
RULES = {
    "prach_top": [
        (r"u_transform\.u_unload\.|fmt_", "formatter"),
        (r"u_bank(\[|_port)|bank_(read_data|rd_valid|rd_data|rd_stall|freed)|read_select|release_select", "bank"),
        (r"u_transform\.|turnaround|bank_rd_|bank_release|release_carrier|job_take|occasion_sent|sent_carrier",
         "transform"),
        (r"u_occasion\.|cfg_|cmd_|job_|evt_", "occasion"),
        (r"u_merge\.|sample_|queue_overflow", "merge"),
        (r"u_regs\.|reg_|ahb_", "registers"),
        (r"u_core_reset|core_rst_n_sync|scan_", "other"),
    ],
    "prach_lane": [
        (r"u_crossing\.|fifo_data|fifo_valid|sts_dropped", "crossing"),
        (r"u_filter_bank\.|branch_|fifo_pop", "filter"),
        (r"u_rotation\.|sums_ready|even_|odd_", "rotation"),
        (r"u_nco\.|mix_", "nco"),
        (r"u_halfband\.|car_", "halfband"),
        (r"u_\w+_reset_\w*sync|\w*reset\w*_n|lane_run|scan_", "other"),
    ],
}

# Gates and buffers that Yosys and the flow add have no hierarchy in their
# names. They take the unit of the logic they feed, nearest first, and what
# feeds nothing with a unit takes the unit of its drivers.
UNNAMED = re.compile(r"_\d+_$|(place|hold|rebuffer|wire|clone|split|load_slew|input|output)\d*$")
CLOCK_LOADS = re.compile(r"clkload\d+$")

# Nets of more fanout than this are resets, scan enables and the like, which
# would carry one unit's name all over the block.
MAX_FANOUT = 64


class Design:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.pins = {}
        self.nets = []
        self.die = None
        self.micron = None
        with open(path) as data:
            for line in data:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "cell":
                    box = db.Box(*(int(value) for value in fields[4:8]))
                    self.cells[fields[1]] = (fields[2], box)
                elif fields[0] == "net":
                    self.nets.append((fields[1], fields[2], fields[3], fields[4:]))
                elif fields[0] == "pin":
                    self.pins[(fields[1], fields[2])] = db.Point(int(fields[3]), int(fields[4]))
                elif fields[0] == "port":
                    self.ports[fields[1]] = db.Point(int(fields[3]), int(fields[4]))
                elif fields[0] == "die":
                    self.die = db.Box(*(int(value) for value in fields[1:5]))
                    self.micron = int(fields[5])
                else:
                    sys.exit(f"pictures: unknown line in {path}: {line[:80]}")
        if self.die is None or not self.cells or not self.nets:
            sys.exit(f"pictures: {path} lacks the die, the cells or the nets")


def unit_of(rules, name):
    plain = name.replace("\\", "")
    return next((unit for pattern, unit in rules if pattern.match(plain)), None)


def label_cells(block, design):
    rules = [(re.compile(pattern), unit) for pattern, unit in RULES[block]]
    clock_drivers = {driver for _, kind, driver, _ in design.nets if kind == "CLOCK"}
    drawn = {}
    source = {}
    how = Counter()
    unmatched = Counter()
    for name, (master, _) in design.cells.items():
        unit = unit_of(rules, name)
        if master.startswith("fakeram"):
            drawn[name] = f"sram_{unit}"
            source[name] = unit
        elif master == "prach_lane":
            drawn[name] = "partition"
        elif name in clock_drivers or CLOCK_LOADS.match(name):
            drawn[name] = "clock"
        elif unit:
            drawn[name] = source[name] = unit
        elif not UNNAMED.match(name):
            unmatched[re.sub(r"[\[\\.$].*|\d+$", "", name)] += 1
    how["labelled by name"] = len(drawn)

    # signal graph without clock and high-fanout nets
    fanin = defaultdict(list)
    fanout = defaultdict(list)
    for _, kind, driver, loads in design.nets:
        if kind == "CLOCK" or len(loads) > MAX_FANOUT or not driver:
            continue
        for load in loads:
            fanin[load].append(driver)
            fanout[driver].append(load)
    for load in fanin:
        if load.startswith("PORT:") and unit_of(rules, load[5:]):
            source[load] = unit_of(rules, load[5:])

    for neighbours, kind in ((fanin, "labelled by the logic they feed"), (fanout, "labelled by their drivers")):
        frontier = list(source)
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for other in neighbours[name]:
                    if other in design.cells and other not in drawn:
                        votes[other][source[name]] += 1
            for other, count in votes.items():
                drawn[other] = source[other] = count.most_common(1)[0][0]
            how[kind] += len(votes)
            frontier = list(votes)

    for name in design.cells:
        if name not in drawn:
            drawn[name] = "other"
            how["left without a unit"] += 1
    for kind, count in how.items():
        print(f"pictures: {block} cells {kind}: {count}")
    for prefix, count in unmatched.most_common():
        print(f"pictures: {block} named cells without a rule: {prefix} ({count})")
    return drawn


def shade(hue, fade):
    value = int(hue[1:], 16)
    channels = [(value >> shift) & 255 for shift in (16, 8, 0)]
    return "#" + "".join("%02x" % round(channel + (255 - channel) * fade) for channel in channels)


class Picture:
    """Plain shapes on numbered layers, rendered by a LayoutView."""

    def __init__(self, design, width, legend_share):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design.micron
        self.top = self.layout.create_cell("picture")
        die = self.die = design.die
        self.width = width
        margin = die.width() // 40
        right = die.right + margin + int(die.width() * legend_share)
        self.scale = (right - die.left + margin) / width
        self.frame = db.Box(die.left - margin, die.bottom - margin, right, die.top + self.pixels(30))
        self.legend_left = die.right + margin
        self.layers = []
        self.texts = self.layer("#000000", line_width=0)
        self.layer("#ffffff", "#000000").insert(die)

    def pixels(self, count):
        return int(count * self.scale)

    def layer(self, fill, frame=None, line_width=1):
        number = len(self.layers) + 1
        self.layers.append((number, int(fill[1:], 16), int((frame or fill)[1:], 16), line_width))
        return self.top.shapes(self.layout.layer(number, 0))

    def text(self, string, left, y):
        label = db.Text(string, db.Trans(db.Point(left, y)))
        label.valign = db.VAlign.VAlignCenter
        self.texts.insert(label)

    def title(self, string):
        self.text(string, self.die.left, self.die.top + self.pixels(16))

    def legend(self, entries):
        """entries: (layer, text, kind) with kind box, line or heading"""
        row = self.pixels(21)
        top = self.die.top - self.pixels(8)
        left = self.legend_left
        for index, (swatch, string, kind) in enumerate(entries):
            y = top - index * row
            if kind == "heading":
                self.text(string, left, y)
                continue
            if kind == "line":
                swatch.insert(db.Edge(left, y, left + self.pixels(16), y))
            else:
                swatch.insert(db.Box(left, y - self.pixels(6), left + self.pixels(16), y + self.pixels(6)))
            self.text(string, left + self.pixels(24), y)

    def save(self, path, comment):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("default-font-size", "2")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()

        # Later layers are drawn over earlier ones, so the text goes last.
        for number, fill, frame, line_width in self.layers[1:] + self.layers[:1]:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = line_width
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        height = round(self.width * self.frame.height() / self.frame.width())
        view.save_image_with_options(path, self.width, height, 0, 1, 0, self.frame.to_dtype(self.layout.dbu), False)

        # where the picture came from, in a PNG text chunk
        with open(path, "rb") as image:
            data = image.read()
        chunk = b"tEXt" + b"Comment\0" + comment.encode()
        block = struct.pack(">I", len(chunk) - 4) + chunk + struct.pack(">I", zlib.crc32(chunk))
        end = data.rindex(b"IEND") - 4
        with open(path, "wb") as image:
            image.write(data[:end] + block + data[end:])
        print(f"pictures: wrote {path} ({self.width} x {height} px, {len(data) + len(block)} bytes)")


def draw_cells(picture, block, design, drawn, fade=0.0):
    counts = Counter(drawn.values())
    entries = {}
    shapes = {}
    for key, text, hue in UNITS[block]:
        if counts[key] == 0 and key != "other":
            sys.exit(f"pictures: no cell of {block} fell into {text}, so the rules no longer fit the names")
        if key == "partition":
            shapes[key] = picture.layer(shade(hue, fade), shade("#000000", fade))
        else:
            shapes[key] = picture.layer(shade(hue, fade))
        if key == "partition" or key.startswith("sram"):
            entries[key] = (shapes[key], text, "box")
        else:
            entries[key] = (shapes[key], f"{text}  {counts[key]:,}", "box")
    for name, (master, box) in design.cells.items():
        shapes[drawn[name]].insert(box)
        if master == "prach_lane":
            picture.text(name, box.left + picture.pixels(8), box.top - picture.pixels(14))
    return entries


def units_picture(arguments, design):
    drawn = label_cells(arguments.block, design)
    picture = Picture(design, arguments.width, arguments.legend)
    entries = draw_cells(picture, arguments.block, design, drawn)
    picture.title(f"{arguments.block}, {os.path.basename(arguments.database)}: cells by unit")
    picture.legend(list(entries.values()))
    picture.save(arguments.png, f"Generated by scripts/pictures.py from {arguments.database}")
    counts = Counter(drawn.values())
    for key, text, _ in UNITS[arguments.block]:
        print(f"pictures: {arguments.block} {text}: {counts[key]} cells")


def clock_picture(arguments, design):
    drawn = label_cells(arguments.block, design)
    driven = {}
    for net, kind, driver, loads in design.nets:
        if kind == "CLOCK":
            driven[driver] = (net, loads)

    # The tree is followed from the port through buffers and clock gates.
    # Everything behind a gate is drawn in the gated colour.
    edges = []
    gated = set()
    frontier = ["PORT:" + arguments.clock]
    while frontier:
        following = []
        for driver in frontier:
            net, loads = driven.get(driver, (None, []))
            for load in loads:
                edges.append((driver, load, net))
                if load in driven:
                    following.append(load)
                    if driver in gated or design.cells[load][0].startswith("ICG"):
                        gated.add(load)
        frontier = following
    tree = {load for _, load, _ in edges if load in driven}
    branch = {name for name in tree if name.startswith("partition_clock_")}
    if not branch or not gated:
        sys.exit(f"pictures: no partition_clock_* branch or no clock gate under {arguments.clock}")

    def position(name, net=None):
        if name.startswith("PORT:"):
            return design.ports[name[5:]]
        return design.pins.get((net, name), design.cells[name][1].center())

    picture = Picture(design, arguments.width, arguments.legend)
    unit_entries = draw_cells(picture, arguments.block, design, drawn, fade=0.7)
    sinks = picture.layer("#7f7f7f")
    trunk = picture.layer("#000000", line_width=2)
    gated_trunk = picture.layer("#7b2cbf", line_width=2)
    partition = picture.layer("#e8000b", line_width=3)
    buffers = picture.layer("#000000")
    gated_buffers = picture.layer("#7b2cbf")
    branch_buffers = picture.layer("#e8000b")
    for driver, load, net in edges:
        edge = db.Edge(position(driver), position(load, net))
        if driver in branch or load in branch:
            partition.insert(edge)
        elif load not in tree:
            sinks.insert(edge)
        elif load in gated:
            gated_trunk.insert(edge)
        else:
            trunk.insert(edge)
    for name in tree:
        if name in branch:
            branch_buffers.insert(db.Box(position(name), position(name)).enlarged(picture.pixels(4)))
        else:
            (gated_buffers if name in gated else buffers).insert(
                db.Box(position(name), position(name)).enlarged(picture.pixels(2)))

    picture.title(f"{arguments.block}, {os.path.basename(arguments.database)}: {arguments.clock} tree")
    ungated = len(tree) - len(branch) - len(gated)
    entries = [
        (buffers, f"clock buffers  {ungated}", "box"),
        (gated_buffers, f"gated (transform)  {len(gated)}", "box"),
        (branch_buffers, f"partition_clock_*  {len(branch)}", "box"),
        (trunk, "buffer to buffer", "line"),
        (gated_trunk, "gated, buffer to buffer", "line"),
        (sinks, "leaf to registers, SRAMs", "line"),
        (partition, "partition branch", "line"),
        (None, "cells by unit", "heading"),
    ] + [entry for key, entry in unit_entries.items() if key != "clock"]
    picture.legend(entries)
    picture.save(arguments.png, f"Generated by scripts/pictures.py from {arguments.database}")
    print(f"pictures: {arguments.clock} tree of {len(tree)} cells: {len(branch)} partition_clock_*, "
          f"{len(gated)} behind the gate, {len(edges)} connections")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("units", "clock"))
    parser.add_argument("--data", required=True, help="lines written by scripts/picture_data.tcl")
    parser.add_argument("--database", required=True, help="the database they came from")
    parser.add_argument("--block", required=True, choices=sorted(UNITS))
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000, help="pixels")
    parser.add_argument("--legend", type=float, default=0.5, help="legend width over die width")
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()
    design = Design(arguments.data)
    if arguments.kind == "units":
        units_picture(arguments, design)
    else:
        clock_picture(arguments, design)


if __name__ == "__main__":
    main()
