# Flow checks on the stitched global placement; any finding fails the run

source flow/settings.tcl

set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "check: $text"
}

read_libraries
read_db $::env(STAGE_IN)

# Constraints that match nothing
# Every query of the SDC is wrapped, so that a pattern that finds nothing is listed.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::raw_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::raw_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
load_views
foreach query $unmatched {
    finding "$::env(SDC_FILE): $query matches nothing"
}

# Unconstrained endpoints and the rest of check_setup
sta::with_output_to_variable setup_text {
    check_setup -verbose
}
foreach line [split [string trim $setup_text] "\n"] {
    if {[string trim $line] ne ""} {
        finding "check_setup: [string trim $line]"
    }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other and
# from the rows
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        finding "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        finding "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            finding "macro $name overlaps [plain_name $other]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
            [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            finding "macro $name overlaps row [$row getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 9} {
    finding "[llength $macros] macros, 9 expected"
}

# Supplies: every supply pin on its net, and the grid reaching every cell once the cells stand
# in their rows (a scratch legalization, not saved)
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            finding "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        finding "check_power_grid $net: $message"
    }
}

set report [open $::env(STAGE_DIR)/checks.rpt w]
foreach text $findings {
    puts $report $text
}
close $report
if {[llength $findings]} {
    error "[llength $findings] findings, listed in $::env(STAGE_DIR)/checks.rpt"
}
puts "checks: constraints, endpoints, macros and supplies clean"
