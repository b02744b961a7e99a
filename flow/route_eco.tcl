# ============================================================================
# route_eco.tcl  -  SRAM clock trim, slew and setup sizing, routed
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

# ----------------------------------------------------------------------------
# Leads on extracted wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

proc read_extracted {name} {
    set spef $::env(OBJECTS_DIR)/$name.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc late_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $time] ? $time : ""}]
}

# Lead of each SRAM clock pin over the mean late arrival at the registers
proc sram_leads {} {
    set times {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            set time [late_arrival $pin]
            if {$time ne ""} {
                lappend times $time
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set leads [dict create mean $mean sram {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set time [late_arrival [get_pins "[$inst getName]/clk"]]
            if {$time eq ""} {
                utl::error FLW 961 "route_eco.tcl: no clk arrival at [$inst getName]"
            }
            dict set leads sram [$inst getName] [expr {$mean - $time}]
        }
    }
    return $leads
}

read_extracted sram_clock_trim_before
set leads_before [sram_leads]

# ----------------------------------------------------------------------------
# Trim buffers
# ----------------------------------------------------------------------------

# The tree builder leaves the routed SRAM leads up to 21 ps above the 100 ps
# aim. An SRAM more than 13 ps over it gets a buffer ahead of its clock pin,
# in the row beside the pin and outside the macro halo. The clock pin loads
# about 22 fF, which makes a BUFx2 take over 100 ps, so each buffer takes the
# size whose lead, timed before routing, comes nearest to the aim. Routed,
# the fastest of them still takes 21 to 26 ps, which is why only leads over
# 113 ps are trimmed.
set lead_aim    100.0
set lead_excess 13.0
set trim_cells  {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                 BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

set block [ord::get_db_block]
set register_mean [expr {[dict get $leads_before mean]}]
set trimmed {}
remove_fillers
global_route -start_incremental

dict for {name lead} [dict get $leads_before sram] {
    if {$lead <= $lead_aim + $lead_excess} {
        continue
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    set leaf_net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
    set west [expr {$pin_x - [$macro_box xMin] / 1000.0 < [$macro_box xMax] / 1000.0 - $pin_x}]
    set x [expr {$west ? [$macro_box xMin] / 1000.0 - 3.0 : [$macro_box xMax] / 1000.0 + 3.0}]

    set buffer [insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins [get_pins "$name/clk"] \
        -location [list $x $pin_y] -buffer_name sram_clock_trim -net_name sram_clock_trim]
    if {[$leaf_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$leaf_net getWire]
    }

    set best ""
    foreach cell $trim_cells {
        replace_cell $buffer $cell
        set trial [expr {$register_mean - [late_arrival [get_pins "$name/clk"]]}]
        if {$best eq "" || abs($trial - $lead_aim) < abs([lindex $best 1] - $lead_aim)} {
            set best [list $cell $trial]
        }
    }
    replace_cell $buffer [lindex $best 0]
    lappend trimmed $name [lindex $best 0]
}

# An SRAM more than 13 ps under the aim is clocked too late. The driver of
# its clock pin, and then that driver's own driver, take the next faster
# threshold voltage (RVT, LVT, SLVT) until the lead is back within the
# band. The cell footprints are equal, so no wire changes.
proc faster_vt {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            return [string map [list $from $to] $master]
        }
    }
    return ""
}

proc clock_driver {pin} {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set hastened {}
dict for {name lead} [dict get $leads_before sram] {
    if {$lead >= $lead_aim - $lead_excess} {
        continue
    }
    set pin [get_pins "$name/clk"]
    set driver [clock_driver $pin]
    for {set step 0} {$step < 4 && $driver ne "NULL"} {incr step} {
        set faster [faster_vt [[$driver getMaster] getName]]
        if {$faster eq ""} {
            set input [get_pins -quiet "[$driver getName]/A"]
            set driver [expr {[llength $input] ? [clock_driver $input] : "NULL"}]
            continue
        }
        replace_cell [get_cells [$driver getName]] $faster
        lappend hastened $name "[$driver getName] $faster"
        if {$register_mean - [late_arrival $pin] >= $lead_aim - $lead_excess + 2.0} {
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Slew on extracted wires
# ----------------------------------------------------------------------------

# The flow repairs slew on estimated wires, and the routed wires leave a few
# pins near or over the 320 ps limit at SS. The driver of each pin over 90%
# of it takes the next larger size of its own cell family, up to three steps,
# which keeps the wires. A buffer from repair_design here lands at the loads
# and leaves the long wire on the weak driver (run 028). Flops and clock
# gates keep their size: a larger scan flop was moved by the legalizer and
# left its scan output at 392 ps (run 030).
proc larger_size {master} {
    if {![regexp {^(.+?)x[0-9]+[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> family vt]} {
        return ""
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set best ""
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        set size [get_property $cell area]
        if {[string match *xp* $name] || ![regexp "^${family}x\[0-9\]+\[a-z\]*_ASAP7_75t_$vt\$" $name]} {
            continue
        }
        if {$size > $area && ($best eq "" || $size < [lindex $best 1])} {
            set best [list $name $size]
        }
    }
    return [lindex $best 0]
}

# Cell pins only: the limit set here also reaches the ports, which have no
# slew limit of their own (the scan outputs run up to 270 um to their pins).
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

set slew_limit 320.0
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
set sized {}
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach pin [slew_violators] {
        set object [get_pins -quiet $pin]
        if {![llength $object]} {
            set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        }
        set net [get_nets -quiet -of_objects $object]
        if {![llength $net]} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[get_property $inst is_macro] || [regexp {^(SDF|DFF|ICG)} $master]} {
            continue
        }
        set larger [larger_size $master]
        if {$larger ne "" && [replace_cell $inst $larger]} {
            set name [get_name $inst]
            set first [expr {[dict exists $sized $name] ? [lindex [dict get $sized $name] 0] : $master}]
            dict set sized $name "$first -> $larger"
            incr changed
        }
    }
    if {!$changed} {
        break
    }
}
set_max_transition $slew_limit [current_design]

# ----------------------------------------------------------------------------
# Setup on extracted wires
# ----------------------------------------------------------------------------

# The routed tree can clock a bank's write-back pick registers some 45 ps
# ahead of the ingress grant registers that feed them, and those paths then
# miss by a few picoseconds. Cells are resized on the extracted wires, with
# no new buffers or logic, and the incremental route below takes the
# changed pins. The port budgets follow the mean clock arrival at the
# registers, which the SDC finds when it is read, so it is read again here
# on the extracted wires. It is read in the functional mode that sign-off
# times, with scan_en held low: with scan_en free, a merger path of run 070
# timed 12 ps better than with it low and was left 0.9 ps short.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
source $::env(FANWORM_SDC)
sta::redirect_string_begin
report_worst_slack -max -digits 1
set setup_before [string trim [sta::redirect_string_end]]
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_size_down \
    -skip_buffer_removal
sta::redirect_string_begin
report_worst_slack -max -digits 1
set setup_after [string trim [sta::redirect_string_end]]

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------

# The earlier hold repair ran on estimated wires. On the extracted ones an
# input of run 071 (p3_desc_data[25] into a port entry) kept only 1.7 ps at
# FF, so hold is repaired again here with the flow's margin.
sta::redirect_string_begin
report_worst_slack -min -digits 1
set hold_before [string trim [sta::redirect_string_end]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
sta::redirect_string_begin
report_worst_slack -min -digits 1
set hold_after [string trim [sta::redirect_string_end]]

detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

read_extracted setup_after_route
sta::redirect_string_begin
report_worst_slack -max -digits 1
set setup_routed [string trim [sta::redirect_string_end]]
sta::redirect_string_begin
report_worst_slack -min -digits 1
set hold_routed [string trim [sta::redirect_string_end]]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

read_extracted sram_clock_trim_after
set leads_after [sram_leads]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/route_eco_limits.rpt

set report [open $::env(REPORTS_DIR)/route_eco.rpt w]
puts $report [format "%d SRAM clock pins trimmed" [expr {[llength $trimmed] / 2}]]
dict for {name lead} [dict get $leads_before sram] {
    puts $report [format "%-60s lead %6.1f -> %6.1f  %s" $name $lead \
        [dict get $leads_after sram $name] [expr {[dict exists $trimmed $name] ? [dict get $trimmed $name] : ""}]]
}
puts $report [format "%d clock drivers of late SRAMs made faster" [expr {[llength $hastened] / 2}]]
foreach {name change} $hastened {
    puts $report [format "%-60s %s" $name $change]
}
set after [dict values [dict get $leads_after sram]]
set lead_low  [tcl::mathfunc::min {*}$after]
set lead_high [tcl::mathfunc::max {*}$after]
puts $report [format "lead from %.1f to %.1f ps" $lead_low $lead_high]
puts $report [format "%d drivers sized for slew" [dict size $sized]]
dict for {name change} $sized {
    puts $report [format "%-60s %s" $name $change]
}
set slew_left [llength [slew_violators]]
puts $report [format "%d cell pins over the slew limit after routing" $slew_left]
puts $report "setup on extracted wires before repair: $setup_before"
puts $report "setup on extracted wires after repair, before the incremental route: $setup_after"
puts $report "setup on extracted wires after the incremental route: $setup_routed"
puts $report "hold on extracted wires before repair: $hold_before"
puts $report "hold on extracted wires after repair, before the incremental route: $hold_after"
puts $report "hold on extracted wires after the incremental route: $hold_routed"
close $report
puts [format "SRAM clock trim: %d trimmed, lead from %.1f to %.1f ps; %d drivers sized, %d slew misses left" \
    [expr {[llength $trimmed] / 2}] $lead_low $lead_high [dict size $sized] $slew_left]

write_db $::env(RESULTS_DIR)/5_route.odb
puts "route_eco: written"
