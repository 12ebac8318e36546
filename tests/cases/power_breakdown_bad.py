#!/usr/bin/env python3
"""Bad inputs of the power breakdown on a small made-up level: each must fail, and the clean level must pass."""

import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
REPORT = ROOT / "scripts" / "power" / "report.py"

# instance, cell, kind, internal, switching, leakage in uW
CELLS = [
    ("clkbuf_0_clk", "BUFx2_ASAP7_75t_R", "buffer", 4.0, 3.0, 0.1),
    ("u_core.u_gate.u_icg", "ICGx1_ASAP7_75t_R", "clock_gate", 1.0, 0.5, 0.05),
    ("u_core.data_reg", "DFFHQNx1_ASAP7_75t_L", "register", 2.0, 0.4, 0.05),
    ("u_core.enable_reg", "DFFHQNx1_ASAP7_75t_L", "register", 2.5, 0.2, 0.05),
    ("_100_", "INVx1_ASAP7_75t_SL", "inverter", 0.3, 0.6, 0.02),
    ("_101_", "TIELOx1_ASAP7_75t_R", "logic", 0.0, 0.0, 0.01),
    ("output1", "BUFx2_ASAP7_75t_R", "buffer", 0.5, 1.5, 0.02),
    ("u_memory.u_ram", "fakeram_256x64", "macro", 300.0, 0.1, 20.0),
    ("FILLER_1", "FILLER_ASAP7_75t_R", "physical", 0.0, 0.0, 0.0),
]

# instance ("" for a port), pin, direction, net, register clock, rate, duty
PINS = [
    ("", "clk", "input", "clk", 0, 2e9, 0.5),
    ("", "d", "input", "d", 0, 1e6, 0.5),
    ("", "q", "output", "q", 0, 1e6, 0.5),
    ("clkbuf_0_clk", "A", "input", "clk", 0, 2e9, 0.5),
    ("clkbuf_0_clk", "Y", "output", "clk_buf", 0, 2e9, 0.5),
    ("u_core.u_gate.u_icg", "CLK", "input", "clk_buf", 0, 2e9, 0.5),
    ("u_core.u_gate.u_icg", "ENA", "input", "enable", 0, 1e6, 0.25),
    ("u_core.u_gate.u_icg", "SE", "input", "zero", 0, 0.0, 0.0),
    ("u_core.u_gate.u_icg", "GCLK", "output", "gated_clk", 0, 5e8, 0.125),
    ("u_core.data_reg", "CLK", "input", "gated_clk", 1, 5e8, 0.125),
    ("u_core.data_reg", "D", "input", "next", 0, 1e6, 0.5),
    ("u_core.data_reg", "QN", "output", "state", 0, 1e6, 0.5),
    ("u_core.enable_reg", "CLK", "input", "clk_buf", 1, 2e9, 0.5),
    ("u_core.enable_reg", "D", "input", "d", 0, 1e6, 0.5),
    ("u_core.enable_reg", "QN", "output", "enable", 0, 1e6, 0.25),
    ("_100_", "A", "input", "state", 0, 1e6, 0.5),
    ("_100_", "Y", "output", "next", 0, 1e6, 0.5),
    ("_101_", "L", "output", "zero", 0, 0.0, 0.0),
    ("output1", "A", "input", "state", 0, 1e6, 0.5),
    ("output1", "Y", "output", "q", 0, 1e6, 0.5),
    ("u_memory.u_ram", "clk", "input", "clk_buf", 0, 2e9, 0.5),
    ("u_memory.u_ram", "we_in", "input", "state", 0, 1e6, 0.5),
]

CLOCK_PIN_UW = {"u_core.data_reg": 1.5, "u_core.enable_reg": 2.0}
SRAM_FIXED_MW = 1.0


