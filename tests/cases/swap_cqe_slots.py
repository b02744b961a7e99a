#!/usr/bin/env python3
# ============================================================================
# swap_cqe_slots.py  -  RTL copy whose merger swaps two CQE slots
# ============================================================================
"""Copies the RTL into a folder and wraps the merger of the copy in a module
of the same name and ports that swaps slots 0 and 1 of every CQE, so that
the merger testbench must fail on the order of the mini-CQEs."""

import pathlib
import re
import shutil
import sys

WRAPPER = """
module fw_merger #(
  parameter int LINES = 24
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [3:0]               lane_valid,
  input  fw_pkg::cpl_entry_t [3:0] lane_entry,
  output logic [3:0]               lane_ready,
  input  logic [31:0]              moderation_period,
  input  logic [31:0]              now,
  output logic                     cqe_valid,
  output logic [575:0]             cqe_data,
  input  logic                     cqe_ready,
  output logic [31:0]              cqe_count
);

  logic [575:0] merged;

  fw_merger_swapped #(
    .LINES (LINES)
  ) u_merger (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid),
    .lane_entry        (lane_entry),
    .lane_ready        (lane_ready),
    .moderation_period (moderation_period),
    .now               (now),
    .cqe_valid         (cqe_valid),
    .cqe_data          (merged),
    .cqe_ready         (cqe_ready),
    .cqe_count         (cqe_count)
  );

  assign cqe_data = {merged[575:128], merged[63:0], merged[127:64]};

endmodule
"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: swap_cqe_slots.py RTL_DIR COPY_DIR")
    source, copy = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)

    target = copy / "fw_merger.sv"
    text, count = re.subn(r"^module fw_merger\b", "module fw_merger_swapped", target.read_text(),
                          count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit("swap_cqe_slots: module fw_merger not found in fw_merger.sv")
    target.write_text(text + WRAPPER)
    print(f"swap_cqe_slots: {target} hands out CQE slots 0 and 1 swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
