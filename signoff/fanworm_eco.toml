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
  "_113751_", "_113752_", "_113753_", "_113865_", "_118247_", "_118248_",
  "_118249_", "_119481_", "_119482_", "_119483_", "_121582_", "_121583_",
  "_121584_", "_134387_", "_146462_", "_151732_", "_151734_", "_152142_",
  "_152143_", "_152144_", "_152145_", "_152146_", "_152147_", "_152148_",
  "_152149_", "_152157_", "_152158_", "_152159_", "_152163_", "_152164_",
  "_152165_", "_152166_", "_152314_", "_152505_", "_152622_", "_152724_",
  "_153102_", "_153820_", "_153821_", "_153822_", "_153823_", "_154950_",
  "_156235_", "_156264_", "_156265_", "_156266_", "_156267_", "_156268_",
  "_156269_", "_156270_", "_156271_", "_156272_", "_156273_", "_159031_",
  "_159033_", "_159034_", "_159035_", "_159036_", "_159037_", "_159038_",
  "_159328_", "_159382_", "_159383_", "_159407_", "_159408_", "_159409_",
  "_161659_", "_161660_", "_161661_", "_161691_", "_161692_", "_161698_",
  "_161699_", "_162126_", "_162127_", "_162149_", "_162150_", "_162151_",
  "_162152_", "_162376_", "_162377_", "_162378_", "_162786_", "_163224_",
  "_163225_", "_163226_", "_163227_", "_163228_", "_163229_", "_163230_",
  "_163231_", "_163232_", "_163233_", "_163234_", "_163235_", "_163236_",
  "_163237_", "_163238_", "_163239_", "_163240_", "_163241_", "_163242_",
  "_163243_", "_163244_", "_163245_", "_163246_", "_163247_", "_163248_",
  "_163249_", "_163250_", "_163251_", "_163252_", "_163253_", "_163254_",
  "_163255_", "_163256_", "_163262_", "_163263_", "_163264_", "_163265_",
  "_163266_", "_163267_", "_163268_", "_163269_", "_163270_", "_163271_",
  "_163272_", "_163273_", "_163283_", "_163284_", "_163285_", "_163286_",
  "_163287_", "_163288_", "_163289_", "_163290_", "_163291_", "_163292_",
  "_163293_", "_163294_", "_163295_", "_163296_", "_163297_", "_163298_",
  "_163299_", "_163300_", "_163301_", "_163302_", "_163303_", "_163304_",
  "_163305_", "_163306_", "_163307_", "_163308_", "_163309_", "_163310_",
  "_163311_", "_163312_", "_163313_", "_163314_", "_163315_", "_163316_",
  "_163317_", "_163318_", "_163319_", "_163320_", "_163321_", "_164537_",
  "_164952_", "_164953_", "_164964_", "_165141_", "_165142_", "_165143_",
  "_165144_", "_165145_", "_165147_", "_165148_", "_165149_", "_165150_",
  "_165151_", "_165152_", "_165153_", "_165154_", "_165155_", "_165156_",
  "_165199_", "_165200_", "_165206_", "_165207_", "_168249_", "_168250_",
  "_168251_", "_168252_", "_168253_", "_168254_", "_168255_", "_168256_",
  "_168257_", "_168258_", "_168259_", "_168260_", "_168261_", "_168262_",
  "_168263_", "_168264_", "_168265_", "_168266_", "_168267_", "_168268_",
  "_168269_", "_168270_", "_168271_", "_168272_", "_168273_", "_168274_",
  "_168275_", "_168276_", "_168277_", "_168278_", "_168279_", "_168280_",
  "_168281_", "_168282_", "_168283_", "_168284_", "_168285_", "_168881_",
  "_168882_", "_168883_", "_168884_", "_168885_", "_168886_", "_168887_",
  "_168888_", "_168889_", "_168890_", "_168891_", "_168892_", "_168893_",
  "_168894_", "_168895_", "_168896_", "_168897_", "_168900_", "_168901_",
  "_168902_", "_168903_", "_168904_", "_168905_", "_168906_", "_168907_",
  "_168908_", "_168909_", "_168910_", "_168911_", "_168912_", "_168913_",
  "_168914_", "_168915_", "_168916_", "_168917_", "_168918_", "_168919_",
  "_168920_", "_168921_", "_168922_", "_168923_", "_168924_", "_168925_",
  "_168926_", "_168927_", "_168998_", "_168999_", "_169000_", "_169018_",
  "_169019_", "_169020_", "_170767_", "_170768_", "_170769_", "_170770_",
  "_170771_", "_170772_", "_170773_", "_170774_", "_170775_", "_170854_",
  "_170855_", "_170856_", "_170857_", "_170858_", "_170859_", "_170869_",
  "_170870_", "_170871_", "_170872_", "_170873_", "_170874_", "_170875_",
  "_170876_", "_170877_", "_170878_", "_170879_", "_171192_", "_171193_",
  "_171194_", "_171195_", "_171198_", "_171199_", "_171200_", "_171201_",
  "_171202_", "_171203_", "_171204_", "_171215_", "_171216_", "_171217_",
  "_171218_", "_171219_", "_171220_", "_171221_", "_171448_", "_171449_",
  "_171450_", "_171451_", "_171452_", "_171453_", "_171454_", "_172042_",
  "_172043_", "_173318_", "_173319_", "_173320_", "_173321_", "_176685_",
  "_176686_", "_176704_", "_176705_", "_176706_", "_176707_", "_176708_",
  "_176709_", "_176710_", "_176711_", "_176712_", "_176714_", "_176715_",
  "_177157_", "_177170_", "_177171_", "_177172_", "_178360_", "_178361_",
  "_178362_", "_178363_", "_178364_", "_178365_", "_178366_", "_178369_",
  "_178370_", "_178371_", "_178372_", "_178373_", "_178374_", "_178375_",
  "_178376_", "_178377_", "_178378_", "_178379_", "_178380_", "_178381_",
  "_178382_", "_178383_", "_178384_", "_178385_", "_178386_", "_178387_",
  "_178388_", "_178389_", "_178391_", "_178392_", "_180095_", "_180096_",
  "_180098_", "_180099_", "_180100_", "_180101_", "_180102_", "_181121_",
  "_181122_", "_181123_", "_181124_", "_181125_", "_182759_", "rebuffer16015",
  "rebuffer16142", "rebuffer22855", "rebuffer27657", "rebuffer27658",
  "rebuffer27693", "rebuffer7703", "rebuffer8252", "rebuffer8414",
  "rebuffer8416", "rebuffer8417", "rebuffer8418", "rebuffer8419",
  "rebuffer8440", "rebuffer8443"
]
reason = "functional ECO of the headroom bit: the cones of e5_limit, e5_strides and e5_pre_drop in the four banks are added and their old cones removed, with every other cell, pin, port and the clock tree left in place"

# Cells added, removed and resized together stay under 3% of the base's
# cells without fill, decap and taps: 141,389 by the ECO stage's count on
# the base of run 049, 143,305 on that of run 045, so at most 4,241. The
# cones take about 1,100 cells, and their repair and the old cones' removal
# the rest: 2,400 + 1,200 + 600 = 4,200 (2.97%).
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
max    = 4241

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Two runs carry the workload's name here, so the plain one is named.
[power]
mode     = "func"
workload = "test=workload"
