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
  "_112531_", "_112532_", "_112533_", "_112591_", "_122314_", "_122315_",
  "_122316_", "_122920_", "_122921_", "_122922_", "_122929_", "_122930_",
  "_122931_", "_145559_", "_149310_", "_153005_", "_153281_", "_153283_",
  "_153311_", "_153312_", "_153313_", "_153314_", "_153315_", "_153316_",
  "_153317_", "_153318_", "_153319_", "_153320_", "_153321_", "_153322_",
  "_153323_", "_153324_", "_153325_", "_153326_", "_153327_", "_153328_",
  "_153329_", "_153330_", "_153331_", "_153332_", "_153333_", "_153334_",
  "_153335_", "_153336_", "_153337_", "_153338_", "_153339_", "_153340_",
  "_153341_", "_153342_", "_153343_", "_153344_", "_153345_", "_153346_",
  "_153347_", "_153348_", "_153349_", "_153350_", "_153351_", "_153352_",
  "_153353_", "_153354_", "_153355_", "_153356_", "_153357_", "_153358_",
  "_153359_", "_153360_", "_153361_", "_153362_", "_153363_", "_153364_",
  "_153365_", "_153366_", "_153367_", "_153368_", "_153369_", "_153370_",
  "_153371_", "_153611_", "_153612_", "_153613_", "_153614_", "_153619_",
  "_153620_", "_153621_", "_153622_", "_153623_", "_153624_", "_156067_",
  "_156069_", "_156071_", "_156072_", "_156073_", "_156074_", "_156075_",
  "_156078_", "_156093_", "_156094_", "_156095_", "_156096_", "_156097_",
  "_156135_", "_156136_", "_156137_", "_156138_", "_156139_", "_156140_",
  "_156141_", "_156142_", "_156143_", "_156144_", "_156145_", "_156146_",
  "_156147_", "_156148_", "_156224_", "_156225_", "_156226_", "_156227_",
  "_156228_", "_156229_", "_156230_", "_156231_", "_156232_", "_156233_",
  "_156234_", "_156235_", "_156236_", "_156237_", "_156238_", "_156239_",
  "_156240_", "_156241_", "_156242_", "_156243_", "_156244_", "_161169_",
  "_161171_", "_161278_", "_161279_", "_161280_", "_161281_", "_161282_",
  "_161283_", "_161284_", "_161285_", "_161286_", "_161522_", "_161647_",
  "_161648_", "_161649_", "_161650_", "_163585_", "_163586_", "_163587_",
  "_163588_", "_163589_", "_163590_", "_163591_", "_163592_", "_163593_",
  "_163594_", "_163595_", "_163596_", "_163597_", "_163598_", "_163816_",
  "_163817_", "_163818_", "_163819_", "_163820_", "_163821_", "_163822_",
  "_163823_", "_163824_", "_163825_", "_163826_", "_164091_", "_164093_",
  "_164123_", "_164177_", "_164178_", "_164179_", "_164180_", "_164183_",
  "_164184_", "_164185_", "_164186_", "_164187_", "_164188_", "_164189_",
  "_164190_", "_164191_", "_164192_", "_164193_", "_164194_", "_164195_",
  "_164196_", "_164197_", "_164198_", "_164199_", "_164200_", "_164201_",
  "_164202_", "_164203_", "_164653_", "_164654_", "_164655_", "_164656_",
  "_164657_", "_164658_", "_164659_", "_164660_", "_164661_", "_164662_",
  "_164663_", "_164664_", "_164665_", "_164666_", "_164667_", "_164668_",
  "_164669_", "_164670_", "_164671_", "_164672_", "_164673_", "_164674_",
  "_164675_", "_164676_", "_164677_", "_164678_", "_164679_", "_164680_",
  "_164681_", "_164682_", "_164683_", "_164684_", "_164685_", "_164686_",
  "_164687_", "_164688_", "_164689_", "_164693_", "_164694_", "_164695_",
  "_164696_", "_164697_", "_164713_", "_164714_", "_164715_", "_164717_",
  "_164718_", "_164719_", "_164720_", "_164721_", "_164722_", "_164723_",
  "_166214_", "_166215_", "_166328_", "_166344_", "_166345_", "_166346_",
  "_166347_", "_166348_", "_166349_", "_166361_", "_166362_", "_166363_",
  "_166364_", "_166365_", "_166366_", "_166367_", "_166368_", "_166378_",
  "_166379_", "_166392_", "_166463_", "_166464_", "_166465_", "_166466_",
  "_168180_", "_168181_", "_168182_", "_168183_", "_168184_", "_168185_",
  "_168186_", "_168187_", "_168188_", "_168189_", "_168190_", "_168191_",
  "_168192_", "_168236_", "_168237_", "_168238_", "_168239_", "_168240_",
  "_168241_", "_168242_", "_168243_", "_168455_", "_168456_", "_168496_",
  "_168497_", "_168892_", "_169784_", "_169788_", "_169790_", "_169791_",
  "_169792_", "_169793_", "_169794_", "_169800_", "_169801_", "_169802_",
  "_169803_", "_169804_", "_170126_", "_170172_", "_170173_", "_170174_",
  "_170175_", "_170176_", "_170177_", "_170178_", "_170179_", "_170180_",
  "_170181_", "_170182_", "_170183_", "_170184_", "_170185_", "_170186_",
  "_170187_", "_170188_", "_170189_", "_170190_", "_170236_", "_170237_",
  "_170238_", "_170239_", "_170280_", "_170281_", "_170282_", "_170283_",
  "_170284_", "_170285_", "_170286_", "_170287_", "_170288_", "_170289_",
  "_170290_", "_170291_", "_170292_", "_170293_", "_170294_", "_170295_",
  "_170296_", "_170298_", "_170299_", "_170300_", "_170301_", "_170302_",
  "_173972_", "_173973_", "_174100_", "_174258_", "_174259_", "_174260_",
  "_174261_", "_174262_", "_174263_", "_174264_", "_174265_", "_174266_",
  "_174267_", "_174268_", "_174269_", "_174275_", "_174276_", "_174277_",
  "_174278_", "_174279_", "_174280_", "_174281_", "_174282_", "_174391_",
  "_174465_", "_174466_", "_175817_", "_175822_", "_175823_", "_175824_",
  "_175825_", "_175826_", "_175827_", "_175851_", "_177645_", "_178925_",
  "_178926_", "_178927_", "_178931_", "_178932_", "_178936_", "_178950_",
  "hold38986", "hold39053", "hold39056", "hold39273", "hold39286",
  "hold39297", "hold39327", "hold39339", "hold39363", "hold39424",
  "hold39450", "rebuffer15099", "rebuffer22313", "rebuffer22314",
  "rebuffer26545", "rebuffer7314", "rebuffer7315", "rebuffer7753",
  "rebuffer7754", "rebuffer7821", "rebuffer7920", "rebuffer7997"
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
max    = 4110

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Two runs carry the workload's name here, so the plain one is named.
[power]
mode     = "func"
workload = "test=workload"
