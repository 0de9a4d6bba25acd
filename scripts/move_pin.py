#!/usr/bin/env python3
# Copy of a DEF with one pin moved to the west edge

import re
import sys


def main():
    source, pin, target = sys.argv[1:4]
    text = open(source).read()

    # Find the die height
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit("move_pin: no DIEAREA in " + source)
    height = int(die.group(4))

    # Move the pin's placement
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )N( ;)", re.S)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}42 {height // 2}{m.group(4)}E{m.group(5)}", text, count=1)
    if count != 1:
        sys.exit(f"move_pin: pin {pin} not found in {source}")
    open(target, "w").write(moved)
    print(f"move_pin: {pin} moved to the west edge in {target}")


if __name__ == "__main__":
    main()
