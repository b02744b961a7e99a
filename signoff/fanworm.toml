# ============================================================================
# fanworm.toml  -  Sign-off configuration of the flat block
# ============================================================================

include = "signoff/fanworm.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/fanworm/synth/fanworm.v"
def   = "build/fanworm/final.def"
gds   = "build/fanworm/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fanworm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fanworm_shift.sdc"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Bits 63 to 60 of every mini-CQE slot and bits 575 to 526 of the CQE are
# zero by the interface's format.
[[allow]]
what   = "constant_output"
names  = [
  "cqe_data[60]", "cqe_data[61]", "cqe_data[62]", "cqe_data[63]",
  "cqe_data[124]", "cqe_data[125]", "cqe_data[126]", "cqe_data[127]",
  "cqe_data[188]", "cqe_data[189]", "cqe_data[190]", "cqe_data[191]",
  "cqe_data[252]", "cqe_data[253]", "cqe_data[254]", "cqe_data[255]",
  "cqe_data[316]", "cqe_data[317]", "cqe_data[318]", "cqe_data[319]",
  "cqe_data[380]", "cqe_data[381]", "cqe_data[382]", "cqe_data[383]",
  "cqe_data[444]", "cqe_data[445]", "cqe_data[446]", "cqe_data[447]",
  "cqe_data[508]", "cqe_data[509]", "cqe_data[510]", "cqe_data[511]",
  "cqe_data[526]", "cqe_data[527]", "cqe_data[528]", "cqe_data[529]",
  "cqe_data[530]", "cqe_data[531]", "cqe_data[532]", "cqe_data[533]",
  "cqe_data[534]", "cqe_data[535]", "cqe_data[536]", "cqe_data[537]",
  "cqe_data[538]", "cqe_data[539]", "cqe_data[540]", "cqe_data[541]",
  "cqe_data[542]", "cqe_data[543]", "cqe_data[544]", "cqe_data[545]",
  "cqe_data[546]", "cqe_data[547]", "cqe_data[548]", "cqe_data[549]",
  "cqe_data[550]", "cqe_data[551]", "cqe_data[552]", "cqe_data[553]",
  "cqe_data[554]", "cqe_data[555]", "cqe_data[556]", "cqe_data[557]",
  "cqe_data[558]", "cqe_data[559]", "cqe_data[560]", "cqe_data[561]",
  "cqe_data[562]", "cqe_data[563]", "cqe_data[564]", "cqe_data[565]",
  "cqe_data[566]", "cqe_data[567]", "cqe_data[568]", "cqe_data[569]",
  "cqe_data[570]", "cqe_data[571]", "cqe_data[572]", "cqe_data[573]",
  "cqe_data[574]", "cqe_data[575]"
]
reason = "zero fields of the CQE format"

# Bits 63 to 29 of a buffer post are ignored by the interface's format.
[[allow]]
what   = "unread_input"
names  = [
  "post_data[29]", "post_data[30]", "post_data[31]", "post_data[32]",
  "post_data[33]", "post_data[34]", "post_data[35]", "post_data[36]",
  "post_data[37]", "post_data[38]", "post_data[39]", "post_data[40]",
  "post_data[41]", "post_data[42]", "post_data[43]", "post_data[44]",
  "post_data[45]", "post_data[46]", "post_data[47]", "post_data[48]",
  "post_data[49]", "post_data[50]", "post_data[51]", "post_data[52]",
  "post_data[53]", "post_data[54]", "post_data[55]", "post_data[56]",
  "post_data[57]", "post_data[58]", "post_data[59]", "post_data[60]",
  "post_data[61]", "post_data[62]", "post_data[63]"
]
reason = "ignored bits of the buffer-post format"

# Bits 63 to 54 of a placement are zero by the interface's format, and the
# stride count, at most 257 with the headroom stride, leaves bits 38 to 36 zero.
[[allow]]
what   = "constant_output"
names  = [
  "p0_plc_data[36]", "p0_plc_data[37]", "p0_plc_data[38]", "p0_plc_data[54]",
  "p0_plc_data[55]", "p0_plc_data[56]", "p0_plc_data[57]", "p0_plc_data[58]",
  "p0_plc_data[59]", "p0_plc_data[60]", "p0_plc_data[61]", "p0_plc_data[62]",
  "p0_plc_data[63]", "p1_plc_data[36]", "p1_plc_data[37]", "p1_plc_data[38]",
  "p1_plc_data[54]", "p1_plc_data[55]", "p1_plc_data[56]", "p1_plc_data[57]",
  "p1_plc_data[58]", "p1_plc_data[59]", "p1_plc_data[60]", "p1_plc_data[61]",
  "p1_plc_data[62]", "p1_plc_data[63]", "p2_plc_data[36]", "p2_plc_data[37]",
  "p2_plc_data[38]", "p2_plc_data[54]", "p2_plc_data[55]", "p2_plc_data[56]",
  "p2_plc_data[57]", "p2_plc_data[58]", "p2_plc_data[59]", "p2_plc_data[60]",
  "p2_plc_data[61]", "p2_plc_data[62]", "p2_plc_data[63]", "p3_plc_data[36]",
  "p3_plc_data[37]", "p3_plc_data[38]", "p3_plc_data[54]", "p3_plc_data[55]",
  "p3_plc_data[56]", "p3_plc_data[57]", "p3_plc_data[58]", "p3_plc_data[59]",
  "p3_plc_data[60]", "p3_plc_data[61]", "p3_plc_data[62]", "p3_plc_data[63]"
]
reason = "zero field and the top bits of the stride count, which never exceeds 257"

