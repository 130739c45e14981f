# Scan order on the built clock tree, sourced by the clock tree stage

# The chains were stitched by location before the tree existed, so neighbours on a chain often
# sit on different branches of it, and such a hop misses hold at the fast corner. Here the core
# tree's part of each chain is stitched again in the tree's own order. The parts of the chains
# on the lane and register port trees, and their lockup latches, stay as they are.

set block [ord::get_db_block]
set scan_chain_count 16

# Scan input, lockup latch input or scan_out fed by a net, through buffers; empty if none
proc scan_load {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
            return $iterm
        }
        if {[regexp {^(BUF|HB\d)} $master]} {
            set load [scan_load [[[$iterm getInst] findITerm Y] getNet]]
            if {$load ne ""} {
                return $load
            }
        }
    }
    return ""
}

# Core flops in tree order
# The core tree is walked depth first from the clock multiplexer. At each net the branches go in
# order of their mean clock arrival, latest first, and the flops on the net itself come last,
# since they are the earliest below it. Neighbours in this order share the deepest common branch
# of the tree, so a hop between them sees little on-chip variation, and most hops between leaves
# go from a later arrival to an earlier one.
# Chains as stitched: the net into the first scan input, and the lead of another tree with its
# lockup latch where there is one
set chain_entry {}
set lead_root {}
set lead_length {}
set lead_latch {}
set core_mux u_core_clock_mux
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set root ""
    set latch ""
    while 1 {
        set load [scan_load $net]
        if {$load eq "" || [$load getTypeName] eq "dbBTerm"} {
            error "scan order: chain $chain has no core part"
        }
        if {$length == 0 && $root eq ""} {
            dict set chain_entry $chain [$load getNet]
        }
        set inst [$load getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set latch $inst
            break
        }
        if {[string match "$core_mux*" [lindex [clock_root [$inst findITerm CLK]] 0]]} break
        if {$root eq ""} {
            set root [tree_root_net [$inst findITerm CLK]]
        }
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    dict set lead_root $chain $root
    dict set lead_length $chain $length
    dict set lead_latch $chain $latch
}

set flop_total 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        incr flop_total
    }
}
set core_root [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
lassign [tree_order $core_root] core_order
set core_count [llength $core_order]
set lead_total 0
dict for {chain length} $lead_length {
    incr lead_total $length
}
if {$core_count + $lead_total != $flop_total} {
    error "scan order: $core_count core flops and $lead_total on leads, of $flop_total scan flops"
}

# Within each leaf the flops go nearest first, from where the chain enters it.
set members_by_leaf {}
set sequence {}
set at_x 0.0
set at_y 0.0
set index 0
while {$index < $core_count} {
    set leaf [[[lindex $core_order $index 0] findITerm CLK] getNet]
    set group {}
    while {$index < $core_count && [[[lindex $core_order $index 0] findITerm CLK] getNet] eq $leaf} {
        lappend group [lindex $core_order $index]
        incr index
    }
    while {[llength $group]} {
        set best 0
        set best_distance 1e18
        set position 0
        foreach flop $group {
            set distance [expr {abs([lindex $flop 2] - $at_x) + abs([lindex $flop 3] - $at_y)}]
            if {$distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set flop [lindex $group $best]
        lappend sequence $flop
        lassign [lrange $flop 2 3] at_x at_y
        set group [lreplace $group $best $best]
    }
}

# Moves the last flop that may feed more than the next flop to the end of a list
proc last_not_first_stage {members} {
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [feeds_next_only [lindex $members $last 0]]} {
        incr last -1
    }
    return [concat [lreplace $members $last $last] [list [lindex $members $last]]]
}

# Stitches flops in order behind a net; returns the net of the last scan output
proc stitch {previous members} {
    foreach member $members {
        set flop [lindex $member 0]
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    return $previous
}

# Chains
# The sequence is cut so that every chain, lead and core part together, has the same length.
set report [open $::env(STAGE_DIR)/scan_order.rpt w]
set chain_length [expr {double($flop_total) / $scan_chain_count}]
set taken 0
set leaf_hops 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set end [expr {round(($chain + 1) * $chain_length) - round($chain * $chain_length) - [dict get $lead_length $chain]}]
    set members [lrange $sequence $taken [expr {$taken + $end - 1}]]
    incr taken $end
    for {set index 1} {$index < [llength $members]} {incr index} {
        if {[[[lindex $members $index 0] findITerm CLK] getNet] ne [[[lindex $members [expr {$index - 1}] 0] findITerm CLK] getNet]} {
            incr leaf_hops
        }
    }

    # A chain must not end on a synchronizer's first stage or a spare pair's, which may feed only the next flop.
    set members [last_not_first_stage $members]

    # Lead
    # A lead is put in its own tree's order too, falling-edge flops first, since a rising-edge
    # flop ahead of a falling-edge one would pass its bit on within the same cycle. Its lockup
    # latch must not load a first stage either.
    set previous [dict get $chain_entry $chain]
    set root [dict get $lead_root $chain]
    if {$root ne ""} {
        set lead [lindex [tree_order $root] 0]
        if {[llength $lead] != [dict get $lead_length $chain]} {
            error "scan order: chain $chain has [dict get $lead_length $chain] lead flops, its tree [llength $lead]"
        }
        set falling {}
        set rising {}
        foreach flop $lead {
            if {[string match SDFL* [[[lindex $flop 0] getMaster] getName]]} {
                lappend falling $flop
            } else {
                lappend rising $flop
            }
        }
        set previous [stitch $previous [concat $falling [last_not_first_stage $rising]]]
        set latch [dict get $lead_latch $chain]
        [$latch findITerm D] disconnect
        [$latch findITerm D] connect $previous
        set previous [[$latch findITerm Q] getNet]
    }
    set previous [stitch $previous $members]

    # The last flop drives its scan output through a buffer beside it, so that no flop drives the
    # long wire to the pin.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    set out_net [odb::dbNet_create $block scan_out_buffer_${chain}_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    lassign [[lindex $members end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $report [format "chain %2d: %4d flops, %3d of them on its lead, first %s, last %s" $chain \
        [expr {[dict get $lead_length $chain] + [llength $members]}] [dict get $lead_length $chain] \
        [plain_name [lindex $members 0 0]] [plain_name [lindex $members end 0]]]
}
if {$taken != $core_count} {
    error "scan order: $taken of $core_count core flops on the chains"
}

# Buffers and nets that served only the old order
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads} continue
    if {$driver ne "" && [regexp {^(BUF|HB\d|INV)} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr removed
    }
}
puts $report [format "%d hops between leaves; %d buffers removed" $leaf_hops $removed]
close $report
