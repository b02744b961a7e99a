# ============================================================================
# eco_headroom.tcl  -  Headroom cones patched into the routed base
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(FASTROUTE_TCL)
source $::env(ECO_EDIT_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Base record
# ----------------------------------------------------------------------------

proc is_physical {inst} {
    set master [$inst getMaster]
    return [expr {[$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]}]
}

set base_masters [dict create]
set base_places [dict create]
foreach inst [$block getInsts] {
    if {![is_physical $inst]} {
        dict set base_masters [$inst getName] [[$inst getMaster] getName]
        dict set base_places [$inst getName] [$inst getLocation]
    }
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cone cells and nets
# ----------------------------------------------------------------------------

# Nets whose pins change here lose their wires before routing.
set touched_nets [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] 1
    }
}

proc leaf_net {kind arguments} {
    set block [ord::get_db_block]
    switch $kind {
        net {
            set net [$block findNet [lindex $arguments 0]]
        }
        port {
            set net [[$block findBTerm [lindex $arguments 0]] getNet]
        }
        pin {
            lassign $arguments name pin bit
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 971 "eco_headroom.tcl: no instance $name in the base"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$inst findITerm "$pin\[$bit\]"]
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_${pin}_eco"]
                $iterm connect $net
            }
        }
        tie {
            set kind [lindex $arguments 0]
            set master [[ord::get_db] findMaster "${kind}x1_ASAP7_75t_R"]
            set cell [odb::dbInst_create $block $master "eco_headroom_tie_[incr ::tie_count]"]
            set net [odb::dbNet_create $block "eco_headroom_tie_net_$::tie_count"]
            [$cell findITerm [expr {$kind eq "TIEHI" ? "H" : "L"}]] connect $net
            lappend ::new_cells $cell
        }
    }
    return $net
}

set new_cells {}
set tie_count 0
foreach entry $eco_cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 972 "eco_headroom.tcl: no cell $master_name"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach entry $eco_pins {
    lassign $entry name pin kind
    if {$kind eq "net" && [$block findNet [lindex $entry 3]] eq "NULL"} {
        odb::dbNet_create $block [lindex $entry 3]
    }
}
foreach entry $eco_pins {
    lassign $entry name pin kind
    set net [leaf_net $kind [lrange $entry 3 end]]
    [[$block findInst $name] findITerm $pin] connect $net
    touch $net
}

# ----------------------------------------------------------------------------
# Register D pins
# ----------------------------------------------------------------------------

# Only D moves to the new cone. SI, SE and the scan chain stay as they are.
set old_nets {}
foreach entry $eco_registers {
    lassign $entry name pin kind
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    touch $old
    lappend old_nets $old
    $iterm disconnect
    set net [leaf_net $kind [lrange $entry 3 end]]
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}} {
            return 0
        }
    }
    return 1
}

set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![removable $inst]} {
            continue
        }
        set live 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [net_loads [$output getNet]] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {$input_net ne "NULL" && [$input isInputSignal] && [$input_net getSigType] eq "SIGNAL"} {
                touch $input_net
                lappend queue [$input_net getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts [format "ECO edit: %d cells added, %d registers moved to them, %d dead cells removed" \
    [llength $new_cells] [llength $eco_registers] [llength $removed]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to, new cells
# included, and the legalizer then finds free sites nearby.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new [dict create]
foreach cell $new_cells {
    dict set is_new [$cell getName] 1
}
set position [dict create]
set neighbours [dict create]
foreach cell $new_cells {
    set fixed {}
    set moving {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell} {
                continue
            }
            if {[dict exists $is_new [$inst getName]]} {
                lappend moving [$inst getName]
            } else {
                lappend fixed [center $inst]
            }
        }
    }
    dict set neighbours [$cell getName] [list $fixed $moving]
}
foreach cell $new_cells {
    set fixed [lindex [dict get $neighbours [$cell getName]] 0]
    if {[llength $fixed]} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 0}]] / [llength $fixed]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 1}]] / [llength $fixed]}]
    } else {
        lassign [center [$block findInst [lindex $eco_registers 0 0]]] x y
    }
    dict set position [$cell getName] [list $x $y]
}
for {set round 0} {$round < 40} {incr round} {
    foreach cell $new_cells {
        lassign [dict get $neighbours [$cell getName]] fixed moving
        set points [concat $fixed [lmap name $moving {dict get $position $name}]]
        if {![llength $points]} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict set position [$cell getName] [list $x $y]
    }
}
foreach cell $new_cells {
    lassign [dict get $position [$cell getName]] x y
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
}

# Unchanged cells stay locked until routing is done, so that only new cells
# move, and are placed again afterwards. Repair otherwise shifted an
# unchanged cell by a site, although it was held.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Timing of the touched paths
# ----------------------------------------------------------------------------

proc register_pins {} {
    set block [ord::get_db_block]
    return [get_pins [lmap entry $::eco_registers {[[$block findInst [lindex $entry 0]] findITerm D] getName}]]
}

proc report_registers {file} {
    file delete $file
    foreach delay {max min} {
        foreach corner $::env(CORNERS) {
            report_checks -path_delay $delay -corner $corner -to [register_pins] \
                -group_path_count 1000 -format end >> $file
        }
    }
}

estimate_parasitics -global_routing
report_registers $::env(REPORTS_DIR)/eco_headroom_placed.rpt

# Every cell and net that the patch did not touch is held, so that repair
# works on the cones, their new nets and the nets they load.
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_registers $::env(REPORTS_DIR)/eco_headroom_repaired.rpt

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Cells that repair added or resized are rerouted with the new ones.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict set is_new $name 1
        lappend new_cells $inst
    } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
        dict set is_new $name 1
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
        touch $net
    }
}
foreach name [dict keys $is_new] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                touch [$iterm getNet]
            }
        }
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The incremental session already takes the wires off most of these nets.
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Slack of the patched registers on extracted wires
# ----------------------------------------------------------------------------

# The extracted wires are read once for each corner, or the fast corner
# gets the slow one's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_headroom.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_registers $::env(REPORTS_DIR)/eco_headroom_routed.rpt
set slacks {}
foreach delay {max min} {
    foreach corner $::env(CORNERS) {
        set path [find_timing_paths -to [register_pins] -path_delay $delay -corner $corner \
            -sort_by_slack -group_path_count 1]
        lappend slacks [format "%s %s %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
            [get_property [lindex $path 0] slack]]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
    if {[is_physical $inst]} {
        continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base_masters $name]} {
        incr added
    } elseif {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[dict get $base_places $name] ne [$inst getLocation]} {
        incr moved
    }
}
set gone [lmap name [dict keys $base_masters] {expr {[dict exists $present $name] ? [continue] : $name}}]

set report [open $::env(REPORTS_DIR)/eco_headroom.rpt w]
puts $report [format "base cells     %d" [dict size $base_masters]]
puts $report [format "cells added    %d" $added]
puts $report [format "cells removed  %d" [llength $gone]]
puts $report [format "cells resized  %d" $resized]
puts $report [format "cells moved    %d" $moved]
puts $report [format "nets rerouted  %d" $rerouted]
puts $report [format "registers      %d" [llength $eco_registers]]
puts $report "register slack [join $slacks {, }]"
foreach name [lsort $gone] {
    puts $report "removed $name"
}
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
puts [format "eco_headroom: %d added, %d removed, %d resized, %d moved against %d base cells, %d nets rerouted; %s" \
    $added [llength $gone] $resized $moved [dict size $base_masters] $rerouted [join $slacks {, }]]
