# Clock tree targets at one corner: core skew and insertion, lane insertion, spread and mismatch
# Inputs: STAGE_IN, CORNER (slow, fast or typical), SPEF (else estimated as the tree stage does),
# REPORT. Limits tighten through CORE_SKEW_PS and the like. Exit 1 on a miss, 2 when a figure
# cannot be measured.

source flow/settings.tcl

set limits [dict create \
    core_skew 80.0 core_insertion 350.0 lane_insertion 120.0 lane_spread 15.0 lane_mismatch 60.0 clock_slew 60.0]
foreach key [dict keys $limits] {
    set name "[string toupper $key]_PS"
    if {[info exists ::env($name)]} {
        dict set limits $key [expr {double($::env($name))}]
    }
}

set corner $::env(CORNER)
switch -- $corner {
    slow {set libraries $::env(LIB_FILES_SS)}
    fast {set libraries [string map {_SS_ _FF_} $::env(LIB_FILES_SS)]}
    typical {set libraries [string map {_SS_ _TT_} $::env(LIB_FILES_SS)]}
    default {
        puts "clock targets: unknown corner $corner"
        exit 2
    }
}
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
load_views

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} else {
    source flow/clock_wires.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

set block [ord::get_db_block]
set problems {}
set misses {}
set lines {}

proc problem {text} {
    lappend ::problems $text
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Arrival of one transition at a pin, late (max) or early (min)
proc arrival {pin side transition} {
    set value [get_property $pin arrival_${side}_$transition]
    if {$value eq "" || abs($value) > 1e6} {
        problem "no $side $transition arrival at [get_full_name $pin]"
        return 0.0
    }
    return $value
}

proc check {label value limit} {
    set verdict pass
    if {$value > $limit} {
        set verdict MISS
        lappend ::misses "$label [format %.1f $value] ps over [format %.1f $limit] ps"
    }
    return $verdict
}

# Core tree
# Sinks are the register clock pins that clk_core reaches, the SRAM clock pins among them. The
# SRAMs are clocked on purpose ahead of the registers, so the skew is also given without them.
set core_pins [all_registers -clock clk_core -clock_pins]
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr srams
    }
}
set late_max -1e9
set late_min 1e9
set early_min 1e9
set register_max -1e9
set register_min 1e9
set slew_max 0.0
set slew_pin ""
foreach pin $core_pins {
    set late [arrival $pin max rise]
    set early [arrival $pin min rise]
    set late_max [expr {max($late_max, $late)}]
    set late_min [expr {min($late_min, $late)}]
    set early_min [expr {min($early_min, $early)}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        incr srams -1
    } else {
        set register_max [expr {max($register_max, $late)}]
        set register_min [expr {min($register_min, $late)}]
    }
}
if {$srams != 0} {
    problem "$srams SRAM clock pins are not reached by clk_core"
}
if {[llength $core_pins] < 1000} {
    problem "only [llength $core_pins] sinks found on clk_core"
}
set core_skew [expr {$late_max - $late_min}]
set core_skew_ocv [expr {$late_max - $early_min}]

# SRAM clock pins, each behind its own clock gate: lead on the median register and pin slew
set register_late {}
foreach pin $core_pins {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend register_late [arrival $pin max rise]
    }
}
set register_late [lsort -real $register_late]
set register_median [lindex $register_late [expr {[llength $register_late] / 2}]]
set sram_rows {}
foreach pin $core_pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} continue
    set slew 0.0
    foreach transition {rise fall} {
        set value [get_property $pin slew_max_$transition]
        if {$value ne "" && $value > $slew} {
            set slew $value
        }
    }
    lappend sram_rows [list [plain_name $inst] [arrival $pin max rise] [expr {$register_median - [arrival $pin max rise]}] $slew]
}

# Clock pin slew over every register and SRAM of the functional clocks
foreach pin [concat [all_registers -clock_pins] $core_pins] {
    foreach transition {rise fall} {
        set slew [get_property $pin slew_max_$transition]
        if {$slew ne "" && $slew > $slew_max} {
            set slew_max $slew
            set slew_pin [get_full_name $pin]
        }
    }
}

