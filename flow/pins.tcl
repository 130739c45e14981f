# Pin placement

source flow/settings.tcl

read_libraries
read_db $::env(STAGE_IN)
load_views

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# Nearest track of a layer to a coordinate across the edge
proc on_track {layer value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set index [expr {round(([dbu $value] - $origin) / double($step))}]
    return [microns [expr {$origin + $index * $step}]]
}

# West edge: one group of ten pins for each lane, lane 0 to the north, lclk in the middle
foreach lane {0 1 2 3} {
    set names [list lane${lane}_frame]
    foreach bit {7 6 5 4} {
        lappend names "lane${lane}_data\[$bit\]"
    }
    lappend names lclk$lane
    foreach bit {3 2 1 0} {
        lappend names "lane${lane}_data\[$bit\]"
    }
    set top [expr {[lane_center_y $lane] + 5 * $lane_pitch}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list 0 [on_track M4 $top]] -force_to_die_boundary
        set top [expr {$top - $lane_pitch}]
    }
}

# East edge: the 570 engine pins in line order from the north, each line's 32 data bits and two
# probe bits together, with vec_valid and vec_ready at the middle of the edge. Neighbouring pins
# alternate between the outline's two layers (M4 and M6), each pin on its own layer's track.
set names {}
foreach line {0 1 2 3 4 5 6 7} {
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "vec_data\[[expr {32 * $line + $bit}]\]"
    }
    lappend names "vec_probe\[[expr {2 * $line}]\]" "vec_probe\[[expr {2 * $line + 1}]\]"
}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend names "vec_tag\[$bit\]"
}
lappend names vec_valid vec_ready
for {set bit 12} {$bit < 24} {incr bit} {
    lappend names "vec_tag\[$bit\]"
}
foreach line {8 9 10 11 12 13 14 15} {
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "vec_data\[[expr {32 * $line + $bit}]\]"
    }
    lappend names "vec_probe\[[expr {2 * $line}]\]" "vec_probe\[[expr {2 * $line + 1}]\]"
}
if {[llength $names] != 570} {
    error "east edge: [llength $names] names, 570 expected"
}

set middle [expr {[lsearch $names vec_valid] + 0.5}]
set center_y [expr {$die_y1 / 2.0}]
set index 0
foreach name $names {
    set layer [lindex $east_layers [expr {$index % 2}]]
    set y [expr {$center_y + ($middle - $index) * $east_pitch}]
    place_pin -pin_name $name -layer $layer -location [list $die_x1 [on_track $layer $y]] -force_to_die_boundary
    incr index
}

# South edge: clk_core at the middle, the scan ports of chains 0 to 7 and the test controls to
# its west, the register port, sf_strobe, irq and chains 8 to 15 to its east
proc place_south {names x step} {
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [on_track M5 $x] 0] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    return $x
}

set middle_x [expr {$die_x1 / 2.0}]
set wide $south_pitch_wide
set narrow $south_pitch_narrow
set clock_space $south_clock_space

place_south clk_core $middle_x 0
place_south cfg_clk [expr {$middle_x - $clock_space}] 0
place_south scan_clk [expr {$middle_x + $clock_space}] 0

set west {}
foreach chain {0 1 2 3 4 5 6 7} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west scan_en test_mode rst_lane_n rst_core_n
place_south $west [expr {$middle_x - 2 * $clock_space - [llength $west] * $wide}] $wide

set east [list rst_cfg_n cfg_req cfg_write]
for {set bit 0} {$bit < 16} {incr bit} {
    lappend east "cfg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend east "cfg_wdata\[$bit\]" "cfg_rdata\[$bit\]"
}
lappend east cfg_ack irq sf_strobe
set x [place_south $east [expr {$middle_x + 2 * $clock_space}] $narrow]
set scan_east {}
foreach chain {8 9 10 11 12 13 14 15} {
    lappend scan_east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_south $scan_east [expr {$x + $wide}] $wide

# Every port must have its place
foreach bterm [$block getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        error "port [$bterm getName] has no pin"
    }
}

save_stage
