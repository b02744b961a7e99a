#!/usr/bin/env python3
# ============================================================================
# equivalence.py  -  eqcheck of a layout netlist against the RTL
# ============================================================================
"""usage: equivalence.py --netlist LAYOUT.v --work DIR --sdc SDC
                      --synth-netlist SYNTH.v RTL_FILES...

Exits 0 only when eqcheck proves the layout netlist equal to the RTL."""

import argparse
import filecmp
import os
import pathlib
import re
import shutil
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
THREADS = os.environ.get("CHECK_THREADS", "4")
BUDGET_S = os.environ.get("EQUIVALENCE_BUDGET_S", "1200")
TOOLS = pathlib.Path(__file__).resolve().parent

LIB_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
LIBRARIES = [
    f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}"
    for vt in ("RVT", "LVT", "SLVT")
    for group, date in (("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"), ("AO", "211120.lib.gz"),
                        ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"))
] + [f"{LIB_DIR}/fakeram_256x64.lib", f"{LIB_DIR}/fakeram7_256x32.lib"]

PHYSICAL_CELL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);\n", re.MULTILINE)


def run(command, folder, log_name, env=None):
    with open(folder / log_name, "w") as log:
        return subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, env=env).returncode


def netlist_without_scan_out(source, target):
    """Takes scan_out off the port list and keeps it as a wire, and drops
    tap, fill and decap cells, which have no Liberty view."""
    text = source.read_text()
    header_end = text.index(");")
    opening = text.index("(")
    ports = [port.strip() for port in text[opening + 1:header_end].split(",")]
    if "scan_out" not in ports:
        sys.exit(f"equivalence: {source} has no port scan_out")
    ports.remove("scan_out")
    body, count = re.subn(r"^(\s*)output (\[15:0\] )?scan_out;", r"\1wire \2scan_out;", text[header_end:],
                          count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"equivalence: no declaration of scan_out in {source}")
    target.write_text(text[:opening + 1] + ",\n    ".join(ports) + PHYSICAL_CELL.sub("", body))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    parser.add_argument("--synth-netlist", required=True, type=pathlib.Path)
    parser.add_argument("sources", nargs="+", type=pathlib.Path)
    options = parser.parse_args()
    sources = [str(path.resolve()) for path in options.sources]

    # eqcheck refuses inputs in its working folder and paths through links,
    # so everything goes one folder below the resolved work folder.
    work = options.work.resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)
    netlist_without_scan_out(options.netlist.resolve(), inputs / "net.v")

    # ------------------------------------------------------------------------
    # Hints
    # ------------------------------------------------------------------------

    # The flow's synthesis keeps no stages, so it runs again here with them.
    # Without hints eqcheck found no relation between the registers in 20
    # minutes, and with them it proves the layout netlist in under one.
    environment = dict(os.environ, NUM_CORES=THREADS, PLATFORM_DIR=f"{FLOW_HOME}/platforms/asap7",
                       SYNTHESIS_POST_DELAY="585")
    status = run(["gatesyn", str(TOOLS / "synth_hints.tcl"), str(work / "synth.v"), str(options.sdc.resolve()),
                  str(inputs / "hints")] + sources, work, "synth_hints.log", environment)
    if status != 0 or not (inputs / "hints" / "hints.lec").exists():
        sys.exit(f"equivalence: synthesis with hints failed, see {work}/synth_hints.log")
    if not options.synth_netlist.exists():
        print(f"equivalence: note: no synthesis netlist {options.synth_netlist} to compare with")
    elif not filecmp.cmp(work / "synth.v", options.synth_netlist, shallow=False):
        print(f"equivalence: note: {options.synth_netlist} differs from a new synthesis of these RTL files, "
              "so the layout may have been built from other RTL or settings")

    # ------------------------------------------------------------------------
    # Reference
    # ------------------------------------------------------------------------

    command = ["gatesyn", "ref", "--top", "fanworm", "--remove-port", "scan_out",
               "--findings", "in/findings.txt", "-o", "in/ref.v"]
    for library in LIBRARIES:
        command += ["--lib", library]
    if run(command + sources, work, "reference.log") != 0 or not (inputs / "ref.v").exists():
        sys.exit(f"equivalence: the reference could not be written, see {work}/reference.log")

    # ------------------------------------------------------------------------
    # Job
    # ------------------------------------------------------------------------

    # Reads past the end of the merger's 24-entry tables are x in the RTL
    # (findings 'x'), so an x of the reference may take any value.
    libraries = ", ".join(f"'{library}'" for library in LIBRARIES)
    (work / "job.yaml").write_text(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'fanworm'
verilog_design2_top: 'fanworm'
liberty_files: [{libraries}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'mgmt_clk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/hints']
budget_wall_s: {BUDGET_S}
threads: {THREADS}
report_json: 'report.json'
""")

    # ------------------------------------------------------------------------
    # Proof
    # ------------------------------------------------------------------------

    status = run(["eqcheck", "--config", "job.yaml"], work, "eqcheck.log")
    lines = [line for line in (work / "eqcheck.log").read_text().splitlines() if "search is at work" not in line]
    print("\n".join(lines[-8:]))
    verdict = {0: "EQUIVALENT", 1: "NOT EQUIVALENT", 2: "NO ANSWER"}.get(status, "NOT RUN")
    print(f"equivalence: {verdict} (eqcheck exit {status}), {options.netlist}")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
