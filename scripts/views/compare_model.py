#!/usr/bin/env python3
"""Table of a Liberty model's port arcs against the routed block's own timing."""

import argparse
import bisect
import csv
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def groups(text):
    """Liberty text as nested groups: (name, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stack = [("root", [], {}, [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            stack[-1][2][token] = value
            position += 4 if tokens[position + 3:position + 4] == [";"] else 3
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                position = close + 2 if after == ";" else close + 1
        else:
            raise ValueError(f"unexpected token {token!r} at token {position}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return stack[0]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def table_value(group, load):
    """A scalar, or a load table interpolated at load (held at its ends)."""
    values = numbers(group[2]["values"][0])
    if "index_1" not in group[2]:
        return values[0]
    index = numbers(group[2]["index_1"][0])
    if load <= index[0]:
        return values[0]
    if load >= index[-1]:
        return values[-1]
    upper = bisect.bisect_right(index, load)
    share = (load - index[upper - 1]) / (index[upper] - index[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def model_arcs(cell, load):
    """{(pin, arc, clock pin, edge): ps} for setup, hold and rising-edge arcs."""
    found = {}
    pins = [group for group in cell[3] if group[0] == "pin"]
    for bus in (group for group in cell[3] if group[0] == "bus"):
        pins.extend(group for group in bus[3] if group[0] == "pin")
    for pin in pins:
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", "")
            arc = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(kind)
            if not arc:
                continue
            for table in timing[3]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                if edge:
                    found[(pin[1][0], arc, timing[2]["related_pin"], edge)] = table_value(table, load)
    return found


def clock_tree(cell, clock_pin):
    """{(min or max, edge): ps} of the clock pin's clock tree path arcs."""
    found = {}
    for pin in (group for group in cell[3] if group[0] == "pin" and group[1][0] == clock_pin):
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", "")
            if kind in ("min_clock_tree_path", "max_clock_tree_path") and \
                    timing[2].get("timing_sense") == "positive_unate":
                for table in timing[3]:
                    edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                    if edge:
                        found[(kind[:3], edge)] = table_value(table, 0.0)
    return found


def read_cell(path, name):
    with open(path) as handle:
        library = groups(handle.read())
    for group in library[3]:
        if group[0] == "library":
            for cell in group[3]:
                if cell[0] == "cell" and cell[1][0] == name:
                    return cell
    raise ValueError(f"{path}: no cell {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--model", required=True, help="the Liberty model at the routed corner")
    parser.add_argument("--routed", required=True, help="compare_model.tcl's figures")
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF, the SDC's")
    parser.add_argument("--clock-pin", default="core_clk")
    parser.add_argument("--insertion", nargs="*", default=[], help="models whose clock tree paths are listed")
    options = parser.parse_args()

    cell = read_cell(options.model, options.cell)
    arcs = model_arcs(cell, options.load)
    with open(options.routed) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{options.routed}: no figures")

    clock_pins = {"core": "core_clk", "fabric": "fabric_clk"}
    columns = ("Port", "Arc", "Edge", "Model", "Routed", "Diff", "Routed, no OCV", "Diff")
    print("  ".join(f"{title:<14}" if position < 3 else f"{title:>14}" for position, title in enumerate(columns)))
    missing = 0
    differences = {}
    latencies = []
    for row in rows:
        if row["arc"].startswith("latency_"):
            latencies.append(row)
            continue
        clock_pin = clock_pins.get(row["clock"], row["clock"] + "_clk")
        model = arcs.get((row["port"], row["arc"], clock_pin, row["edge"]))
        if model is None or row["routed_ps"] == "none":
            missing += 1
            print(f"{row['port']:<14}  {row['arc']:<14}  {row['edge']:<14}  "
                  f"{'no arc' if model is None else 'no path':>14}")
            continue
        routed = float(row["routed_ps"])
        underated = float(row["routed_underated_ps"])
        differences.setdefault(row["arc"], []).append((model - routed, model - underated))
        print(f"{row['port']:<14}  {row['arc']:<14}  {row['edge']:<14}  {model:14.1f}  {routed:14.1f}  "
              f"{model - routed:14.1f}  {underated:14.1f}  {model - underated:14.1f}")
    print()
    for arc, pairs in differences.items():
        derated = [pair[0] for pair in pairs]
        underated = [pair[1] for pair in pairs]
        print(f"{arc}: model minus routed {min(derated):.1f} to {max(derated):.1f} ps, "
              f"without OCV {min(underated):.1f} to {max(underated):.1f} ps, over {len(pairs)} arcs")

    # clock tree paths of the models against the routed registers' latency
    print()
    tree = clock_tree(cell, options.clock_pin)
    for row in latencies:
        side = row["arc"][len("latency_"):]
        model = tree.get((side, row["edge"]))
        if model is None:
            missing += 1
            print(f"{options.clock_pin} {side} {row['edge']}: no clock tree path in the model")
            continue
        print(f"{options.clock_pin} {side} {row['edge']}: model {model:.1f} ps, routed register "
              f"{float(row['routed_ps']):.1f} ps, without OCV {float(row['routed_underated_ps']):.1f} ps")
    for path in options.insertion:
        other = clock_tree(read_cell(path, options.cell), options.clock_pin)
        if not other:
            missing += 1
            print(f"{path}: no clock tree path at {options.clock_pin}")
            continue
        print(f"{path}: {options.clock_pin} clock tree path " + ", ".join(
            f"{side} {edge} {value:.1f} ps" for (side, edge), value in sorted(other.items())))
    if missing:
        sys.exit(f"{missing} figures missing")


if __name__ == "__main__":
    main()
