#!/usr/bin/env python3
# ============================================================================
# eco_frozen_except.py  -  Removed ECO cells into the frozen table
# ============================================================================
"""Writes the cells that the ECO stage removed (the 'removed NAME' lines of
eco_headroom.rpt) into the except list of the [frozen] table of an ECO
sign-off configuration, in place. Exits 1 when the report has no removed
cell or the configuration has no except list."""

import re
import sys


def main(report_path, config_path):
    with open(report_path) as report:
        names = sorted(line.split()[1] for line in report if line.startswith("removed "))
    if not names:
        print(f"eco_frozen_except: no removed cell in {report_path}")
        return 1

    with open(config_path) as config:
        text = config.read()
    pattern = re.compile(r"^except = \[\n.*?^\]\n", re.S | re.M)
    if not pattern.search(text):
        print(f"eco_frozen_except: no except list in {config_path}")
        return 1

    rows = []
    row = ""
    for name in names:
        item = f'"{name}",'
        if row and len(row) + 1 + len(item) > 76:
            rows.append(row)
            row = ""
        row = f"{row} {item}" if row else item
    rows.append(row.rstrip(","))
    block = "except = [\n" + "".join(f"  {line}\n" for line in rows) + "]\n"
    text = pattern.sub(lambda match: block, text, count=1)

    with open(config_path, "w") as config:
        config.write(text)
    print(f"eco_frozen_except: {len(names)} removed cells written to {config_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: eco_frozen_except.py ECO_REPORT CONFIG")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