def write_level(folder):
    session = folder / "session"
    signoff = folder / "signoff"
    (signoff / "power").mkdir(parents=True)
    session.mkdir()
    (folder / "signoff_config").mkdir()
    with (session / "cells.tsv").open("w") as cells, (signoff / "power" / "instances.tsv").open("w") as instances:
        cells.write("instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        instances.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, kind, *power in CELLS:
            watts = [value * 1e-6 for value in power]
            values = "\t".join(repr(value) for value in watts + [sum(watts)])
            cells.write(f"{name}\t{cell}\t{kind}\t{values}\n")
            instances.write(f"{name}\t{cell}\t{values}\n")
    with (session / "pins.tsv").open("w") as pins:
        pins.write("instance\tpin\tdirection\tnet\tregister_clock\trate\tduty\n")
        for row in PINS:
            pins.write("\t".join(str(value) for value in row) + "\n")
    with (session / "register_clock.tsv").open("w") as registers:
        registers.write("instance\tcell\tclock_internal_w\n")
        for name, value in CLOCK_PIN_UW.items():
            registers.write(f"{name}\tDFFHQNx1_ASAP7_75t_L\t{value * 1e-6!r}\n")
    total_mw = sum(sum(power) for _, _, _, *power in CELLS) * 1e-3 + SRAM_FIXED_MW
    (signoff / "report.json").write_text(json.dumps({"figures": {"power_mw": total_mw}}))
    (folder / "signoff_config" / "small.toml").write_text(
        f"[power]\nmacro_mw.fakeram_256x64 = {SRAM_FIXED_MW}\n")
    (folder / "units.tsv").write_text("level\tprefix\tunit\nsmall\tu_core\tcore\nsmall\tu_memory\tmemory\n")


def replace_line(path, old, new):
    text = path.read_text()
    if old not in text:
        raise SystemExit(f"case setup: {old!r} is not in {path}")
    path.write_text(text.replace(old, new, 1))


def truncated_instances(folder):
    path = folder / "signoff" / "power" / "instances.tsv"
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(lines[:-2]) + lines[-2][:20])


def unparsed_activity(folder):
    replace_line(folder / "session" / "pins.tsv", "ENA\tinput\tenable\t0\t1000000.0", "ENA\tinput\tenable\t0\t1e6/s")


def missing_report(folder):
    (folder / "signoff" / "report.json").unlink()


def sum_off(folder):
    path = folder / "signoff" / "report.json"
    figures = json.loads(path.read_text())
    figures["figures"]["power_mw"] *= 1.05
    path.write_text(json.dumps(figures))


def unknown_flavour(folder):
    for path in (folder / "session" / "cells.tsv", folder / "signoff" / "power" / "instances.tsv"):
        replace_line(path, "INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_XL")


def clock_through_logic(folder):
    replace_line(folder / "session" / "cells.tsv", "clkbuf_0_clk\tBUFx2_ASAP7_75t_R\tbuffer",
                 "clkbuf_0_clk\tBUFx2_ASAP7_75t_R\tlogic")


# spoiler and a piece of the message that must name the fault
CASES = {
    "clean": (None, None),
    "truncated_instances": (truncated_instances, "instances.tsv line"),
    "unparsed_activity": (unparsed_activity, "rate '1e6/s' is not a number"),
    "missing_report": (missing_report, "missing input"),
    "sum_off": (sum_off, "beyond 2%"),
    "unknown_flavour": (unknown_flavour, "has no _R, _L or _SL flavour"),
    "clock_through_logic": (clock_through_logic, "neither a buffer, an inverter nor a clock gate"),
}


def run_case(name, spoil, expected, scratch):
    folder = scratch / name
    folder.mkdir()
    write_level(folder)
    if spoil:
        spoil(folder)
    result = subprocess.run(
        [sys.executable, str(REPORT), "--level", "small", "--signoff", str(folder / "signoff"),
         "--session", str(folder / "session"), "--config", str(folder / "signoff_config" / "small.toml"),
         "--units", str(folder / "units.tsv"), "--out", str(folder / "out")],
        capture_output=True, text=True)
    message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
    if spoil is None:
        passed = result.returncode == 0
        print(f"{'PASS' if passed else 'FAIL'}  {name}: exit {result.returncode} {message}")
    else:
        passed = result.returncode != 0 and expected in result.stderr
        print(f"{'PASS' if passed else 'FAIL'}  {name}: exit {result.returncode}, {message}")
    return passed


def main():
    scratch = Path(tempfile.mkdtemp(prefix="power_breakdown_bad_"))
    try:
        results = [run_case(name, spoil, expected, scratch) for name, (spoil, expected) in CASES.items()]
    finally:
        shutil.rmtree(scratch)
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
