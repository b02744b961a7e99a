# ============================================================================
# unit_cells.tcl  -  Synthesized cells of the flat netlist by unit
# ============================================================================

# usage: gatesyn tools/unit_cells.tcl OUT_DIR POLICY FLAT_NETLIST REMOVED_LIST SDC RTL_FILES...
#
# POLICY keep runs the settings of tools/synth.tcl, drop adds the removal of
# registers on which no output depends, and free lets constant and equal
# registers go. FLAT_NETLIST (a netlist of tools/synth.tcl) and REMOVED_LIST
# (removed.tsv of a free run) may be given as -.
lassign $argv out_dir policy flat_netlist removed_list sdc_file
set out_dir [file normalize $out_dir]
file mkdir $out_dir
set argv [list $out_dir/units.v $sdc_file {*}[lrange $argv 5 end]]

if {$policy ni {keep drop free}} {
    error "unit_cells: unknown policy $policy"
}

# ----------------------------------------------------------------------------
# Settings on top of tools/synth.tcl
# ----------------------------------------------------------------------------

# Every module is kept, but logic is optimised across the borders and only
# then grouped into the modules. The comparison at the end checks that the
# cells are those of the flat run.
rename read_rtl read_rtl_flat
proc read_rtl {args} {
    set_keep_hierarchy -all -across
    switch $::policy {
        drop { set_design_rules -drop_unread_keeps }
        free { set_register_policy free }
    }
    read_rtl_flat {*}$args
}

rename set_keep_registers set_keep_registers_flat
proc set_keep_registers {} {
    if {$::policy ne "free"} {
        set_keep_registers_flat
    }
}

rename synthesize synthesize_flat
proc synthesize {args} {
    synthesize_flat -removed $::out_dir/removed.tsv {*}$args
}

rename write_netlist write_netlist_flat
proc write_netlist {netlist} {
    write_netlist_flat $netlist
    write_netlist_flat -flat -paths $::out_dir/units_flat.v
    write_register_record -flat $::out_dir/registers.tsv
}

source [file join [file dirname [info script]] synth.tcl]

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

set output_pins {Y QN CON SN GCLK H L rd_out}

proc cell_class {type} {
    switch -glob -- $type {
        DFF*     { return flop }
        ICG*     { return gate }
        fakeram* { return macro }
        default  { return comb }
    }
}

# Runs body for every instance, with module, type, name and a dict of pin
# and connection set.
proc read_instances {file body} {
    upvar 1 module module type type name name pins pins
    set channel [open $file r]
    set module ""
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^module ([^(\s]+)} $line -> module]} {
            continue
        }
        if {[regexp {^  ([A-Za-z_][\w$]*) +(\\\S+|[^\s(]+) +\($} $line -> type name]} {
            set name [string trimleft $name \\]
            set pins [dict create]
            continue
        }
        if {$name ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin value]} {
            dict set pins $pin [string trim $value]
            continue
        }
        if {$name ne "" && $line eq "  );"} {
            uplevel 1 $body
            set name ""
        }
    }
    close $channel
}

proc connection_bits {value} {
    if {[string index $value 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $value 1 end-1] ,] {
            lappend bits [string trimleft [string trim $part] \\]
        }
        return $bits
    }
    return [list [string trimleft $value \\]]
}

proc output_ports {file} {
    set bits {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^  output (?:\[(\d+):(\d+)\] )?(\S+);$} $line -> high low port]} {
            if {$high eq ""} {
                lappend bits $port
                continue
            }
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend bits "$port\[$bit\]"
            }
        }
    }
    close $channel
    return $bits
}

# ----------------------------------------------------------------------------
# Cells by instance
# ----------------------------------------------------------------------------

set leaf_counts [dict create]
set children [dict create]
read_instances $out_dir/units.v {
    if {[string match fw_* $type]} {
        dict lappend children $module [list $type $name]
    } else {
        dict incr leaf_counts "$module,[cell_class $type]"
    }
}

proc own_count {module class} {
    if {[dict exists $::leaf_counts "$module,$class"]} {
        return [dict get $::leaf_counts "$module,$class"]
    }
    return 0
}

proc base_module {module} {
    regsub {(__[0-9a-f]+)?(\$\d+)?$} $module "" base
    return $base
}

proc new_row {row module} {
    dict set ::rows $row [dict create module $module flop 0 gate 0 macro 0 comb 0 gates 0 gate_cells 0]
}

proc add {row key count} {
    dict set ::rows $row $key [expr {[dict get $::rows $row $key] + $count}]
}

