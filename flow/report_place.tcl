# Timing and area of the placed design

source flow/settings.tcl

read_libraries
read_db $::env(STAGE_IN)
load_views
estimate_parasitics -placement

set out $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
check_setup -verbose > $out/check_setup.rpt

# Deepest core-clock paths, one for each pair of start and end register groups, with the number
# of cells between the launching flop and the endpoint
set listed {}
set deep [open $out/paths.rpt w]
puts $deep [format "%9s %6s  %s" slack levels "start -> end"]
foreach end [find_timing_paths -path_delay max -path_group clk_core -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$end path] pins]]
    set first 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
        if {[regexp {/(CLK|clk)$} [get_full_name [lindex $pins $index]]]} {
            set first $index
        }
    }
    set levels -1
    foreach pin [lrange $pins $first end] {
        if {[get_property $pin direction] eq "output"} {
            incr levels
        }
    }
    set start [get_full_name [lindex $pins $first]]
    set stop [get_full_name [lindex $pins end]]
    regsub {\.[^.]*$} $start {} start_group
    regsub {\.[^.]*$} $stop {} stop_group
    if {[dict exists $listed "$start_group $stop_group"]} continue
    dict set listed "$start_group $stop_group" 1
    puts $deep [format "%9.1f %6d  %s -> %s" [sta::time_sta_ui [$end slack]] $levels $start $stop]
    if {[dict size $listed] == 20} break
}
close $deep

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set slvt 0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDF* [$master getName]]} {
        incr flops
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set summary [open $out/summary.rpt w]
puts $summary [format "placed cells      %d (scan flops %d, SLVT %.1f%%)" $cells $flops [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area         %.1f um2" $cell_area]
puts $summary [format "macro area        %.1f um2" $macro_area]
puts $summary [format "core area         %.1f um2 (%.3f x %.3f um)" $core_area [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "tap area          %.1f um2" $tap_area]
puts $summary [format "utilization       %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "setup WNS         %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS         %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS          %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
