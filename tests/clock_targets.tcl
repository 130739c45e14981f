# Clock tree targets of the final layout at one corner and in one mode

source flow/settings.tcl

set limits [dict create \
    core_skew 80.0 core_insertion 350.0 lane_insertion 120.0 lane_spread 15.0 lane_mismatch 60.0 clock_slew 60.0 \
    sram_lead_min 45.0 sram_lead_max 55.0]
foreach key [dict keys $limits] {
    set name "[string toupper $key]_PS"
    if {[info exists ::env($name)]} {
        dict set limits $key [expr {double($::env($name))}]
    }
}

set corner $::env(CORNER)
switch -- $corner {
    slow {set libraries $::env(LIB_FILES_SS)}
    typical {set libraries [string map {_SS_ _TT_} $::env(LIB_FILES_SS)]}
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
    if {$text ni $::problems} {
        lappend ::problems $text
    }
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

# Worst slew of both transitions at a pin or port; empty where no clock of the mode reaches it.
# The timer gives a constant pin a slew too, so the pin's clocks decide.
proc pin_slew {pin} {
    if {![llength [get_property $pin clocks]]} {
        return ""
    }
    set worst ""
    foreach transition {rise fall} {
        set value [get_property $pin slew_max_$transition]
        if {$value ne "" && $value > 0.0 && ($worst eq "" || $value > $worst)} {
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
# built to meet it, and the other corners are reported. The clock network check below covers
# these pins again, with every other pin of the trees.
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
set slew_rows [list \
    [format "%-34s %9.1f %9.1f  %s" "clock pin slew, $mode (worst)" $slew_max [dict get $limits clock_slew] $slew_verdict] \
    "    at $slew_pin"]

# Clock network
# Every pin that a clock of the mode reaches from its port: buffers, inverters and delay cells,
# the clock multiplexers, the clock gates (the RTL's, the SRAM gates and the spare gates) and the
# register and SRAM clock pins. The walk follows the netlist, not the timer, so a pin that no
# clock reaches still counts, and a load of any other kind stops the check. The limit binds at
# every corner.
proc gate_kind {inst} {
    set name [plain_name $inst]
    if {[string match *sram_clock_gate* $name]} {
        return "SRAM clock gate"
    }
    if {[regexp {^spare_clock_gate_\d+$} $name]} {
        return "spare clock gate"
    }
    return "RTL clock gate"
}

# Class of a pin that a clock net drives, and the output that carries the clock on (empty for a
# sink); an empty class where the pin is of no clock tree cell
proc load_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set terminal [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        if {[string equal -nocase $terminal clk]} {
            return [list "SRAM clock pin" ""]
        }
    } elseif {[string match ICG* $master]} {
        if {$terminal eq "CLK"} {
            return [list "[gate_kind $inst] CLK" GCLK]
        }
    } elseif {[regexp {^(BUF|INV)} $master]} {
        return [list "buffer and inverter input" Y]
    } elseif {[regexp {^HB\d} $master]} {
        return [list "delay cell input" Y]
    } elseif {[string match AO22* $master] && [string match *clock_mux* [$inst getName]]} {
        return [list "clock multiplexer input" Y]
    } elseif {[regexp {^(S?DFF|SDF|DLL|DHL|DLH)} $master] && $terminal eq "CLK"} {
        return [list "register clock pin" ""]
    }
    return [list "" ""]
}

set output_classes [dict create \
    "buffer and inverter input" "buffer and inverter output" \
    "delay cell input" "delay cell output" \
    "clock multiplexer input" "clock multiplexer output" \
    "RTL clock gate CLK" "RTL clock gate GCLK" \
    "SRAM clock gate CLK" "SRAM clock gate GCLK" \
    "spare clock gate CLK" "spare clock gate GCLK"]
set class_order [list "clock port" "clock multiplexer input" "clock multiplexer output" \
    "buffer and inverter input" "buffer and inverter output" "delay cell input" "delay cell output" \
    "RTL clock gate CLK" "RTL clock gate GCLK" "SRAM clock gate CLK" "SRAM clock gate GCLK" \
    "spare clock gate CLK" "spare clock gate GCLK" "register clock pin" "SRAM clock pin"]

set sources [dict get {func {clk_core lclk0 lclk1 lclk2 lclk3 cfg_clk} shift scan_clk} $mode]
set network {}
set queue {}
set source_pins {}
foreach source $sources {
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        problem "clock port $source is missing or unconnected"
        continue
    }
    lappend network [list "clock port" $source [get_ports $source]]
    lappend queue [list [$bterm getNet] $source]
    dict set source_pins $source 1
}
set visited {}
set foreign {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net source
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $visited $name]} continue
        dict set visited $name 1
        lassign [load_class $iterm] class output
        if {$class eq ""} {
            lappend foreign "[string map {\\ ""} $name] on [$net getName]"
            continue
        }
        lappend network [list $class [string map {\\ ""} $name] [sta_pin $iterm]]
        dict incr source_pins $source
        if {$output eq ""} continue
        set out [[$iterm getInst] findITerm $output]
        lappend network [list [dict get $output_classes $class] [string map {\\ ""} "[[$iterm getInst] getName]/$output"] [sta_pin $out]]
        dict incr source_pins $source
        if {[$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $source]
        }
    }
}
if {[llength $foreign]} {
    problem "clock nets reach [llength $foreign] pins of no clock tree cell: [join [lrange $foreign 0 4] {, }]"
}

