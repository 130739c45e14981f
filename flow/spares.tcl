# Spare clusters and the revision ties, after global placement

source flow/settings.tcl

read_libraries
read_db $::env(STAGE_IN)
load_views

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(STAGE_DIR)

# Cluster contents, west to east in one row
set cluster_cells {
    flop0 SDFHx1_ASAP7_75t_L
    flop1 SDFHx1_ASAP7_75t_L
    nand2_0 NAND2x1_ASAP7_75t_L
    nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0 NOR2x1_ASAP7_75t_L
    nor2_1 NOR2x1_ASAP7_75t_L
    inv INVx1_ASAP7_75t_L
    inv_strong INVx4_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    buf_strong BUFx4_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
}
set cluster_width 0
foreach {role master_name} $cluster_cells {
    incr cluster_width [[$db findMaster $master_name] getWidth]
}

# The cover reach (spare_reach, from the outline) leaves the rest of the 25 um for the cell's place
# in its cluster (up to 3.2 um from the centre) and for what later stages move or add.
set spare_spacing 8.0
# 59 clusters of 1.71 um2 make the plan's least spare area, 100 um2.
set spare_minimum 60

# Fixed shapes by row: macros with a margin, tap cells and blockages
set macro_margin 3.0
set fixed_boxes {}
set macro_file [open $out/macros.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set margin [dbu $macro_margin]
        lappend fixed_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        puts $macro_file [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
    } elseif {[$inst isFixed]} {
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $macro_file
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_free {x0 y0 x1 y1} {
    foreach box $::fixed_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Legal places: every fourth row, every 40 sites
# The tall outline counts row segments in the order of their y (release 1.6's rule), which skips
# whole strips where the macros cut a row into six segments, as the wide bank row does; the wide
# outline counts rows by their y.
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
set row_height [[lindex $rows 0 0] getSite]
set row_height [$row_height getHeight]
set site_file [open $out/sites.txt w]
set row_index 0
set first_y [lindex $rows 0 1]
foreach entry $rows {
    set row [lindex $entry 0]
    if {$spare_rows eq "levels"} {
        set row_index [expr {([lindex $entry 1] - $first_y) / $row_height}]
    }
    if {$row_index % 4 == 1} {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set y0 [$box yMin]
        for {set x [$box xMin]} {$x + $cluster_width <= [$box xMax]} {incr x [expr {40 * $site_width}]} {
            if {[span_free $x $y0 [expr {$x + $cluster_width}] [expr {$y0 + $row_height}]]} {
                puts $site_file [format "%d %d %.3f %.3f" $x $y0 [microns [expr {$x + $cluster_width / 2}]] \
                    [microns [expr {$y0 + $row_height / 2}]]]
            }
        }
    }
    incr row_index
}
close $site_file

# Functional cells, and the centroid of each domain's flops for its own cluster
set domain_muxes [list \
    lclk0 "g_lane_clock\[0\].u_lane_clock_mux.u_mux" \
    lclk1 "g_lane_clock\[1\].u_lane_clock_mux.u_mux" \
    lclk2 "g_lane_clock\[2\].u_lane_clock_mux.u_mux" \
    lclk3 "g_lane_clock\[3\].u_lane_clock_mux.u_mux" \
    cfg_clk u_cfg_clock_mux.u_mux \
    clk_core u_core_clock_mux.u_mux]
set cell_file [open $out/cells.txt w]
set sums {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $cell_file [format "%.3f %.3f" $x $y]
    if {[regexp {^SDF[HL]x} [$master getName]]} {
        set root [lindex [clock_root [$inst findITerm CLK]] 0]
        dict lappend sums $root [list $x $y]
    }
}
# The tree stage adds a scan clock buffer every 45 um along the south and west edges, where no
# cell stands yet (3 um above the core's south edge and 6 um inside its west edge, from the
# scan_clk pin), and the ECO stage a buffer at any signal pin, so those places are covered too.
# Covering the whole free core instead took 85 clusters, whose flops in empty corners cost the
# clock tree 0.47 mW at 800 ps (release 1.4, trial t9).
lassign [core_box] core_x0 core_y0 core_x1 core_y1
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {min(max([microns [expr {([$box xMin] + [$box xMax]) / 2}]], $core_x0), $core_x1)}]
        set y [expr {min(max([microns [expr {([$box yMin] + [$box yMax]) / 2}]], $core_y0), $core_y1)}]
        puts $cell_file [format "%.3f %.3f" $x $y]
    }
}

