# Floorplan

source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_libraries
read_verilog $::env(STAGE_IN)
link_design esc

set db [ord::get_db]
set block [ord::get_db_block]

# Area of the netlist
# Flops count at their scan twin's area, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The tall outline is release 1.1's, as numbers, and the wide one turns it onto the row grid. The
# chip's floorplan holds the outline, and one more row would put the die over its area goal, so a
# netlist that grows keeps the outline. Its starting utilization must stay 52% to the whole
# percent that the statement gives, under 52.5%.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set starting [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.1f um2 (flops at scan area), macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: %s core %.3f x %.3f um = %.1f um2 at %.3f%% utilization, aspect %.3f" $::env(OUTLINE) \
    $core_width $core_height [expr {$core_width * $core_height}] $starting [expr {$core_height / $core_width}]]
puts [format "floorplan: die %.3f x %.3f um = %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
if {[format %.0f $starting] ne "52"} {
    error [format "floorplan: starting utilization %.3f%% is not 52%%; the outline would have to move" $starting]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
load_views

lassign [core_box] core_x0 core_y0 core_x1 core_y1
if {abs($core_x1 - $core_x0 - $core_width) > 1e-3 || abs($core_y1 - $core_y0 - $core_height) > 1e-3} {
    error [format "floorplan: the core came out %.3f x %.3f um, not %.3f x %.3f um" \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_width $core_height]
}

# Banks
# Each pair faces its pins across a shared channel: the western bank is mirrored (MY), so that its
# pins, on the left edge of the macro, come to its eastern side. Pair p sits in row p / columns
# (0 south) and column p % columns (0 west). Positions snap to 2.16 um in y, where the row grid
# meets the M4 tracks of the macro pins, and to the site grid in x.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {g_bank\[(\d+)\]} [plain_name $inst] -> index]} {
        error "bank instance [$inst getName] has no bank index in its name"
    }
    lappend banks [list $index $inst]
}
if {[llength $banks] != 8} {
    error "expected 8 bank SRAMs, found [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]

set bank_master [$db findMaster fakeram_256x128]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set block_height [expr {$pair_rows * $bank_height + ($pair_rows - 1) * $bank_row_gap}]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# The west and east strips share the width beside the block in the outline's ratio. With a channel
# between pair columns (tall), the columns stand that far apart. Where the backs of neighbouring
# pairs meet (wide), each macro is placed from the previous one's edge, rounded up to the next
# site, since a bank is 309.6 sites wide and rounding each to the nearest site overlaps them by
# 0.034 um. Backs stand at least back_spacing apart: their M4 obstructions are wide shapes, and
# the router reads 0.020 um between two of them as a spacing violation.
if {$column_gap > 0} {
    set block_width [expr {$pair_columns * $pair_width + ($pair_columns - 1) * $column_gap}]
    set strips [expr {$core_x1 - $core_x0 - $pair_columns * $pair_width - ($pair_columns - 1) * $column_gap}]
} else {
    set offsets {}
    set x 0.0
    foreach entry $banks {
        if {[lindex $entry 0] / 2 >= $pair_columns} {
            error "floorplan: pairs that meet back to back stand in one row"
        }
        lappend offsets $x
        set gap [expr {[lindex $entry 0] % 2 ? $back_spacing : $bank_channel}]
        set x [expr {ceil(($x + $bank_width + $gap) / $site_width - 1e-6) * $site_width}]
    }
    set block_width [expr {[lindex $offsets end] + $bank_width}]
    set strips [expr {$core_x1 - $core_x0 - $block_width}]
}
set west_strip [expr {$strips * [lindex $strip_shares 0] / ([lindex $strip_shares 0] + [lindex $strip_shares 1])}]
set east_strip [expr {$strips - $west_strip}]
if {$west_strip < $fence_width || $east_strip < 10.0 || $core_y1 - $core_y0 < $south_band + $block_height} {
    error "the bank block ($block_width x $block_height um) leaves no room for the strips"
}
set block_x0 [expr {$core_x0 + $west_strip}]
puts [format "floorplan: west strip %.2f um, bank block %.2f um, east strip %.2f um" $west_strip $block_width $east_strip]
set block_y0 [expr {$core_y0 + $south_band}]

set bank_places {}
foreach entry $banks {
    lassign $entry index inst
    set pair [expr {$index / 2}]
    set column [expr {$pair % $pair_columns}]
    set row [expr {$pair / $pair_columns}]
    if {$column_gap > 0} {
        set x [expr {$block_x0 + $column * ($pair_width + $column_gap)}]
        if {$index % 2} {
            set x [expr {$x + $bank_width + $bank_channel}]
        }
    } else {
        set x [expr {$block_x0 + [lindex $offsets $index]}]
    }
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    set y [expr {$block_y0 + $row * ($bank_height + $bank_row_gap)}]
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    set y [snap $y 2.16]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    lappend bank_places [list $x $y]
    puts [format "floorplan: bank %d at (%.3f, %.3f) %s" $index $x $y $orient]
}

# Probe SRAM
# Tall: at the east end of the south band, flush with the core edges, pins facing west. Wide: in the
# north band beside the middle of the bank row, flush with the core's north edge, pins facing the
# middle, where the reader's probe registers sit.
set row_middle [expr {([lindex $bank_places 0 0] + [lindex $bank_places end 0] + $bank_width) / 2.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set probe_width [microns [[$inst getMaster] getWidth]]
    set probe_height [microns [[$inst getMaster] getHeight]]
    switch -- $probe_place {
        south_east {
            set x [expr {$core_x0 + [snap [expr {$core_x1 - $probe_width - $core_x0}] $site_width]}]
            set y [expr {ceil($core_y0 / 2.16) * 2.16}]
        }
        north_middle {
            set x [expr {$core_x0 + [snap [expr {$row_middle + $probe_gap - $core_x0}] $site_width]}]
            set y [expr {floor(($core_y1 - $probe_height) / 2.16) * 2.16}]
        }
        default {
            error "floorplan: no probe SRAM place $probe_place"
        }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    puts [format "floorplan: probe SRAM at (%.3f, %.3f) R0" $x $y]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Lane receivers
# Each lane_rx is fenced beside its pin group, so that its capture flops sit within a few um of
# the pins. The fence is a guide for the placer: other cells may use its free room.
foreach lane {0 1 2 3} {
    set center [lane_center_y $lane]
    set region [odb::dbRegion_create $block lane_rx_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $core_x0] [dbu [expr {$center - $fence_height / 2}]] \
        [dbu [expr {$core_x0 + $fence_width}]] [dbu [expr {$center + $fence_height / 2}]]
    set group [odb::dbGroup_create $region lane_rx_$lane]
    set members 0
    foreach inst [$block getInsts] {
        if {[string first "g_lane\[$lane\].u_lane_rx." [plain_name $inst]] == 0} {
            $group addInst $inst
            incr members
        }
    }
    puts "floorplan: lane $lane fence at y [format %.2f $center] with $members cells"
}

# Rows and taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage
