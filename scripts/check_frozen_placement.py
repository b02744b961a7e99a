#!/usr/bin/env python3
# ============================================================================
# check_frozen_placement.py  -  Macros and pins against the base layout
# ============================================================================
"""usage: check_frozen_placement.py BASE_RECORD ECO_RECORD BASE.def ECO.def

Compares the placement records of the base and ECO layouts, and every macro
and pin of their DEFs. Exits 1 on any difference, and when a file is
missing or unreadable."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import placement_record  # noqa: E402


def record_lines(path):
    """Record lines but the one naming the source database"""
    lines = pathlib.Path(path).read_text().splitlines()
    return [line for line in lines if not line.startswith("The record is taken from")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_record")
    parser.add_argument("eco_record")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    options = parser.parse_args()

    for name in (options.base_record, options.eco_record, options.base_def, options.eco_def):
        if not pathlib.Path(name).is_file():
            print(f"FAIL  {name} is missing")
            return 1

    faults = []

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------

    base_lines = record_lines(options.base_record)
    eco_lines = record_lines(options.eco_record)
    for number, (base, eco) in enumerate(zip(base_lines, eco_lines), 1):
        if base != eco:
            faults.append(f"record line {number} differs: '{base.strip()}' against '{eco.strip()}'")
    if len(base_lines) != len(eco_lines):
        faults.append(f"record has {len(eco_lines)} lines against {len(base_lines)}")

    # ------------------------------------------------------------------------
    # Die, macros and pins
    # ------------------------------------------------------------------------

    base = placement_record.read_def(options.base_def)
    eco = placement_record.read_def(options.eco_def)
    if base["die"] != eco["die"]:
        faults.append(f"die {eco['die']} against {base['die']}")
    for problem in eco["problems"]:
        faults.append(problem)

    base_macros = {macro[0]: macro[1:] for macro in base["macros"]}
    eco_macros = {macro[0]: macro[1:] for macro in eco["macros"]}
    for name in sorted(set(base_macros) | set(eco_macros)):
        if name not in eco_macros:
            faults.append(f"macro {name} is gone")
        elif name not in base_macros:
            faults.append(f"macro {name} is new")
        elif base_macros[name] != eco_macros[name]:
            faults.append(f"macro {name} moved from {base_macros[name]} to {eco_macros[name]}")

    base_pins = {pin[0]: pin[1:] for pin in base["pins"]}
    eco_pins = {pin[0]: pin[1:] for pin in eco["pins"]}
    for name in sorted(set(base_pins) | set(eco_pins)):
        if name not in eco_pins:
            faults.append(f"pin {name} is gone")
        elif name not in base_pins:
            faults.append(f"pin {name} is new")
        elif base_pins[name] != eco_pins[name]:
            faults.append(f"pin {name} moved from {base_pins[name]} to {eco_pins[name]}")

    for fault in faults:
        print(f"FAIL  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  frozen placement: {len(eco_macros)} macros and {len(eco_pins)} pins against the base, "
          f"{len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
