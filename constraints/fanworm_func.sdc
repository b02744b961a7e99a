# ============================================================================
# fanworm_func.sdc  -  Functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 900  [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The layout flow sets SCAN_ENABLE_FREE. scan_en then keeps its transitions,
# so that its slew is repaired as a buffer tree and the scan inputs of the
# flops get hold repair. Its hold to the SE pins is repaired with the same
# minimum delay of 0 that the shift mode times, and its setup, which the
# shift mode times at 10 ns, is left out of the functional repair.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    # scan_en gets hold repair only in the flow
    set_false_path -setup -from [get_ports scan_en]
} else {
    # scan_en is low in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set mgmt_clock [at_mean_arrival mgmt_clk]

# descriptor in and placement out, west edge
set descriptor_in  [get_ports {p*_desc_valid p*_desc_data[*]}]
set descriptor_out [get_ports {p*_desc_ready p*_plc_valid p*_plc_data[*]}]
set_input_delay  {*}$core_clock -max 585 $descriptor_in
set_input_delay  {*}$core_clock -min 0   $descriptor_in
set_output_delay {*}$core_clock -max 585 $descriptor_out
set_output_delay {*}$core_clock -min 0   $descriptor_out

# buffer post, east edge. Synthesis is given the descriptor ports' 585 ps
# (SYNTHESIS_POST_DELAY), as the netlist of the frozen outline was built:
# the 405 ps budget changed about 300 cells of that netlist and gave a clock
# tree 130 ps slower. The tighter figure in synthesis only leaves the layout
# more room at these pins.
set post_delay 405
if {[info exists ::env(SYNTHESIS_POST_DELAY)]} {
    set post_delay $::env(SYNTHESIS_POST_DELAY)
}
set post_in  [get_ports {post_valid post_data[*]}]
set post_out [get_ports post_ready]
set_input_delay  {*}$core_clock -max $post_delay $post_in
set_input_delay  {*}$core_clock -min 0           $post_in
set_output_delay {*}$core_clock -max $post_delay $post_out
set_output_delay {*}$core_clock -min 0           $post_out

# CQE host write, east edge
set cqe_in  [get_ports cqe_ready]
set cqe_out [get_ports {cqe_valid cqe_data[*]}]
set_input_delay  {*}$core_clock -max 495 $cqe_in
set_input_delay  {*}$core_clock -min 0   $cqe_in
set_output_delay {*}$core_clock -max 495 $cqe_out
set_output_delay {*}$core_clock -min 0   $cqe_out

# ----------------------------------------------------------------------------
# Management clock interfaces
# ----------------------------------------------------------------------------

# register port, north edge
set register_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_error}]
set_input_delay  {*}$mgmt_clock -max 1800 $register_in
set_input_delay  {*}$mgmt_clock -min 0    $register_in
set_output_delay {*}$mgmt_clock -max 1800 $register_out
set_output_delay {*}$mgmt_clock -min 0    $register_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 14 shift on clk and chain 15 on mgmt_clk, each at 40% of its period.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max 360 $core_scan_in
set_input_delay  {*}$core_clock -min 0   $core_scan_in
set_output_delay {*}$core_clock -max 360 $core_scan_out
set_output_delay {*}$core_clock -min 0   $core_scan_out

set_input_delay  {*}$mgmt_clock -max 1600 [get_ports {scan_in[15]}]
set_input_delay  {*}$mgmt_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$mgmt_clock -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$mgmt_clock -min 0    [get_ports {scan_out[15]}]

set_input_delay {*}$core_clock -max 360 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0   [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The register port handshake crosses between clk and mgmt_clk. The request and
# acknowledge levels pass two-flop synchronizers, and the address, data and
# result words are held stable while their level is high. Each crossing is
# bounded to one core period, which keeps the held words settled before the
# synchronized level is seen, and has no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and mgmt_rst_n are asserted asynchronously and reach only the first
# stage of their reset synchronizer. They are bounded to one period of their
# clock and have no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]
