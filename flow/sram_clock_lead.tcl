# ============================================================================
# sram_clock_lead.tcl  -  Clock tree cells and SRAM clock lead
# ============================================================================

# The SRAM clock pins are clocked 100 ps before the registers at the slow
# corner, so that the 50 ps input hold of the SRAMs is met by skew and not
# by hold buffers. The tree builder turns this latency into skew on the
# SRAM branch and then removes it.
#
# The builder aims at 93 ps. On extracted wires the routed tree gave the
# SRAMs up to 18 ps more lead than the builder's estimate (most at the bank
# SRAMs, little at the pending ones), and 93 ps centres the routed leads
# near 100 ps.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [get_pins "[$inst getName]/clk"]
    }
}
set lead 93
set_clock_latency -$lead $sram_clock_pins
puts "sram_clock_lead: [llength $sram_clock_pins] SRAM clock pins set $lead ps early"

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------

# The tree is built from LVT and SLVT buffers only. Left to pick its own
# cells, the builder took RVT buffers alone for some netlists, which put
# 140 to 180 ps more insertion delay on the clk tree for a netlist change
# of 0.3% (runs 035 and 045).
set tree_cells {}
foreach flavor {L SL} {
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
        lappend tree_cells ${size}_ASAP7_75t_$flavor
    }
}
set_cts_config -buf_list $tree_cells
puts "sram_clock_lead: tree built from [llength $tree_cells] buffer cells"
