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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "mgmt_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain (u_core_reset, u_mgmt_reset)"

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
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO starts from the base's final layout as make final writes it. The
# cells under except are the gates that the patched D pins no longer need,
# as the ECO stage lists them in eco_headroom.rpt. Their names follow the
# base database, so the list is written again whenever the base is rebuilt.
[frozen]
start  = "build/fanworm/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_122612_", "_122613_", "_123647_", "_123648_", "_123649_", "_124029_",
  "_124030_", "_124031_", "_124096_", "_124097_", "_125150_", "_125151_",
  "_125152_", "_125251_", "_125252_", "_125253_", "_143999_", "_144004_",
  "_153243_", "_153245_", "_153252_", "_153255_", "_153321_", "_153322_",
  "_153323_", "_153324_", "_153325_", "_153326_", "_153327_", "_153328_",
  "_153329_", "_153330_", "_153477_", "_153585_", "_154356_", "_154360_",
  "_155399_", "_155400_", "_155401_", "_155402_", "_155438_", "_155439_",
  "_155440_", "_155441_", "_155681_", "_155684_", "_155937_", "_155938_",
  "_155939_", "_155940_", "_156707_", "_156708_", "_156709_", "_156710_",
  "_156711_", "_156712_", "_156713_", "_156714_", "_156715_", "_156716_",
  "_156717_", "_156718_", "_156719_", "_156720_", "_156721_", "_156722_",
  "_156723_", "_156724_", "_156725_", "_156726_", "_156727_", "_156728_",
  "_156729_", "_156730_", "_156731_", "_156732_", "_156733_", "_156734_",
  "_156735_", "_156736_", "_156737_", "_156738_", "_156739_", "_156740_",
  "_156741_", "_156742_", "_156743_", "_156744_", "_156745_", "_156746_",
  "_156747_", "_156748_", "_156749_", "_156750_", "_156751_", "_156752_",
  "_156753_", "_156754_", "_156769_", "_156770_", "_156771_", "_156772_",
  "_156773_", "_156774_", "_156775_", "_156782_", "_156783_", "_156784_",
  "_156785_", "_156786_", "_156787_", "_156788_", "_156789_", "_156790_",
  "_156817_", "_156818_", "_156819_", "_156820_", "_156821_", "_156822_",
  "_156823_", "_156824_", "_156825_", "_156826_", "_156827_", "_156828_",
  "_156829_", "_156830_", "_156831_", "_156832_", "_156833_", "_156834_",
  "_156835_", "_156836_", "_156837_", "_156838_", "_164095_", "_164096_",
  "_164097_", "_164098_", "_164099_", "_164100_", "_164101_", "_164102_",
  "_164103_", "_164104_", "_164105_", "_164106_", "_164107_", "_164108_",
  "_164109_", "_164110_", "_164111_", "_164112_", "_164113_", "_164114_",
  "_164500_", "_164501_", "_164883_", "_165379_", "_165385_", "_165560_",
  "_165561_", "_165562_", "_165563_", "_165564_", "_165565_", "_165566_",
  "_165567_", "_165568_", "_165569_", "_165570_", "_165571_", "_165572_",
  "_165573_", "_165574_", "_165575_", "_165576_", "_165577_", "_165578_",
  "_165579_", "_165580_", "_165744_", "_165745_", "_165746_", "_167337_",
  "_167368_", "_167379_", "_167380_", "_167381_", "_167382_", "_167383_",
  "_167427_", "_167428_", "_167507_", "_167511_", "_167513_", "_167514_",
  "_167515_", "_167516_", "_167517_", "_167520_", "_167521_", "_167522_",
  "_167523_", "_167524_", "_167525_", "_167526_", "_167527_", "_167528_",
  "_167529_", "_167530_", "_167531_", "_167532_", "_167533_", "_167534_",
  "_167535_", "_167536_", "_167537_", "_167538_", "_167539_", "_167540_",
  "_167541_", "_167542_", "_167543_", "_167544_", "_167545_", "_167546_",
  "_167547_", "_167548_", "_167549_", "_167550_", "_167777_", "_167778_",
  "_167779_", "_167792_", "_167793_", "_167794_", "_167795_", "_167796_",
  "_167797_", "_167798_", "_167799_", "_167800_", "_167801_", "_167809_",
  "_172760_", "_172761_", "_172762_", "_173025_", "_173026_", "_173027_",
  "_173028_", "_173029_", "_173030_", "_173031_", "_173032_", "_173033_",
  "_173034_", "_173035_", "_173036_", "_173037_", "_173038_", "_173039_",
  "_173040_", "_173105_", "_173106_", "_173107_", "_173108_", "_173109_",
  "_173110_", "_173111_", "_173112_", "_173113_", "_173114_", "_173115_",
  "_173116_", "_173117_", "_173118_", "_173119_", "_173120_", "_173121_",
  "_173122_", "_173123_", "_173124_", "_173125_", "_173126_", "_173127_",
  "_173128_", "_173129_", "_173131_", "_173149_", "_173150_", "_173162_",
  "_173163_", "_173164_", "_173181_", "_173182_", "_173183_", "_173184_",
  "_173185_", "_173186_", "_173187_", "_173188_", "_173189_", "_173190_",
  "_173191_", "_173192_", "_173193_", "_173194_", "_173195_", "_173196_",
  "_173197_", "_173198_", "_173199_", "_173232_", "_173516_", "_173517_",
  "_173518_", "_173519_", "_173520_", "_173539_", "_173540_", "_173541_",
  "_173542_", "_173543_", "_173544_", "_173545_", "_173546_", "_173547_",
  "_173548_", "_173549_", "_173550_", "_173551_", "_173552_", "_173553_",
  "_173554_", "_174044_", "_174045_", "_174130_", "_174131_", "_177493_",
  "_177494_", "_177598_", "_177599_", "_177600_", "_177601_", "_177602_",
  "_177603_", "_177604_", "_177605_", "_177606_", "_177607_", "_177608_",
  "_177609_", "_177610_", "_177611_", "_177612_", "_177613_", "_177614_",
  "_177615_", "_177616_", "_177617_", "_177618_", "_177619_", "_177620_",
  "_177621_", "_177622_", "_177623_", "_177624_", "_177625_", "_177626_",
  "_177627_", "_177628_", "_177629_", "_177630_", "_177631_", "_177632_",
  "_177633_", "_177634_", "_177635_", "_177636_", "_177637_", "_177638_",
  "_177639_", "_177640_", "_177641_", "_177642_", "_177643_", "_177644_",
  "_177645_", "_177646_", "_177647_", "_177648_", "_177649_", "_177650_",
  "_177651_", "_177652_", "_177653_", "_177654_", "_177754_", "_177755_",
  "_177756_", "_177757_", "_177758_", "_177759_", "_177793_", "_177944_",
  "_177945_", "_180629_", "_180630_", "hold35983", "hold36004", "hold36011",
  "hold36024", "hold36025", "hold36045", "hold36053", "hold44413",
  "hold44433", "hold44454", "hold44455", "hold44463", "hold44471",
  "hold44484", "hold44488", "hold44491", "hold44990", "hold45003",
  "hold45101", "hold45105", "hold46140", "hold46160", "hold46166",
  "hold46168", "hold46190", "hold46238", "hold46253", "hold46257",
  "hold46275", "rebuffer16165", "rebuffer16166", "rebuffer16178",
  "rebuffer20978", "rebuffer21431", "rebuffer27658", "rebuffer27659",
  "rebuffer7714", "rebuffer7715", "rebuffer7977", "rebuffer7978",
  "rebuffer8243", "rebuffer8244", "rebuffer8251", "rebuffer8252",
  "rebuffer8654", "rebuffer8655", "rebuffer8656", "rebuffer8832",
  "rebuffer8833"
]
reason = "functional ECO of the headroom bit: the cones of e5_limit, e5_strides and e5_pre_drop in the four banks are added and their old cones removed, with every other cell, pin, port and the clock tree left in place"

# Cells added, removed and resized together stay under 3% of the base's
# 143,305 cells without fill, decap and taps (4,299). The cones take about
# 1,100 cells, and their repair and the old cones' removal the rest:
# 2,400 + 1,200 + 600 = 4,200 (2.93%).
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
max    = 4299

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Two runs carry the workload's name here, so the plain one is named.
[power]
mode     = "func"
workload = "test=workload"
