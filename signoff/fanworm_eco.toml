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
  "_120851_", "_120852_", "_120853_", "_120860_", "_120861_", "_120862_",
  "_120975_", "_120976_", "_120977_", "_120978_", "_120979_", "_123536_",
  "_123537_", "_123538_", "_126638_", "_126639_", "_126640_", "_126672_",
  "_126673_", "_157133_", "_157501_", "_157514_", "_157932_", "_157933_",
  "_157935_", "_157936_", "_157937_", "_157938_", "_157939_", "_157940_",
  "_157941_", "_157942_", "_157943_", "_157944_", "_157945_", "_157946_",
  "_157947_", "_157948_", "_157949_", "_157950_", "_157951_", "_157952_",
  "_157953_", "_157954_", "_157955_", "_157956_", "_157957_", "_157958_",
  "_157959_", "_157960_", "_157961_", "_158003_", "_158251_", "_160382_",
  "_160383_", "_160384_", "_162827_", "_162828_", "_162829_", "_162830_",
  "_162831_", "_162832_", "_162833_", "_162834_", "_162835_", "_162836_",
  "_163142_", "_163145_", "_163147_", "_163252_", "_163253_", "_163254_",
  "_163255_", "_163422_", "_163423_", "_163424_", "_163425_", "_163426_",
  "_163427_", "_163447_", "_163448_", "_163449_", "_163520_", "_163668_",
  "_163869_", "_163870_", "_163871_", "_163872_", "_163873_", "_163874_",
  "_163875_", "_163876_", "_163877_", "_163878_", "_163879_", "_163880_",
  "_163881_", "_163882_", "_163883_", "_163884_", "_163885_", "_163886_",
  "_163887_", "_163888_", "_163889_", "_163890_", "_163891_", "_163892_",
  "_163893_", "_163894_", "_163895_", "_163896_", "_163897_", "_163898_",
  "_163899_", "_163900_", "_163901_", "_163902_", "_163903_", "_163904_",
  "_163905_", "_163906_", "_163907_", "_163908_", "_163909_", "_163910_",
  "_163911_", "_163912_", "_163913_", "_163914_", "_163915_", "_163916_",
  "_163917_", "_163918_", "_163919_", "_163920_", "_163921_", "_163922_",
  "_163923_", "_163924_", "_163925_", "_163926_", "_163927_", "_163928_",
  "_163929_", "_163930_", "_163931_", "_163932_", "_163933_", "_163934_",
  "_163935_", "_163939_", "_163940_", "_163941_", "_163942_", "_163943_",
  "_163944_", "_163945_", "_163946_", "_163947_", "_163948_", "_163949_",
  "_163950_", "_163951_", "_163952_", "_163953_", "_163954_", "_163955_",
  "_163956_", "_163957_", "_163958_", "_163959_", "_163960_", "_163961_",
  "_164001_", "_167138_", "_167139_", "_167140_", "_167141_", "_167142_",
  "_167143_", "_167144_", "_167145_", "_167146_", "_167147_", "_167148_",
  "_167149_", "_167150_", "_167151_", "_167152_", "_167153_", "_167154_",
  "_167155_", "_167156_", "_167157_", "_167158_", "_167159_", "_167160_",
  "_167161_", "_167162_", "_167163_", "_167164_", "_167165_", "_167166_",
  "_167167_", "_167168_", "_167169_", "_167170_", "_167171_", "_167172_",
  "_167173_", "_167174_", "_167176_", "_167177_", "_167178_", "_167179_",
  "_167180_", "_167181_", "_167182_", "_167183_", "_167185_", "_167186_",
  "_167187_", "_167188_", "_167189_", "_167190_", "_167191_", "_167192_",
  "_167193_", "_167194_", "_167195_", "_167196_", "_167197_", "_167198_",
  "_167199_", "_167200_", "_167201_", "_167202_", "_167203_", "_167204_",
  "_167205_", "_167335_", "_167394_", "_167400_", "_168305_", "_168306_",
  "_168307_", "_168308_", "_168309_", "_168310_", "_168311_", "_168312_",
  "_168313_", "_168314_", "_168315_", "_168316_", "_168317_", "_168318_",
  "_168506_", "_168507_", "_168508_", "_168509_", "_168510_", "_168511_",
  "_168512_", "_168513_", "_168514_", "_168515_", "_168516_", "_168517_",
  "_168518_", "_168519_", "_168520_", "_168521_", "_168522_", "_168523_",
  "_168524_", "_168525_", "_171247_", "_171254_", "_171255_", "_171256_",
  "_171258_", "_171259_", "_171260_", "_171261_", "_171262_", "_171263_",
  "_171386_", "_171387_", "_171388_", "_171389_", "_171390_", "_171391_",
  "_171392_", "_171393_", "_171394_", "_171395_", "_171396_", "_171397_",
  "_171398_", "_171399_", "_171400_", "_171401_", "_171402_", "_171403_",
  "_171404_", "_171405_", "_171406_", "_171407_", "_171408_", "_171409_",
  "_171410_", "_171411_", "_171412_", "_171413_", "_171414_", "_171673_",
  "_171674_", "_171675_", "_171676_", "_171677_", "_171678_", "_171679_",
  "_171680_", "_171681_", "_171682_", "_171683_", "_171684_", "_171685_",
  "_171686_", "_171687_", "_171688_", "_171689_", "_171690_", "_171691_",
  "_171692_", "_171693_", "_171694_", "_171695_", "_174778_", "_174779_",
  "_174780_", "_174781_", "_174782_", "_174783_", "_174784_", "_174785_",
  "_174786_", "_174787_", "_174788_", "_174789_", "_174880_", "_174881_",
  "_174882_", "_174883_", "_174884_", "_174885_", "_174886_", "_174887_",
  "_174888_", "_174889_", "_174890_", "_174891_", "_174892_", "_174893_",
  "_174894_", "_174895_", "_174896_", "_174897_", "_174898_", "_174899_",
  "_174900_", "_174901_", "_174902_", "_174903_", "_174904_", "_174905_",
  "_174906_", "_174907_", "_174908_", "_174909_", "_174910_", "_174911_",
  "_174912_", "_174913_", "_174914_", "_174915_", "_174916_", "_174917_",
  "_174918_", "_174919_", "_174920_", "_174921_", "_174923_", "_174924_",
  "_174925_", "_174926_", "_174927_", "_174928_", "_177622_", "_177623_",
  "_177624_", "_177625_", "_177632_", "_177633_", "_177634_", "_177635_",
  "_177636_", "_177637_", "_177638_", "_177639_", "_177640_", "_177641_",
  "_177642_", "_177643_", "_177644_", "_177645_", "_177646_", "hold52514",
  "rebuffer16084", "rebuffer16089", "rebuffer16134", "rebuffer16136",
  "rebuffer16143", "rebuffer20800", "rebuffer20809", "rebuffer20810",
  "rebuffer20961", "rebuffer29072", "rebuffer29073", "rebuffer29085",
  "rebuffer31597", "rebuffer34107", "rebuffer34108", "rebuffer34146",
  "rebuffer36149", "rebuffer36150", "rebuffer36179", "rebuffer36180",
  "rebuffer36181", "rebuffer47978", "rebuffer47995", "rebuffer47996",
  "rebuffer47997", "rebuffer47998", "rebuffer7665", "rebuffer7815",
  "rebuffer8299", "rebuffer8300", "rebuffer8302", "rebuffer8320",
  "rebuffer8361", "rebuffer8625", "rebuffer8628", "rebuffer8629",
  "remap35331", "remap35332", "remap35333"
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
max    = 4335

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Two runs carry the workload's name here, so the plain one is named.
[power]
mode     = "func"
workload = "test=workload"
