# Timing repair after the clock trees, in both modes

source flow/settings.tcl

# Scenes
# Setup is repaired at the slow corner and hold at both, in the functional and the shift mode.
# In shift mode the lane, register port and core trees all hang on scan_clk, so paths that cross
# clocks in the functional mode become hold paths there.
set slow_libraries [concat $::env(LIB_FILES_SS) $::env(MACRO_LIB_FILES)]
set fast_libraries [concat [string map {_SS_ _FF_} $::env(LIB_FILES_SS)] $::env(MACRO_LIB_FILES)]
foreach lib [lsort -unique [concat $slow_libraries $fast_libraries]] {
    read_liberty $lib
}

set ::clock_tree_built 1
read_db $::env(STAGE_IN)
set_mode func
load_views
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set out $::env(STAGE_DIR)
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/repair_before.rpt
report_worst_slack -min -digits 1 >> $out/repair_before.rpt

# Setup is met here with room, so its repair changes only cells of failing paths and keeps the
# logic as synthesized.
repair_timing -setup -setup_margin 10 -few_cells -skip_pin_swap

# Hold is mended here only where it misses on estimated wires. A margin of 10 ps on these
# estimates padded about half of the vec_ outputs, whose hold at FF is about 10 ps, and most of
# those met hold at sign-off without a cell. The ECO stage repairs the rest on the sign-off's
# extraction, with the margin that it measures. The delay cells, barred elsewhere for their weak
# drive, are allowed here so that one cell mends most ends.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0 -hold_missed_only
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement -spef_file $out/esc.spef
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set summary [open $out/summary.rpt w]
puts $summary [format "cells             %d (%d added in this stage)" $cells [expr {[llength [$block getInsts]] - $cells_before}]]
puts $summary [format "SLVT              %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} {
        set worst 1e9
        foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
        puts $summary [format "%-10s %-5s WNS  %.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    }
}
close $summary

save_stage
