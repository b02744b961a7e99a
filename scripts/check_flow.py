#!/usr/bin/env python3
# ============================================================================
# check_flow.py  -  Flow check results against the pending list
# ============================================================================
"""Judges the result lines of flow/flow_checks.tcl and the constraint
warnings of the stage logs. A miss passes only while signoff/pending lists
its key. Exits 1 on a miss that is not listed, on a listed key that no
longer misses, and on any input it cannot read."""

import argparse
import pathlib
import re
import sys

COUNTS = ["flow-unconstrained", "flow-macros", "flow-supply", "flow-unrouted", "flow-drc"]
SLACKS = ["flow-wns-setup", "flow-wns-hold", "flow-sram-lead", "flow-clock-tree"]
SDC_KEY = "flow-sdc"
KEYS = COUNTS + SLACKS + [SDC_KEY]


def read_results(path):
    results = {}
    stage = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split(None, 2)
        if words[0] == "stage" and len(words) == 2:
            stage = words[1]
            continue
        if len(words) < 2 or words[0] not in KEYS or words[0] in results:
            sys.exit(f"check_flow: {path}:{number}: unread line: {line}")
        results[words[0]] = (words[1], words[2] if len(words) > 2 else "")
    if stage is None:
        sys.exit(f"check_flow: {path} names no stage")
    return stage, results


def read_pending(path):
    pending = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key = text.split()[0]
        if key in pending:
            sys.exit(f"check_flow: {path}:{number}: {key} is listed twice")
        pending[key] = text[len(key):].strip()
    return pending


def judge(key, figure):
    """Returns None when the figure passes, else the reason."""
    if figure == "none":
        return "could not be measured"
    try:
        value = float(figure)
    except ValueError:
        return f"unread figure {figure}"
    if key in SLACKS:
        return None if value >= 0 else f"{value:g} ps"
    return None if value == 0 else f"{value:g} found"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="result lines of flow/flow_checks.tcl")
    parser.add_argument("sdc_warnings", help="constraint warnings taken from the stage logs, one a line")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    for name in (options.results, options.sdc_warnings, options.pending):
        if not pathlib.Path(name).is_file():
            sys.exit(f"check_flow: {name} is missing")

    stage, results = read_results(options.results)
    warnings = [w for w in pathlib.Path(options.sdc_warnings).read_text().splitlines() if w.strip()]
    results[SDC_KEY] = (str(len(warnings)), warnings[0] if warnings else "")
    missing = [key for key in KEYS if key not in results]
    if missing:
        sys.exit(f"check_flow: no result for {' '.join(missing)}")
    pending = read_pending(options.pending)

    print(f"flow checks on stage {stage}")
    failures = 0
    for key in KEYS:
        figure, detail = results[key]
        reason = judge(key, figure)
        listed = key in pending
        if reason is None and listed:
            state = "STALE"
            failures += 1
        elif reason is None:
            state = "PASS"
        elif listed:
            state = "OPEN"
        else:
            state = "FAIL"
            failures += 1
        print(f"{state:5}  {key:18} {figure:>8}  {detail}".rstrip())
        if listed:
            print(f"       pending: {pending[key]}")
    for warning in warnings[1:6]:
        print(f"       {warning}")

    if failures:
        print(f"flow checks: {failures} failed (FAIL: a miss not in signoff/pending, STALE: a row to remove)")
        return 1
    print("flow checks: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
