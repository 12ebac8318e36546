#!/usr/bin/env python3
"""A copy of a block's hand-off views with one fault, the other views linked."""

import argparse
import os
import re
import shutil


def text(path):
    with open(path) as handle:
        return handle.read()


def write(path, content):
    with open(path, "w") as handle:
        handle.write(content)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--source", required=True, help="the good views")
    parser.add_argument("--fault", required=True, choices=[
        "gds_cut", "lef_pin", "liberty_syntax", "liberty_missing", "netlist_cell", "spef_net", "sdc_port"])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    block = options.block

    def source(name):
        return os.path.join(os.path.abspath(options.source), name)

    def out(name):
        return os.path.join(options.out, name)

    if os.path.isdir(options.out):
        shutil.rmtree(options.out)
    os.makedirs(options.out)
    for name in os.listdir(options.source):
        if name.startswith(block) and not name.endswith(".partial"):
            os.symlink(source(name), out(name))

    def replace(name, content):
        os.remove(out(name))
        write(out(name), content)

    fault = options.fault
    if fault == "gds_cut":
        # cut short in the middle of a record
        with open(source(f"{block}.gds"), "rb") as handle:
            head = handle.read(os.path.getsize(source(f"{block}.gds")) // 2 + 1)
        os.remove(out(f"{block}.gds"))
        with open(out(f"{block}.gds"), "wb") as handle:
            handle.write(head)
    elif fault == "lef_pin":
        # the first signal pin left out
        lef = text(source(f"{block}.lef"))
        pin = re.search(r"^  PIN (\S+)\n.*?^  END \1\n", lef, re.M | re.S)
        replace(f"{block}.lef", lef[:pin.start()] + lef[pin.end():])
    elif fault == "liberty_syntax":
        # the last closing brace left out
        liberty = text(source(f"{block}_ss.lib")).rstrip()
        replace(f"{block}_ss.lib", liberty[:liberty.rindex("}")])
    elif fault == "liberty_missing":
        os.remove(out(f"{block}_tt.lib"))
    elif fault == "netlist_cell":
        # one scan flop of a cell that no library has
        netlist = text(source(f"{block}.v"))
        replace(f"{block}.v", re.sub(r"^(\s+)SDFH(\w+)_ASAP7_75t_(\w+) ", r"\1SDFH\2_ASAP7_75t_XX ",
                                     netlist, count=1, flags=re.M))
    elif fault == "spef_net":
        # the first net, which has a load, left out of the TT corner only
        spef = text(source(f"{block}_tt.spef"))
        net = re.search(r"^\*D_NET .*?^\*END\n\n?", spef, re.M | re.S)
        replace(f"{block}_tt.spef", spef[:net.start()] + spef[net.end():])
    elif fault == "sdc_port":
        # a port that the block does not have
        replace(f"{block}_func.sdc", text(source(f"{block}_func.sdc"))
                + "set_input_delay 100 -clock core [get_ports no_such_port]\n")


if __name__ == "__main__":
    main()