# Clock gate wrappers go to their own columns, with the enable logic that
# synthesis moved into them.
proc tally {module row} {
    if {[base_module $module] eq "fw_clock_gate"} {
        add $row gates [own_count $module gate]
        foreach class {flop gate macro comb} {
            add $row gate_cells [own_count $module $class]
        }
        return
    }
    foreach class {flop gate macro comb} {
        add $row $class [own_count $module $class]
    }
    if {[dict exists $::children $module]} {
        foreach child [dict get $::children $module] {
            set child_module [lindex $child 0]
            dict lappend ::module_instances [base_module $child_module] $child_module
            tally $child_module $row
        }
    }
}

set rows [dict create]
set module_instances [dict create]
new_row (top) fanworm
foreach class {flop gate macro comb} {
    add (top) $class [own_count fanworm $class]
}
foreach child [dict get $children fanworm] {
    lassign $child child_module child_name
    dict lappend module_instances [base_module $child_module] $child_module
    new_row $child_name [base_module $child_module]
    tally $child_module $child_name
}

# ----------------------------------------------------------------------------
# Unit report
# ----------------------------------------------------------------------------

proc row_values {values} {
    foreach key {module flop gate macro comb gates gate_cells} {
        uplevel 1 [list set $key [dict get $values $key]]
    }
}

set total 0
dict for {row values} $rows {
    row_values $values
    incr total [expr {$flop + $gate + $macro + $comb + $gate_cells}]
}

set row_format "%-16s %-16s %7d %6d %6d %6d %5d %10d %6.2f%%"
set report [open $out_dir/units.txt w]
puts $report "# policy $policy, $total cells; the clock gate wrappers count under gates and gate_cells only"
puts $report [format "%-16s %-16s %7s %6s %6s %6s %5s %10s %7s" \
    instance module cells flops macros comb gates gate_cells share]
set sums [dict create cells 0 flop 0 macro 0 comb 0 gates 0 gate_cells 0]
foreach row [lsort -dictionary [dict keys $rows]] {
    row_values [dict get $rows $row]
    set cells [expr {$flop + $gate + $macro + $comb}]
    set share [expr {100.0 * ($cells + $gate_cells) / $total}]
    puts $report [format $row_format $row $module $cells $flop $macro $comb $gates $gate_cells $share]
    foreach key {cells flop macro comb gates gate_cells} {
        dict incr sums $key [set $key]
    }
}
puts $report [format $row_format total - \
    {*}[lmap key {cells flop macro comb gates gate_cells} {dict get $sums $key}] 100.0]
close $report

# Module totals hold the cells of every instance below each instance.
proc subtree {module class} {
    set count [own_count $module $class]
    if {[dict exists $::children $module]} {
        foreach child [dict get $::children $module] {
            incr count [subtree [lindex $child 0] $class]
        }
    }
    return $count
}

set report [open $out_dir/modules.txt w]
puts $report [format "%-16s %9s %7s %6s %6s %6s %6s" module instances cells flops gates macros comb]
foreach base [lsort [dict keys $module_instances]] {
    set counts [dict create flop 0 gate 0 macro 0 comb 0]
    foreach module [dict get $module_instances $base] {
        foreach class {flop gate macro comb} {
            dict incr counts $class [subtree $module $class]
        }
    }
    lassign [lmap class {flop gate macro comb} {dict get $counts $class}] flop gate macro comb
    puts $report [format "%-16s %9d %7d %6d %6d %6d %6d" $base \
        [llength [dict get $module_instances $base]] [expr {$flop + $gate + $macro + $comb}] \
        $flop $gate $macro $comb]
}
close $report

# ----------------------------------------------------------------------------
# Flat connectivity
# ----------------------------------------------------------------------------

set cell_types [dict create]
set cell_inputs [dict create]
set cell_outputs [dict create]
set drivers [dict create]
set loads [dict create]
read_instances $out_dir/units_flat.v {
    dict set cell_types $name $type
    dict for {pin value} $pins {
        foreach bit [connection_bits $value] {
            if {$pin in $output_pins} {
                dict set drivers $bit $name
                dict lappend cell_outputs $name $bit
            } else {
                dict lappend loads $bit $name
                dict lappend cell_inputs $name $bit
            }
        }
    }
}
set top_outputs [dict create]
foreach bit [output_ports $out_dir/units_flat.v] {
    dict set top_outputs $bit 1
}

