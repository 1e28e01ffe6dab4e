#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py  --  sign-off power split by part of the block
# =============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GROUP_LINE = re.compile(r"^GROUP (clock|sequential) (\S+)$")
TOLERANCE_MW = 0.005
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")


class BreakdownError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    return path


# ---------------------------------------------------------------- sign-off figures
def read_figures(folder):
    report = json.loads(need(folder / "report.json").read_text())
    figures = report.get("figures", {})
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "pad_power_mw", "workload_ns", "period_ns"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise BreakdownError(f"report.json lacks {', '.join(missing)}")
    return figures


def read_conditions(folder):
    script = need(folder / "power" / "power.tcl").read_text()
    corners = set(re.findall(r"_(SS|TT|FF)_nldm", script))
    spef = re.findall(r"parasitics/(\w+)\.spef", script)
    if len(corners) != 1 or len(spef) != 1:
        raise BreakdownError("power/power.tcl names no single cell corner and extraction")
    command = need(folder / "activity" / "run.log.cmd").read_text()
    test = re.findall(r"\+test=(\S+)", command)
    if len(test) != 1:
        raise BreakdownError("activity/run.log.cmd names no single +test= workload")
    return corners.pop(), spef[0], test[0]


# ---------------------------------------------------------------- instance table
def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TSV_COLUMNS:
            raise BreakdownError(f"{path}: columns {header}, expected {TSV_COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_COLUMNS):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power column is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise BreakdownError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                raise BreakdownError(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise BreakdownError(f"{path} holds no instance")
    return rows


# The power step's own grouping, written by its clock session: every
# register, and every instance with an output on a clock network.
def read_groups(folder):
    path = need(folder / "power" / "clocks.log")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = GROUP_LINE.match(line)
        if match:
            groups[match.group(1)].add(match.group(2))
        elif line.startswith(("CLOCK ", "[WARNING ", "[INFO ")):
            pass
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise BreakdownError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not finished or not groups["sequential"]:
        raise BreakdownError(f"{path} is incomplete")
    return groups


# ---------------------------------------------------------------- macro clock pins
def liberty_clock_energy(path):
    text = path.read_text()
    library = re.search(r"^\s*library\s*\(\s*(\w+)\s*\)", text, re.M)
    cap_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text, re.I)
    volt_unit = re.search(r'voltage_unit\s*:\s*"1V"', text)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not (library and cap_unit and volt_unit and pin):
        raise BreakdownError(f"{path}: no library name, units or clk pin")
    energies = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", pin.group(1), re.S)
        if not table:
            raise BreakdownError(f"{path}: clk has no {edge}")
        values = {float(value) for value in table.group(1).split(",")}
        # A slew-dependent table would need the pin's slew, which the power
        # step does not write out.
        if len(values) != 1:
            raise BreakdownError(f"{path}: clk {edge} depends on slew")
        energies[edge] = values.pop()
    scale = 1e-12 if cap_unit.group(1).lower() == "pf" else 1e-15
    return library.group(1), (energies["rise_power"] + energies["fall_power"]) / 2 * scale


def read_clock_energies(folder):
    energies = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        name, energy = liberty_clock_energy(path)
        energies[name] = energy
    return energies


