#!/usr/bin/env python3
# ============================================================================
# move_macro_and_pin.py  -  Bad layout case for the frozen placement
# ============================================================================
"""Writes a copy of a DEF with the first macro one row north and reg_ack
one track along the north edge, both still legal for the placement record."""

import re
import sys

ROW = 270
TRACK = 48


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: move_macro_and_pin.py LAYOUT.def MOVED.def")
    macro = pin = False
    in_pin = False
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
        for line in source:
            if not macro and re.search(r" fakeram\w* \+ (FIXED|PLACED) \(", line):
                line = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {m.group(1)} {int(m.group(2)) + ROW} )", line,
                              count=1)
                macro = True
            if line.lstrip().startswith("- reg_ack + NET"):
                in_pin = True
            if in_pin and re.search(r"\+ (PLACED|FIXED) \(", line):
                line = re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                              lambda m: f"+ {m.group(1)} ( {int(m.group(2)) + TRACK} {m.group(3)} )", line)
                in_pin = False
                pin = True
            target.write(line)
    if not (macro and pin):
        sys.exit(f"move_macro_and_pin: could not plant every fault (macro {macro}, pin {pin})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
