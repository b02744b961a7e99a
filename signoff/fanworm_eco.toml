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
  "_126229_", "_126230_", "_126231_", "_126316_", "_126359_", "_126360_",
  "_126361_", "_126777_", "_126778_", "_129272_", "_129273_", "_129274_",
  "_130422_", "_130423_", "_130424_", "_158597_", "_159778_", "_162574_",
  "_162762_", "_162763_", "_163006_", "_163007_", "_163033_", "_164019_",
  "_164030_", "_169277_", "_169656_", "_169657_", "_170792_", "_170796_",
  "_170798_", "_170808_", "_170809_", "_170810_", "_170811_", "_170812_",
  "_170813_", "_170814_", "_171242_", "_171243_", "_171245_", "_171246_",
  "_171247_", "_171248_", "_171249_", "_171250_", "_171251_", "_171252_",
  "_171253_", "_171254_", "_171255_", "_171256_", "_171257_", "_171258_",
  "_171259_", "_171261_", "_171262_", "_171263_", "_171264_", "_171265_",
  "_171266_", "_171267_", "_171268_", "_171269_", "_171270_", "_171271_",
  "_171272_", "_171273_", "_171274_", "_171275_", "_171276_", "_171277_",
  "_171278_", "_171279_", "_171280_", "_171281_", "_171282_", "_171283_",
  "_171284_", "_171285_", "_171286_", "_171287_", "_171288_", "_171310_",
  "_171311_", "_171316_", "_171317_", "_171318_", "_171319_", "_171320_",
  "_171321_", "_171322_", "_171367_", "_171368_", "_171369_", "_171370_",
  "_171371_", "_171372_", "_171373_", "_171374_", "_171376_", "_171377_",
  "_171378_", "_171396_", "_171397_", "_171398_", "_171399_", "_171400_",
  "_171401_", "_171402_", "_171403_", "_171404_", "_171405_", "_171406_",
  "_171407_", "_171408_", "_171409_", "_171410_", "_171411_", "_171467_",
  "_171468_", "_171469_", "_171470_", "_171471_", "_171472_", "_171473_",
  "_171474_", "_171475_", "_171476_", "_171477_", "_171478_", "_171479_",
  "_171480_", "_171481_", "_173793_", "_173794_", "_173795_", "_173796_",
  "_173797_", "_173798_", "_173799_", "_173800_", "_173801_", "_173802_",
  "_173803_", "_173804_", "_173805_", "_173806_", "_173807_", "_173808_",
  "_173847_", "_173848_", "_173849_", "_173850_", "_173851_", "_173852_",
  "_173853_", "_174191_", "_175005_", "_175124_", "_175125_", "_175126_",
  "_175127_", "_175128_", "_175129_", "_175130_", "_175131_", "_175132_",
  "_175133_", "_175134_", "_175135_", "_175136_", "_175137_", "_175138_",
  "_175139_", "_175140_", "_175155_", "_175156_", "_175157_", "_175158_",
  "_175159_", "_175160_", "_175161_", "_175162_", "_175163_", "_175164_",
  "_175165_", "_175166_", "_175167_", "_175168_", "_175169_", "_175170_",
  "_175171_", "_175172_", "_175173_", "_175174_", "_175175_", "_175176_",
  "_175177_", "_175178_", "_175179_", "_175180_", "_175181_", "_175182_",
  "_175183_", "_175184_", "_175185_", "_175186_", "_175187_", "_175188_",
  "_175189_", "_175190_", "_175191_", "_175192_", "_175193_", "_175194_",
  "_175195_", "_175196_", "_175197_", "_175198_", "_175199_", "_175200_",
  "_175201_", "_175239_", "_175240_", "_175241_", "_175242_", "_175243_",
  "_175244_", "_175245_", "_175246_", "_175247_", "_175248_", "_175249_",
  "_175250_", "_175251_", "_175252_", "_175352_", "_175356_", "_175357_",
  "_175358_", "_175359_", "_175360_", "_175361_", "_175362_", "_175363_",
  "_175364_", "_175365_", "_175366_", "_175367_", "_175368_", "_175369_",
  "_175385_", "_175391_", "_175393_", "_178691_", "_178694_", "_179158_",
  "_179159_", "_179160_", "_179161_", "_179162_", "_179163_", "_179164_",
  "_179165_", "_179166_", "_179710_", "_180181_", "_180182_", "_180183_",
  "_180184_", "_180185_", "_180186_", "_180187_", "_180188_", "_180189_",
  "_180190_", "_180191_", "_180192_", "_180193_", "_180194_", "_180195_",
  "_180196_", "_180202_", "_180203_", "_180237_", "_180238_", "_180239_",
  "_180240_", "_180241_", "_180242_", "_180307_", "_180308_", "_180309_",
  "_180310_", "_180311_", "_180312_", "_180313_", "_180314_", "_180315_",
  "_180316_", "_180317_", "_180318_", "_180319_", "_180320_", "_180321_",
  "_180424_", "_180425_", "_180426_", "_180427_", "_180428_", "_180429_",
  "_180430_", "_180431_", "_180432_", "_180433_", "_180434_", "_180435_",
  "_180436_", "_180437_", "_180438_", "_180439_", "_180504_", "_180505_",
  "_180506_", "_180507_", "_180508_", "_180509_", "_180510_", "_180511_",
  "_180512_", "_180513_", "_180514_", "_180515_", "_180516_", "_180543_",
  "_180544_", "_181411_", "_181412_", "_181413_", "_181414_", "_181415_",
  "_181416_", "_181417_", "_181487_", "_181488_", "_181489_", "_181491_",
  "_181492_", "_181493_", "_181494_", "_181495_", "_181496_", "_181497_",
  "_181498_", "_181499_", "_181590_", "_181591_", "_181592_", "_181593_",
  "_181594_", "_181595_", "_181596_", "_181597_", "_181598_", "_181599_",
  "_181600_", "_181601_", "_181602_", "_181603_", "_181604_", "_181605_",
  "_181606_", "_181607_", "_181608_", "_181609_", "_181610_", "_181611_",
  "_181612_", "_181613_", "_181614_", "_181693_", "_181694_", "_181695_",
  "_181696_", "_181697_", "_181698_", "_181699_", "_181700_", "_181704_",
  "_181705_", "_181706_", "_181707_", "_181708_", "_181709_", "_181710_",
  "_181878_", "_181879_", "_181880_", "_181881_", "_181882_", "_181883_",
  "_181884_", "_181893_", "_181949_", "_181950_", "_184954_", "_184955_",
  "_184956_", "_184957_", "_185044_", "_185045_", "_185050_", "rebuffer15856",
  "rebuffer15928", "rebuffer15929", "rebuffer20226", "rebuffer20227",
  "rebuffer20230", "rebuffer28632", "rebuffer28633", "rebuffer31450",
  "rebuffer8016", "rebuffer8017", "rebuffer8259", "rebuffer8275",
  "rebuffer8277", "rebuffer8278", "rebuffer8281", "rebuffer8282",
  "rebuffer8284", "rebuffer8285", "rebuffer8286", "rebuffer8547",
  "rebuffer8556", "rebuffer8562"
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
max    = 4453

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Two runs carry the workload's name here, so the plain one is named.
[power]
mode     = "func"
workload = "test=workload"
