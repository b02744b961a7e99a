# ============================================================================
# scan_restitch.tcl  -  Scan chains in clock tree order
# ============================================================================

# The chains stitched after global placement follow location alone, so
# neighbours on a chain often hang on different branches of the tree and a
# scan link sees the whole derate of both branches at hold. Once the tree is
# built, the flops are taken in depth-first order of the tree: neighbours
# then share a leaf buffer, and consecutive leaves share their parent. The
# chain lengths stay as they were.

set block [ord::get_db_block]
set core_chains 15

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_first {items from} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            lassign [lindex $item 1] x y
            set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        set from [lindex $item 1]
        set items [lreplace $items $best $best]
    }
    return $order
}

# Returns the scan flops below a clock net. The flops of one net are walked
# nearest first, then each branch below the net in the same way.
proc tree_order {net from depth} {
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops [list $inst [location $inst]]
        } elseif {![[$inst getMaster] isBlock] && [output_net $inst] ne "NULL" && $depth < 64} {
            lappend branches [list $inst [location $inst]]
        }
    }
    set order {}
    foreach item [nearest_first $flops $from] {
        lappend order [lindex $item 0]
        set from [lindex $item 1]
    }
    foreach item [nearest_first $branches $from] {
        set below [tree_order [output_net [lindex $item 0]] [lindex $item 1] [expr {$depth + 1}]]
        if {[llength $below]} {
            lappend order {*}$below
            set from [location [lindex $below end]]
        }
    }
    return $order
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The chain record of the first stitch gives the chain lengths.
set record_file $::env(RESULTS_DIR)/scan_chains.txt
set lengths [lrepeat [expr {$core_chains + 1}] 0]
set listed {}
set record [open $record_file]
foreach line [split [read $record] "\n"] {
    if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
        lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
        dict set listed $name 1
    }
}
close $record

set orders {}
foreach port {clk mgmt_clk} {
    set net [[$block findBTerm $port] getNet]
    dict set orders $port [tree_order $net [location [lindex [$net getITerms] 0]] 0]
}
set core_order [dict get $orders clk]
set mgmt_order [dict get $orders mgmt_clk]
if {[llength $core_order] + [llength $mgmt_order] != [dict size $listed]} {
    utl::error FLW 961 "scan_restitch.tcl: the tree reaches [llength $core_order] + [llength $mgmt_order]\
        scan flops, the chains hold [dict size $listed]"
}

# A chain never ends on the first stage of a synchronizer.
proc cut_chains {order lengths} {
    set chains {}
    set start 0
    foreach length $lengths {
        set members [lrange $order $start [expr {$start + $length - 1}]]
        set last [expr {[llength $members] - 1}]
        for {set index $last} {$index > 0} {incr index -1} {
            if {![string match *first_stage* [[lindex $members $index] getName]]} {
                break
            }
        }
        if {$index != $last} {
            set keep [lindex $members $index]
            set members [lreplace $members $index $index]
            lappend members $keep
        }
        lappend chains $members
        incr start $length
    }
    return $chains
}

set chains [cut_chains $core_order [lrange $lengths 0 [expr {$core_chains - 1}]]]
lappend chains {*}[cut_chains $mgmt_order [lrange $lengths $core_chains end]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Buffers that repair put on the old links drive nothing afterwards and are
# removed.
proc remove_dead_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} {
            return
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set old_nets {}
set record [open $record_file.new w]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chain 0
foreach members $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        lappend old_nets [[$scan_input getNet] getName]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
        puts $record "$chain [$inst getName]"
    }

    # The port is driven through the buffer of the first stitch, or through
    # what repair made of it. The cell nearest the flop takes the new link.
    set driver NULL
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set cell NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set cell [$iterm getInst]
            }
        }
        if {$cell eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
            break
        }
        set driver $cell
        set net [[$cell findITerm A] getNet]
    }
    if {$driver eq "NULL"} {
        utl::error FLW 962 "scan_restitch.tcl: scan_out\[$chain\] has no buffer"
    }
    set driver_input [$driver findITerm A]
    lappend old_nets [[$driver_input getNet] getName]
    $driver_input disconnect
    $driver_input connect $previous
    set last [lindex $members end]
    lassign [$last getLocation] x y
    $driver setLocation $x $y

    puts $report [format "chain %2d  %5d flops  %-10s  first %s  last %s" $chain [llength $members] \
        [expr {$chain < $core_chains ? "clk" : "mgmt_clk"}] [[lindex $members 0] getName] [$last getName]]
    incr chain
}
close $record
close $report
file rename -force $record_file.new $record_file

# ----------------------------------------------------------------------------
# Scan output drivers
# ----------------------------------------------------------------------------

# The buffer beside the last flop would drive the port over up to 270 um.
# A second buffer at the pin drives the port, and repair buffers the long
# link between the two like any other net. The detailed placement after
# this script puts it on a legal site.
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set core_box [$block getCoreArea]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set pin_box [$port getBBox]
    set x [expr {max([$core_box xMin], min([$core_box xMax] - 2000, [$pin_box xMin]))}]
    set y [expr {max([$core_box yMin], min([$core_box yMax] - 2000, [$pin_box yMin]))}]

    set link [odb::dbNet_create $block "scan_out_link_$chain"]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $link
        }
    }
    set port_driver [odb::dbInst_create $block $port_master "scan_out_port_$chain"]
    $port_driver setLocation $x $y
    $port_driver setPlacementStatus PLACED
    [$port_driver findITerm A] connect $link
    [$port_driver findITerm Y] connect $port_net
}
global_connect

set removed [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
    remove_dead_buffers [$block findNet $name]
}
set removed [expr {$removed - [llength [$block getInsts]]}]
puts "scan_restitch: [llength $chains] chains in tree order, $removed buffers of old links removed"
