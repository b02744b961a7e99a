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
  "_126041_", "_126042_", "_126043_", "_129077_", "_129078_", "_129079_",
  "_129806_", "_129807_", "_129808_", "_131076_", "_131077_", "_131078_",
  "_163726_", "_169866_", "_174064_", "_174367_", "_174368_", "_174369_",
  "_174370_", "_174371_", "_174372_", "_174373_", "_174374_", "_174375_",
  "_174376_", "_174377_", "_174378_", "_174379_", "_174380_", "_174381_",
  "_174382_", "_174383_", "_174384_", "_174385_", "_174386_", "_174404_",
  "_174405_", "_174406_", "_174407_", "_174408_", "_178314_", "_178315_",
  "_178316_", "_178317_", "_178318_", "_178319_", "_178320_", "_178321_",
  "_178322_", "_178323_", "_178324_", "_178325_", "_178326_", "_178327_",
  "_178328_", "_178329_", "_178334_", "_178364_", "_178366_", "_178394_",
  "_178454_", "_178645_", "_178646_", "_178832_", "_178833_", "_178834_",
  "_178835_", "_178836_", "_178837_", "_178838_", "_178839_", "_178840_",
  "_178841_", "_178842_", "_178843_", "_178844_", "_178845_", "_178846_",
  "_178847_", "_178848_", "_178849_", "_178850_", "_178851_", "_178852_",
  "_178853_", "_178854_", "_178855_", "_178856_", "_178857_", "_178858_",
  "_178859_", "_178860_", "_178861_", "_178862_", "_178863_", "_178864_",
  "_178865_", "_178866_", "_178867_", "_178868_", "_178870_", "_178871_",
  "_178872_", "_178873_", "_178874_", "_178875_", "_178876_", "_178877_",
  "_178878_", "_178879_", "_178880_", "_178881_", "_178882_", "_178883_",
  "_178884_", "_178885_", "_178886_", "_178887_", "_178888_", "_178889_",
  "_178890_", "_178891_", "_179001_", "_179002_", "_179003_", "_179004_",
  "_179005_", "_179006_", "_179007_", "_179008_", "_179009_", "_179010_",
  "_179013_", "_179014_", "_179535_", "_179753_", "_180293_", "_180294_",
  "_180295_", "_180477_", "_180478_", "_180479_", "_180480_", "_184008_",
  "_185644_", "_185645_", "_185857_", "_185858_", "_185859_", "_185860_",
  "_185861_", "_185862_", "_185863_", "_185875_", "_185876_", "_185877_",
  "_185878_", "_185879_", "_185880_", "_185881_", "_185882_", "_185883_",
  "_185884_", "_185885_", "_185886_", "_185887_", "_185888_", "_185889_",
  "_185890_", "_185891_", "_185892_", "_185893_", "_185894_", "_185895_",
  "_185896_", "_185897_", "_185898_", "_185899_", "_185900_", "_187662_",
  "_187934_", "_187937_", "_187990_", "_188021_", "_188022_", "_188023_",
  "_188024_", "_188025_", "_188026_", "_188027_", "_188028_", "_188029_",
  "_188030_", "_188031_", "_188032_", "_188033_", "_188034_", "_188035_",
  "_188036_", "_188037_", "_188038_", "_188039_", "_188040_", "_188041_",
  "_188042_", "_188043_", "_188044_", "_188050_", "_188051_", "_188052_",
  "_188053_", "_188054_", "_188055_", "_188056_", "_188057_", "_188058_",
  "_188059_", "_188060_", "_188061_", "_188062_", "_188076_", "_188077_",
  "_188078_", "_188079_", "_188080_", "_188081_", "_188082_", "_188083_",
  "_188084_", "_188085_", "_188086_", "_188087_", "_188089_", "_188091_",
  "_188092_", "_188093_", "_188096_", "_188097_", "_188098_", "_188099_",
  "_188105_", "_188337_", "_188360_", "_188625_", "_188626_", "_188627_",
  "_188628_", "_188629_", "_188630_", "_188631_", "_188632_", "_188634_",
  "_188635_", "_188636_", "_188637_", "_188638_", "_188639_", "_188640_",
  "_188641_", "_188858_", "_189097_", "_189207_", "_189208_", "_189209_",
  "_189210_", "_189211_", "_189212_", "_189213_", "_189214_", "_189215_",
  "_189216_", "_189217_", "_189218_", "_189219_", "_189220_", "_189221_",
  "_189222_", "_189223_", "_189224_", "_189225_", "_192590_", "_192591_",
  "_192592_", "_192593_", "_192594_", "_192595_", "_192596_", "_192597_",
  "_192598_", "_192599_", "_192600_", "_192601_", "_192602_", "_192603_",
  "_192604_", "_192605_", "_192606_", "_192607_", "_192608_", "_192609_",
  "_192610_", "_192611_", "_192612_", "_192613_", "_192614_", "_192615_",
  "_192616_", "_192617_", "_192618_", "_192619_", "_192620_", "_192621_",
  "_192622_", "_192623_", "_192624_", "_192625_", "_192626_", "_193320_",
  "_193321_", "_193322_", "_193323_", "_193324_", "_193325_", "_193326_",
  "_193327_", "_193328_", "_193329_", "_193330_", "_193337_", "_193338_",
  "_193339_", "_193341_", "_193342_", "_193343_", "_193369_", "_193609_",
  "_193610_", "_193615_", "_193616_", "_193617_", "_193618_", "_193619_",
  "_193620_", "_193621_", "_193622_", "_193623_", "_193624_", "_193625_",
  "_193626_", "_193627_", "_193628_", "_193629_", "_193630_", "_193631_",
  "_193680_", "_193744_", "_193745_", "_193746_", "_193747_", "_193748_",
  "_193749_", "_193750_", "_193751_", "_193752_", "_193753_", "_193754_",
  "_193755_", "_193756_", "_193757_", "_193758_", "_193759_", "_193760_",
  "_193761_", "_193762_", "_193763_", "_193764_", "_193765_", "_193766_",
  "_193767_", "_193768_", "_193769_", "_193770_", "_193771_", "_193772_",
  "_193773_", "_193774_", "_193775_", "_193776_", "_193777_", "_193778_",
  "_193779_", "_193780_", "_193781_", "_193782_", "_193783_", "_193981_",
  "_194074_", "_194075_", "_194076_", "_194077_", "_194078_", "_195609_",
  "_197737_", "_197738_", "_197964_", "_197965_", "hold73805",
  "rebuffer10183", "rebuffer10184", "rebuffer10357", "rebuffer10358",
  "rebuffer10445", "rebuffer10465", "rebuffer10500", "rebuffer18198",
  "rebuffer18199", "rebuffer18225", "rebuffer18237", "rebuffer18238",
  "rebuffer23427", "rebuffer23428", "rebuffer23429", "rebuffer23432",
  "rebuffer23621", "rebuffer31298", "rebuffer31299", "rebuffer33942"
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
max    = 4669

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Two runs carry the workload's name here, so the plain one is named.
[power]
mode     = "func"
workload = "test=workload"
