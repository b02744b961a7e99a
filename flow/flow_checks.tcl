# ============================================================================
# flow_checks.tcl  -  Constraint, layout and slack checks of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Newest stage database
if {[info exists ::env(FLOW_CHECK_DIR)]} {
    set ::env(RESULTS_DIR) $::env(FLOW_CHECK_DIR)
}
# A database older than the netlist's import belongs to an earlier build.
set stage ""
set newest 0
set import $::env(RESULTS_DIR)/1_synth.odb
if {[file exists $import]} {
    set newest [file mtime $import]
}
foreach candidate {3_place 4_cts 5_1_grt 5_route 6_final} {
    set database $::env(RESULTS_DIR)/$candidate.odb
    if {[file exists $database] && [file mtime $database] >= $newest} {
        set stage $candidate
        set newest [file mtime $database]
    }
}
if {$stage eq ""} {
    utl::error FLW 951 "flow_checks.tcl: no stage database in $::env(RESULTS_DIR)"
}

# The database alone: only the committed constraints are read below, as
# sign-off reads them, and not the copy that the flow wrote.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
puts "flow_checks: stage $stage"

set routed [expr {$stage in {5_route 6_final}}]
set result [open $::env(FLOW_CHECK_RESULT) w]
puts $result "stage $stage"

proc record {key figure detail} {
    upvar result result
    puts $result [format "%-18s %-10s %s" $key $figure $detail]
    puts [format "flow_checks: %-18s %-10s %s" $key $figure $detail]
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A layout that cannot be extracted leaves both slack items unmeasured, and
# a placement estimate is only shown. The extracted wires are read once for
# each corner, or the fast corner gets the slow one's annotation.
set parasitics ok
if {$routed} {
    define_process_corner -ext_model_index 0 X
    set spef $::env(REPORTS_DIR)/flow_checks.spef
    if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
        set parasitics "extraction failed ($message)"
        estimate_parasitics -placement
    } else {
        write_spef $spef
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    }
} elseif {$stage eq "5_1_grt" && [grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read after the parasitics, so that the port budgets count from the
# extracted mean clock arrival.
set ::clock_tree_built [expr {$stage ne "3_place"}]

# Judged as sign-off times the functional mode, with scan_en held low
unset -nocomplain ::env(SCAN_ENABLE_FREE)
source $::env(FANWORM_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The timer also lists inputs that nothing reads (post_data above bit 28)
# and register inputs that only a set_max_delay from an unclocked port
# bounds (the reset synchronizers). Neither is a gap in the constraints.
set setup_file $::env(REPORTS_DIR)/flow_checks_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_file
set listing [open $setup_file]
set listed [lmap line [split [read $listing] "\n"] {
    set line [string trim $line]
    expr {$line eq "" || [regexp -nocase {unconstrained|warning} $line] ? [continue] : $line}
}]
close $listing

set unconstrained {}
set unread 0
set bounded 0
foreach name $listed {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        incr unread
        continue
    }
    set endpoint [expr {$bterm ne "NULL" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {[llength $endpoint] && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
        incr bounded
        continue
    }
    lappend unconstrained $name
}
record flow-unconstrained [llength $unconstrained] \
    "$unread unread inputs and $bounded bounded by set_max_delay left out. [join [lrange $unconstrained 0 4] { }]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend macro_faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend macro_faults "$name is off the manufacturing grid"
    }
}
set count [llength $macros]
for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $macros $first] name x0 y0 x1 y1
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        lassign [lindex $macros $second] other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            lappend macro_faults "$name overlaps $other"
        }
    }
}

# The legalizer's check covers the standard cells around the macros.
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/flow_checks_placement.rpt} message]} {
    lappend macro_faults "check_placement: $message"
}
record flow-macros [llength $macro_faults] "$count macros. [join [lrange $macro_faults 0 4] {, }]"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

set supply_faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net_name {VDD VSS} {
    set error_file $::env(REPORTS_DIR)/flow_checks_grid_$net_name.rpt
    file delete $error_file
    if {[catch {check_power_grid -net $net_name -error_file $error_file} message]} {
        lappend supply_faults "$net_name grid: $message"
    } elseif {[file exists $error_file] && [file size $error_file] > 0} {
        lappend supply_faults "$net_name grid: faults in [file tail $error_file]"
    }
}
record flow-supply [llength $supply_faults] [join [lrange $supply_faults 0 4] ", "]

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

if {$routed} {
    set signal_nets 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr signal_nets
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    record flow-unrouted [llength $unrouted] "of $signal_nets signal nets. [join [lrange $unrouted 0 4] {, }]"

    # The router's last report lists one violation per entry. The SRAM clock
    # trim routes again after the flow and writes its own.
    set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
    set eco_file $::env(REPORTS_DIR)/5_eco_drc.rpt
    if {[file exists $eco_file] && [file exists $drc_file] && [file mtime $eco_file] >= [file mtime $drc_file]} {
        set drc_file $eco_file
    }
    if {[file exists $drc_file]} {
        set report [open $drc_file]
        set violations [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
        record flow-drc $violations "router violations in [file tail $drc_file]"
    } else {
        record flow-drc none "no router report [file tail $drc_file]"
    }
} else {
    record flow-unrouted none "stage $stage is not routed"
    record flow-drc none "stage $stage is not routed"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc worst_slack {delay corner} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

foreach {key delay} {flow-wns-setup max flow-wns-hold min} {
    set worst ""
    set figures {}
    foreach corner $::env(CORNERS) {
        set slack [worst_slack $delay $corner]
        if {$slack eq ""} {
            lappend figures "$corner no path"
            continue
        }
        lappend figures [format "%s %.1f ps" $corner $slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        record $key none [join $figures ", "]
    } elseif {$parasitics ne "ok"} {
        record $key none "$parasitics, by placement estimate [join $figures {, }]"
    } else {
        record $key [format "%.1f" $worst] [join $figures ", "]
    }
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Late rising clk arrivals at the slow corner. The figure is the margin left
# within 100 +/- 15 ps by the SRAM whose lead is furthest from 100 ps.
proc late_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $time] ? $time : ""}]
}