set class_stats {}
set measured {}
set unmeasured {}
foreach entry $network {
    lassign $entry class name pin
    set slew [pin_slew $pin]
    dict lappend class_stats $class $slew
    if {$slew eq ""} {
        lappend unmeasured "$name ($class)"
    } else {
        lappend measured [list $slew $class $name]
    }
}
if {[llength $unmeasured]} {
    problem "no clock of $mode reaches [llength $unmeasured] pins of the clock network: [join [lrange $unmeasured 0 4] {, }]"
}
set measured [lsort -real -decreasing -index 0 $measured]
set slew_limit [dict get $limits clock_slew]
set over 0
set class_over {}
foreach entry $measured {
    lassign $entry slew class name
    if {$slew > $slew_limit} {
        incr over
        dict incr class_over $class
    }
}
lassign [lindex $measured 0] tree_worst tree_class tree_pin
if {$tree_worst eq ""} {
    set tree_worst 0.0
}
set tree_verdict [expr {$over ? "MISS" : "pass"}]
set walked {}
foreach entry $network {
    dict set walked [lindex $entry 1] 1
}
set off_network {}
foreach pin $clock_pins {
    if {![dict exists $walked [get_full_name $pin]]} {
        lappend off_network [get_full_name $pin]
    }
}
if {[llength $off_network]} {
    problem "[llength $off_network] register clock pins lie off the clock network walked from [join $sources {, }]: [join [lrange $off_network 0 4] {, }]"
}

lappend slew_rows [format "%-34s %9.1f %9.1f  %s" "clock tree pin slew, $mode (worst)" $tree_worst $slew_limit $tree_verdict]
lappend slew_rows "    at $tree_pin ($tree_class)"
set network_rows {}
lappend network_rows "Clock network in $mode: [llength $network] pins ([join [lmap {source count} $source_pins {format "%s %d" $source $count}] {, }])"
lappend network_rows [format "  %-28s %7s %8s  %s" class pins "worst" "at"]
foreach class $class_order {
    if {![dict exists $class_stats $class]} {
        lappend network_rows [format "  %-28s %7d %8s" $class 0 -]
        continue
    }
    set worst ""
    set worst_name ""
    foreach entry $measured {
        if {[lindex $entry 1] eq $class} {
            lassign $entry worst - worst_name
            break
        }
    }
    set pins [llength [dict get $class_stats $class]]
    lappend network_rows [format "  %-28s %7d %8s  %s" $class $pins [show $worst] $worst_name]
    if {[dict exists $class_over $class]} {
        lappend misses [format "clock tree pin slew, %s, %s: %d of %d pins over %.1f ps, worst %.1f ps at %s" \
            $mode $class [dict get $class_over $class] $pins $slew_limit $worst $worst_name]
    }
}
lappend network_rows "Worst clock network pins, slew in ps ($over over [format %.1f $slew_limit] ps)"
foreach entry [lrange $measured 0 9] {
    lassign $entry slew class name
    lappend network_rows [format "  %8.1f  %-28s %s" $slew $class $name]
}
lappend network_rows ""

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
    set table [concat $table $network_rows]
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

# SRAM clock pins, each behind its own clock gate: lead on the median register and pin slew.
# The median counts the spare flops; the latest functional register does not.
set register_late {}
set functional_latest ""
set functional_name ""
foreach pin $core_pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set late [arrival $pin max rise]
    lappend register_late $late
    if {![string match spare_* [plain_name $inst]] && ($functional_latest eq "" || $late > $functional_latest)} {
        set functional_latest $late
        set functional_name [get_full_name $pin]
    }
}
set register_late [lsort -real $register_late]
set register_median [lindex $register_late [expr {[llength $register_late] / 2}]]
set lead_min [dict get $limits sram_lead_min]
set lead_max [dict get $limits sram_lead_max]
set sram_rows {}
foreach pin $core_pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} continue
    set slew [pin_slew $pin]
    if {$slew eq ""} {
        set slew 0.0
    }
    set late [arrival $pin max rise]
    set lead [expr {$register_median - $late}]
    set verdict "for information"
    if {$corner eq "slow"} {
        set verdict pass
        if {$lead < $lead_min || $lead > $lead_max} {
            set verdict MISS
            lappend misses [format "SRAM lead %s %.1f ps, outside %.1f to %.1f ps" [plain_name $inst] $lead $lead_min $lead_max]
        }
    }
    lappend sram_rows [list [plain_name $inst] $late $lead $slew $verdict]
}

