#!/usr/bin/env python3
"""Workload power of one level at TT by category, unit, Vt flavour and clock gate."""

import argparse
import collections
import json
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path


class InputError(Exception):
    pass


def read_table(path, columns, numeric=()):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input {path}")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != list(columns):
            raise InputError(f"{path}: header {header} is not {list(columns)}")
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise InputError(f"{path} line {number} is cut short (no end of line)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise InputError(f"{path} line {number}: {len(fields)} fields, expected {len(columns)}")
            row = dict(zip(columns, fields))
            for name in numeric:
                try:
                    row[name] = float(row[name])
                except ValueError:
                    raise InputError(f"{path} line {number}: {name} '{row[name]}' is not a number") from None
                if not math.isfinite(row[name]):
                    raise InputError(f"{path} line {number}: {name} is {row[name]}")
            rows.append(row)
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def read_config_power(path):
    """macro_mw of the [power] tables of a sign-off configuration and its includes."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input {path}")
    with path.open("rb") as handle:
        config = tomllib.load(handle)
    macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    root = path.parent.parent
    for include in includes:
        macro_mw.update(read_config_power(root / include))
    return macro_mw


def read_figures(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise InputError(f"{path} has no power_mw figure")
    return figures


def read_units(path, level):
    rules = [row for row in read_table(path, ("level", "prefix", "unit")) if row["level"] == level]
    if not rules:
        raise InputError(f"{path} has no unit of {level}")
    # longest prefix first, so that a sub-unit wins over its parent
    return sorted(((row["prefix"], row["unit"]) for row in rules), key=lambda rule: -len(rule[0]))


def unit_by_path(name, rules):
    """A prefix is an instance path, or a level net whose register synthesis named after it (net$_DFF...)."""
    for prefix, unit in rules:
        if name == prefix or name.startswith((prefix + ".", prefix + "[", prefix + "$")):
            return unit
    return None


VT_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}


def vt_flavour(cell, kind):
    if kind == "macro":
        return "macro"
    match = VT_PATTERN.search(cell)
    if not match:
        raise InputError(f"cell {cell} has no _R, _L or _SL flavour")
    return VT_NAMES[match.group(1)]


CATEGORIES = (
    "clock network",
    "register clock pins",
    "registers, rest",
    "combinational logic",
    "SRAM macros, Liberty",
    "SRAM macros, fixed",
    "partition instances",
    "fill and tap cells",
)


class Level:
    def __init__(self, args):
        self.name = args.level
        session = Path(args.session)
        signoff = Path(args.signoff)
        self.cells = read_table(session / "cells.tsv",
                                ("instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "total_w"),
                                ("internal_w", "switching_w", "leakage_w", "total_w"))
        self.pins = read_table(session / "pins.tsv",
                               ("instance", "pin", "direction", "net", "register_clock", "rate", "duty"),
                               ("rate", "duty"))
        self.clock_pin = {row["instance"]: row["clock_internal_w"] for row in read_table(
            session / "register_clock.tsv", ("instance", "cell", "clock_internal_w"), ("clock_internal_w",))}
        self.signoff_cells = read_table(signoff / "power" / "instances.tsv",
                                        ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"),
                                        ("internal_w", "switching_w", "leakage_w", "total_w"))
        self.figures = read_figures(signoff / "report.json")
        self.macro_mw = read_config_power(args.config)
        # a hardened block that the configuration leaves out counts with its
        # own sign-off run's power, as sign-off counts it
        for row in self.cells:
            cell = row["cell"]
            if row["kind"] == "macro" and not cell.startswith("fakeram") and cell not in self.macro_mw:
                block_report = signoff.parent / cell / "report.json"
                if block_report.is_file():
                    self.macro_mw[cell] = read_figures(block_report)["power_mw"]
        self.rules = read_units(args.units, self.name)
        self.by_name = {row["instance"]: row for row in self.cells}
        for row in self.cells:
            if row["kind"] not in ("register", "clock_gate", "buffer", "inverter", "logic", "macro", "physical"):
                raise InputError(f"{row['instance']}: unknown kind {row['kind']}")
        self.notes = []

    # the session read what sign-off read: same instances, same power
    def check_session(self, tolerance):
        ours = {row["instance"]: row["total_w"] for row in self.cells}
        theirs = {row["instance"]: row["total_w"] for row in self.signoff_cells}
        if ours.keys() != theirs.keys():
            missing = sorted(theirs.keys() - ours.keys())[:3]
            extra = sorted(ours.keys() - theirs.keys())[:3]
            raise InputError(f"the session's instances differ from sign-off's (missing {missing}, extra {extra})")
        total = sum(ours.values())
        signoff_total = sum(theirs.values())
        worst = max(abs(ours[name] - theirs[name]) for name in ours)
        if abs(total - signoff_total) > tolerance * signoff_total:
            raise InputError(f"the session's instance power {total * 1e3:.4f} mW differs from sign-off's "
                             f"{signoff_total * 1e3:.4f} mW in instances.tsv")
        self.session_total = total
        self.signoff_cells_total = signoff_total
        self.worst_instance_difference = worst

    def connect(self):
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.pins_of = collections.defaultdict(list)
        for row in self.pins:
            owner = row["instance"]
            if owner and owner not in self.by_name:
                raise InputError(f"pins.tsv names {owner}, which cells.tsv does not hold")
            if row["direction"] not in ("input", "output", "inout", "bidirect"):
                raise InputError(f"pins.tsv: {owner}/{row['pin']} has direction {row['direction']}")
            if owner:
                self.pins_of[owner].append(row)
            # a top input drives its net, a top output is a sink of it
            drives = (row["direction"] == "output") == bool(owner)
            if drives:
                if row["net"] in self.driver:
                    raise InputError(f"net {row['net']} has two drivers")
                self.driver[row["net"]] = row
            else:
                self.sinks[row["net"]].append(row)

    def trace_clocks(self):
        """Clock network from the clock ports to register and macro clock pins."""
        roots = set()
        for row in self.pins:
            if row["register_clock"] != "1":
                continue
            net = row["net"]
            for _ in range(1000):
                source = self.driver.get(net)
                if source is None:
                    raise InputError(f"net {net} of the clock pin {row['instance']}/{row['pin']} has no driver")
                if not source["instance"]:
                    roots.add(net)
                    break
                kind = self.by_name[source["instance"]]["kind"]
                if kind in ("buffer", "inverter"):
                    net = self.input_net(source["instance"])
                elif kind == "clock_gate":
                    net = self.pin_net(source["instance"], "CLK")
                else:
                    raise InputError(f"the clock of {row['instance']} passes {source['instance']} "
                                     f"({self.by_name[source['instance']]['cell']}), which is neither a buffer, "
                                     f"an inverter nor a clock gate")
            else:
                raise InputError(f"the clock of {row['instance']} loops")
        self.clock_ports = sorted(roots)

        # forward from the ports, carrying the nearest clock gate
        self.clock_cells = set()
        self.gate_of = {}
        self.macro_clock_pins = []
        pending = [(net, None) for net in roots]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink in self.sinks.get(net, []):
                if not sink["instance"]:
                    continue
                name = sink["instance"]
                kind = self.by_name[name]["kind"]
                if kind in ("buffer", "inverter"):
                    self.clock_cells.add(name)
                    pending.extend((out, gate) for out in self.output_nets(name))
                elif kind == "clock_gate" and sink["pin"] == "CLK":
                    self.clock_cells.add(name)
                    pending.extend((out, name) for out in self.output_nets(name))
                elif kind == "register" and sink["register_clock"] == "1":
                    self.gate_of[name] = gate
                elif kind == "macro":
                    self.macro_clock_pins.append((name, sink["pin"], gate))
        registers = [row["instance"] for row in self.cells if row["kind"] == "register"]
        unreached = [name for name in registers if name not in self.gate_of]
        if unreached:
            raise InputError(f"{len(unreached)} registers are not reached from a clock port, "
                             f"for example {unreached[0]}")
        missing = [name for name in registers if name not in self.clock_pin]
        if missing:
            raise InputError(f"register_clock.tsv lacks {len(missing)} registers, for example {missing[0]}")
        for row in self.cells:
            if row["kind"] == "clock_gate":
                self.clock_cells.add(row["instance"])

    def pin_net(self, instance, pin):
        for row in self.pins_of[instance]:
            if row["pin"] == pin:
                return row["net"]
        raise InputError(f"{instance} has no connected pin {pin}")

    def input_net(self, instance):
        inputs = [row["net"] for row in self.pins_of[instance] if row["direction"] == "input"]
        if len(inputs) != 1:
            raise InputError(f"{instance} has {len(inputs)} connected inputs, expected one")
        return inputs[0]

    def output_nets(self, instance):
        return [row["net"] for row in self.pins_of[instance] if row["direction"] == "output"]

    def categorize(self):
        """Category rows in W: internal, switching, leakage and fixed (the configured macro adders)."""
        self.parts = {}
        self.clock_over = []
        for row in self.cells:
            name = row["instance"]
            kind = row["kind"]
            internal, switching, leakage = row["internal_w"], row["switching_w"], row["leakage_w"]
            fixed = {}
            if kind == "macro":
                if row["cell"].startswith("fakeram"):
                    parts = {"SRAM macros, Liberty": (internal, switching, leakage, 0.0)}
                    if row["cell"] in self.macro_mw:
                        parts["SRAM macros, fixed"] = (0.0, 0.0, 0.0, self.macro_mw[row["cell"]] * 1e-3)
                elif row["cell"] in self.macro_mw:
                    parts = {"partition instances": (internal, switching, leakage, self.macro_mw[row["cell"]] * 1e-3)}
                else:
                    raise InputError(f"macro {name} ({row['cell']}) is neither an SRAM nor a partition "
                                     f"with a configured power")
            elif kind == "physical":
                parts = {"fill and tap cells": (internal, switching, leakage, 0.0)}
            elif name in self.clock_cells:
                parts = {"clock network": (internal, switching, leakage, 0.0)}
            elif kind == "register":
                clock = self.clock_pin[name]
                if clock > internal:
                    self.clock_over.append(clock - internal)
                parts = {"register clock pins": (clock, 0.0, 0.0, 0.0),
                         "registers, rest": (internal - clock, switching, leakage, 0.0)}
            elif kind in ("logic", "buffer", "inverter"):
                parts = {"combinational logic": (internal, switching, leakage, 0.0)}
            else:
                raise InputError(f"{name} ({row['cell']}, {kind}) fits no category")
            self.parts[name] = parts

    def assign_units(self):
        """Unit of each instance: by its path, else by its signal neighbours."""
        self.unit = {}
        for row in self.cells:
            name = row["instance"]
            unit = unit_by_path(name, self.rules)
            if unit is not None:
                self.unit[name] = unit
            elif row["kind"] == "physical":
                self.unit[name] = "fill and tap cells"
            elif name in self.clock_cells:
                self.unit[name] = "clock tree"
        # Partition instances carry a fixed power, so the top's own cells next
        # to them are given to the top's units on their other side.
        placed = set(self.unit)
        anchors = {name for name, row in self.by_name.items()
                   if row["kind"] == "macro" and not row["cell"].startswith("fakeram")}
        clock_nets = {row["net"] for row in self.pins if row["register_clock"] == "1"}
        for name in self.clock_cells:
            clock_nets.update(self.output_nets(name))
        units_of_rows = {unit for _, unit in self.rules}
        neighbours = self.neighbours(anchors, clock_nets)
        waves = 0
        while True:
            decided = {}
            for name, (fanout, fanin) in neighbours.items():
                if name in self.unit:
                    continue
                votes = collections.Counter()
                for other in fanout + fanin:
                    unit = self.unit.get(other)
                    if unit in units_of_rows:
                        votes[unit] += 1
                if votes:
                    # ties go to what the cell drives, then to the name
                    drive = collections.Counter(self.unit.get(other) for other in fanout)
                    decided[name] = max(votes, key=lambda unit: (votes[unit], drive[unit], unit))
            if not decided:
                break
            self.unit.update(decided)
            waves += 1
        self.assign_waves = waves
        flat = [row["instance"] for row in self.cells if row["instance"] not in placed]
        left = [name for name in flat if name not in self.unit]
        for name in left:
            if self.pins_of[name]:
                # only ports, partition pins and other such cells around it
                self.unit[name] = "ports and partition pins"
            else:
                raise InputError(f"{name} ({self.by_name[name]['cell']}) has no signal neighbour, "
                                 f"so it cannot be given a unit")
        self.flat_assigned = sum(1 for name in flat if self.unit[name] in units_of_rows)
        self.flat_left = len(left)

    def neighbours(self, anchors, clock_nets):
        """Cells each unplaced cell drives and is driven by, on its signal nets."""
        found = {}
        for row in self.cells:
            name = row["instance"]
            if name in self.unit:
                continue
            fanout, fanin = [], []
            # scan pins run along the chain across units, so a register
            # votes by its data and outputs only
            register = row["kind"] == "register"
            for pin in self.pins_of[name]:
                net = pin["net"]
                if net in clock_nets or (register and pin["pin"] not in ("D", "Q", "QN")):
                    continue
                if pin["direction"] == "output":
                    fanout.extend(sink["instance"] for sink in self.sinks.get(net, []) if sink["instance"])
                else:
                    source = self.driver.get(net)
                    if source is not None and source["instance"]:
                        fanin.append(source["instance"])
            found[name] = ([other for other in fanout if other not in anchors],
                           [other for other in fanin if other not in anchors])
        return found

    def gating(self):
        self.gating_rows = []
        counts = collections.defaultdict(lambda: [0, 0, 0, 0])
        behind = collections.Counter()
        for name, gate in self.gate_of.items():
            entry = counts[self.unit[name]]
            entry[0] += 1
            if gate:
                entry[1] += 1
                behind[gate] += 1
        for name, pin, gate in self.macro_clock_pins:
            if not self.by_name[name]["cell"].startswith("fakeram"):
                continue
            entry = counts[self.unit[name]]
            entry[2] += 1
            if gate:
                entry[3] += 1
                behind[gate] += 1
        self.unit_gating = dict(counts)
        pin_activity = {(row["instance"], row["pin"]): row for row in self.pins}
        for row in self.cells:
            if row["kind"] != "clock_gate":
                continue
            name = row["instance"]
            try:
                enable = pin_activity[(name, "ENA")]
                clock = pin_activity[(name, "CLK")]
                gated = pin_activity[(name, "GCLK")]
            except KeyError:
                raise InputError(f"clock gate {name} lacks the activity of ENA, CLK or GCLK") from None
            if clock["rate"] <= 0:
                raise InputError(f"clock gate {name}: its CLK does not toggle in the workload")
            self.gating_rows.append({
                "gate": name, "unit": self.unit[name], "cell": row["cell"],
                "enable_duty": enable["duty"], "pulse_share": gated["rate"] / clock["rate"],
                "behind": behind[name], "power_w": row["total_w"]})

    def totals(self):
        self.category = {name: [0.0] * 4 for name in CATEGORIES}
        self.by_unit = collections.defaultdict(lambda: [0.0] * 4)
        self.unit_cells = collections.Counter()
        self.by_vt = collections.defaultdict(lambda: [0.0] * 4)
        self.vt_cells = collections.Counter()
        for name, parts in self.parts.items():
            row = self.by_name[name]
            vt = vt_flavour(row["cell"], row["kind"])
            unit = self.unit[name]
            self.unit_cells[unit] += 1
            self.vt_cells[vt] += 1
            for category, values in parts.items():
                for index, value in enumerate(values):
                    self.category[category][index] += value
                    self.by_unit[unit][index] += value
                    self.by_vt[vt][index] += value
        self.total = sum(sum(values) for values in self.category.values())


def mw(value):
    return f"{value * 1e3:.3f}"


def table_lines(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for number, row in enumerate([header] + rows):
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def power_rows(table, total, counts=None):
    rows = []
    for name, values in table:
        row = [name]
        if counts is not None:
            row.append(counts.get(name, 0))
        row += [mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]), mw(sum(values)),
                f"{100 * sum(values) / total:.1f}"]
        rows.append(row)
    return rows


def write_reports(level, out, tolerance):
    out.mkdir(parents=True, exist_ok=True)
    signoff_mw = level.figures["power_mw"]
    ours_mw = level.total * 1e3
    difference = (ours_mw - signoff_mw) / signoff_mw
    power_header = ["internal mW", "switching mW", "leakage mW", "fixed mW", "total mW", "share %"]

    category_rows = power_rows([(name, level.category[name]) for name in CATEGORIES], level.total)
    unit_order = sorted(level.by_unit, key=lambda unit: -sum(level.by_unit[unit]))
    unit_rows = power_rows([(unit, level.by_unit[unit]) for unit in unit_order], level.total, level.unit_cells)
    vt_order = [name for name in list(VT_NAMES.values()) + ["macro"] if name in level.by_vt]
    vt_rows = power_rows([(name, level.by_vt[name]) for name in vt_order], level.total, level.vt_cells)
    kind_totals = [sum(level.category[name][index] for name in CATEGORIES) for index in range(4)]

    gating_rows = []
    for unit in unit_order:
        if unit not in level.unit_gating:
            continue
        registers, gated, sram_pins, sram_gated = level.unit_gating[unit]
        gating_rows.append([unit, registers, gated, f"{100 * gated / registers:.1f}" if registers else "-",
                            sram_pins, sram_gated, f"{100 * sram_gated / sram_pins:.1f}" if sram_pins else "-"])
    gating_header = ["unit", "registers", "gated", "gated %", "SRAM clock pins", "gated", "gated %"]
    gate_rows = [[row["gate"], row["unit"], row["cell"], f"{row['enable_duty']:.3f}",
                  f"{row['pulse_share']:.3f}", row["behind"], f"{row['power_w'] * 1e6:.2f}"]
                 for row in sorted(level.gating_rows, key=lambda row: row["gate"])]
    gate_header = ["clock gate", "unit", "cell", "ENA duty", "GCLK/CLK pulses", "sinks behind", "power uW"]

    # TSV files
    def write_tsv(name, header, rows):
        with (out / name).open("w") as handle:
            handle.write("\t".join(header) + "\n")
            for row in rows:
                handle.write("\t".join(str(cell) for cell in row) + "\n")

    write_tsv("categories.tsv", ["category"] + power_header, category_rows)
    write_tsv("units.tsv", ["unit", "cells"] + power_header, unit_rows)
    write_tsv("vt.tsv", ["flavour", "cells"] + power_header, vt_rows)
    write_tsv("gating.tsv", gating_header, gating_rows)
    write_tsv("gates.tsv", gate_header, gate_rows)

    verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
    summary = (f"sum {ours_mw:.3f} mW against sign-off's power_mw {signoff_mw:.3f} mW: "
               f"{100 * difference:+.3f}% (limit {100 * tolerance:.0f}%)")
    lines = [f"Workload power of {level.name} at TT, {verdict}", ""]
    lines.append(summary)
    lines.append(f"the session's instance power {level.session_total * 1e3:.4f} mW, sign-off's instances.tsv "
                 f"{level.signoff_cells_total * 1e3:.4f} mW, largest difference of one instance "
                 f"{level.worst_instance_difference * 1e9:.3f} nW")
    fixed = {cell: value for cell, value in level.macro_mw.items()
             if any(row["cell"] == cell for row in level.cells)}
    if fixed:
        lines.append("fixed macro power from the sign-off configuration or the block's own run: "
                     + ", ".join(f"{cell} {value:.3f} mW each" for cell, value in sorted(fixed.items())))
    lines.append(f"clock ports: {', '.join(level.clock_ports)}")
    lines += ["", "By category", ""]
    lines += table_lines(["category"] + power_header,
                         category_rows + [["total"] + [mw(value) for value in kind_totals]
                                          + [mw(level.total), "100.0"]])
    lines += [""] + textwrap.wrap(
        "The clock network holds every buffer and inverter on the nets from the clock ports to the register "
        "and macro clock pins, and every clock gate. The register clock pins are the registers' internal power "
        "in a second pass of the same session, in which every register pin but the clock was given zero toggle "
        "rate (its duty kept), so that only the clock pins drew internal power. The rest of the registers is "
        f"their first-pass power less that. For {len(level.clock_over)} registers the clock pin alone draws more "
        f"than the whole register did, by {max(level.clock_over, default=0.0) * 1e9:.3f} nW at most, because the "
        "clock pin's internal power depends on the state of the held pins. The fixed column is the configured "
        "power of a macro beyond its Liberty.", 100)
    lines += ["", "By unit", ""]
    lines += table_lines(["unit", "cells"] + power_header, unit_rows)
    lines += [""] + textwrap.wrap(
        "Cells with a unit's instance path belong to it. The clock tree's own buffers and inverters (flat "
        "names) form the clock tree row. Every other flat cell (synthesis names, repair, hold and port "
        "buffers) takes the unit that most of its signal neighbours have, counting the cells it drives and "
        "those driving its inputs (for a register only its D and Q pins), in waves outwards from the named "
        "cells. A register that synthesis named after a level net (such as odd_i[3]$_DFFE_PP_) belongs to the "
        "unit that drives the net, by the unit table. "
        f"{level.flat_assigned} cells were placed in {level.assign_waves} waves. Partition instances do not "
        "vote, and cells that touch only ports, partition pins or each other form the ports and partition "
        f"pins row ({level.flat_left} cells).", 100)
    lines += ["", "By Vt flavour", ""]
    lines += table_lines(["flavour", "cells"] + power_header, vt_rows)
    lines += ["", "Clock gating by unit", ""]
    lines += table_lines(gating_header, gating_rows)
    lines += ["", "A register or SRAM clock pin is gated when a clock gate lies on its path from the clock port.",
              "", "Clock gates in the workload", ""]
    lines += table_lines(gate_header, gate_rows) if gate_rows else ["none"]
    lines += ["", "ENA duty is the share of the workload's time that the enable is high. GCLK/CLK pulses is",
              "the gated clock's toggle rate against its input clock's, the share of clock pulses passed."]
    (out / "breakdown.txt").write_text("\n".join(lines) + "\n")

    rst = [f".. Generated by make power-breakdown from the sign-off outputs of {level.name}; do not edit.", ""]
    rst += rst_table(["Category", "Internal mW", "Switching mW", "Leakage mW", "Fixed mW", "Total mW", "Share %"],
                     category_rows + [["Total"] + [mw(value) for value in kind_totals] + [mw(level.total), "100.0"]])
    rst += ["", f"Sign-off's power_mw is {signoff_mw:.3f} mW ({100 * difference:+.2f}%).", ""]
    rst += rst_table(["Unit", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Fixed mW", "Total mW",
                      "Share %"], unit_rows)
    rst += [""]
    rst += rst_table(["Unit", "Registers", "Gated", "Gated %", "SRAM clock pins", "Gated", "Gated %"], gating_rows)
    # the tree's clones of one gate share its enable, so they take one row
    groups = collections.defaultdict(list)
    for row in level.gating_rows:
        groups[re.sub(r"_clone\d+$", "", row["gate"])].append(row)
    group_rows = []
    for gate, rows in sorted(groups.items()):
        duties = [row["enable_duty"] for row in rows]
        shares = [row["pulse_share"] for row in rows]
        group_rows.append([f"``{gate}``", rows[0]["unit"], len(rows), sum(row["behind"] for row in rows),
                           f"{min(duties):.3f}" if min(duties) == max(duties) else f"{min(duties):.3f}-{max(duties):.3f}",
                           f"{sum(shares) / len(shares):.3f}"])
    if group_rows:
        rst += [""]
        rst += rst_table(["Clock gate", "Unit", "Cells", "Sinks behind", "ENA duty", "GCLK/CLK pulses"], group_rows)
    (out / "breakdown.rst").write_text("\n".join(rst) + "\n")

    print("\n".join(lines))
    if verdict == "FAIL":
        print(f"power-breakdown: {level.name}: the sum is {100 * difference:+.2f}% from sign-off's power_mw, "
              f"beyond {100 * tolerance:.0f}%: a category, unit or fixed macro power is counted twice or "
              "left out (the tables are in breakdown.txt)", file=sys.stderr)
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--session", required=True, help="the breakdown session's tables")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--units", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="percent")
    args = parser.parse_args()
    try:
        level = Level(args)
        level.check_session(1e-3)
        level.connect()
        level.trace_clocks()
        level.categorize()
        level.assign_units()
        level.gating()
        level.totals()
        passed = write_reports(level, Path(args.out), args.tolerance / 100)
    except InputError as error:
        print(f"power-breakdown: {args.level}: {error}", file=sys.stderr)
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
