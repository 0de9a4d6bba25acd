#!/usr/bin/env python3
"""Read-back of a hand-off GDS against its DEF."""

import argparse
import fnmatch
import re
import sys

import klayout.db as kdb


def read_def(path):
    """Design name, die box in um and the count of each macro's instances."""
    design = None
    die = None
    units = None
    macros = {}
    in_components = False
    with open(path) as layout:
        for line in layout:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match and not re.search(r"_ASAP7_75t_[A-Z]+$", match.group(1)):
                    macros[match.group(1)] = macros.get(match.group(1), 0) + 1
                continue
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
    if design is None or die is None or units is None:
        raise ValueError(f"{path}: no DESIGN, UNITS or DIEAREA")
    return design, [value / units for value in die], macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="macro cells that may be empty")
    parser.add_argument("--edge", type=float, default=0.05,
                        help="how far in um the layout may reach past the die edge")
    arguments = parser.parse_args()
    lines = []
    failures = []

    def note(text):
        print(text, flush=True)
        lines.append(text)

    def fail(text):
        failures.append(text)
        note(f"FAIL {text}")

    # Read the DEF and the GDS
    design, die, macros = read_def(arguments.def_file)
    note(f"gds check: {arguments.def_file}: {design}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
         + (", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "no macros"))
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top_cells = [cell.name for cell in layout.top_cells()]
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    shown = ", ".join(top_cells[:3]) + (f" and {len(top_cells) - 3} more" if len(top_cells) > 3 else "")
    note(f"gds check: {arguments.gds}: {layout.cells()} cells, top cells {shown or 'none'}, "
         f"{len(layers)} layer/datatype pairs")

    # Check the top cell
    if top_cells != [design]:
        fail(f"{len(top_cells)} top cells ({shown or 'none'}), not {design} alone")
    top = layout.cell(design)
    if top is None:
        fail(f"no cell {design}")
    else:
        box = top.dbbox()
        note(f"gds check: {design} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um "
             f"against the die's ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f})")
        # Check each edge: the row rails on the south and north edges are
        # centred on the die edge, so a half rail width lies beyond it.
        for edge, drawn, drawn_die in (("west", box.left, die[0]), ("south", box.bottom, die[1]),
                                       ("east", box.right, die[2]), ("north", box.top, die[3])):
            if abs(drawn - drawn_die) > arguments.edge:
                fail(f"{edge} edge of the layout at {drawn:.3f} um, {abs(drawn - drawn_die):.3f} um from the die's")

        # Count the macros placed in the top cell
        placed = {}
        for instance in top.each_inst():
            name = instance.cell.name
            placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
        for name, count in sorted(macros.items()):
            cell = layout.cell(name)
            if cell is None:
                fail(f"no cell {name}, which the DEF places {count} times")
                continue
            shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
            children = sum(1 for _ in cell.each_inst())
            inner = cell.dbbox()
            size = f"{inner.width():.3f} x {inner.height():.3f} um, " if children or shapes else ""
            note(f"gds check: {name}: {placed.get(name, 0)} references in {design}, {size}"
                 f"{children} instances and {shapes} shapes of its own")
            if placed.get(name, 0) != count:
                fail(f"{name} is placed {placed.get(name, 0)} times in the GDS and {count} times in the DEF")
            if not children and not shapes:
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allow_empty):
                    note(f"gds check: {name} is empty, which is allowed")
                else:
                    fail(f"{name} is empty")

    # Write the verdict
    verdict = "FAIL" if failures else "PASS"
    note(f"gds check: {verdict}: {arguments.gds}, {len(failures)} failures")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
