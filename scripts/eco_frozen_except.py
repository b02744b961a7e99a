#!/usr/bin/env python3
# ============================================================================
# eco_frozen_except.py  -  Frozen list and changed-cells cap of the ECO
# ============================================================================
"""Writes two things from the ECO stage's report (eco_headroom.rpt) into an
ECO sign-off configuration, in place: the cells that the stage removed (its
'removed NAME' lines) as the except list of the [frozen] table, and the max
of the cells_changed goal as the largest count strictly under 3% of the base
cells that the report states. Exits 1 when the report has no removed cell or
no base count, or the configuration has no except list or cells_changed
goal."""

import re
import sys

# Fanworm-SRQ Specification, Section 13.4
CHANGED_LIMIT_PCT = 3


def changed_cap(base_cells):
    return (CHANGED_LIMIT_PCT * base_cells - 1) // 100


def except_block(names):
    rows = []
    row = ""
    for name in names:
        item = f'"{name}",'
        if row and len(row) + 1 + len(item) > 76:
            rows.append(row)
            row = ""
        row = f"{row} {item}" if row else item
    rows.append(row.rstrip(","))
    return "except = [\n" + "".join(f"  {line}\n" for line in rows) + "]\n"


def main(report_path, config_path):
    names = []
    base_cells = None
    with open(report_path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["removed"]:
                names.append(words[1])
            elif words[:2] == ["base", "cells"]:
                base_cells = int(words[2])
    names.sort()
    if not names:
        print(f"eco_frozen_except: no removed cell in {report_path}")
        return 1
    if not base_cells:
        print(f"eco_frozen_except: no base cell count in {report_path}")
        return 1

    with open(config_path) as config:
        text = config.read()

    except_pattern = re.compile(r"^except = \[\n.*?^\]\n", re.S | re.M)
    if not except_pattern.search(text):
        print(f"eco_frozen_except: no except list in {config_path}")
        return 1
    text = except_pattern.sub(lambda match: except_block(names), text, count=1)

    cap_pattern = re.compile(r'(^figure = "cells_changed"\n(?:^(?!\[).*\n)*?^max +=) *\d+$', re.M)
    if not cap_pattern.search(text):
        print(f"eco_frozen_except: no cells_changed goal with a max in {config_path}")
        return 1
    cap = changed_cap(base_cells)
    text = cap_pattern.sub(lambda match: f"{match.group(1)} {cap}", text, count=1)

    with open(config_path, "w") as config:
        config.write(text)
    print(f"eco_frozen_except: {len(names)} removed cells and a cap of {cap} changed cells, "
          f"under {CHANGED_LIMIT_PCT}% of {base_cells} base cells, written to {config_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: eco_frozen_except.py ECO_REPORT CONFIG")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
