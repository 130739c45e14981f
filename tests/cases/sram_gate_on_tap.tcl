# Bad input for the clock targets: the SRAM clock gate whose tap lies farthest from it leaves the
# source buffer (and repeater) that the tree stage put on its wire and hangs on the tap net itself,
# so the long clock wire ends on the gate's own input. The parasitics are estimated, since the
# changed net is not in the extracted SPEF.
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

# Each SRAM clock gate back through its repeater to its source buffer and tap
set gates 0
set choice ""
set farthest -1.0
foreach inst [$block getInsts] {
    if {![string match *sram_clock_gate* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set clock [$inst findITerm CLK]
    set wire [$clock getNet]
    if {$wire eq "NULL"} {
        puts "sram gate on tap: [plain_name $inst] has no clock net"
        continue
    }
    set source [net_source $wire]
    set path {}
    if {$source ne "" && [regexp {^sram_clock_repeater_\d+$} [plain_name $source]]} {
        lappend path [plain_name $source]
        set source [net_source [[$source findITerm A] getNet]]
    }
    if {$source eq "" || ![regexp {^sram_clock_source_\d+$} [plain_name $source]]} {
        set found [expr {$source eq "" ? "nothing" : [plain_name $source]}]
        puts "sram gate on tap: [plain_name $inst] is fed by $found, not by a sram_clock_source buffer"
        continue
    }
    set tap [[$source findITerm A] getNet]
    set tap_driver [net_source $tap]
    if {$tap_driver eq ""} {
        set tap_driver $source
    }
    lassign [center $tap_driver] tap_x tap_y
    lassign [center $inst] gate_x gate_y
    set distance [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
    puts [format "sram gate on tap: %s on %s by %s, %.1f um from the tap's driver %s" [plain_name $inst] [$tap getName] \
        [join [concat [plain_name $source] $path] " and "] $distance [plain_name $tap_driver]]
    if {$distance > $farthest} {
        set farthest $distance
        set choice [list $inst $tap]
    }
}
if {!$gates} {
    puts "sram gate on tap: no SRAM clock gate in the layout"
    exit 1
}
if {$choice eq ""} {
    puts "sram gate on tap: none of the $gates SRAM clock gates hangs on a source buffer, so the case cannot be made"
    exit 1
}

lassign $choice gate tap
set clock [$gate findITerm CLK]
$gate setDoNotTouch 0
[$clock getNet] setDoNotTouch 0
$tap setDoNotTouch 0
$clock disconnect
$clock connect $tap

puts [format "sram gate on tap: %s/CLK moves onto %s, %.1f um away" [plain_name $gate] [$tap getName] $farthest]
write_db $::env(CASE_OUT)
