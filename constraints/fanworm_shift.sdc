# ============================================================================
# fanworm_shift.sdc  -  Scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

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

# scan_en is high for the whole shift, but it is left free here so that its
# buffer tree is timed, setup and hold, to every SE pin and clock-gate test
# enable at both corners. The capture paths are then timed at the shift
# period as well. scan_en is timed on clk, and also on mgmt_clk for the hold
# at the SE pins of chain 15 (see the crossings below).

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The scan outputs are held to the library's slew limit.
set_max_transition 320 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set mgmt_clock [at_mean_arrival mgmt_clk]

# Every port has 40% of the 10 ns shift period on the clock of its interface.
set core_in  [get_ports {p*_desc_valid p*_desc_data[*] post_valid post_data[*] cqe_ready scan_en}]
set core_out [get_ports {p*_desc_ready p*_plc_valid p*_plc_data[*] post_ready cqe_valid cqe_data[*]}]
set mgmt_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set mgmt_out [get_ports {reg_ack reg_rdata[*] reg_error scan_out[15]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_in  [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_clock -max 4000 $core_in
set_input_delay  {*}$core_clock -min 0    $core_in
set_output_delay {*}$core_clock -max 4000 $core_out
set_output_delay {*}$core_clock -min 0    $core_out
set_input_delay  {*}$mgmt_clock -max 4000 $mgmt_in
set_input_delay  {*}$mgmt_clock -min 0    $mgmt_in
set_output_delay {*}$mgmt_clock -max 4000 $mgmt_out
set_output_delay {*}$mgmt_clock -min 0    $mgmt_out

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The register port handshake crosses between clk and mgmt_clk through
# two-flop synchronizers, with the words held stable while their level is
# high. The bound of the functional mode holds here too, without hold checks.
set_max_delay 900 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

# In shift the tester runs mgmt_clk with clk at 100 MHz, so scan_en, which
# arrives 4000 ps after the mean clk edge, must reach the SE pins of chain
# 15 before the next mgmt_clk edge. Its crossing is bounded at the shift
# period less 10%, which leaves its tree about 4.5 ns.
set_max_delay 9000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks mgmt_clk]

# The hold false path from clk to mgmt_clk above also drops the hold of
# scan_en at chain 15. Both clocks come from the tester's one timing set, so
# scan_en changes no earlier than its hold value of 0 after the mgmt_clk
# edge as well. This second, minimum-only arrival on mgmt_clk times that
# hold from the port, and the setup bound above is left as it is.
set_input_delay {*}$mgmt_clock -min 0 -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and mgmt_rst_n are asserted asynchronously and reach only the first
# stage of their reset synchronizer, so they are bounded and have no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]
