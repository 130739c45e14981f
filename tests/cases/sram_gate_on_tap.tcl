# Bad input for the clock targets: an SRAM clock gate leaves the source buffer (and repeater) that
# the tree stage put on its wire and hangs straight on a tap net of the SRAM clock sources, so a
# long clock wire ends on the gate's own input. The gate and tap are the pair farthest apart, not
# a gate and its own tap: a tree buffer can drive an own tap 91 um away with the gate input still
# near 50 ps at SS. The parasitics are estimated, since the changed net is not in the extracted SPEF.
# Reads CASE_IN and writes CASE_OUT (databases).

source flow/settings.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SRAM clock gates that hang on a source buffer, through its repeater where there is one
set gates {}
set total 0
foreach inst [$block getInsts] {
    if {![string match *sram_clock_gate* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    incr total
    set wire [[$inst findITerm CLK] getNet]
    set source [expr {$wire eq "NULL" ? "" : [net_source $wire]}]
    if {$source ne "" && [regexp {^sram_clock_repeater_\d+$} [plain_name $source]]} {
        set source [net_source [[$source findITerm A] getNet]]
    }
    if {$source eq "" || ![regexp {^sram_clock_source_\d+$} [plain_name $source]]} {
        set found [expr {$source eq "" ? "nothing" : [plain_name $source]}]
        puts "sram gate on tap: [plain_name $inst] is fed by $found, not by a sram_clock_source buffer"
        continue
    }
    lappend gates $inst
}
if {!$total} {
    puts "sram gate on tap: no SRAM clock gate in the layout"
    exit 1
}
if {![llength $gates]} {
    puts "sram gate on tap: none of the $total SRAM clock gates hangs on a source buffer, so the case cannot be made"
    exit 1
}

# Tap nets of the source buffers, by the place of their drivers
set taps {}
foreach inst [$block getInsts] {
    if {![regexp {^sram_clock_source_\d+$} [plain_name $inst]]} continue
    set tap [[$inst findITerm A] getNet]
    set driver [net_source $tap]
    if {$driver eq ""} {
        set driver $inst
    }
    dict set taps [$tap getName] [list $tap [center $driver] [plain_name $driver]]
}

set farthest -1.0
foreach gate $gates {
    lassign [center $gate] gate_x gate_y
    dict for {name entry} $taps {
        lassign $entry tap place driver
        lassign $place tap_x tap_y
        set distance [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
        if {$distance > $farthest} {
            set farthest $distance
            set choice [list $gate $tap $driver]
        }
    }
}

lassign $choice gate tap driver
set clock [$gate findITerm CLK]
$gate setDoNotTouch 0
[$clock getNet] setDoNotTouch 0
$tap setDoNotTouch 0
$clock disconnect
$clock connect $tap

puts [format "sram gate on tap: %s/CLK moves onto %s, %.1f um from its driver %s" [plain_name $gate] [$tap getName] $farthest $driver]
write_db $::env(CASE_OUT)