# The descriptor's hash, bits 58 to 27, is not used by the block.
[[allow]]
what   = "unread_input"
names  = [
  "p0_desc_data[27]", "p0_desc_data[28]", "p0_desc_data[29]", "p0_desc_data[30]",
  "p0_desc_data[31]", "p0_desc_data[32]", "p0_desc_data[33]", "p0_desc_data[34]",
  "p0_desc_data[35]", "p0_desc_data[36]", "p0_desc_data[37]", "p0_desc_data[38]",
  "p0_desc_data[39]", "p0_desc_data[40]", "p0_desc_data[41]", "p0_desc_data[42]",
  "p0_desc_data[43]", "p0_desc_data[44]", "p0_desc_data[45]", "p0_desc_data[46]",
  "p0_desc_data[47]", "p0_desc_data[48]", "p0_desc_data[49]", "p0_desc_data[50]",
  "p0_desc_data[51]", "p0_desc_data[52]", "p0_desc_data[53]", "p0_desc_data[54]",
  "p0_desc_data[55]", "p0_desc_data[56]", "p0_desc_data[57]", "p0_desc_data[58]",
  "p1_desc_data[27]", "p1_desc_data[28]", "p1_desc_data[29]", "p1_desc_data[30]",
  "p1_desc_data[31]", "p1_desc_data[32]", "p1_desc_data[33]", "p1_desc_data[34]",
  "p1_desc_data[35]", "p1_desc_data[36]", "p1_desc_data[37]", "p1_desc_data[38]",
  "p1_desc_data[39]", "p1_desc_data[40]", "p1_desc_data[41]", "p1_desc_data[42]",
  "p1_desc_data[43]", "p1_desc_data[44]", "p1_desc_data[45]", "p1_desc_data[46]",
  "p1_desc_data[47]", "p1_desc_data[48]", "p1_desc_data[49]", "p1_desc_data[50]",
  "p1_desc_data[51]", "p1_desc_data[52]", "p1_desc_data[53]", "p1_desc_data[54]",
  "p1_desc_data[55]", "p1_desc_data[56]", "p1_desc_data[57]", "p1_desc_data[58]",
  "p2_desc_data[27]", "p2_desc_data[28]", "p2_desc_data[29]", "p2_desc_data[30]",
  "p2_desc_data[31]", "p2_desc_data[32]", "p2_desc_data[33]", "p2_desc_data[34]",
  "p2_desc_data[35]", "p2_desc_data[36]", "p2_desc_data[37]", "p2_desc_data[38]",
  "p2_desc_data[39]", "p2_desc_data[40]", "p2_desc_data[41]", "p2_desc_data[42]",
  "p2_desc_data[43]", "p2_desc_data[44]", "p2_desc_data[45]", "p2_desc_data[46]",
  "p2_desc_data[47]", "p2_desc_data[48]", "p2_desc_data[49]", "p2_desc_data[50]",
  "p2_desc_data[51]", "p2_desc_data[52]", "p2_desc_data[53]", "p2_desc_data[54]",
  "p2_desc_data[55]", "p2_desc_data[56]", "p2_desc_data[57]", "p2_desc_data[58]",
  "p3_desc_data[27]", "p3_desc_data[28]", "p3_desc_data[29]", "p3_desc_data[30]",
  "p3_desc_data[31]", "p3_desc_data[32]", "p3_desc_data[33]", "p3_desc_data[34]",
  "p3_desc_data[35]", "p3_desc_data[36]", "p3_desc_data[37]", "p3_desc_data[38]",
  "p3_desc_data[39]", "p3_desc_data[40]", "p3_desc_data[41]", "p3_desc_data[42]",
  "p3_desc_data[43]", "p3_desc_data[44]", "p3_desc_data[45]", "p3_desc_data[46]",
  "p3_desc_data[47]", "p3_desc_data[48]", "p3_desc_data[49]", "p3_desc_data[50]",
  "p3_desc_data[51]", "p3_desc_data[52]", "p3_desc_data[53]", "p3_desc_data[54]",
  "p3_desc_data[55]", "p3_desc_data[56]", "p3_desc_data[57]", "p3_desc_data[58]"
]
reason = "hash field of the descriptor, unused by the interface's format"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "mgmt_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain (u_core_reset, u_mgmt_reset)"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "mgmt_rst_n"]
modes  = ["shift"]
reason = "with scan_en free in the shift mode the reset pins reach the first stage of their synchronizers (u_core_reset, u_mgmt_reset) as in the functional mode; in shift the tester holds the reset pins static"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xreq"]
reason = "request level of the register port handshake, synchronized into clk by u_core_regs.u_xreq_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.xack", "u_core_regs.xbusy", "u_core_regs.core_ready"]
reason = "acknowledge, busy and clear-done levels, synchronized into mgmt_clk by u_regs.u_ack_sync, u_busy_sync and u_core_ready_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.xwrite", "u_regs.xaddr", "u_regs.xwdata"]
reason = "held stable while xreq is high; the core reads them only after the synchronized rising edge of xreq"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.xrdata", "u_core_regs.xerror"]
reason = "held stable while xack is high; the management side reads them only after the synchronized xack"

# ----------------------------------------------------------------------------
# Inserted scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model of fakeram_256x64 ORs a write into the old word, and the
# kit ships only a stub of fakeram7_256x32, so both run on the project's own.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Goals of the specification beyond the locked ones
# ----------------------------------------------------------------------------

# The throughput workload with the ports in step must also reach four
# descriptors per cycle (test=merger).
[[goal]]
figure = "bench_in_step_per_cycle"
min    = 4.0

# No timer close later than the deadline plus 600 cycles, in any run.
[[goal]]
figure = "bench_max_timer_late_max"
max    = 0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run gives the activity. The supply is fed over the block's
# M9 pins.
[power]
mode     = "func"
workload = "test=workload"
