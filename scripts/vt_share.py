#!/usr/bin/env python3
"""Threshold flavour share of a routed layout."""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(\s|$)")
STANDARD = re.compile(r"_ASAP7_75t_([A-Z]+)$")


def share(count, total):
    return 100.0 * count / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="SLVT share limit in percent of cells")
    parser.add_argument("--report", help="file that receives the report as well")
    arguments = parser.parse_args()

    lines = []
    failures = []

    def note(text):
        print(text, flush=True)
        lines.append(text)

    # Read the placed components
    # A component's first line holds its name and master; the lines after it
    # start with a plus sign and are skipped.
    note(f"vt share: reading {arguments.def_file}")
    cells = {flavour: 0 for flavour in FLAVOURS}
    physical = {flavour: 0 for flavour in FLAVOURS}
    hold = {flavour: 0 for flavour in FLAVOURS}
    macros = {}
    declared = None
    found = 0
    in_components = False
    ended = False
    with open(arguments.def_file) as layout:
        for number, line in enumerate(layout, 1):
            if not in_components:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if not line.strip() or line.lstrip().startswith("+"):
                continue
            match = COMPONENT.match(line)
            if not match:
                failures.append(f"line {number} not read: {line.strip()[:80]}")
                continue
            found += 1
            instance, master = match.group(1), match.group(2)
            suffix = STANDARD.search(master)
            if not suffix:
                macros[master] = macros.get(master, 0) + 1
                continue
            flavour = suffix.group(1)
            if flavour not in FLAVOURS:
                failures.append(f"{instance}: {master} has no known threshold flavour")
                continue
            if master.startswith(PHYSICAL):
                physical[flavour] += 1
                continue
            cells[flavour] += 1
            # Hold buffers as the hold-buffer share names them
            if instance.startswith("hold") and re.match(r"^(BUF|HB)", master):
                hold[flavour] += 1

    # Check that the section was read whole
    if declared is None:
        failures.append("no COMPONENTS section")
    elif not ended:
        failures.append("COMPONENTS section ends before END COMPONENTS")
    elif found != declared:
        failures.append(f"{found} components read, {declared} declared")

    # Report the shares
    total = sum(cells.values())
    note(f"vt share: {total} standard cells, without {sum(physical.values())} tap, fill and decap cells "
         f"and {sum(macros.values())} macros")
    for flavour, name in FLAVOURS.items():
        note(f"  {name:5s} {cells[flavour]:7d} {share(cells[flavour], total):6.2f}%")
    note("vt share: tap, fill and decap cells, not counted: "
         + ", ".join(f"{FLAVOURS[flavour]} {physical[flavour]}" for flavour in FLAVOURS))
    for master in sorted(macros):
        note(f"vt share: macro {master} {macros[master]}, not counted")
    hold_total = sum(hold.values())
    note(f"vt share: {hold_total} hold buffers (hold* buffers and delay cells), "
         + ", ".join(f"{FLAVOURS[flavour]} {hold[flavour]} ({share(hold[flavour], hold_total):.1f}%)"
                     for flavour in FLAVOURS))

    # Judge the SLVT share
    slvt = share(cells["SL"], total)
    if total == 0:
        failures.append("no standard cells")
    elif slvt > arguments.limit:
        failures.append(f"SLVT takes {slvt:.2f}% of cells, over {arguments.limit:g}%")
    for failure in failures:
        note(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    note(f"vt share: {verdict}: SLVT {slvt:.2f}% of {total} cells (limit {arguments.limit:g}%)")

    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
