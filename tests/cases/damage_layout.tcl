# ============================================================================
# damage_layout.tcl  -  Faulty copy of the newest stage database
# ============================================================================

# The copy has one macro moved onto another, the supply pins of one flop
# cut off, once routed the wires of one signal net removed, and a fifth of
# the leaf clock buffers weakened. The flow checks must fail on each.
set source $::env(DAMAGE_SOURCE)
set target $::env(DAMAGE_TARGET)
set stage ""
set newest 0
foreach candidate {3_place 4_cts 5_1_grt 5_route 6_final} {
    if {[file exists $source/$candidate.odb] && [file mtime $source/$candidate.odb] >= $newest} {
        set stage $candidate
        set newest [file mtime $source/$candidate.odb]
    }
}
read_db $source/$stage.odb
set block [ord::get_db_block]

# Macro onto its neighbour
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
lassign $macros first second
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation $x $y
$second setPlacementStatus FIRM
puts "damage: [$second getName] moved onto [$first getName]"

# Supply pins of the first flop
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                $iterm disconnect
            }
        }
        puts "damage: supply pins of [$inst getName] cut off"
        break
    }
}

# Wires of the first routed signal net
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
        odb::dbWire_destroy [$net getWire]
        puts "damage: wires of [$net getName] removed"
        break
    }
}

# Every fifth leaf clock buffer made the weakest buffer, which leaves a
# fifth of the registers late
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set leaf 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [incr leaf] % 5 == 0} {
        $inst swapMaster $weak
    }
}
puts "damage: [expr {$leaf / 5}] of $leaf leaf clock buffers weakened"

file mkdir $target
write_db $target/$stage.odb
file copy -force $source/$stage.sdc $target/$stage.sdc
