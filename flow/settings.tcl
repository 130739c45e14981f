# Settings shared by the layout stages

proc read_libraries {} {
    foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIB_FILES)] {
        read_liberty $lib
    }
}

# Constraints, wire values and layers, once the design has its tracks
proc load_views {} {
    read_sdc $::env(SDC_FILE)

    source $::env(PLATFORM_DIR)/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops drop analysis on the mesh there.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {} {
    write_db $::env(STAGE_DIR)/esc.odb
    write_def $::env(STAGE_DIR)/esc.def
}

# Scan twin of a plain flop: DFFHQN to SDFH and DFFLQN to SDFL, same drive and threshold; empty if none
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        return "SDF${edge}x${drive}_$suffix"
    }
    return ""
}

# Outline figures, in microns: flow/outline/tall.tcl (the statement's) or wide.tcl
if {![info exists ::env(OUTLINE)] || ![file exists flow/outline/$::env(OUTLINE).tcl]} {
    error "settings: OUTLINE must name a file of flow/outline/"
}
source flow/outline/$::env(OUTLINE).tcl

# Instance name without the escapes that the netlist puts before brackets
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Core box in microns: {x0 y0 x1 y1}
proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Centre of lane group i on the west edge; lane 0 is the northern one
proc lane_center_y {lane} {
    lassign [core_box] x0 y0 x1 y1
    set bottom [expr {$y0 + $::lane_span_bottom}]
    return [expr {$y1 - ($lane + 0.5) * ($y1 - $bottom) / 4.0}]
}

# Root of the clock tree that reaches a pin, through clock gates, buffers and inverters;
# returns {root inversions}
proc clock_root {iterm} {
    set inversions 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list [$net getName] $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB\d|INV)} $master -> kind]} {
            if {$kind eq "INV"} {
                incr inversions
            }
            set iterm [$inst findITerm A]
        } else {
            return [list [plain_name $inst] $inversions]
        }
    }
}

# Flops that may feed only the next flop, so no chain may end on them: a synchronizer's first
# stage, and the first flop of a spare pair, which a later fix may use as one
proc feeds_next_only {inst} {
    return [regexp {stage1_q|^spare_\d+_flop0$} [plain_name $inst]]
}

# Location of an instance in microns
proc scan_location {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# Clock arrival at a pin, late, at the slow corner
proc clock_arrival {pin} {
    return [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
}

# Net at the top of the tree that clocks a pin: the first one not driven by a buffer or a gate
proc tree_root_net {iterm} {
    set net [$iterm getNet]
    while 1 {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
            return $net
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
}

# Flops below a clock net, depth first: {flops sum_of_arrivals count}, each flop {inst arrival x y}.
# At each net the branches go in order of their mean clock arrival, latest first, and the flops
# on the net itself come last, since they are the earliest below it.
proc tree_order {net} {
    set branches {}
    set flops {}
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF[HL]x} $master]} {
            set arrival [clock_arrival $iterm]
            lassign [scan_location $inst] x y
            lappend flops [list $inst $arrival $x $y]
            set sum [expr {$sum + $arrival}]
            incr count
        } elseif {[regexp {^(BUF|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [tree_order [$output getNet]] members branch_sum branch_count
                    if {$branch_count} {
                        lappend branches [list $members [expr {$branch_sum / $branch_count}]]
                        set sum [expr {$sum + $branch_sum}]
                        incr count $branch_count
                    }
                }
            }
        }
    }
    set order {}
    foreach branch [lsort -real -decreasing -index 1 $branches] {
        lappend order {*}[lindex $branch 0]
    }
    lappend order {*}[lsort -real -decreasing -index 1 $flops]
    return [list $order $sum $count]
}