proc flat_unit {name} {
    if {[regexp {^((?:port|bank)\[\d+\]\.u_\w+|u_\w+)\.} $name -> unit]} {
        return [regsub -all {\[\d+\]} $unit {[]}]
    }
    return top
}

proc is_top_logic {name} {
    expr {[flat_unit $name] eq "top" && [cell_class [dict get $::cell_types $name]] eq "comb"}
}

proc net_list {dict_name key} {
    upvar #0 $dict_name values
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return {}
}

# ----------------------------------------------------------------------------
# Cells at the top
# ----------------------------------------------------------------------------

# The top holds its own glue and the cells that synthesis moved across the
# borders. Each of its logic cells is listed by the units and ports that its
# cone reaches through other logic cells of the top.

set reach_back [dict create]
set reach_forward [dict create]

proc sources_of {cell} {
    if {[dict exists $::reach_back $cell]} {
        return [dict get $::reach_back $cell]
    }
    set found {}
    foreach net [net_list cell_inputs $cell] {
        if {![dict exists $::drivers $net]} {
            lappend found "port [regsub {\[\d+\]$} $net {}]"
        } elseif {[is_top_logic [dict get $::drivers $net]]} {
            lappend found {*}[sources_of [dict get $::drivers $net]]
        } elseif {[flat_unit [dict get $::drivers $net]] eq "top"} {
            lappend found "top registers"
        } else {
            lappend found [flat_unit [dict get $::drivers $net]]
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 0} {
        set found constant
    }
    dict set ::reach_back $cell $found
    return $found
}

proc sinks_of {cell} {
    if {[dict exists $::reach_forward $cell]} {
        return [dict get $::reach_forward $cell]
    }
    set found {}
    foreach net [net_list cell_outputs $cell] {
        if {[dict exists $::top_outputs $net]} {
            lappend found "port [regsub {\[\d+\]$} $net {}]"
        }
        foreach load [net_list loads $net] {
            if {[is_top_logic $load]} {
                lappend found {*}[sinks_of $load]
            } elseif {[flat_unit $load] eq "top"} {
                lappend found "top registers"
            } else {
                lappend found [flat_unit $load]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::reach_forward $cell $found
    return $found
}

set top_groups [dict create]
set top_logic 0
dict for {cell type} $cell_types {
    if {[is_top_logic $cell]} {
        incr top_logic
        dict incr top_groups "[join [sources_of $cell] ,] -> [join [sinks_of $cell] ,]"
    }
}

set report [open $out_dir/top_cells.txt w]
puts $report "# $top_logic logic cells at the top, by the units and ports that they join"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $top_groups] {
    puts $report [format "%6d  %s" $count $group]
}
close $report

# ----------------------------------------------------------------------------
# Registers that only the register policy holds
# ----------------------------------------------------------------------------

# A free run lists the register bits that it drops as constant or equal to
# another. Each group of such bits is priced at its flops here and at the
# logic cells that feed nothing else, which is a lower bound, because the
# logic that reads a constant bit shrinks as well.

proc exclusive_cone {registers} {
    set inside [dict create]
    set queue {}
    foreach register $registers {
        dict set inside $register 1
        foreach net [net_list cell_inputs $register] {
            if {[dict exists $::drivers $net]} {
                lappend queue [dict get $::drivers $net]
            }
        }
    }
    set count 0
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set cell [lindex $queue $index]
        if {[dict exists $inside $cell] || [cell_class [dict get $::cell_types $cell]] ne "comb"} {
            continue
        }
        set alone 1
        foreach net [net_list cell_outputs $cell] {
            if {[dict exists $::top_outputs $net]} {
                set alone 0
            }
            foreach load [net_list loads $net] {
                if {![dict exists $inside $load]} {
                    set alone 0
                }
            }
        }
        if {!$alone} {
            continue
        }
        dict set inside $cell 1
        incr count
        foreach net [net_list cell_inputs $cell] {
            if {[dict exists $::drivers $net]} {
                lappend queue [dict get $::drivers $net]
            }
        }
    }
    return $count
}

if {$removed_list ne "-"} {
    set instances [dict create]
    set channel [open $out_dir/registers.tsv r]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] source fate instance
        if {$fate eq "kept"} {
            dict set instances $source $instance
        }
    }
    close $channel

    set groups [dict create]
    set channel [open $removed_list r]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] source class why
        if {$class in {kept class} || [string match #* $source] || ![dict exists $instances $source]} {
            continue
        }
        set instance [dict get $instances $source]
        set register [regsub -all {\[\d+\]} [lindex [split $source /] end] {[]}]
        dict lappend groups [list [flat_unit $instance] $register $class $why] $instance
    }
    close $channel

    set lines {}
    set all {}
    dict for {group members} $groups {
        lappend lines [list {*}$group [llength $members] [exclusive_cone $members]]
        lappend all {*}$members
    }
    set report [open $out_dir/held_registers.txt w]
    puts $report "# register bits that $removed_list drops and this run keeps, with the logic cells that feed only them"
    puts $report [format "%-16s %-24s %-6s %-24s %6s %6s" unit register class reason flops logic]
    foreach line [lsort -index 4 -integer -decreasing $lines] {
        puts $report [format "%-16s %-24s %-6s %-24s %6d %6d" {*}$line]
    }
    puts $report [format "%-16s %-24s %-6s %-24s %6d %6d" all - - - [llength $all] [exclusive_cone $all]]
    close $report
}

