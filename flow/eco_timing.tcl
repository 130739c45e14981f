# Timing of the functional ECO on the sign-off's own extraction, in both modes at SS and FF
#
# The patched, routed layout is timed with the parasitics that the sign-off extracted from it
# (SPEF), which count the vias' resistance as the sign-off does. Only what the change breaks is
# repaired:
# - a path through a patch cell, or ending at a patched end, that misses setup or keeps less than
#   the hold margin, on this stage's own timing, stops the stage;
# - an end that the sign-off's timing of the patched layout puts under the start's worst slack
#   (ECO_UNDER, from flow/eco_signoff_paths.py) is mended here. For setup, cells of its worst path
#   go from LVT to their SLVT twin, slowest stage first, until this stage's timing has gained what
#   the end lacks and 2 ps more, as long as hold at FF keeps the floor and 2 ps more. A twin has the
#   same outline and pins, so no wire changes. A hold end under its floor stops the stage.
# Every other path is as release 1.0 left it and is only reported.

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

if {[llength $misses] > 0 || $limit_misses > 0} {
    error "eco timing: the patch misses its margins on [llength $misses] paths and has $limit_misses limit misses; see $out/summary.rpt"
}
puts "eco timing: every path through the patch meets its margin"

# Ends under the start's worst slack in the sign-off's timing
set hold_floor $::env(ECO_HOLD_FLOOR)
set under {}
set report [open $::env(ECO_UNDER)]
while {[gets $report line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend under $line
}
close $report

proc end_slack {scene side pin} {
    set path [find_timing_paths -path_delay $side -scenes $scene -to $pin]
    if {$path eq ""} {
        error "eco timing: no path to [get_full_name $pin] in $scene"
    }
    return [get_property $path slack]
}

proc twin {master} {
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        set cell [get_lib_cells -quiet ${base}_ASAP7_75t_SL]
        if {$cell ne ""} {
            return ${base}_ASAP7_75t_SL
        }
    }
    return ""
}

set repair [open $out/repair.rpt w]
set swapped 0
foreach line $under {
    lassign $line check mode corner name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "eco timing: the sign-off's end $name is not in the layout"
    }
    if {$check ne "setup"} {
        error "eco timing: the sign-off puts hold at $name ($mode $corner) at $slack ps, under the floor of $hold_floor ps"
    }
    set need [expr {$::env(ECO_SETUP_FLOOR) - $slack + 2.0}]
    set start [end_slack ${mode}_slow max $pin]
    puts $repair [format "%s %s %s: sign-off %.1f ps, needs %.1f ps more (this stage reads %.1f ps)" \
        $mode $corner $name $slack $need $start]

    # Stages of the worst path, slowest first, that have an SLVT twin
    set path [find_timing_paths -path_delay max -scenes ${mode}_slow -to $pin]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $point_pin direction] eq "output" && $previous ne ""
            && ![catch {get_cells -of_objects $point_pin} cell] && $cell ne ""} {
            set master [get_property $cell ref_name]
            if {![string match HB* $master] && [twin $master] ne ""} {
                lappend stages [list [expr {$arrival - $previous}] [get_full_name $cell] $master]
            }
        }
        set previous $arrival
    }
    set gained 0.0
    foreach stage [lsort -real -decreasing -index 0 $stages] {
        if {$gained >= $need} break
        lassign $stage delay cell master
        set hold_before [end_slack ${mode}_fast min $pin]
        replace_cell $cell [twin $master]
        set now [end_slack ${mode}_slow max $pin]
        set hold_now [end_slack ${mode}_fast min $pin]
        if {$hold_now < $hold_floor + 2.0} {
            replace_cell $cell $master
            puts $repair [format "  %s %s: kept, hold at FF would fall to %.1f ps" $cell $master $hold_now]
            continue
        }
        set gained [expr {$now - $start}]
        incr swapped
        puts $repair [format "  %s %s to %s: setup %.1f ps, hold at FF %.1f to %.1f ps" \
            $cell $master [twin $master] $now $hold_before $hold_now]
    }
    if {$gained < $need} {
        close $repair
        error "eco timing: $name gained [format %.1f $gained] ps of the [format %.1f $need] ps it needs; see $out/repair.rpt"
    }
}
puts $repair "cells swapped to their SLVT twin: $swapped"
close $repair
puts [exec cat $out/repair.rpt]

# The worst slacks again, after the swaps
set summary [open $out/summary.rpt a]
foreach scene $scenes {
    puts $summary [format "%-10s after the repair: setup WNS %7.1f ps, hold WNS %7.1f ps" $scene \
        [worst [find_timing_paths -path_delay max -scenes $scene -group_path_count 1]] \
        [worst [find_timing_paths -path_delay min -scenes $scene -group_path_count 1]]]
}
close $summary
save_stage
