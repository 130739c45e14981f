# Timing by path class at one stage, at 800 ps: setup at SS and hold at FF
# Inputs: STAGE_IN, REPORT, and SPEF (a sign-off extraction) or PARASITICS (placement or
# global_routing). Ideal clocks before the tree stage.

source flow/settings.tcl

define_corners slow fast
foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $::env(LIB_FILES_SS)] $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
load_views
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -$::env(PARASITICS)
}

# Class of a path from its ends
set srams [get_cells -hier * -filter "is_macro == true"]
proc path_class {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {$start eq "vec_ready"} {
        return ready
    }
    if {[string match vec_* $end]} {
        return outputs
    }
    if {[regexp {\.u_ram/} $end]} {
        return sram_inputs
    }
    if {[regexp {^[a-z_]+[0-9]*(\[|$)} $start] && ![string match *.* $start]} {
        return other_ports
    }
    if {[regexp {\.u_ram/} $start]} {
        return sram_reads
    }
    if {[string match u_slot_tracker.* $end]} {
        return slot_tracker
    }
    if {[string match u_transpose_reader.* $end]} {
        return transpose_reader
    }
    if {[string match u_reg_file.* $end]} {
        return reg_file
    }
    return other_core
}

set classes {ready outputs sram_inputs sram_reads slot_tracker transpose_reader reg_file other_core other_ports}
foreach class $classes {
    dict set setup $class {worst 1e9 n0 0 n19 0 n59 0 n109 0}
    dict set hold $class {worst 1e9 n0 0}
}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 -slack_max 109] {
    set class [path_class $path]
    set slack [get_property $path slack]
    dict with setup $class {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {incr n0}
        if {$slack < 19} {incr n19}
        if {$slack < 59} {incr n59}
        incr n109
    }
}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200000 -endpoint_path_count 1 -slack_max 10] {
    set class [path_class $path]
    set slack [get_property $path slack]
    dict with hold $class {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {incr n0}
    }
}

set report [open $::env(REPORT) w]
puts $report [format "%-17s %9s %6s %6s %6s %6s   %9s %6s" class "setup SS" "<0" "<19" "<59" "<109" "hold FF" "<0"]
foreach class $classes {
    set s [dict get $setup $class]
    set h [dict get $hold $class]
    set ws [expr {[dict get $s worst] > 1e8 ? ">109" : [format %.1f [dict get $s worst]]}]
    set wh [expr {[dict get $h worst] > 1e8 ? ">10" : [format %.1f [dict get $h worst]]}]
    puts $report [format "%-17s %9s %6d %6d %6d %6d   %9s %6d" $class $ws \
        [dict get $s n0] [dict get $s n19] [dict get $s n59] [dict get $s n109] $wh [dict get $h n0]]
}
close $report
