# ============================================================================
# fanworm_eco.toml  -  Sign-off configuration of the headroom ECO
# ============================================================================

include = "signoff/fanworm.limits.toml"
design  = "design_eco.json"
patience = 3

[files]
synth = "build/fanworm_eco/synth/fanworm.v"
def   = "build/fanworm_eco/final.def"
gds   = "build/fanworm_eco/final.gds"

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

# With headroom set in every context of the workload, each placement still
# leaves within 8 cycles of its descriptor, on all four ports.
[[goal]]
figure = "bench_headroom_placement_latency_max"
max    = 8

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO starts from the base's final layout as make final writes it. The
# cells under except are the gates that the patched D pins no longer need,
# as the ECO stage lists them in eco_headroom.rpt. Their names follow the
# base database, so make eco-frozen-list writes the list again whenever the
# base is rebuilt (scripts/eco_frozen_except.py).
[frozen]
start  = "build/fanworm/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_131098_", "_131099_", "_131100_", "_133239_", "_133278_", "_133279_",
  "_133280_", "_133282_", "_133283_", "_133284_", "_133288_", "_133289_",
  "_133290_", "_133318_", "_133319_", "_133320_", "_133321_", "_169500_",
  "_169611_", "_169612_", "_169613_", "_169813_", "_170140_", "_170142_",
  "_170143_", "_170144_", "_170157_", "_170158_", "_170159_", "_170160_",
  "_170161_", "_170162_", "_170163_", "_170164_", "_170165_", "_170166_",
  "_170167_", "_170168_", "_170505_", "_170506_", "_177110_", "_177114_",
  "_177239_", "_177240_", "_177241_", "_177242_", "_177243_", "_177244_",
  "_177245_", "_177246_", "_177924_", "_177925_", "_178797_", "_178868_",
  "_178869_", "_178870_", "_178871_", "_178872_", "_178873_", "_178874_",
  "_178875_", "_178876_", "_178915_", "_178916_", "_178920_", "_178921_",
  "_178922_", "_178923_", "_178924_", "_178925_", "_178926_", "_178927_",
  "_178928_", "_178929_", "_178930_", "_178931_", "_178932_", "_178933_",
  "_178934_", "_178941_", "_178944_", "_178945_", "_178946_", "_178947_",
  "_178948_", "_178949_", "_178950_", "_178951_", "_178952_", "_178953_",
  "_178954_", "_178955_", "_178956_", "_179057_", "_179058_", "_179059_",
  "_179060_", "_179061_", "_179062_", "_179063_", "_179064_", "_179065_",
  "_179066_", "_179067_", "_179068_", "_179069_", "_179070_", "_179071_",
  "_179072_", "_179073_", "_179074_", "_179075_", "_179076_", "_179077_",
  "_179078_", "_179086_", "_179087_", "_179088_", "_179089_", "_179090_",
  "_179091_", "_179092_", "_179093_", "_179094_", "_179095_", "_179369_",
  "_179370_", "_179371_", "_179372_", "_179373_", "_179374_", "_179375_",
  "_179376_", "_179377_", "_179378_", "_179379_", "_179380_", "_179381_",
  "_179382_", "_179383_", "_179384_", "_179385_", "_179386_", "_179387_",
  "_179388_", "_179389_", "_179390_", "_179468_", "_179474_", "_179475_",
  "_186403_", "_186404_", "_186717_", "_186718_", "_186719_", "_186720_",
  "_186721_", "_186722_", "_186723_", "_186724_", "_186725_", "_186767_",
  "_186923_", "_186924_", "_186925_", "_186926_", "_186927_", "_186928_",
  "_187330_", "_187867_", "_187868_", "_187881_", "_187920_", "_187921_",
  "_187997_", "_187998_", "_187999_", "_188000_", "_188001_", "_188002_",
  "_188003_", "_188004_", "_188005_", "_188006_", "_188007_", "_188008_",
  "_188009_", "_188010_", "_188011_", "_188012_", "_188013_", "_188014_",
  "_188015_", "_188016_", "_188017_", "_188018_", "_188019_", "_188020_",
  "_188021_", "_188022_", "_188023_", "_188024_", "_188025_", "_188041_",
  "_188042_", "_188043_", "_188109_", "_188110_", "_188111_", "_188112_",
  "_188113_", "_188114_", "_188115_", "_188116_", "_188117_", "_188118_",
  "_188119_", "_188120_", "_188121_", "_188122_", "_188123_", "_188124_",
  "_188131_", "_188132_", "_188133_", "_188134_", "_188135_", "_188136_",
  "_188137_", "_188138_", "_188139_", "_188140_", "_188141_", "_188142_",
  "_188221_", "_188222_", "_188223_", "_188224_", "_188225_", "_188226_",
  "_188227_", "_188228_", "_188229_", "_188230_", "_188231_", "_188232_",
  "_188233_", "_188234_", "_188235_", "_188236_", "_188237_", "_188786_",
  "_188972_", "_193783_", "_193784_", "_193785_", "_193786_", "_193787_",
  "_193788_", "_193789_", "_193790_", "_193791_", "_193792_", "_193793_",
  "_193794_", "_193795_", "_193796_", "_193797_", "_193798_", "_193799_",
  "_193800_", "_193801_", "_193802_", "_193803_", "_193804_", "_193805_",
  "_193806_", "_193807_", "_193808_", "_193809_", "_193810_", "_193811_",
  "_193812_", "_193813_", "_193814_", "_193815_", "_193816_", "_193817_",
  "_193818_", "_193819_", "_193820_", "_193821_", "_193822_", "_193851_",
  "_193852_", "_193853_", "_193854_", "_193856_", "_193857_", "_193858_",
  "_193859_", "_193860_", "_193861_", "_193862_", "_193863_", "_193864_",
  "_193865_", "_193866_", "_193867_", "_193887_", "_193888_", "_193926_",
  "_193927_", "_193928_", "_193929_", "_193930_", "_193931_", "_194353_",
  "_194708_", "_194709_", "_194710_", "_194729_", "_194730_", "_194731_",
  "_194746_", "_194747_", "_194748_", "_194749_", "_194750_", "_194751_",
  "_194752_", "_194753_", "_194754_", "_194755_", "_194756_", "_194757_",
  "_194758_", "_194759_", "_194760_", "_194761_", "_194762_", "_194763_",
  "_194764_", "_194765_", "_194766_", "_194767_", "_194768_", "_194769_",
  "_194770_", "_194771_", "_194772_", "_194773_", "_194774_", "_194775_",
  "_194776_", "_194777_", "_194778_", "_194779_", "_194780_", "_194786_",
  "_194787_", "_194788_", "_194789_", "_194790_", "_194791_", "_194792_",
  "_194793_", "_194794_", "_194848_", "_194849_", "_194850_", "_194853_",
  "_194854_", "_194855_", "_194856_", "_194857_", "_194858_", "_194859_",
  "_194860_", "_194861_", "_194862_", "_194863_", "_194864_", "_194878_",
  "_194879_", "_194880_", "_194881_", "_194882_", "_194887_", "_194888_",
  "_194889_", "_194890_", "_194891_", "_194892_", "_194893_", "_194894_",
  "_194895_", "_194896_", "_194897_", "_194898_", "_194899_", "_194900_",
  "_194901_", "_194902_", "_194903_", "_194904_", "_194905_", "_194906_",
  "_194907_", "_194934_", "_194964_", "_194965_", "_197798_", "_197799_",
  "_197800_", "_197801_", "hold50238", "rebuffer16959", "rebuffer17044",
  "rebuffer17047", "rebuffer17049", "rebuffer17136", "rebuffer17513",
  "rebuffer21229", "rebuffer23483", "rebuffer23484", "rebuffer28363",
  "rebuffer28364", "rebuffer28676", "rebuffer28739", "rebuffer32520",
  "rebuffer32521", "rebuffer34615", "rebuffer34616", "rebuffer37450",
  "rebuffer37451", "rebuffer37452", "rebuffer8474", "rebuffer8671",
  "rebuffer8673", "rebuffer9014", "rebuffer9019", "rebuffer9020",
  "rebuffer9021", "rebuffer9022", "rebuffer9051", "rebuffer9057",
  "rebuffer9059"
]
reason = "functional ECO of the headroom bit: the cones of e5_limit, e5_strides and e5_pre_drop in the four banks are added and their old cones removed, with every other cell, pin, port and the clock tree left in place"

# Each kind of change has a budget of its own. cells_changed holds the three
# together strictly under 3% of the base's cells without fill, decap and
# taps, as the base cells line of eco_headroom.rpt counts them, and make
# eco-frozen-list writes its max from that line along with the except list.
[[goal]]
figure = "cells_added"
max    = 2400

[[goal]]
figure = "cells_removed"
max    = 1200

[[goal]]
figure = "cells_resized"
max    = 600

[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed + cells_resized"
max    = 4637

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Two runs carry the workload's name here, so the plain one is named.
[power]
mode     = "func"
workload = "test=workload"
