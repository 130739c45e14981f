# Clock tree targets of the final layout at one corner and in one mode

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
    default {
        puts "clock targets: unknown corner $corner"
        exit 2
    }
}

# One mode a session, because pin properties take the worst over every scene that is loaded.
# The shift constraints put scan_clk on every tree through the clock multiplexers.
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
switch -- $mode {
    func {}
    shift {set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)}
    default {
        puts "clock targets: unknown mode $mode"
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

# Worst slew of both transitions at a pin; empty where no clock or signal reaches it
proc pin_slew {pin} {
    set worst ""
    foreach transition {rise fall} {
        set value [get_property $pin slew_max_$transition]
        if {$value ne "" && ($worst eq "" || $value > $worst)} {
            set worst $value
        }
    }
    return $worst
}

# Hold slack at a pin; empty where no path is timed to it (a tied data input)
proc hold_slack {pin} {
    set value [get_property $pin slack_min]
    if {$value eq "" || abs($value) > 1e6} {
        return ""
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

proc show {value} {
    if {$value eq ""} {
        return untimed
    }
    return [format %.1f $value]
}

# Report file, verdict and exit status: 2 where a figure cannot be measured, 1 on a miss
proc finish {table} {
    foreach text $::problems {
        lappend table "cannot measure: $text"
    }
    foreach text $::misses {
        lappend table "missed: $text"
    }
    if {[llength $::problems]} {
        lappend table "RESULT: ERROR"
    } elseif {[llength $::misses]} {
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
    if {[llength $::problems]} {
        exit 2
    }
    if {[llength $::misses]} {
        exit 1
    }
    exit 0
}

# Clock pin slew
# Every flop, latch and SRAM clock pin. The limit binds at the slow corner, where the tree is
# built to meet it, and the fast corner is reported. The clock inputs of the clock gates are
# inside the tree and reported apart.
set slew_max 0.0
set slew_pin ""
set clock_pins [all_registers -clock_pins]
set unclocked 0
foreach pin $clock_pins {
    set slew [pin_slew $pin]
    if {$slew eq ""} {
        incr unclocked
    } elseif {$slew > $slew_max} {
        set slew_max $slew
        set slew_pin [get_full_name $pin]
    }
}
if {[llength $clock_pins] < 1000} {
    problem "only [llength $clock_pins] register clock pins found"
}
if {$unclocked} {
    problem "$unclocked register clock pins have no slew in $mode"
}
set slew_verdict "for information"
if {$corner eq "slow"} {
    set slew_verdict [check "clock pin slew, $mode" $slew_max [dict get $limits clock_slew]]
}
set gate_max 0.0
set gate_pin ""
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [sta_pin [$inst findITerm CLK]]
    set slew [pin_slew $pin]
    if {$slew ne "" && $slew > $gate_max} {
        set gate_max $slew
        set gate_pin [get_full_name $pin]
    }
}
set slew_rows [list \
    [format "%-34s %9.1f %9.1f  %s" "clock pin slew, $mode (worst)" $slew_max [dict get $limits clock_slew] $slew_verdict] \
    "    at $slew_pin" \
    [format "%-34s %9.1f %9s  %s" "clock gate input slew, $mode" $gate_max - "for information"] \
    "    at $gate_pin"]

# Spare flops
# They come in pairs named spare_<NN>_flop0 and spare_<NN>_flop1. Their data input is tied low,
# so that pin is normally untimed.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_flop([01])$} [plain_name $inst] -> cluster index]} {
        dict set spares [plain_name $inst] [list $inst $cluster $index]
    }
}
set spare_hold {}
foreach name [lsort [dict keys $spares]] {
    set inst [lindex [dict get $spares $name] 0]
    set holds {}
    foreach terminal {D SI} {
        if {[$inst findITerm $terminal] eq "NULL"} {
            problem "spare flop $name has no $terminal pin"
            lappend holds ""
        } else {
            lappend holds [hold_slack [sta_pin [$inst findITerm $terminal]]]
        }
    }
    dict set spare_hold $name $holds
}

if {$mode eq "shift"} {
    set table {}
    lappend table "Clock targets in shift at the $corner corner, parasitics $parasitics"
    lappend table ""
    lappend table [format "%-34s %9s %9s  %s" figure measured limit verdict]
    set table [concat $table $slew_rows]
    lappend table ""
    set worst_si ""
    set worst_name ""
    set timed_d 0
    dict for {name holds} $spare_hold {
        lassign $holds hold_d hold_si
        if {$hold_d ne ""} {
            incr timed_d
        }
        if {$hold_si ne "" && ($worst_si eq "" || $hold_si < $worst_si)} {
            set worst_si $hold_si
            set worst_name $name
        }
    }
    if {[dict size $spare_hold] && $worst_si eq ""} {
        lappend table "spare flops: [dict size $spare_hold], no SI pin timed for hold"
    } elseif {[dict size $spare_hold]} {
        lappend table [format "spare flops: %d, worst hold slack at SI %.1f ps (%s), D pins timed: %d" \
            [dict size $spare_hold] $worst_si $worst_name $timed_d]
    } else {
        lappend table "spare flops: none"
    }
    lappend table ""
    finish $table
}

# Core tree
# Sinks are the register clock pins that clk_core reaches, the SRAM clock pins and the spare
# flops among them. The SRAMs are clocked on purpose ahead of the registers, so the skew is also
# given without them.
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
    set slew [pin_slew $pin]
    if {$slew eq ""} {
        set slew 0.0
    }
    lappend sram_rows [list [plain_name $inst] [arrival $pin max rise] [expr {$register_median - [arrival $pin max rise]}] $slew]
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

# Spare flops by domain
# A lane's spares stay out of its insertion, spread and mismatch, which the statement defines
# over the 18 capture flops. Their arrival counts from the lclk pin, like the capture flops'.
set domain_spares {}
dict for {name entry} $spares {
    lassign $entry inst cluster index
    set clock_pin [sta_pin [$inst findITerm CLK]]
    set clocks {}
    foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_full_name $clock]
    }
    if {[llength $clocks] != 1} {
        problem "spare flop $name is clocked by [llength $clocks] functional clocks, 1 expected"
        continue
    }
    set clock [lindex $clocks 0]
    set late [arrival $clock_pin max rise]
    if {[regexp {^lclk[0-3]$} $clock]} {
        set late [expr {$late - [arrival [get_ports $clock] max rise]}]
    }
    set slew [pin_slew $clock_pin]
    if {$slew eq ""} {
        problem "spare flop $name has no slew at its clock pin"
        set slew 0.0
    }
    dict lappend domain_spares $clock [list $name $cluster $index $late $slew {*}[dict get $spare_hold $name]]
}
foreach lane {0 1 2 3} {
    set flops {}
    if {[dict exists $domain_spares lclk$lane]} {
        set flops [dict get $domain_spares lclk$lane]
    }
    set halves {}
    foreach flop $flops {
        dict lappend halves [lindex $flop 1] [lindex $flop 2]
    }
    set paired 0
    dict for {cluster indices} $halves {
        if {[lsort -unique $indices] eq {0 1}} {
            set paired 1
        }
    }
    if {!$paired} {
        problem "lane $lane: no spare flop pair on lclk$lane"
    }
}

