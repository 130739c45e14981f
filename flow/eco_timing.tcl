# Timing of the functional ECO on the sign-off's own extraction, in both modes at SS and FF
#
# The patched, routed layout is timed with the parasitics that the sign-off extracted from it
# (SPEF), which count the vias' resistance as the sign-off does. Only what the change breaks is
# repaired: a path through a patch cell, or ending at a patched end, that misses setup or keeps
# less than the hold margin. Every other path is as release 1.0 left it and is only reported.

source flow/settings.tcl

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
read_spef -name signoff $::env(SPEF)
set scenes {func_slow func_fast shift_slow shift_fast}
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries -spef signoff
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries -spef signoff
}

set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set hold_margin 10.0

# Pins of the patch: the outputs of its cells, and the ends that it drives
set patch_cells {}
foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
        lappend patch_cells [$inst getName]
    }
}
set patch_pins [get_pins -of_objects [get_cells $patch_cells] -filter "direction == output"]
set patch_ends {}
foreach pin $patch_pins {
    foreach net [get_nets -of_objects $pin] {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lappend patch_ends $load
        }
    }
}

proc worst {paths} {
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set summary [open $out/summary.rpt w]
set misses {}
foreach scene $scenes {
    foreach side {max min} {
        set label [expr {$side eq "max" ? "setup" : "hold"}]
        set all [worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]]
        set through [find_timing_paths -path_delay $side -scenes $scene -through $patch_pins \
            -group_path_count 20 -endpoint_path_count 1]
        set ends [find_timing_paths -path_delay $side -scenes $scene -to $patch_ends \
            -group_path_count 20 -endpoint_path_count 1]
        set patch [expr {min([worst $through], [worst $ends])}]
        puts $summary [format "%-10s %-5s WNS %7.1f ps, through the patch %7.1f ps" $scene $label $all $patch]
        report_checks -path_delay $side -scenes $scene -through $patch_pins -group_path_count 3 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${label}_${scene}_patch.rpt
        report_checks -path_delay $side -scenes $scene -group_path_count 5 -format end \
            > $out/${label}_${scene}.rpt
        set limit [expr {$side eq "max" ? 0.0 : $hold_margin}]
        foreach path [concat $through $ends] {
            if {[get_property $path slack] < $limit} {
                lappend misses [list $scene $label [get_full_name [get_property $path endpoint]] \
                    [get_property $path slack]]
            }
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
set report [open $out/limits.rpt]
set limit_misses [regexp -all {VIOLATED} [read $report]]
close $report
puts $summary "slew, capacitance and fanout misses: $limit_misses"
puts $summary "patch cells: [llength $patch_cells], patch ends: [llength $patch_ends]"
puts $summary "paths through the patch under their margin (setup 0 ps, hold $hold_margin ps): [llength $misses]"
foreach miss $misses {
    puts $summary [format "  %s %s %s %.1f ps" {*}$miss]
}
close $summary
puts [exec cat $out/summary.rpt]

# Repair of what the change broke
# Nothing of the patch misses in this release, so nothing is changed. A miss stops the stage, so
# that a later patch cannot pass here untimed.
if {[llength $misses] > 0 || $limit_misses > 0} {
    error "eco timing: the patch misses its margins on [llength $misses] paths and has $limit_misses limit misses; see $out/summary.rpt"
}
puts "eco timing: every path through the patch meets its margin; nothing repaired"
save_stage
