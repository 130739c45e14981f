# Scan stitching by location

source flow/settings.tcl

read_libraries
read_db $::env(STAGE_IN)
load_views

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# Scan flops by tree and edge
set flops 0
set trees {}
set order {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} continue
    lassign [clock_root [$inst findITerm CLK]] root inversions
    if {$root eq ""} {
        error "scan flop [plain_name $inst] has no clock"
    }
    set falling [expr {($edge eq "L") != ($inversions % 2)}]
    lassign [location $inst] x y
    dict lappend trees $root [list $inst $falling $x $y]
    incr flops
}

# Chain order
# The core tree is the largest. Every other tree leads the chain of the strip nearest to it, with
# its falling-edge flops first, and a lockup latch joins it to the core tree's flops. A rising-edge
# flop ahead of a falling-edge one would pass its bit on within the same cycle.
set core_tree ""
dict for {root members} $trees {
    if {$core_tree eq "" || [llength $members] > [llength [dict get $trees $core_tree]]} {
        set core_tree $root
    }
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set strip_width [expr {($core_x1 - $core_x0) / $chain_count}]
set leads {}
foreach root [lsort [dict keys $trees]] {
    if {$root eq $core_tree} continue
    set members [dict get $trees $root]
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [lindex $member 2]}]
    }
    set chain [expr {min($chain_count - 1, int(($sum / [llength $members] - $core_x0) / $strip_width))}]
    while {[dict exists $leads $chain]} {
        set chain [expr {($chain + 1) % $chain_count}]
    }
    dict set leads $chain $root
}
foreach member [dict get $trees $core_tree] {
    if {[lindex $member 1]} {
        error "falling-edge flop [plain_name [lindex $member 0]] on the core tree $core_tree, which follows a lockup latch"
    }
}

# The core tree's flops fill up each chain to an even length, in strips from west to east.
set length [expr {int(ceil(double($flops) / $chain_count))}]
set core_flops [lsort -real -index 2 [dict get $trees $core_tree]]
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set lead {}
    if {[dict exists $leads $chain]} {
        set members [dict get $trees [dict get $leads $chain]]
        set falling [lsort -real -index 3 [lsearch -all -inline -index 1 $members 1]]
        set rising [lsort -real -index 3 [lsearch -all -inline -index 1 $members 0]]
        # The lockup latch after the leading tree must not load a synchronizer's first stage, which
        # may feed only its second stage.
        set last [expr {[llength $rising] - 1}]
        while {$last >= 0 && [feeds_next_only [lindex $rising $last 0]]} {
            incr last -1
        }
        if {$last >= 0} {
            set rising [concat [lreplace $rising $last $last] [list [lindex $rising $last]]]
        }
        set lead [concat $falling $rising]
    }
    set count [expr {$chain == $chain_count - 1 ? [llength $core_flops] - $taken : max(0, $length - [llength $lead])}]
    set strip [lrange $core_flops $taken [expr {$taken + $count - 1}]]
    incr taken $count

    # Up the western half of the strip and down the eastern half, so that the chain ends near
    # the south edge where its pins are
    set strip [lsort -real -index 2 $strip]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -real -index 3 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 3 [lrange $strip $half end]]
    set body [concat $up $down]

    dict set order $chain [list $lead $body]
}

# A chain must not end on the first stage of a synchronizer or of a spare pair.
proc first_stage {member} {
    return [feeds_next_only [lindex $member 0]]
}

# Drops the cells that drove a net which lost its last load, back to their own inputs
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

# Stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(STAGE_DIR)/chains.rpt w]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [dict get $order $chain] lead body
    set members [concat $lead $body]
    if {[first_stage [lindex $members end]]} {
        for {set index [expr {[llength $members] - 2}]} {$index >= [llength $lead]} {incr index -1} {
            if {![first_stage [lindex $members $index]]} break
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set previous_inst ""
    set index 0
    foreach member $members {
        set inst [lindex $member 0]
        # A lockup latch on the clock of the tree that ends holds its last bit for half a cycle.
        if {$index == [llength $lead] && [llength $lead] && [llength $body]} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr latches
        }
        # The scan flops have only QN, so every stage shifts the inverse of its SI and the
        # chain inverts at each flop.
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
            [$inst findITerm QN] connect $previous
        }
        set previous_inst $inst
        incr index
    }

    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        remove_dead_drivers $old
    }
    $scan_out connect $previous

    set trees_on_chain [list $core_tree]
    if {[llength $lead]} {
        set trees_on_chain [list [dict get $leads $chain] $core_tree]
    }
    puts $report [format "chain %2d: %4d flops, trees %s, first %s, last %s" $chain [llength $members] \
        $trees_on_chain [plain_name [lindex $members 0 0]] [plain_name [lindex $members end 0]]]
}
close $report

global_connect
puts "scan stitch: $flops flops on $chain_count chains, $latches lockup latches, core tree $core_tree"

save_stage
