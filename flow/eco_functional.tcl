# Functional ECO on the routed, filled layout of the release
#
# ECO_PATCH holds the new cones of the changed ends (flow/eco_cones.py). This stage builds them
# into the layout beside the old logic, moves each changed end over to its new cone, sweeps the
# gates that then drive nothing, places the new cells in the free sites nearest to what they
# connect (filler cells count as free; every other cell stays where it is) and routes again only
# the nets whose pins changed. It writes the routed layout without the removed fillers; the
# finishing stage fills again.

source flow/settings.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(STAGE_IN)
load_views

set out $::env(STAGE_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
set log [open $out/eco_functional.rpt w]
proc note {text} {
    puts $::log $text
    puts "eco functional: $text"
}

# Instances by their plain names, as the netlists give them
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [plain_name $inst] $inst
}
proc instance {name} {
    if {![dict exists $::by_name $name]} {
        error "eco functional: the layout has no instance $name"
    }
    return [dict get $::by_name $name]
}

proc is_filler {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Routing follows the edits from here on.
global_route -start_incremental

# Patch
set patch [open $::env(ECO_PATCH)]
set records {}
while {[gets $patch line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend records $line
}
close $patch

set nets [dict create]
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

foreach record $records {
    if {[lindex $record 0] ne "net"} continue
    lassign $record - id kind a b
    switch $kind {
        new {
            dict set nets $id [odb::dbNet_create $block $id]
        }
        leaf {
            set iterm [[instance $a] findITerm $b]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco functional: $a/$b is not connected in the layout"
            }
            dict set nets $id [$iterm getNet]
        }
        old {
            set net [$block findNet $a]
            if {$net eq "NULL"} {
                error "eco functional: the layout has no net $a"
            }
            dict set nets $id $net
        }
        port {
            set bterm [$block findBTerm $a]
            if {$bterm eq "NULL"} {
                error "eco functional: the layout has no port $a"
            }
            dict set nets $id [$bterm getNet]
        }
        default {
            error "eco functional: a constant leaf ($record) needs a tie cell, which this stage does not add"
        }
    }
}

set added {}
foreach record $records {
    if {[lindex $record 0] ne "cell"} continue
    set name [lindex $record 1]
    set master [$db findMaster [lindex $record 2]]
    if {$master eq "NULL"} {
        error "eco functional: no cell [lindex $record 2]"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin id} [lrange $record 3 end] {
        set net [dict get $nets $id]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $inst
    note "added $name [lindex $record 2]"
}

# Ends move to their new cones. The old net of each end is swept below.
set orphans {}
foreach record $records {
    if {[lindex $record 0] ne "end"} continue
    lassign $record - name pin id
    set iterm [[instance $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $id]
    touch [dict get $nets $id]
    touch $old
    lappend orphans [$old getName]
    note "end $name/$pin: [$old getName] to [[dict get $nets $id] getName]"
}

# Sweep: a combinational cell none of whose outputs drives anything goes, and the nets that fed
# it are looked at in turn.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set removed {}
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [lsearch -exact [dict values $nets] $net] >= 0 || [loads $net] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set dead 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
                set dead 0
            }
        }
        if {!$dead} continue
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
                lappend inputs [[$iterm getNet] getName]
            }
        }
        note "removed [plain_name $driver] [$master getName]"
        lappend removed [plain_name $driver]
        odb::dbInst_destroy $driver
        lappend orphans {*}$inputs
    }
    dict unset touched [$net getName]
    note "removed net [$net getName]"
    odb::dbNet_destroy $net
}

# Placement
# Each new cell aims at the mean place of the cells that it connects, new ones included, found by
# repeated averaging. It then takes the nearest row span that is free or holds only fillers, and
# the fillers under it go.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set neighbours [dict create]
foreach inst $added {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend list [$other getInst]
            }
        }
    }
    dict set neighbours $inst $list
}
set target [dict create]
foreach inst $added {
    set sx 0.0; set sy 0.0; set n 0
    foreach other [dict get $neighbours $inst] {
        if {[lsearch -exact $added $other] >= 0} continue
        lassign [centre $other] x y
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
    }
    dict set target $inst [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : [list 0 0]}]
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $added {
        set sx 0.0; set sy 0.0; set n 0
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $target $other]} {
                lassign [dict get $target $other] x y
            } else {
                lassign [centre $other] x y
            }
            set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
        }
        if {$n} {
            dict set target $inst [list [expr {$sx / $n}] [expr {$sy / $n}]]
        }
    }
}

# Occupied stretches of each row: every placed cell but fillers.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $site_width [$row getOrient]]
}
# A macro takes every row that it covers, and its halo too; so does a placement blockage.
set taken [dict create]
proc take_box {x0 y0 x1 y1} {
    foreach row $::rows {
        lassign $row - rx0 ry0 rx1 ry1
        if {$ry0 < $y1 && $ry1 > $y0} {
            dict lappend ::taken $ry0 [list $x0 $x1]
        }
    }
}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[is_filler $inst] || [lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        take_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } else {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free_at {y x0 x1} {
    if {![dict exists $::taken $y]} {
        return 1
    }
    foreach span [dict get $::taken $y] {
        lassign $span a b
        if {$a < $x1 && $b > $x0} {
            return 0
        }
    }
    return 1
}

set order [lsort -command {apply {{a b} {
    expr {[llength [dict get $::neighbours $b]] - [llength [dict get $::neighbours $a]]}
}}} $added]
foreach inst $order {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [dict get $target $inst] tx ty
    set best ""
    set best_cost 1e30
    foreach row $rows {
        lassign $row - x0 y0 x1 y1 site orient
        if {$y1 - $y0 != $height} continue
        set dy [expr {abs(($y0 + $y1) / 2.0 - $ty)}]
        if {$dy >= $best_cost} continue
        # Candidate sites outwards from the target, on the row's own grid
        set start [expr {$x0 + round(($tx - $width / 2.0 - $x0) / double($site)) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set found 0
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < $x0 || $x + $width > $x1} continue
                set cost [expr {$dy + abs($x + $width / 2.0 - $tx)}]
                if {$cost >= $best_cost} continue
                if {[free_at $y0 $x [expr {$x + $width}]]} {
                    set best [list $x $y0 $orient]
                    set best_cost $cost
                    set found 1
                }
            }
            if {$found || $step * $site + $dy >= $best_cost} break
        }
    }
    if {$best eq ""} {
        error "eco functional: no free span for [$inst getName]"
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $width}]]
    note [format "placed %s at (%.3f, %.3f) %s, %.2f um from its target" [$inst getName] \
        [microns $x] [microns $y] $orient [microns $best_cost]]
}

# Fillers under the new cells go.
set fillers_removed {}
foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    set box [$inst getBBox]
    foreach cell $added {
        set other [$cell getBBox]
        if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin]
            && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
            lappend fillers_removed $inst
            break
        }
    }
}
foreach inst $fillers_removed {
    note "removed filler [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}
global_connect

# Routing of the nets whose pins changed
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    note "rerouted net [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set report [open $out/route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
note "violations left by the router: $violations"
set antennas [check_antennas -report_file $out/antenna.rpt]
note "antenna violations: $antennas"
check_placement
note "summary: [llength $added] cells added, [llength $removed] removed, [llength $fillers_removed] fillers removed, [dict size $touched] nets rerouted"
close $log

if {$violations > 0} {
    error "eco functional: the router left $violations violations"
}
save_stage