def read_pin_densities(folder, pins):
    path = need(folder / "activity" / "activity.tcl")
    densities = {}
    with path.open() as activity:
        for number, line in enumerate(activity, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise BreakdownError(f"{path}:{number}: unparsed line")
            name = match.group(1).replace("\\", "")
            if name in pins:
                densities[name] = float(match.group(2))
    missing = sorted(set(pins) - set(densities))
    if missing:
        raise BreakdownError(f"{path}: no activity for {', '.join(missing)}")
    return densities


# ---------------------------------------------------------------- split
def split(folder, macro_mw):
    figures = read_figures(folder)
    rows = read_instances(folder)
    groups = read_groups(folder)
    unknown = sorted((groups["clock"] | groups["sequential"]) - set(rows))
    if unknown:
        raise BreakdownError(f"clocks.log names {len(unknown)} instances absent from instances.tsv, first {unknown[0]}")

    macros = {name: row for name, row in rows.items() if row[0] in macro_mw}
    if not macros:
        raise BreakdownError("no instance of a macro named in [power] macro_mw")
    energies = read_clock_energies(folder)
    missing = sorted({row[0] for row in macros.values()} - set(energies))
    if missing:
        raise BreakdownError(f"no Liberty view of {', '.join(missing)} under power/")
    densities = read_pin_densities(folder, [f"{name}.clk" for name in macros])

    parts = {key: [0, 0.0, 0.0, 0.0] for key in
             ("stated", "clock_pin", "macro_other", "macro_leakage", "registers", "clock", "other", "physical")}

    def add(key, count, internal, switching, leakage):
        part = parts[key]
        part[0] += count
        part[1] += internal
        part[2] += switching
        part[3] += leakage

    for name, (cell, internal, switching, leakage) in macros.items():
        clock_pin = densities[f"{name}.clk"] * energies[cell]
        add("stated", 1, macro_mw[cell] * 1e-3, 0.0, 0.0)
        add("clock_pin", 1, clock_pin, 0.0, 0.0)
        add("macro_other", 1, internal - clock_pin, switching, 0.0)
        add("macro_leakage", 1, 0.0, 0.0, leakage)

    for name, (cell, internal, switching, leakage) in rows.items():
        if name in macros:
            continue
        if name in groups["clock"]:
            key = "clock"
        elif name in groups["sequential"]:
            key = "registers"
        elif cell.startswith(PHYSICAL_CELLS):
            key = "physical"
        else:
            key = "other"
        add(key, 1, internal, switching, leakage)

    def total(*keys):
        return sum(sum(parts[key][1:]) for key in keys) * 1e3

    # The split must give sign-off's own figures back.
    for figure, value in (("power_mw", total(*parts)),
                          ("macro_power_mw", total("stated", "clock_pin", "macro_other", "macro_leakage")),
                          ("clock_power_mw", total("clock")),
                          ("sequential_power_mw", total("registers")),
                          ("combinational_power_mw", total("other", "physical"))):
        if abs(value - figures[figure]) > TOLERANCE_MW:
            raise BreakdownError(f"the split gives {figure} {value:.3f}, report.json {figures[figure]:.3f}")
    return figures, parts


# ---------------------------------------------------------------- table
LABELS = [
    ("stated", "SRAM macros, stated access power"),
    ("clock_pin", "SRAM macros, clock-pin energy"),
    ("macro_other", "SRAM macros, other pins and outputs"),
    ("macro_leakage", "SRAM macros, leakage"),
    ("registers", "Registers"),
    ("clock", "Clock network (tree buffers, gates)"),
    ("other", "Other logic"),
    ("physical", "Fill, tap and decap cells"),
]


def print_table(folder, figures, parts, conditions):
    corner, extraction, test = conditions
    print(f"power  {folder}")
    print(f"power  cells {corner}, extraction {extraction}, workload +test={test}, "
          f"{figures['workload_ns']:,.1f} ns at a period of {figures['period_ns']} ns")
    print(f"{'part':<38} {'instances':>9} {'internal_mw':>11} {'switching_mw':>12} "
          f"{'leakage_mw':>10} {'total_mw':>9} {'share':>6}")
    grand = sum(sum(part[1:]) for part in parts.values()) * 1e3
    for key, label in LABELS:
        count, internal, switching, leakage = parts[key]
        value = (internal + switching + leakage) * 1e3
        # The stated power is a figure per macro, not a Liberty component.
        columns = [f"{'':>11}", f"{'':>12}", f"{'':>10}"] if key == "stated" else \
                  [f"{internal * 1e3:>11.3f}", f"{switching * 1e3:>12.3f}", f"{leakage * 1e3:>10.3f}"]
        print(f"{label:<38} {count:>9,} {' '.join(columns)} {value:>9.2f} {100 * value / grand:>5.1f}%")
    print(f"{'Total (report.json power_mw ' + format(figures['power_mw'], '.2f') + ')':<38} "
          f"{'':>9} {'':>11} {'':>12} {'':>10} {grand:>9.2f} {100.0:>5.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's power by part of the block.")
    parser.add_argument("folder", type=Path, help="sign-off output folder of one design")
    parser.add_argument("--limits", type=Path, default=Path("signoff/harstad_skd.limits.toml"))
    args = parser.parse_args()
    try:
        limits = tomllib.loads(need(args.limits).read_text())
        macro_mw = limits.get("power", {}).get("macro_mw")
        if not macro_mw:
            raise BreakdownError(f"{args.limits} has no [power] macro_mw")
        conditions = read_conditions(args.folder)
        figures, parts = split(args.folder, macro_mw)
    except (BreakdownError, OSError, ValueError) as error:
        print(f"power_breakdown: FAIL: {error}")
        return 1
    print_table(args.folder, figures, parts, conditions)
    return 0


if __name__ == "__main__":
    sys.exit(main())