# Repair buffers a long net along its way, which can cross a band where no cell stood at
# placement: in the wide layout the lane reset's way from the south band to lane 3's reset
# synchronizer took a buffer 26.4 um from the nearest spare. Where the outline asks for it, both
# L-shaped ways from each net's driver to each load more than 20 um away are covered too.
# Points over a macro or its halo, where no cell can stand, are left out.
set halo_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
proc cover_line {file x0 y0 x1 y1} {
    set steps [expr {int(abs($x1 - $x0) + abs($y1 - $y0))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set fraction [expr {$steps ? double($step) / $steps : 0.0}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        set free 1
        foreach box $::halo_boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                set free 0
                break
            }
        }
        if {$free} {
            puts $file [format "%.3f %.3f" $x $y]
        }
    }
}
proc cover_way {file x0 y0 x1 y1} {
    cover_line $file $x0 $y0 $x1 $y0
    cover_line $file $x1 $y0 $x1 $y1
    cover_line $file $x0 $y0 $x0 $y1
    cover_line $file $x0 $y1 $x1 $y1
}
if {$spare_cover_ways} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] > 64} continue
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set driver [list [expr {min(max([microns [expr {([$box xMin] + [$box xMax]) / 2}]], $core_x0), $core_x1)}] \
                    [expr {min(max([microns [expr {([$box yMin] + [$box yMax]) / 2}]], $core_y0), $core_y1)}]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [scan_location [$iterm getInst]]
            }
        }
        if {$driver eq ""} continue
        lassign $driver x0 y0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [scan_location [$iterm getInst]] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > 20.0} {
                cover_way $cell_file $x0 $y0 $x1 $y1
            }
        }
    }
}
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_pin_x [microns [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]]
for {set x 6.0} {$x <= $scan_pin_x} {set x [expr {$x + 1.0}]} {
    puts $cell_file [format "%.3f %.3f" $x 3.0]
}
for {set y 3.0} {$y <= $core_y1} {set y [expr {$y + 1.0}]} {
    puts $cell_file [format "%.3f %.3f" 6.0 $y]
}
close $cell_file
set seed_file [open $out/seeds.txt w]
foreach {domain mux} [lrange $domain_muxes 0 9] {
    if {![dict exists $sums $mux]} {
        error "spares: no flop on $mux"
    }
    set members [dict get $sums $mux]
    set sx 0.0
    set sy 0.0
    foreach member $members {
        set sx [expr {$sx + [lindex $member 0]}]
        set sy [expr {$sy + [lindex $member 1]}]
    }
    puts $seed_file [format "%s %.3f %.3f" $domain [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}
close $seed_file

# Cluster places
lassign [core_box] core_x0 core_y0 core_x1 core_y1
exec python3 flow/spares.py --cells $out/cells.txt --sites $out/sites.txt --seeds $out/seeds.txt \
    --macros $out/macros.txt --out $out/clusters.txt --reach $spare_reach --minimum $spare_minimum \
    --spacing $spare_spacing --core $core_x0 $core_y0 $core_x1 $core_y1 \
    --west-strip $spare_west_strip --south-band $spare_south_band --east-strip $spare_east_strip >@ stdout

# Spare clock gates
# The clk_core spare flops hang, by region, behind spare clock gates, so that their clock pins and
# the buffers and wires that reach them stop toggling while no fix uses them. Each gate takes its
# test enable from scan_en, so that the shift clocks every spare flop, and its functional enable
# from a tie pair beside it with the tie-low connected: a metal-only change that uses a spare flop
# opens its gate by moving that one net to the tie-high. The gates start on the core clock
# multiplexer's output; the tree stage builds a buffered subtree below each gate, then moves its
# input to the tap whose arrival brings the spares in step with the core registers. The bank
# channels, the central row channel and the north edge form two groups, north and south of the
# core's middle, as do the clusters of the west lane strip.
set spare_gate_master ICGx1_ASAP7_75t_L
set spare_tie_masters {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
set core_middle_x [expr {($core_x0 + $core_x1) / 2.0}]
proc spare_group {region x y} {
    switch -- $region {
        "west lane strip" { return [expr {$y < $::core_middle ? "west_south" : "west_north"}] }
        "south register-port region" { return south }
        "east output strip" { return east }
    }
    if {$::spare_split eq "x"} {
        return [expr {$x < $::core_middle_x ? "core_west" : "core_east"}]
    }
    return [expr {$y < $::core_middle ? "core_south" : "core_north"}]
}

set cluster_lines {}
set input [open $out/clusters.txt r]
while {[gets $input line] >= 0} {
    if {[string match "#*" $line]} continue
    lappend cluster_lines $line
}
close $input

set group_members {}
foreach line $cluster_lines {
    lassign [split $line "\t"] name x y center_x center_y domain region
    if {$domain ne "clk_core"} continue
    dict lappend group_members [spare_group $region $center_x $center_y] [list $name $center_x $center_y $region]
}

# Places beside each other in one row, nearest a point: {x y orient} in database units, or empty
proc free_row_place {target_x target_y width} {
    set site_width [[[lindex $::rows 0 0] getSite] getWidth]
    set best ""
    set best_distance 1e18
    foreach entry $::rows {
        lassign $entry row y
        set distance_y [expr {abs($y - $target_y)}]
        if {$distance_y > [dbu 40.0]} continue
        set box [$row getBBox]
        for {set step 0} {$step < 400} {incr step} {
            set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * 4 * $site_width}]
            set x [expr {$target_x - ($target_x - [$box xMin]) % $site_width + $shift}]
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            set distance [expr {abs($x + $width / 2 - $target_x) + $distance_y}]
            if {$distance >= $best_distance} break
            if {[span_free $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]} {
                set best [list $x $y [$row getOrient]]
                set best_distance $distance
                break
            }
        }
    }
    return $best
}

# The gated nets come first, so that the clusters' flops join them; the gates are placed after
# the clusters, clear of them.
set group_gate {}
set gate_index 0
foreach group [lsort [dict keys $group_members]] {
    dict set group_gate $group [odb::dbNet_create $block spare_clock_gate_${gate_index}_clock]
    incr gate_index
}

# Clusters
# Gates and ties are fixed and kept from repair. Their outputs get no net, since the scan order
# step removes buffers and inverters whose output net has no load. The flops are fixed only
# until the tree stage, so that legalization keeps each pair side by side, and are never
# dont_touch, since the tree builder stops on such a sink.
set scan_enable [[$block findBTerm scan_en] getNet]
set clusters {}
set spare_area 0
foreach line $cluster_lines {
    lassign [split $line "\t"] name x y center_x center_y domain region
    set row_orient R0
    foreach entry $rows {
        if {[lindex $entry 1] == $y} {
            set row_orient [[lindex $entry 0] getOrient]
        }
    }
    set mux [$block findInst [dict get $domain_muxes $domain]]
    if {$mux eq "NULL"} {
        error "spares: no clock multiplexer for $domain"
    }
    set clock_net [[$mux findITerm Y] getNet]
    if {$domain eq "clk_core"} {
        set clock_net [dict get $group_gate [spare_group $region $center_x $center_y]]
    }
    set tie_low [odb::dbNet_create $block ${name}_tie_low]
    set cells {}
    foreach {role master_name} $cluster_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$role]
        $inst setOrient $row_orient
        $inst setLocation $x $y
        incr x [$master getWidth]
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
        lappend cells [list ${name}_$role $master_name]
        if {[string match flop* $role]} {
            $inst setPlacementStatus FIRM
            [$inst findITerm D] connect $tie_low
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect $clock_net
            continue
        }
        $inst setPlacementStatus FIRM
        if {$role eq "tielo"} {
            [$inst findITerm L] connect $tie_low
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_low
            }
        }
        $inst setDoNotTouch 1
    }
    $tie_low setDoNotTouch 1
    lappend fixed_boxes [list [dbu [expr {$center_x - 3.5}]] $y [dbu [expr {$center_x + 3.5}]] [expr {$y + $row_height}]]
    lappend clusters [list $name $center_x $center_y $domain $region $cells]
}