# Lanes
# The capture flops are found from the data pins, through the delay cells, and the lane clock
# from their clock pins. Delays count from the pin: the data's from its input delay and the
# clock's from its edge, both with the pin's driving cell.
proc capture_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[[$inst getMaster] getType] ne "BLOCK" && $output ne "NULL" && [llength [$inst getITerms]] <= 4 \
                && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set loads [concat $loads [capture_loads [$output getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set lane_rows {}
foreach lane {0 1 2 3} {
    set clock_port [get_ports lclk$lane]
    set bits [list lane${lane}_frame]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend bits "lane${lane}_data\[$bit\]"
    }
    set clock_delays {}
    set mismatch_worst 0.0
    set mismatch_bit ""
    foreach bit $bits {
        set port [get_ports $bit]
        set loads [capture_loads [[$block findBTerm $bit] getNet]]
        if {[llength $loads] != 2} {
            problem "$bit reaches [llength $loads] pins, 2 capture flops expected"
            continue
        }
        set bit_worst 0.0
        set data_late 0.0
        set clock_late {}
        foreach load $loads {
            set inst [$load getInst]
            set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
            set clock_pin [sta_pin [$inst findITerm CLK]]
            set data_pin [sta_pin $load]
            foreach side {max min} {
                set clock_delay [expr {[arrival $clock_pin $side $edge] - [arrival $clock_port $side $edge]}]
                if {$side eq "max"} {
                    dict set clock_delays [plain_name $inst] $clock_delay
                    dict set clock_late $edge $clock_delay
                }
                foreach transition {rise fall} {
                    set data_delay [expr {[arrival $data_pin $side $transition] - [arrival $port $side $transition]}]
                    if {$side eq "max"} {
                        set data_late [expr {max($data_late, $data_delay)}]
                    }
                    set mismatch [expr {$data_delay - $clock_delay}]
                    if {abs($mismatch) > abs($bit_worst)} {
                        set bit_worst $mismatch
                    }
                    if {abs($mismatch) > abs($mismatch_worst)} {
                        set mismatch_worst $mismatch
                        set mismatch_bit "$bit $transition at [plain_name $inst] ($side)"
                    }
                }
            }
        }
        lappend lines [format "  %-16s %8.1f %8.1f %8.1f %9.1f" $bit $data_late \
            [dict get $clock_late rise] [dict get $clock_late fall] $bit_worst]
    }
    if {[dict size $clock_delays] != 18} {
        problem "lane $lane: [dict size $clock_delays] capture flops found, 18 expected"
        continue
    }
    set values [dict values $clock_delays]
    set insertion [tcl::mathfunc::max {*}$values]
    set spread [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
    lappend lane_rows [list $lane $insertion $spread $mismatch_worst $mismatch_bit]
}

# Table
set table {}
lappend table "Clock targets at the $corner corner, parasitics $parasitics"
lappend table ""
lappend table [format "%-34s %9s %9s  %s" figure measured limit verdict]
lappend table [format "%-34s %9.1f %9.1f  %s" "core insertion (late)" $late_max [dict get $limits core_insertion] \
    [check "core insertion" $late_max [dict get $limits core_insertion]]]
lappend table [format "%-34s %9.1f %9.1f  %s" "core skew (late, $corner)" $core_skew [dict get $limits core_skew] \
    [check "core skew" $core_skew [dict get $limits core_skew]]]
lappend table [format "%-34s %9.1f %9s  %s" "core skew, registers alone" [expr {$register_max - $register_min}] - "for information"]
lappend table [format "%-34s %9.1f %9s  %s" "core skew (late to early, OCV)" $core_skew_ocv - "for information"]
foreach row $lane_rows {
    lassign $row lane insertion spread mismatch where
    lappend table [format "%-34s %9.1f %9.1f  %s" "lane $lane insertion" $insertion [dict get $limits lane_insertion] \
        [check "lane $lane insertion" $insertion [dict get $limits lane_insertion]]]
    lappend table [format "%-34s %9.1f %9.1f  %s" "lane $lane spread" $spread [dict get $limits lane_spread] \
        [check "lane $lane spread" $spread [dict get $limits lane_spread]]]
    lappend table [format "%-34s %9.1f %9.1f  %s" "lane $lane mismatch (worst bit)" $mismatch [dict get $limits lane_mismatch] \
        [check "lane $lane mismatch" [expr {abs($mismatch)}] [dict get $limits lane_mismatch]]]
    lappend table "    worst: $where"
}
# Sign-off holds clock-pin slew at the typical corner only.
set slew_verdict "for information"
if {$corner eq "typical"} {
    set slew_verdict [check "clock pin slew" $slew_max [dict get $limits clock_slew]]
}
lappend table [format "%-34s %9.1f %9.1f  %s" "clock pin slew (worst)" $slew_max [dict get $limits clock_slew] $slew_verdict]
lappend table "    at $slew_pin"
lappend table ""
lappend table [format "SRAM clock pins, in ps: late arrival, lead on the median register (%.1f ps), pin slew" $register_median]
lappend table [format "  %-26s %8s %8s %8s" SRAM arrival lead slew]
foreach row [lsort -index 0 $sram_rows] {
    lassign $row name late lead slew
    lappend table [format "  %-26s %8.1f %8.1f %8.1f" $name $late $lead $slew]
}
lappend table ""
lappend table "Per bit, in ps: late data and clock delays, and the worst mismatch over both flops, both"
lappend table "transitions and both late and early arrivals"
lappend table [format "  %-16s %8s %8s %8s %9s" bit data "clk rise" "clk fall" mismatch]
set table [concat $table $lines]
lappend table ""
foreach text $problems {
    lappend table "cannot measure: $text"
}
foreach text $misses {
    lappend table "missed: $text"
}
if {[llength $problems]} {
    lappend table "RESULT: ERROR"
} elseif {[llength $misses]} {
    lappend table "RESULT: FAIL"
} else {
    lappend table "RESULT: PASS"
}

set text [join $table "\n"]
if {[info exists ::env(REPORT)]} {
    set out [open $::env(REPORT) w]
    puts $out $text
    close $out
}
puts $text
if {[llength $problems]} {
    exit 2
}
if {[llength $misses]} {
    exit 1
}