proc spare_summary {clock} {
    if {![dict exists $::domain_spares $clock]} {
        return "spare flops on $clock: none"
    }
    set flops [dict get $::domain_spares $clock]
    set arrivals {}
    set slew 0.0
    set slew_name ""
    foreach flop $flops {
        lassign $flop name cluster index late flop_slew
        lappend arrivals $late
        if {$flop_slew > $slew} {
            set slew $flop_slew
            set slew_name $name
        }
    }
    return [format "spare flops on %s: %d, late arrival %.1f to %.1f ps, worst clock pin slew %.1f ps (%s)" \
        $clock [llength $flops] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $slew $slew_name]
}

# Table
set table {}
lappend table "Clock targets in func at the $corner corner, parasitics $parasitics"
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
    if {[dict exists $domain_spares lclk$lane]} {
        foreach flop [lsort -index 0 [dict get $domain_spares lclk$lane]] {
            lassign $flop name cluster index late slew hold_d hold_si
            lappend table [format "    spare %-16s arrival %6.1f  slew %5.1f  hold D %-7s  hold SI %s" \
                $name $late $slew [show $hold_d] [show $hold_si]]
        }
    }
}
set table [concat $table $slew_rows]
lappend table [spare_summary cfg_clk]
lappend table [spare_summary clk_core]
lappend table ""
lappend table "Spare lane flops, in ps: late clock arrival from the lclk pin, slew at the clock pin and"
lappend table "worst hold slack at D and SI (untimed where no path reaches the pin)"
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
finish $table
