#!/usr/bin/env python3
"""ECO cells that give the frozen top's synthesized netlist the patched one's function.

Synthesis numbers its internal cells and nets afresh on every run, so we match
the two netlists by structure. Ports, named nets and named cells (every
register and macro) match by name. From there a cell matches when a frozen
cell of the same type reads the same nets on the same pins, and its outputs
then match too. A second pass works back from matched readers, for the few
unnamed registers whose inputs loop through themselves.
"""

import argparse
import collections
import gzip
import re
import sys

AUTO = re.compile(r"^_\d+_$")
INSTANCE = re.compile(r"^  ([A-Za-z_][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*) +\($")
PIN = re.compile(r"^    \.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
DECLARATION = re.compile(r"^  (wire|input|output|inout) (\[\d+:\d+\] )?(\\\S+ |[A-Za-z_][A-Za-z0-9_]*);$")
NET = re.compile(r"\\(\S+)(?: |$)|([A-Za-z_][A-Za-z0-9_]*(\[\d+(:\d+)?\])?)|(\d+'b[01xz]+)")


class NetlistError(Exception):
    pass


def read_liberty(paths):
    """Output pins of every cell in the Liberty files, and which cells hold state."""
    outputs = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                if re.match(r"\s*(ff|latch|memory)\s*\(", line) and cell:
                    sequential.add(cell)
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs, sequential


def split_nets(text, where):
    """The bit nets of one connection: a net, a constant or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"{where}: unclosed concatenation")
        text = text[1:-1]
    nets = []
    position = 0
    while position < len(text):
        if text[position] in " ,":
            position += 1
            continue
        found = NET.match(text, position)
        if not found:
            raise NetlistError(f"{where}: cannot read net at '{text[position:position + 40]}'")
        nets.append(found.group(1) or found.group(2) or found.group(5))
        position = found.end()
    return nets


def read_netlist(path):
    """Cells of the one module in a Yosys netlist, as name: (type, {pin: nets}),
    and the names of its output ports."""
    cells = {}
    output_ports = set()
    modules = 0
    with open(path) as netlist:
        lines = netlist.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"{path}:{index + 1}"
        index += 1
        declaration = DECLARATION.match(line)
        if declaration and declaration.group(1) == "output":
            output_ports.add(declaration.group(3).strip().lstrip("\\"))
        if line == "" or line.startswith("/*") or declaration or line == "endmodule":
            continue
        if line.startswith("module "):
            modules += 1
            while not lines[index - 1].rstrip().endswith(");"):
                index += 1
            continue
        found = INSTANCE.match(line)
        if not found:
            raise NetlistError(f"{where}: unparsed line '{line[:80]}'")
        cell_type = found.group(1)
        name = found.group(2)
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        while lines[index] != "  );":
            pin = PIN.match(lines[index])
            if not pin:
                raise NetlistError(f"{path}:{index + 1}: unparsed connection '{lines[index][:80]}'")
            pins[pin.group(1)] = split_nets(pin.group(2), f"{path}:{index + 1}")
            index += 1
        index += 1
        if name in cells:
            raise NetlistError(f"{where}: cell {name} appears twice")
        cells[name] = (cell_type, pins)
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, expected exactly one")
    return cells, output_ports


def base_name(name):
    """A register's name without the flop kind that synthesis appends."""
    return name.split("$")[0]


class Side:
    """One netlist with its readers and drivers."""

    def __init__(self, netlist, outputs, black_boxes):
        self.cells, self.output_ports = netlist
        self.black_boxes = black_boxes
        self.readers = collections.defaultdict(list)
        self.driver = {}
        for name, (cell_type, pins) in self.cells.items():
            if cell_type not in outputs and cell_type not in black_boxes:
                raise NetlistError(f"cell {name}: type {cell_type} is in no Liberty file and is no black box")
            for pin, nets in pins.items():
                output = pin in outputs.get(cell_type, ())
                for bit, net in enumerate(nets):
                    if cell_type in black_boxes and AUTO.match(net):
                        raise NetlistError(f"black box {name}: pin {pin} on unnamed net {net}, so its direction matters")
                    if output:
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.readers[net].append((name, pin, bit))

    def inputs(self, name, outputs):
        cell_type, pins = self.cells[name]
        return {pin: nets for pin, nets in pins.items() if pin not in outputs.get(cell_type, ())}

    def output_nets(self, name, outputs):
        cell_type, pins = self.cells[name]
        return [(pin, bit, net) for pin, nets in pins.items() if pin in outputs.get(cell_type, ())
                for bit, net in enumerate(nets)]


def match(frozen, patched, outputs):
    """Pairs of patched and frozen cells, and the patched-to-frozen net map."""
    net_map = {}
    taken = set()
    cell_map = {}
    matched_old = set()
    waiting = collections.deque(patched.cells)

    def map_net(new, old):
        if new in net_map:
            return
        if old in taken:
            return
        net_map[new] = old
        taken.add(old)
        waiting.extend(reader for reader, _, _ in patched.readers.get(new, []))

    def key(side, name, translate):
        cell_type, _ = side.cells[name]
        inputs = side.inputs(name, outputs)
        return (cell_type, tuple(sorted((pin, tuple(translate(net) for net in nets)) for pin, nets in inputs.items())))

    old_free = collections.defaultdict(list)

    def pair(new, old):
        cell_map[new] = old
        matched_old.add(old)
        old_free[key(frozen, old, str)].remove(old)
        for (_, _, new_net), (_, _, old_net) in zip(patched.output_nets(new, outputs),
                                                    frozen.output_nets(old, outputs)):
            map_net(new_net, old_net)

    for name in frozen.cells:
        old_free[key(frozen, name, str)].append(name)

    for net in set(patched.driver) | set(patched.readers):
        if not AUTO.match(net) and (net in frozen.driver or net in frozen.readers):
            map_net(net, net)

    # named cells by name
    old_by_name = collections.defaultdict(list)
    for name in frozen.cells:
        if not AUTO.match(name):
            old_by_name[base_name(name)].append(name)
    for name, (cell_type, _) in patched.cells.items():
        if AUTO.match(name):
            continue
        candidates = [old for old in old_by_name[base_name(name)] if frozen.cells[old][0] == cell_type]
        if len(candidates) == 1:
            pair(name, candidates[0])

    # Cells of one type on the same inputs (buffers of one net, mostly) are
    # told apart by what they drive, so that their loads match too.
    def loads(side, name):
        return sorted((side.cells[reader][0], reader_pin, "" if AUTO.match(reader) else reader)
                      for _, _, net in side.output_nets(name, outputs)
                      for reader, reader_pin, _ in side.readers.get(net, []))

    while True:
        # forward: a cell whose inputs all match
        deferred = []
        while waiting:
            name = waiting.popleft()
            if name in cell_map:
                continue
            inputs = patched.inputs(name, outputs)
            if any(net not in net_map for nets in inputs.values() for net in nets):
                continue
            candidates = old_free.get(key(patched, name, net_map.get))
            if not candidates:
                continue
            if len(candidates) > 1:
                same_loads = [old for old in candidates if loads(frozen, old) == loads(patched, name)]
                if len(same_loads) != 1:
                    deferred.append((name, same_loads or candidates))
                    continue
                candidates = same_loads
            pair(name, candidates[0])

        # twins that nothing tells apart take the first free one
        for name, candidates in deferred:
            free = [old for old in candidates if old not in matched_old]
            if name not in cell_map and free:
                pair(name, free[0])
        if waiting:
            continue

        # backward: the driver of a net that a matched cell reads
        progress = False
        for name in patched.cells:
            if name in cell_map:
                continue
            cell_type = patched.cells[name][0]
            for pin, bit, net in patched.output_nets(name, outputs):
                readers = [reader for reader in patched.readers.get(net, []) if reader[0] in cell_map]
                if not readers:
                    continue
                reader, reader_pin, reader_bit = readers[0]
                old_net = frozen.cells[cell_map[reader]][1][reader_pin][reader_bit]
                old = frozen.driver.get(old_net)
                if old is None or old[0] in matched_old or frozen.cells[old[0]][0] != cell_type:
                    continue
                if (old[1], old[2]) != (pin, bit):
                    continue
                pair(name, old[0])
                progress = True
                break
        if not progress:
            return cell_map, net_map


def cone_change(frozen, patched, outputs, sequential, cell_map, net_map, new_registers):
    """The cells that turn the frozen netlist into the patched one.

    Resynthesis restructures much of the logic that the change never touched,
    so the whole structural difference is no ECO. We keep the frozen netlist
    and add only the fan-in cones of the new registers' inputs and of every
    register whose inputs now read a new register, cut where a net matches a
    frozen one. Those registers' inputs move to the new cones, and the frozen
    cells that then drive nothing go.
    """
    def is_register(side, name):
        return side.cells[name][0] in sequential

    # Registers whose next state reads a new register through logic. An output
    # port or a partition pin on that logic would need its own rewiring, which
    # this change has none of.
    endpoints = []
    seen = set()
    front = [net for name in new_registers for _, _, net in patched.output_nets(name, outputs)]
    while front:
        net = front.pop()
        if net.split("[")[0] in patched.output_ports:
            raise NetlistError(f"the new logic reaches the output port {net}")
        for reader, pin, bit in patched.readers.get(net, []):
            if patched.cells[reader][0] in patched.black_boxes:
                raise NetlistError(f"the new logic reaches {reader} pin {pin}")
            if is_register(patched, reader):
                if reader not in new_registers and (reader, pin, bit) not in endpoints:
                    endpoints.append((reader, pin, bit))
                continue
            if reader not in seen:
                seen.add(reader)
                front.extend(net for _, _, net in patched.output_nets(reader, outputs))
    for reader, pin, bit in endpoints:
        if reader not in cell_map:
            raise NetlistError(f"register {reader} reads the new logic and has no frozen twin")

    # fan-in cones, cut at nets that match frozen ones
    added = list(new_registers)
    front = [net for name in new_registers for nets in patched.inputs(name, outputs).values() for net in nets]
    front += [patched.cells[reader][1][pin][bit] for reader, pin, bit in endpoints]
    while front:
        net = front.pop()
        if net in net_map:
            continue
        driver = patched.driver.get(net)
        if driver is None:
            raise NetlistError(f"net {net} of the new logic has no driver and no frozen twin")
        name = driver[0]
        if name in added:
            continue
        if is_register(patched, name):
            raise NetlistError(f"register {name} drives the new logic on {net} and has no frozen twin")
        added.append(name)
        front.extend(net for nets in patched.inputs(name, outputs).values() for net in nets)

    # frozen cells left without a load once the registers move
    loads = collections.Counter({net: len(readers) for net, readers in frozen.readers.items()})
    reconnections = []
    dead = []
    for reader, pin, bit in endpoints:
        old = cell_map[reader]
        old_net = frozen.cells[old][1][pin][bit]
        new_net = patched.cells[reader][1][pin][bit]
        if net_map.get(new_net) == old_net:
            continue
        reconnections.append((old, pin, bit, old_net, new_net))
        loads[old_net] -= 1
        dead.append(old_net)
    for name in added:
        for nets in patched.inputs(name, outputs).values():
            for net in nets:
                if net in net_map:
                    loads[net_map[net]] += 1
    removed = []
    while dead:
        net = dead.pop()
        if loads[net] > 0 or net not in frozen.driver or not AUTO.match(net):
            continue
        name = frozen.driver[net][0]
        if name in removed or is_register(frozen, name):
            continue
        if any(loads[other] > 0 or not AUTO.match(other) for _, _, other in frozen.output_nets(name, outputs)):
            continue
        removed.append(name)
        for nets in frozen.inputs(name, outputs).values():
            for other in nets:
                loads[other] -= 1
                dead.append(other)
    return added, removed, reconnections


def frozen_drivers(frozen, outputs, nets):
    """The frozen driver of each net, and of each buffer's input behind it.

    The back end removes synthesis buffers and renames nets, so a net that
    the ECO reads may be missing from the routed design. Its driver, or the
    net in front of a buffer that drives it, then names the signal.
    """
    listed = []
    seen = set()
    waiting = list(nets)
    while waiting:
        net = waiting.pop(0)
        if net in seen or net not in frozen.driver:
            continue
        seen.add(net)
        name, pin, _ = frozen.driver[net]
        inputs = frozen.inputs(name, outputs)
        listed.append((net, name, pin, inputs))
        if frozen.cells[name][0].startswith("BUF"):
            waiting.extend(inputs["A"])
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--register", required=True, help="the one register that the change adds")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco_", help="names of the new cells and nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        outputs, sequential = read_liberty(arguments.liberty)
        black_boxes = set(arguments.black_box)
        frozen = Side(read_netlist(arguments.frozen), outputs, black_boxes)
        patched = Side(read_netlist(arguments.patched), outputs, black_boxes)
    except (NetlistError, OSError) as error:
        print(f"netlist_diff: {error}")
        return 1

    # registers by name
    def registers(side):
        return {base_name(name): name for name, (cell_type, _) in side.cells.items()
                if cell_type in sequential and not AUTO.match(name)}
    frozen_registers = registers(frozen)
    patched_registers = registers(patched)
    new_registers = sorted(set(patched_registers) - set(frozen_registers))
    lost_registers = sorted(set(frozen_registers) - set(patched_registers))
    print(f"registers: {len(frozen_registers)} frozen, {len(patched_registers)} patched, "
          f"new {new_registers or 'none'}, lost {lost_registers or 'none'}")
    if new_registers != [arguments.register] or lost_registers:
        print(f"FAIL the change must add exactly the register {arguments.register} and lose none")
        return 1

    cell_map, net_map = match(frozen, patched, outputs)
    print(f"resynthesis: {len(frozen.cells)} cells frozen, {len(patched.cells)} patched, "
          f"{len(cell_map)} matched by structure, {len(patched.cells) - len(cell_map)} not")

    try:
        added, removed, reconnections = cone_change(frozen, patched, outputs, sequential, cell_map, net_map,
                                                    [patched_registers[name] for name in new_registers])
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1

    # new names, clear of the frozen netlist's
    new_names = {}
    for name in added:
        if name in patched_registers.values():
            new_names[name] = name
        else:
            new_names[name] = f"{arguments.prefix}{len(new_names)}"
    net_names = {}

    def shown(net):
        if net in net_map:
            return net_map[net]
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}net{len(net_names)}"
        return net_names[net]

    def connection(pin, nets):
        if len(nets) == 1:
            return f"{pin}={shown(nets[0])}"
        return " ".join(f"{pin}[{bit}]={shown(net)}" for bit, net in enumerate(nets))

    read_nets = sorted({net_map[net] for name in added for nets in patched.inputs(name, outputs).values()
                        for net in nets if net in net_map})

    with open(arguments.out, "w") as report:
        report.write(f"# ECO of {arguments.frozen} to the function of {arguments.patched}\n")
        report.write("# add TYPE NAME PIN=NET ..., reconnect NAME PIN NET, remove TYPE NAME,\n")
        report.write("# driver NET CELL TYPE PIN INPUT=NET ... (frozen drivers of the nets that new cells read)\n")
        for name in added:
            cell_type, pins = patched.cells[name]
            connections = " ".join(connection(pin, nets) for pin, nets in pins.items())
            report.write(f"add {cell_type} {new_names[name]} {connections}\n")
        for old, pin, bit, old_net, new_net in reconnections:
            pin_name = pin if len(frozen.cells[old][1][pin]) == 1 else f"{pin}[{bit}]"
            report.write(f"reconnect {old} {pin_name} {shown(new_net)}\n")
        for name in removed:
            report.write(f"remove {frozen.cells[name][0]} {name}\n")
        for net, name, pin, inputs in frozen_drivers(frozen, outputs, read_nets):
            cell_type = frozen.cells[name][0]
            connections = " ".join(f"{input_pin}={nets[0]}" if len(nets) == 1 else
                                   " ".join(f"{input_pin}[{bit}]={net}" for bit, net in enumerate(nets))
                                   for input_pin, nets in inputs.items())
            report.write(f"driver {net} {name} {cell_type} {pin} {connections}\n")

    print(f"ECO: {len(added)} cells added, {len(removed)} removed, {len(reconnections)} register inputs moved")
    added_types = collections.Counter(patched.cells[name][0] for name in added)
    removed_types = collections.Counter(frozen.cells[name][0] for name in removed)
    for cell_type in sorted(added_types | removed_types):
        print(f"  {cell_type:24s} +{added_types[cell_type]} -{removed_types[cell_type]}")
    print(f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
