#!/usr/bin/env python3
# =============================================================================
# cell_origins.py  --  placed cells by the flow stage that made them
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# Origins by instance name, each with the step that names its cells so.
# Tie cells, macros and physical cells are told by their master, because
# repair_tie_fanout names a tie cell after its load.
NAME_ORIGINS = [
    ("synthesis",               r"_\d+_|.*\$_.*|.*\.u_icg"),
    ("scan chain buffers",      r"scan_(in|out)_buffer_\d+"),
    ("port buffers",            r"(input|output)\d+"),
    ("global placement repair", r"place\d+"),
    ("electrical repair",       r"(fanout|wire|load_slew|max_cap|max_length)\d+"),
    ("clock tree",              r"clkbuf_(?!(sram|pin|port|branch|split|delay)_\d+$).+|delaybuf_\d+_.+|clkload\d+"),
    ("clock edits of the flow", r"clkbuf_(sram|pin|port|branch|split|delay)_\d+"),
    ("setup repair",            r"(rebuffer|split|clone|gate_clone)\d+"),
    # hold_eco_ names the ECO's own cells where the repair backed out.
    ("hold repair",             r"hold\d+|hold_eco_\d+"),
]
MASTER_ORIGINS = [
    ("tie cells",               r"TIE(HI|LO)x\d+_ASAP7_75t_\w+"),
]
UNCOUNTED = [
    ("macros",                  r"fakeram\w*"),
    ("fill and tap cells",      r"(FILLER|FILLERxp5|TAPCELL|DECAP)\w*"),
]
SYNTHESIS_KINDS = [
    ("registers",   r"(SDFH|DFFH|DFFL|DHL|DLL|ASYNC_DFFH)\w*"),
    ("clock gates", r"ICG\w*"),
]

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


class OriginError(Exception):
    pass


def read_components(path):
    components = []
    declared = None
    inside = False
    pending = None
    with path.open() as design:
        for number, line in enumerate(design, start=1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if pending is None:
                match = COMPONENT.match(text)
                if not match:
                    raise OriginError(f"{path}:{number}: unparsed component line: {text[:80]}")
                pending = (match.group(1).replace("\\", ""), match.group(2))
            if text.endswith(";"):
                components.append(pending)
                pending = None
    if declared is None:
        raise OriginError(f"{path} has no COMPONENTS section")
    if pending is not None or len(components) != declared:
        raise OriginError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def origin_of(name, master):
    for label, pattern in UNCOUNTED:
        if re.fullmatch(pattern, master):
            return label, False
    found = [label for label, pattern in MASTER_ORIGINS if re.fullmatch(pattern, master)]
    if not found:
        found = [label for label, pattern in NAME_ORIGINS if re.fullmatch(pattern, name)]
    if len(found) != 1:
        what = "no origin" if not found else f"origins {', '.join(found)}"
        raise OriginError(f"{name} ({master}) matches {what}")
    label = found[0]
    if label == "synthesis":
        kind = next((kind for kind, pattern in SYNTHESIS_KINDS if re.fullmatch(pattern, master)), "logic")
        label = f"synthesis, {kind}"
    return label, True


def main():
    parser = argparse.ArgumentParser(description="Count placed cells by origin.")
    parser.add_argument("def_file", type=Path, help="DEF of the final database")
    parser.add_argument("--report", type=Path, help="sign-off report.json whose placed_cells must match")
    args = parser.parse_args()
    try:
        if not args.def_file.is_file():
            raise OriginError(f"{args.def_file} is missing")
        counts = {}
        placed = 0
        for name, master in read_components(args.def_file):
            label, counted = origin_of(name, master)
            counts[label] = counts.get(label, 0) + 1
            placed += counted
        if args.report:
            figures = json.loads(args.report.read_text()).get("figures", {})
            if figures.get("placed_cells") != placed:
                raise OriginError(f"{placed} placed cells, {args.report} gives {figures.get('placed_cells')}")
    except (OriginError, OSError, ValueError) as error:
        print(f"cell_origins: FAIL: {error}")
        return 1

    order = ["synthesis, registers", "synthesis, clock gates", "synthesis, logic"] + \
            [label for label, _ in NAME_ORIGINS[1:] + MASTER_ORIGINS]
    print(f"cells  {args.def_file}")
    print(f"{'origin':<34} {'cells':>8} {'share':>6}")
    for label in order:
        count = counts.get(label, 0)
        print(f"{label:<34} {count:>8,} {100 * count / placed:>5.1f}%")
    print(f"{'placed cells':<34} {placed:>8,} {100.0:>5.1f}%")
    for label, _ in UNCOUNTED:
        print(f"{label + ' (not counted)':<34} {counts.get(label, 0):>8,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
