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
  "_131873_", "_131874_", "_131875_", "_132892_", "_132893_", "_132894_",
  "_133053_", "_136853_", "_136854_", "_136855_", "_136887_", "_171930_",
  "_171957_", "_171958_", "_171959_", "_171960_", "_171961_", "_171962_",
  "_171963_", "_171964_", "_171965_", "_171966_", "_171967_", "_171968_",
  "_171969_", "_171970_", "_171971_", "_171972_", "_171973_", "_175295_",
  "_178058_", "_178060_", "_178276_", "_178277_", "_178278_", "_178279_",
  "_178280_", "_178281_", "_178282_", "_178283_", "_178284_", "_178285_",
  "_178286_", "_178287_", "_178288_", "_178289_", "_178290_", "_178291_",
  "_178292_", "_178293_", "_178294_", "_178295_", "_178296_", "_178297_",
  "_178298_", "_178299_", "_178300_", "_178301_", "_178302_", "_178303_",
  "_178304_", "_178305_", "_178306_", "_178307_", "_178308_", "_178309_",
  "_178310_", "_178311_", "_178312_", "_178336_", "_178337_", "_178338_",
  "_178339_", "_178340_", "_178341_", "_178342_", "_178343_", "_178344_",
  "_178345_", "_178346_", "_178347_", "_178348_", "_178349_", "_178350_",
  "_178351_", "_178352_", "_178353_", "_178354_", "_178355_", "_178356_",
  "_178357_", "_178358_", "_178489_", "_178490_", "_178491_", "_178492_",
  "_178493_", "_178494_", "_179650_", "_179651_", "_179652_", "_179653_",
  "_179654_", "_179655_", "_179656_", "_179657_", "_179658_", "_179659_",
  "_179660_", "_179661_", "_179662_", "_179663_", "_179664_", "_179665_",
  "_179666_", "_179667_", "_179668_", "_179669_", "_179670_", "_179671_",
  "_179672_", "_179673_", "_179674_", "_179675_", "_179676_", "_179755_",
  "_179756_", "_179757_", "_179758_", "_179759_", "_179760_", "_179761_",
  "_179762_", "_179763_", "_179764_", "_179765_", "_179766_", "_179767_",
  "_179768_", "_179769_", "_179770_", "_179771_", "_179772_", "_180052_",
  "_180053_", "_180054_", "_180144_", "_180145_", "_183009_", "_183010_",
  "_183011_", "_183019_", "_183020_", "_183021_", "_183022_", "_183034_",
  "_183035_", "_183036_", "_183037_", "_183038_", "_183039_", "_183040_",
  "_183205_", "_183206_", "_183207_", "_183208_", "_183209_", "_183210_",
  "_183211_", "_183212_", "_183213_", "_183214_", "_183215_", "_183216_",
  "_183217_", "_183218_", "_183219_", "_183220_", "_183221_", "_183222_",
  "_183223_", "_183224_", "_183225_", "_183226_", "_183227_", "_183228_",
  "_183229_", "_183230_", "_183231_", "_183232_", "_183233_", "_183234_",
  "_183235_", "_183236_", "_183237_", "_183238_", "_183239_", "_183240_",
  "_183241_", "_183242_", "_183243_", "_183244_", "_183245_", "_183246_",
  "_183247_", "_183248_", "_183249_", "_183250_", "_183251_", "_183252_",
  "_183268_", "_183269_", "_183270_", "_183271_", "_183272_", "_183273_",
  "_183274_", "_183275_", "_183276_", "_183277_", "_183278_", "_183279_",
  "_183280_", "_183281_", "_183282_", "_183283_", "_183284_", "_183292_",
  "_183303_", "_184930_", "_185159_", "_185277_", "_187002_", "_187003_",
  "_187092_", "_187093_", "_187103_", "_187104_", "_187105_", "_187106_",
  "_187107_", "_187108_", "_187109_", "_187110_", "_187111_", "_187112_",
  "_187113_", "_187114_", "_187115_", "_187116_", "_187228_", "_187229_",
  "_187230_", "_187231_", "_187232_", "_187233_", "_187246_", "_187247_",
  "_187248_", "_187249_", "_187250_", "_187319_", "_187320_", "_187342_",
  "_187343_", "_187344_", "_187345_", "_187448_", "_187561_", "_187562_",
  "_187846_", "_188027_", "_188028_", "_188029_", "_188030_", "_188031_",
  "_188032_", "_188033_", "_188034_", "_188035_", "_188036_", "_188037_",
  "_188038_", "_188039_", "_188040_", "_188041_", "_188042_", "_188043_",
  "_188044_", "_188045_", "_188048_", "_188049_", "_188050_", "_188051_",
  "_188052_", "_188053_", "_188054_", "_188055_", "_188056_", "_188057_",
  "_188058_", "_188059_", "_188060_", "_188061_", "_188062_", "_188063_",
  "_188064_", "_188065_", "_188066_", "_188067_", "_188068_", "_188069_",
  "_188070_", "_188071_", "_188072_", "_188073_", "_188242_", "_188243_",
  "_188244_", "_188245_", "_188246_", "_188247_", "_188248_", "_188249_",
  "_188250_", "_188251_", "_188252_", "_188253_", "_188254_", "_188255_",
  "_188256_", "_188257_", "_188258_", "_188259_", "_188260_", "_188261_",
  "_188262_", "_188263_", "_188264_", "_188265_", "_188266_", "_188267_",
  "_188268_", "_188269_", "_188398_", "_188399_", "_192891_", "_192892_",
  "_194982_", "_194983_", "_194984_", "_194985_", "_194986_", "_194995_",
  "_194996_", "_194997_", "_195350_", "_195765_", "_195766_", "_195767_",
  "_195768_", "_195769_", "_195770_", "_195771_", "_195772_", "_195773_",
  "_195774_", "_195775_", "_195776_", "_195777_", "_195778_", "_195779_",
  "_195780_", "_195781_", "_195782_", "_195783_", "_195784_", "_195785_",
  "_195786_", "_195801_", "_195802_", "_195803_", "_195804_", "_195805_",
  "_195835_", "_195836_", "_195837_", "_195882_", "_196138_", "_196139_",
  "_196140_", "_196141_", "_196142_", "_200956_", "_201107_", "_201108_",
  "_201118_", "_201122_", "_201209_", "_203208_", "_204681_", "rebuffer17482",
  "rebuffer17580", "rebuffer17581", "rebuffer17657", "rebuffer17864",
  "rebuffer22165", "rebuffer22312", "rebuffer22313", "rebuffer22314",
  "rebuffer28339", "rebuffer28396", "rebuffer28397", "rebuffer33082",
  "rebuffer36027", "rebuffer36029", "rebuffer36030", "rebuffer56320",
  "rebuffer9017", "rebuffer9173", "rebuffer9187", "rebuffer9582",
  "rebuffer9687", "rebuffer9715", "rebuffer9871", "rebuffer9910"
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
max    = 4600

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Two runs carry the workload's name here, so the plain one is named.
[power]
mode     = "func"
workload = "test=workload"
