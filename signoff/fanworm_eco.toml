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
  "_128176_", "_128177_", "_128178_", "_128941_", "_128942_", "_128943_",
  "_133165_", "_133221_", "_133222_", "_133223_", "_133289_", "_167354_",
  "_167417_", "_167419_", "_167425_", "_167703_", "_167705_", "_167777_",
  "_167778_", "_167784_", "_167863_", "_167864_", "_167934_", "_168007_",
  "_168008_", "_168009_", "_168010_", "_168011_", "_168012_", "_168013_",
  "_168014_", "_168015_", "_168016_", "_168017_", "_168018_", "_168019_",
  "_168020_", "_168021_", "_168022_", "_168142_", "_168143_", "_168144_",
  "_168145_", "_168146_", "_168147_", "_168181_", "_168182_", "_168183_",
  "_173650_", "_173652_", "_173654_", "_174860_", "_174861_", "_174862_",
  "_174863_", "_174864_", "_174865_", "_174967_", "_174968_", "_174969_",
  "_174970_", "_174971_", "_174972_", "_174973_", "_174974_", "_174975_",
  "_174976_", "_174977_", "_174978_", "_174979_", "_174980_", "_174981_",
  "_174982_", "_174983_", "_174984_", "_174985_", "_174986_", "_174987_",
  "_174988_", "_174989_", "_174990_", "_174991_", "_174992_", "_174993_",
  "_174994_", "_174995_", "_174996_", "_174997_", "_174998_", "_174999_",
  "_175000_", "_175001_", "_175002_", "_175003_", "_175008_", "_175009_",
  "_175010_", "_175011_", "_175012_", "_175013_", "_175014_", "_175015_",
  "_175016_", "_175017_", "_175018_", "_175019_", "_175020_", "_175021_",
  "_175022_", "_175023_", "_175024_", "_175025_", "_175026_", "_175027_",
  "_175028_", "_175029_", "_175030_", "_175031_", "_175032_", "_175033_",
  "_177903_", "_178375_", "_178376_", "_178377_", "_178378_", "_178379_",
  "_178380_", "_178381_", "_178382_", "_178428_", "_178430_", "_178573_",
  "_178574_", "_178575_", "_178576_", "_178577_", "_178578_", "_178579_",
  "_178580_", "_178581_", "_178582_", "_178583_", "_178584_", "_178585_",
  "_178587_", "_178588_", "_178589_", "_178590_", "_178591_", "_178592_",
  "_178593_", "_178594_", "_178595_", "_178596_", "_178597_", "_178598_",
  "_178599_", "_178600_", "_178601_", "_178602_", "_178603_", "_178604_",
  "_178605_", "_178606_", "_178607_", "_178608_", "_178609_", "_178610_",
  "_178611_", "_178612_", "_178620_", "_178621_", "_178622_", "_178623_",
  "_178624_", "_178625_", "_178626_", "_178627_", "_178628_", "_178629_",
  "_178630_", "_178631_", "_178632_", "_178633_", "_178634_", "_178635_",
  "_178636_", "_178637_", "_178638_", "_178639_", "_178640_", "_178641_",
  "_178642_", "_178643_", "_178644_", "_178645_", "_178646_", "_178647_",
  "_178648_", "_178649_", "_178671_", "_178690_", "_178832_", "_178833_",
  "_178834_", "_178835_", "_178836_", "_178837_", "_178838_", "_178839_",
  "_183450_", "_183451_", "_183452_", "_183453_", "_183454_", "_183455_",
  "_183456_", "_183457_", "_183458_", "_183459_", "_183460_", "_183464_",
  "_183465_", "_183466_", "_183467_", "_183468_", "_183469_", "_183470_",
  "_183473_", "_183474_", "_183475_", "_183476_", "_183477_", "_183478_",
  "_183479_", "_183480_", "_183481_", "_183491_", "_183492_", "_183493_",
  "_183494_", "_183593_", "_183594_", "_183595_", "_183917_", "_183919_",
  "_183920_", "_183921_", "_183959_", "_183960_", "_183961_", "_183962_",
  "_183963_", "_183981_", "_183982_", "_183983_", "_184153_", "_186546_",
  "_186558_", "_186559_", "_186560_", "_186601_", "_186602_", "_186603_",
  "_186604_", "_186605_", "_186606_", "_186607_", "_186608_", "_186609_",
  "_186610_", "_186611_", "_186612_", "_186613_", "_186614_", "_186615_",
  "_186616_", "_186617_", "_186618_", "_186619_", "_186620_", "_186621_",
  "_186622_", "_186623_", "_186630_", "_186631_", "_186632_", "_186633_",
  "_186634_", "_186635_", "_186636_", "_186637_", "_186725_", "_186726_",
  "_186727_", "_186825_", "_186826_", "_186827_", "_186828_", "_186829_",
  "_186830_", "_186831_", "_186832_", "_186833_", "_186834_", "_186835_",
  "_186836_", "_186837_", "_186838_", "_186839_", "_186840_", "_186883_",
  "_186884_", "_186898_", "_186900_", "_187047_", "_187048_", "_187049_",
  "_187050_", "_187051_", "_187052_", "_187053_", "_187054_", "_187055_",
  "_187056_", "_187057_", "_187058_", "_187069_", "_187070_", "_187071_",
  "_187072_", "_187153_", "_187154_", "_187155_", "_189598_", "_189599_",
  "_189600_", "_189601_", "_189602_", "_189603_", "_189604_", "_189605_",
  "_189606_", "_189607_", "_189608_", "_189609_", "_189610_", "_189611_",
  "_189612_", "_189613_", "_189614_", "_189615_", "_189616_", "_189631_",
  "_189632_", "_189794_", "_189795_", "_189796_", "_189797_", "_189799_",
  "_189800_", "_189801_", "_189802_", "_189803_", "_189804_", "_189869_",
  "_189870_", "_189871_", "_189872_", "_189877_", "_189878_", "_189879_",
  "_189880_", "_189958_", "_189975_", "_190257_", "_192372_", "_192511_",
  "_192713_", "_192714_", "_192715_", "_192716_", "_192717_", "_192718_",
  "_192719_", "_192720_", "_192721_", "_192722_", "_192723_", "_192724_",
  "_192725_", "_192726_", "_192727_", "_192728_", "_192741_", "_192742_",
  "_192743_", "_192744_", "_192745_", "_192746_", "_192747_", "_192748_",
  "_192749_", "_194496_", "_194497_", "_194861_", "_196060_", "hold45459",
  "hold45464", "hold45695", "hold45699", "hold45710", "hold45711",
  "hold45719", "rebuffer10163", "rebuffer10165", "rebuffer10237",
  "rebuffer10238", "rebuffer10239", "rebuffer10240", "rebuffer10242",
  "rebuffer10243", "rebuffer10245", "rebuffer10425", "rebuffer10426",
  "rebuffer10755", "rebuffer18365", "rebuffer22238", "rebuffer22620",
  "rebuffer24849", "rebuffer24850", "rebuffer29901", "rebuffer29902",
  "rebuffer42165", "rebuffer42166", "rebuffer9292", "rebuffer9293",
  "rebuffer9820", "rebuffer9832", "rebuffer9836", "remap31140"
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
max    = 4602

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Two runs carry the workload's name here, so the plain one is named.
[power]
mode     = "func"
workload = "test=workload"