set register_times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        set time [late_arrival $pin]
        if {$time ne ""} {
            lappend register_times $time
        }
    }
}
set leads {}
set lead_lines {}
if {[llength $register_times]} {
    set register_mean [expr {[tcl::mathop::+ {*}$register_times] / double([llength $register_times])}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set time [late_arrival [get_pins "[$inst getName]/clk"]]
            if {$time ne ""} {
                set lead [expr {$register_mean - $time}]
                lappend leads $lead
                lappend lead_lines [format "%-60s arrival %7.1f  lead %6.1f" [$inst getName] $time $lead]
            }
        }
    }
    lappend lead_lines [format "mean late clk arrival at %d registers: %.1f ps" [llength $register_times] $register_mean]
}
if {[llength $leads] != [llength $macros]} {
    record flow-sram-lead none "clk arrival known at [llength $leads] of [llength $macros] SRAM clock pins"
} else {
    set lead_low  [tcl::mathfunc::min {*}$leads]
    set lead_high [tcl::mathfunc::max {*}$leads]
    set margin [expr {15.0 - max(abs($lead_low - 100.0), abs($lead_high - 100.0))}]
    set detail [format "lead %.1f to %.1f ps at %d SRAMs" $lead_low $lead_high [llength $leads]]
    if {$parasitics ne "ok"} {
        record flow-sram-lead none "$parasitics, by placement estimate $detail"
    } else {
        record flow-sram-lead [format "%.1f" $margin] $detail
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Insertion delay of the clk registers at SS, and their skew as the spread
# of the 1st to the 99th percentile around the mean, held to the tree
# builder's bound of 40 ps on either side. The figure is the margin to that
# bound. mgmt_clk is recorded beside it.
proc register_arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            set time [late_arrival $pin]
            if {$time ne ""} {
                lappend times $time
            }
        }
    }
    return [lsort -real $times]
}

set skew_bound 40.0
set core_times [register_arrivals clk]
set mgmt_times [register_arrivals mgmt_clk]
set count [llength $core_times]
if {$count == 0 || [llength $mgmt_times] == 0} {
    record flow-clock-tree none "clk arrival known at $count registers, mgmt_clk at [llength $mgmt_times]"
} else {
    set mean [expr {[tcl::mathop::+ {*}$core_times] / double($count)}]
    set low  [lindex $core_times [expr {$count / 100}]]
    set high [lindex $core_times [expr {$count * 99 / 100}]]
    set margin [expr {$skew_bound - max($mean - $low, $high - $mean)}]
    set detail [format "clk insertion %.1f / %.1f / %.1f ps (least, mean, most) at %d registers, 98%% from %+.1f to %+.1f ps of the mean; mgmt_clk %.1f to %.1f ps" \
        [lindex $core_times 0] $mean [lindex $core_times end] $count [expr {$low - $mean}] [expr {$high - $mean}] \
        [lindex $mgmt_times 0] [lindex $mgmt_times end]]
    if {$parasitics ne "ok"} {
        record flow-clock-tree none "$parasitics, by placement estimate $detail"
    } else {
        record flow-clock-tree [format "%.1f" $margin] $detail
    }
}

close $result

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------

# Total negative slack and the worst paths of each corner, and hold at the
# SRAM inputs at the fast corner, for the run records.
proc negative_total {delay corner} {
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr count
    }
    list $total $count
}

set sram_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_inputs {*}[get_pins -quiet "[$inst getName]/*" -filter "direction == input"]
    }
}

set timing_file $::env(REPORTS_DIR)/flow_checks_timing.rpt
set report [open $timing_file w]
puts $report "stage $stage, parasitics: $parasitics"
foreach {corner delay} {slow max fast max slow min fast min} {
    lassign [negative_total $delay $corner] total count
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts $report [format "%-4s %-5s no path" $delay $corner]
        continue
    }
    set path [lindex $ends 0]
    puts $report [format "%-4s %-5s worst %8.1f ps  total %10.1f ps  failing endpoints %d  from %s to %s" \
        $delay $corner [get_property $path slack] $total $count \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {[llength $sram_inputs]} {
    set ends [find_timing_paths -to $sram_inputs -path_delay min -corner fast -group_path_count 1]
    if {[llength $ends]} {
        puts $report [format "min  fast worst at the SRAM inputs %.1f ps" [get_property [lindex $ends 0] slack]]
    }
}
puts $report [join $lead_lines "\n"]
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $timing_file
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $timing_file
foreach {delay corner} {max slow min fast} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
        report_checks -to [get_property [lindex $ends 0] endpoint] -path_delay $delay -corner $corner \
            -fields {slew cap fanout} -digits 1 >> $timing_file
    }
}
if {[llength $sram_inputs]} {
    report_checks -to $sram_inputs -path_delay min -corner fast -digits 1 >> $timing_file
}