# Gates and their tie pairs, beside the centre of their flops
set spare_gates {}
set gate_index 0
foreach group [lsort [dict keys $group_members]] {
    set members [dict get $group_members $group]
    set sx 0.0
    set sy 0.0
    set regions {}
    foreach member $members {
        lassign $member name center_x center_y region
        set sx [expr {$sx + $center_x}]
        set sy [expr {$sy + $center_y}]
        dict set regions $region 1
    }
    set target_x [dbu [expr {$sx / [llength $members]}]]
    set target_y [dbu [expr {$sy / [llength $members]}]]
    set gate_name spare_clock_gate_$gate_index
    set masters [concat $spare_gate_master $spare_tie_masters]
    set width 0
    foreach master_name $masters {
        incr width [[$db findMaster $master_name] getWidth]
    }
    set place [free_row_place $target_x $target_y $width]
    if {$place eq ""} {
        error "spares: no free place for $gate_name near its flops"
    }
    lassign $place x y orient
    set gate [odb::dbInst_create $block [$db findMaster $spare_gate_master] $gate_name]
    set tie_high [odb::dbInst_create $block [$db findMaster [lindex $spare_tie_masters 0]] ${gate_name}_tiehi]
    set tie_low [odb::dbInst_create $block [$db findMaster [lindex $spare_tie_masters 1]] ${gate_name}_tielo]
    foreach inst [list $gate $tie_high $tie_low] {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        incr spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    lappend fixed_boxes [list [expr {$x - $width}] $y $x [expr {$y + $row_height}]]
    set enable [odb::dbNet_create $block ${gate_name}_enable]
    [$tie_low findITerm L] connect $enable
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $scan_enable
    [$gate findITerm CLK] connect [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
    [$gate findITerm GCLK] connect [dict get $group_gate $group]
    $enable setDoNotTouch 1
    $tie_low setDoNotTouch 1
    $tie_high setDoNotTouch 1
    lappend spare_gates [list $gate_name $group [join [lsort [dict keys $regions]] ", "] \
        [microns [lindex [$gate getLocation] 0]] [microns [lindex [$gate getLocation] 1]] \
        [lmap member $members {lindex $member 0}]]
    puts [format "spares: %s for the %s group (%d clusters) at (%.3f, %.3f)" $gate_name $group [llength $members] \
        [microns [lindex [$gate getLocation] 0]] [microns [lindex [$gate getLocation] 1]]]
    incr gate_index
}

# Revision ties
# Each bit's pair stands next to the gate that its selected tie drives, fixed and kept with its
# net, so that a later metal change can swap the pair.
set pairs 0
foreach bit {0 1 2 3 4 5 6 7} {
    set high [$block findInst u_reg_file.u_revision.u_bit${bit}_high]
    set low [$block findInst u_reg_file.u_revision.u_bit${bit}_low]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "revision: bit $bit has no tie pair"
    }
    # Synthesis gives the other tie a net that nothing loads; it leaves with its net.
    set selected {}
    set loads {}
    foreach inst [list $high $low] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set net_loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend net_loads $load
                }
            }
            if {[llength $net_loads] || [llength [$net getBTerms]]} {
                lappend selected $net
                set loads $net_loads
            } else {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
    }
    if {[llength $selected] != 1} {
        error "revision: bit $bit has [llength $selected] ties that drive a load, 1 expected"
    }
    set selected [lindex $selected 0]
    lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
    set pair_width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set site_width [[[lindex $rows 0 0] getSite] getWidth]
    set placed 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16} {
        set y [expr {$load_y - ($load_y - [lindex $rows 0 1]) % $row_height + $step * $row_height}]
        set row_entry ""
        foreach entry $rows {
            if {[lindex $entry 1] == $y} {
                set row_entry $entry
            }
        }
        if {$row_entry eq ""} continue
        set row_box [[lindex $row_entry 0] getBBox]
        foreach shift {0 4 -4 8 -8 12 -12 20 -20 30 -30 40 -40} {
            set x [expr {$load_x - ($load_x - [$row_box xMin]) % $site_width + $shift * $site_width}]
            if {$x < [$row_box xMin] || $x + $pair_width > [$row_box xMax]} continue
            if {![span_free $x $y [expr {$x + $pair_width}] [expr {$y + $row_height}]]} continue
            set orient [[lindex $row_entry 0] getOrient]
            foreach inst [list $high $low] {
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                $inst setDoNotTouch 1
                incr x [[$inst getMaster] getWidth]
            }
            lappend fixed_boxes [list [expr {$x - $pair_width}] $y $x [expr {$y + $row_height}]]
            set placed 1
            break
        }
        if {$placed} break
    }
    if {!$placed} {
        error "revision: no free place for the pair of bit $bit"
    }
    $selected setDoNotTouch 1
    incr pairs
}

