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
  "_130897_", "_132204_", "_132205_", "_132310_", "_132344_", "_132345_",
  "_132346_", "_132349_", "_136279_", "_136280_", "_136281_", "_167229_",
  "_168744_", "_168797_", "_168798_", "_168875_", "_168881_", "_168921_",
  "_172579_", "_172628_", "_172634_", "_172635_", "_172636_", "_172637_",
  "_172638_", "_172639_", "_172640_", "_172641_", "_172642_", "_172643_",
  "_172644_", "_172645_", "_178241_", "_179776_", "_179780_", "_179892_",
  "_179893_", "_179894_", "_179981_", "_180131_", "_180132_", "_180142_",
  "_180143_", "_180144_", "_180145_", "_180230_", "_180245_", "_180343_",
  "_183101_", "_183102_", "_183103_", "_183104_", "_183105_", "_183106_",
  "_183107_", "_183113_", "_183114_", "_183115_", "_183116_", "_183117_",
  "_183118_", "_183119_", "_183120_", "_183121_", "_183122_", "_183123_",
  "_183124_", "_183125_", "_183126_", "_183127_", "_183128_", "_183129_",
  "_183130_", "_183131_", "_183132_", "_183133_", "_183134_", "_183135_",
  "_183136_", "_183137_", "_183138_", "_183139_", "_183140_", "_183141_",
  "_183142_", "_183143_", "_183144_", "_183145_", "_183146_", "_183147_",
  "_183148_", "_183149_", "_183150_", "_183152_", "_183153_", "_183154_",
  "_183155_", "_183176_", "_183177_", "_183178_", "_183179_", "_183182_",
  "_183183_", "_183184_", "_183185_", "_183186_", "_183187_", "_183188_",
  "_183357_", "_183358_", "_183359_", "_183360_", "_187368_", "_187369_",
  "_187436_", "_187437_", "_187438_", "_187439_", "_187440_", "_187441_",
  "_187442_", "_187443_", "_187444_", "_187445_", "_187455_", "_187456_",
  "_187457_", "_187458_", "_187459_", "_187460_", "_187461_", "_187462_",
  "_187463_", "_187464_", "_187465_", "_187466_", "_187467_", "_187468_",
  "_187469_", "_187470_", "_187471_", "_187472_", "_187473_", "_187493_",
  "_187494_", "_187495_", "_187496_", "_187497_", "_187549_", "_187550_",
  "_187551_", "_187552_", "_187553_", "_187554_", "_187557_", "_187558_",
  "_187559_", "_187560_", "_187561_", "_187562_", "_187563_", "_187564_",
  "_187565_", "_187566_", "_187567_", "_187568_", "_187569_", "_187570_",
  "_187591_", "_187660_", "_187661_", "_187665_", "_187666_", "_187695_",
  "_187696_", "_187697_", "_187698_", "_187699_", "_187700_", "_187701_",
  "_187702_", "_187703_", "_187705_", "_187706_", "_187707_", "_187708_",
  "_187710_", "_187711_", "_187712_", "_187743_", "_187744_", "_187745_",
  "_187746_", "_187747_", "_187748_", "_187749_", "_187772_", "_187773_",
  "_187774_", "_187775_", "_187776_", "_187777_", "_187778_", "_187779_",
  "_187780_", "_188353_", "_188623_", "_188624_", "_188625_", "_188626_",
  "_188627_", "_188628_", "_188629_", "_188630_", "_188631_", "_188632_",
  "_188633_", "_188634_", "_188635_", "_188636_", "_188637_", "_188638_",
  "_188639_", "_188798_", "_188799_", "_188800_", "_188811_", "_188815_",
  "_188816_", "_188817_", "_188818_", "_188819_", "_188820_", "_188821_",
  "_188822_", "_188823_", "_188979_", "_188980_", "_188981_", "_188982_",
  "_188983_", "_188984_", "_188985_", "_188986_", "_188987_", "_188988_",
  "_188989_", "_188990_", "_188994_", "_188995_", "_188996_", "_188997_",
  "_188998_", "_188999_", "_189000_", "_189001_", "_189002_", "_189003_",
  "_189004_", "_189005_", "_189006_", "_189007_", "_189008_", "_189009_",
  "_189010_", "_189011_", "_189012_", "_189013_", "_189014_", "_189015_",
  "_189016_", "_189017_", "_189018_", "_189019_", "_189031_", "_189032_",
  "_189033_", "_189035_", "_189036_", "_189037_", "_189038_", "_189039_",
  "_189040_", "_189043_", "_189044_", "_189045_", "_189051_", "_189059_",
  "_191049_", "_191220_", "_191221_", "_191222_", "_191223_", "_191224_",
  "_191225_", "_191226_", "_191227_", "_191228_", "_191229_", "_191230_",
  "_191236_", "_191237_", "_191239_", "_191254_", "_191257_", "_191258_",
  "_191259_", "_194131_", "_194132_", "_194422_", "_194423_", "_194424_",
  "_194425_", "_194472_", "_194473_", "_194474_", "_194475_", "_194476_",
  "_194477_", "_194478_", "_194479_", "_194480_", "_194481_", "_194482_",
  "_194483_", "_194484_", "_194485_", "_194486_", "_194487_", "_194488_",
  "_194489_", "_194490_", "_194491_", "_194492_", "_194493_", "_194494_",
  "_194495_", "_194496_", "_194498_", "_194499_", "_194500_", "_194501_",
  "_194502_", "_194506_", "_194514_", "_194515_", "_194536_", "_194537_",
  "_194538_", "_194542_", "_194551_", "_194552_", "_194553_", "_194554_",
  "_194555_", "_194556_", "_194557_", "_194558_", "_194559_", "_194560_",
  "_194561_", "_194562_", "_194563_", "_194564_", "_194565_", "_194566_",
  "_194567_", "_194568_", "_194569_", "_194570_", "_194571_", "_194572_",
  "_194573_", "_194574_", "_194575_", "_194576_", "_194577_", "_194578_",
  "_194579_", "_194580_", "_194581_", "_194582_", "_194583_", "_194584_",
  "_194585_", "_194586_", "_194587_", "_194588_", "_194605_", "_194606_",
  "_194607_", "_194616_", "_194617_", "_194618_", "_194619_", "_194628_",
  "_194639_", "_194652_", "_194654_", "rebuffer10017", "rebuffer10018",
  "rebuffer10090", "rebuffer10091", "rebuffer10093", "rebuffer10094",
  "rebuffer10095", "rebuffer10096", "rebuffer10097", "rebuffer10303",
  "rebuffer18034", "rebuffer18042", "rebuffer22377", "rebuffer22521",
  "rebuffer22522", "rebuffer22523", "rebuffer22525", "rebuffer22812",
  "rebuffer30702", "rebuffer30703", "rebuffer30743", "rebuffer33996",
  "rebuffer33997", "rebuffer33998", "rebuffer40572", "rebuffer9784",
  "rebuffer9785", "rebuffer9786", "rebuffer9787", "rebuffer9788",
  "rebuffer9797", "rebuffer9798", "rebuffer9799", "rebuffer9826",
  "rebuffer9830", "rebuffer9831"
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
max    = 4593

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Two runs carry the workload's name here, so the plain one is named.
[power]
mode     = "func"
workload = "test=workload"