set unloaded 0
dict for {cell type} $cell_types {
    if {[cell_class $type] ne "comb"} {
        continue
    }
    set used 0
    foreach net [net_list cell_outputs $cell] {
        if {[dict exists $top_outputs $net] || [llength [net_list loads $net]] > 0} {
            set used 1
        }
    }
    if {!$used} {
        incr unloaded
    }
}
set report [open $out_dir/unloaded.txt w]
puts $report "$unloaded logic cells drive neither a cell nor a port"
close $report

# ----------------------------------------------------------------------------
# Comparison with the flat netlist
# ----------------------------------------------------------------------------

# Every cell gets a signature from its type and the signatures of its input
# nets, which start at the ports and at the outputs of flops, clock gates and
# macros, whose names both runs share. Equal sorted lists mean the same
# netlist with other names for the logic cells and nets.

set signatures [dict create]

proc signature {text} {
    if {![dict exists $::signatures $text]} {
        dict set ::signatures $text [dict size $::signatures]
    }
    return [dict get $::signatures $text]
}

proc net_signature {net} {
    upvar #0 net_signatures known net_drivers net_drivers
    if {[dict exists $known $net]} {
        return [dict get $known $net]
    }
    if {![dict exists $net_drivers $net]} {
        set result [signature "source $net"]
    } else {
        lassign [dict get $net_drivers $net] type name pins output
        if {[cell_class $type] ne "comb"} {
            set result [signature "$name $output"]
        } else {
            set result [signature "[cell_text $type $pins] $output"]
        }
    }
    dict set known $net $result
    return $result
}

proc cell_text {type pins} {
    set text $type
    foreach pin [lsort [dict keys $pins]] {
        if {$pin in $::output_pins} {
            continue
        }
        set inputs {}
        foreach bit [connection_bits [dict get $pins $pin]] {
            lappend inputs [net_signature $bit]
        }
        append text " $pin=[join $inputs :]"
    }
    return $text
}

proc netlist_signatures {file} {
    global net_drivers net_signatures
    set net_drivers [dict create]
    set net_signatures [dict create]
    set cells {}
    read_instances $file {
        lappend cells [list $type $name $pins]
        dict for {pin value} $pins {
            if {$pin ni $::output_pins} {
                continue
            }
            set index 0
            foreach bit [connection_bits $value] {
                dict set net_drivers $bit [list $type $name $pins "$pin.$index"]
                incr index
            }
        }
    }
    set result {}
    foreach cell $cells {
        lassign $cell type name pins
        if {[cell_class $type] eq "comb"} {
            lappend result [signature [cell_text $type $pins]]
        } else {
            lappend result [signature "$name [cell_text $type $pins]"]
        }
    }
    foreach port [output_ports $file] {
        lappend result [signature "output $port [net_signature $port]"]
    }
    return $result
}

if {$flat_netlist ne "-"} {
    interp recursionlimit {} 20000
    set ours [netlist_signatures $out_dir/units_flat.v]
    set theirs [netlist_signatures $flat_netlist]
    set unmatched [dict create]
    foreach item $ours {
        dict incr unmatched $item
    }
    foreach item $theirs {
        dict incr unmatched $item -1
    }
    set differing 0
    dict for {item count} $unmatched {
        incr differing [expr {abs($count)}]
    }
    set report [open $out_dir/compare.txt w]
    if {$differing == 0} {
        puts $report "same: [llength $ours] cells and output bits of units_flat.v match $flat_netlist"
    } else {
        puts $report "differ: $differing of [llength $ours] and [llength $theirs] cells and output bits are unmatched against $flat_netlist"
    }
    close $report
}