# Manifest for the spare check
set manifest [open $out/spares.json w]
puts $manifest "{\"clusters\": \["
set separator ""
foreach cluster $clusters {
    lassign $cluster name x y domain region cells
    set members [join [lmap cell $cells {format "\"%s\": \"%s\"" {*}$cell}] ", "]
    puts -nonewline $manifest [format "%s  {\"name\": \"%s\", \"region\": \"%s\", \"domain\": \"%s\", \"x\": %.3f, \"y\": %.3f, \"cells\": {%s}}" \
        $separator $name $region $domain $x $y $members]
    set separator ",\n"
}
puts $manifest "\n\],"
puts $manifest "\"gates\": \["
set separator ""
foreach entry $spare_gates {
    lassign $entry name group regions x y members
    set clusters_list [join [lmap member $members {format "\"%s\"" $member}] ", "]
    puts -nonewline $manifest [format "%s  {\"name\": \"%s\", \"group\": \"%s\", \"regions\": \"%s\", \"x\": %.3f, \"y\": %.3f, \"cell\": \"%s\", \"tie_high\": \"%s_tiehi\", \"tie_low\": \"%s_tielo\", \"enable\": \"%s_enable\", \"clusters\": \[%s\]}" \
        $separator $name $group $regions $x $y $spare_gate_master $name $name $name $clusters_list]
    set separator ",\n"
}
puts $manifest "\n\]}"
close $manifest

global_connect
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set spare_um2 [expr {$spare_area / double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
puts [format "spares: %d clusters and %d spare clock gates with their tie pairs, %.1f um2 (%.2f%% of the core), %d revision tie pairs" \
    [llength $clusters] [llength $spare_gates] $spare_um2 [expr {100.0 * $spare_um2 / $core_area}] $pairs]

save_stage