# Spare clock gates
# Each gate roots a subtree that holds only clk_core spare flops. A spare that a later change uses
# must meet the core skew and its hold like any register, so at the slow corner none of them may
# arrive after the latest functional register.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [load_class $iterm] class output
        if {$output ne ""} {
            set next [[[$iterm getInst] findITerm $output] getNet]
            if {$next ne "NULL"} {
                set sinks [concat $sinks [tree_sinks $next]]
            }
        } elseif {$class ne ""} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set spare_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_clock_gate_\d+$} [plain_name $inst]]} {
        lappend spare_gates [list [plain_name $inst] $inst]
    }
}
set gate_rows {}
set gated_flops 0
foreach entry [lsort -dictionary -index 0 $spare_gates] {
    lassign $entry name inst
    set gate_arrival [arrival [sta_pin [$inst findITerm CLK]] max rise]
    set gated [[$inst findITerm GCLK] getNet]
    set arrivals {}
    set latest_name ""
    set others {}
    set unclocked {}
    if {$gated ne "NULL"} {
        foreach sink [tree_sinks $gated] {
            set flop [plain_name [$sink getInst]]
            if {![regexp {^spare_\d+_flop[01]$} $flop]} {
                lappend others $flop
                continue
            }
            set late [get_property [sta_pin $sink] arrival_max_rise]
            if {$late eq "" || abs($late) > 1e6} {
                lappend unclocked $flop
                continue
            }
            if {![llength $arrivals] || $late > [tcl::mathfunc::max {*}$arrivals]} {
                set latest_name $flop
            }
            lappend arrivals $late
        }
    }
    incr gated_flops [expr {[llength $arrivals] + [llength $unclocked]}]
    if {[llength $unclocked]} {
        problem "spare gate $name: [llength $unclocked] spare flops behind it have no clock arrival: [join [lrange $unclocked 0 2] {, }]"
    }
    if {[llength $others]} {
        lappend misses "spare gate $name clocks [llength $others] registers that are no spare flops: [join [lrange $others 0 2] {, }]"
    }
    if {![llength $arrivals]} {
        set verdict "cannot measure"
        if {![llength $unclocked]} {
            set verdict MISS
            lappend misses "spare gate $name clocks no spare flop"
        }
        lappend gate_rows [format "  %-20s %5d %8.1f %8s %8s %8s  %s" $name [llength $unclocked] $gate_arrival - - - $verdict]
        continue
    }
    set arrivals [lsort -real $arrivals]
    set latest [lindex $arrivals end]
    set verdict "for information"
    if {$corner eq "slow"} {
        set verdict pass
        if {$latest > $functional_latest} {
            set verdict MISS
            lappend misses [format "spare gate %s: spare flop %s at %.1f ps, after the latest functional register at %.1f ps" \
                $name $latest_name $latest $functional_latest]
        }
    }
    lappend gate_rows [format "  %-20s %5d %8.1f %8.1f %8.1f %8.1f  %s" $name [llength $arrivals] $gate_arrival \
        [lindex $arrivals 0] [lindex $arrivals [expr {[llength $arrivals] / 2}]] $latest $verdict]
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
set table [concat $table $network_rows]
lappend table [format "SRAM clock pins, in ps: late arrival, lead on the median register (%.1f ps), pin slew;" $register_median]
lappend table [format "the lead must lie within %.1f to %.1f ps at the slow corner" $lead_min $lead_max]
lappend table [format "  %-26s %8s %8s %8s  %s" SRAM arrival lead slew verdict]
foreach row [lsort -index 0 $sram_rows] {
    lassign $row name late lead slew verdict
    lappend table [format "  %-26s %8.1f %8.1f %8.1f  %s" $name $late $lead $slew $verdict]
}
lappend table ""
if {[llength $gate_rows]} {
    lappend table "Spare clock gates, in ps: late arrival at the gate's CLK and at the spare flops behind it"
    lappend table [format "(earliest, median, latest), against the median register (%.1f ps) and the latest functional" $register_median]
    lappend table [format "register (%.1f ps at %s)" $functional_latest $functional_name]
    lappend table [format "  %-20s %5s %8s %8s %8s %8s  %s" gate flops CLK earliest median latest verdict]
    set table [concat $table $gate_rows]
    lappend table "  spare flops behind a spare gate: $gated_flops of [dict size $spares]"
} else {
    lappend table "Spare clock gates: none in this layout"
}
lappend table ""
lappend table "Per bit, in ps: late data and clock delays, and the worst mismatch over both flops, both"
lappend table "transitions and both late and early arrivals"
lappend table [format "  %-16s %8s %8s %8s %9s" bit data "clk rise" "clk fall" mismatch]
set table [concat $table $lines]
lappend table ""
finish $table
