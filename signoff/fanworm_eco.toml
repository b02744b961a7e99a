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
  "_123819_", "_123820_", "_123821_", "_125607_", "_125608_", "_125609_",
  "_125610_", "_125712_", "_125713_", "_125714_", "_127100_", "_127101_",
  "_129446_", "_129447_", "_129448_", "_132587_", "_158924_", "_159321_",
  "_159431_", "_159432_", "_159433_", "_159434_", "_159435_", "_159436_",
  "_159437_", "_159439_", "_159445_", "_159499_", "_162666_", "_162672_",
  "_173883_", "_174361_", "_174362_", "_174372_", "_174373_", "_174374_",
  "_174375_", "_174376_", "_174377_", "_174378_", "_174379_", "_174380_",
  "_174381_", "_174382_", "_174383_", "_174384_", "_174385_", "_174386_",
  "_174387_", "_174388_", "_174389_", "_174390_", "_174391_", "_174392_",
  "_174393_", "_174394_", "_174395_", "_174396_", "_174397_", "_174398_",
  "_174399_", "_174400_", "_174401_", "_174426_", "_174447_", "_174674_",
  "_174692_", "_174693_", "_174694_", "_174695_", "_174696_", "_174697_",
  "_174722_", "_174723_", "_174724_", "_174797_", "_174853_", "_174870_",
  "_174871_", "_174872_", "_174873_", "_174874_", "_174875_", "_174892_",
  "_174893_", "_175169_", "_175318_", "_175459_", "_175460_", "_175978_",
  "_175981_", "_175982_", "_175983_", "_175984_", "_175985_", "_175986_",
  "_175987_", "_175988_", "_175989_", "_175990_", "_175991_", "_175992_",
  "_175993_", "_175994_", "_175995_", "_175996_", "_175997_", "_175998_",
  "_176007_", "_176008_", "_176009_", "_176010_", "_176011_", "_176012_",
  "_176013_", "_176014_", "_176015_", "_176016_", "_176017_", "_176018_",
  "_176019_", "_176020_", "_176021_", "_176022_", "_176023_", "_176024_",
  "_176025_", "_176026_", "_176027_", "_176028_", "_176029_", "_176030_",
  "_176031_", "_176032_", "_176033_", "_176034_", "_176035_", "_176036_",
  "_176037_", "_176038_", "_176039_", "_176040_", "_176041_", "_176042_",
  "_176043_", "_176044_", "_176045_", "_176046_", "_176047_", "_176048_",
  "_176049_", "_176050_", "_176056_", "_176057_", "_176058_", "_176059_",
  "_176060_", "_176061_", "_176062_", "_176063_", "_176064_", "_176065_",
  "_176066_", "_176268_", "_176269_", "_176317_", "_176318_", "_179864_",
  "_179865_", "_179866_", "_183740_", "_183741_", "_183742_", "_183743_",
  "_183744_", "_183745_", "_183746_", "_183851_", "_183852_", "_183853_",
  "_183854_", "_183855_", "_183863_", "_183864_", "_183865_", "_183886_",
  "_183887_", "_183888_", "_183889_", "_183890_", "_184127_", "_184128_",
  "_184129_", "_184130_", "_184131_", "_184132_", "_184133_", "_184134_",
  "_184135_", "_184136_", "_184137_", "_184138_", "_184139_", "_184140_",
  "_184569_", "_184570_", "_184571_", "_184623_", "_184624_", "_184625_",
  "_184626_", "_184627_", "_184628_", "_184629_", "_184630_", "_184668_",
  "_184669_", "_184809_", "_184810_", "_184811_", "_184812_", "_184813_",
  "_184814_", "_184815_", "_184816_", "_184817_", "_184818_", "_184819_",
  "_184820_", "_184821_", "_184822_", "_184823_", "_184824_", "_184825_",
  "_184826_", "_184827_", "_184828_", "_184829_", "_184830_", "_184831_",
  "_184832_", "_184833_", "_184834_", "_184835_", "_184881_", "_184882_",
  "_184883_", "_184884_", "_184885_", "_184886_", "_185300_", "_186737_",
  "_186738_", "_186739_", "_186740_", "_186741_", "_186742_", "_186743_",
  "_186744_", "_186745_", "_186746_", "_186747_", "_186773_", "_186774_",
  "_186775_", "_186776_", "_186777_", "_186778_", "_186779_", "_188896_",
  "_188902_", "_188903_", "_188911_", "_188912_", "_188913_", "_188914_",
  "_188915_", "_188916_", "_188917_", "_189137_", "_189370_", "_189371_",
  "_189372_", "_189373_", "_189570_", "_189571_", "_189572_", "_189616_",
  "_189617_", "_189636_", "_189637_", "_189638_", "_189639_", "_189640_",
  "_189641_", "_189642_", "_189643_", "_189644_", "_189645_", "_189646_",
  "_189647_", "_189648_", "_189649_", "_189650_", "_189651_", "_189652_",
  "_189653_", "_189654_", "_189655_", "_189656_", "_189657_", "_189658_",
  "_189659_", "_189660_", "_189661_", "_189662_", "_189663_", "_189664_",
  "_189665_", "_189666_", "_189667_", "_189668_", "_189669_", "_189670_",
  "_189671_", "_189672_", "_189675_", "_189778_", "_192354_", "_192355_",
  "_192356_", "_192357_", "_192387_", "_193036_", "_193050_", "_193051_",
  "_193052_", "_193115_", "_193123_", "_193124_", "_193125_", "_193140_",
  "_193141_", "_193716_", "_193717_", "_193718_", "_193719_", "_193720_",
  "_193721_", "_193845_", "_193846_", "_195156_", "_195157_", "_195158_",
  "_195159_", "_195160_", "_195161_", "_195162_", "_195163_", "_195164_",
  "_195165_", "_195166_", "_195167_", "_195168_", "_195169_", "_195170_",
  "_197554_", "_197555_", "_197556_", "_197557_", "_197558_", "_197559_",
  "_197563_", "_197564_", "_197575_", "_197576_", "_197577_", "_197672_",
  "_198178_", "_198179_", "_198180_", "_198181_", "_198182_", "_198183_",
  "_198184_", "_198185_", "_198186_", "_198187_", "_198188_", "_198189_",
  "_198190_", "_198191_", "_198192_", "_198193_", "_198194_", "_198195_",
  "_198196_", "_198197_", "_198198_", "_198199_", "_198200_", "_198201_",
  "_199673_", "_199674_", "_199675_", "_199676_", "_199677_", "_199678_",
  "_199679_", "_199680_", "_199681_", "_200301_", "hold47424",
  "rebuffer17698", "rebuffer17699", "rebuffer17732", "rebuffer17733",
  "rebuffer17784", "rebuffer17785", "rebuffer18240", "rebuffer22190",
  "rebuffer22194", "rebuffer24569", "rebuffer30087", "rebuffer30101",
  "rebuffer30102", "rebuffer30107", "rebuffer30320", "rebuffer30321",
  "rebuffer32934", "rebuffer32935", "rebuffer32952", "rebuffer32953",
  "rebuffer32954", "rebuffer35334", "rebuffer43879", "rebuffer9086",
  "rebuffer9087", "rebuffer9125", "rebuffer9126", "rebuffer9127",
  "rebuffer9141", "rebuffer9152", "rebuffer9153", "rebuffer9308",
  "rebuffer9309", "rebuffer9311", "rebuffer9312", "rebuffer9314",
  "rebuffer9315", "rebuffer9396", "rebuffer9608"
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
max    = 4654

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Two runs carry the workload's name here, so the plain one is named.
[power]
mode     = "func"
workload = "test=workload"
