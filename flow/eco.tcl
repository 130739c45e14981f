# Timing and port ECO on the routed layout, in both modes at the slow and fast corners

source flow/settings.tcl

# Libraries
set slow_libraries [concat $::env(LIB_FILES_SS) $::env(MACRO_LIB_FILES)]
set fast_libraries [concat [string map {_SS_ _FF_} $::env(LIB_FILES_SS)] $::env(MACRO_LIB_FILES)]
foreach lib [lsort -unique [concat $slow_libraries $fast_libraries]] {
    read_liberty $lib
}

set ::clock_tree_built 1
read_db $::env(STAGE_IN)

# Modes
# The earlier stages time the functional mode alone. Here shift mode is loaded beside it, because
# in shift mode the register port's flops and the SRAMs share scan_clk, so paths that cross
# clocks in the functional mode become hold paths.
set_mode func
load_views
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Extracted wires in every scene
# The repair reads the sign-off's SPEF of the routed layout, which counts the vias' resistance;
# our own extraction leaves it out and read hold at FF 3 to 5 ps better. Our extraction serves
# only for the report after the changes, whose nets the sign-off has not seen.
proc use_spef {spef name} {
    read_spef -name $name $spef
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libraries -spef $name
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libraries -spef $name
    }
}

proc extract {spef} {
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    use_spef $spef routed
}

proc report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "eco %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup $tns $hold]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        report_checks -path_delay min -scenes $scene -format end -group_path_count 5 > $::out/hold_${label}_$scene.rpt
        report_checks -path_delay max -scenes $scene -format end -group_path_count 5 > $::out/setup_${label}_$scene.rpt
    }
    return [list $setup $hold]
}

use_spef $::env(SPEF) signoff
lassign [report_slack before] setup_before hold_before

# Hold margin
# The margin covers what this timer reads better than the sign-off on the same SPEF. The
# sign-off's worst hold paths of the routed layout, at FF and SS in both modes, are timed here
# again, and the largest gap, rounded up to the next 0.5 ps, is the margin.
proc signoff_hold_ends {report} {
    set ends {}
    set last ""
    set end ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {\s[v^]\s+(\S+)\s+\(} $line -> name]} {
            set last $name
        } elseif {[regexp {data arrival time} $line] && $end eq ""} {
            set end $last
        } elseif {[regexp {^\s+([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            if {$end eq ""} {
                error "eco: a path without an endpoint pin in $report"
            }
            lappend ends [list $end [expr {1000.0 * $slack}]]
            set last ""
            set end ""
        }
    }
    close $file
    if {![llength $ends]} {
        error "eco: no paths in $report"
    }
    return $ends
}

set gap_report [open $out/hold_gap.rpt w]
puts $gap_report [format "%-6s %-6s %-60s %9s %9s %7s" mode corner endpoint sign-off flow gap]
set hold_gap -1e9
foreach mode {func shift} {
    foreach {corner scene} [list FF ${mode}_fast SS ${mode}_slow] {
        foreach end [signoff_hold_ends $::env(SIGNOFF_TIMING)/$mode/$corner/hold.rpt] {
            lassign $end name signoff_slack
            set escaped [string map {[ \\[ ] \\]} $name]
            if {[string first / $name] >= 0} {
                set pin [get_pins $escaped]
            } else {
                set pin [get_ports $escaped]
            }
            set path [find_timing_paths -to $pin -path_delay min -scenes $scene]
            if {$path eq ""} {
                error "eco: no hold path to $name in $scene"
            }
            set flow_slack [get_property $path slack]
            set gap [expr {$flow_slack - $signoff_slack}]
            set hold_gap [expr {max($hold_gap, $gap)}]
            puts $gap_report [format "%-6s %-6s %-60s %9.1f %9.1f %7.1f" $mode $corner $name $signoff_slack $flow_slack $gap]
        }
    }
}
set hold_margin [expr {max(0.5, ceil(2.0 * $hold_gap) / 2.0)}]
puts $gap_report [format "largest gap %.1f ps, hold margin %.1f ps" $hold_gap $hold_margin]
close $gap_report
puts [format "eco: this timer reads hold up to %.1f ps better than the sign-off, margin %.1f ps" $hold_gap $hold_margin]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits_before.rpt
set report [open $out/limits_before.rpt]
set limit_misses [regexp -all {VIOLATED} [read $report]]
close $report

# Ports without a buffer
# Every signal port must meet a buffer or an inverter alone, so that the cells behind it see a
# known drive or load. Clock ports have their tree, and nets under dont_touch (the lane data with
# their delay cells) keep their own cells.
proc buffer_only {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
            return 0
        }
    }
    return 1
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0 || [buffer_only $net]} continue
    lappend bare_ports $bterm
}
puts "eco: [llength $bare_ports] ports meet logic with no buffer"

# SRAM clock buffers and clock gates that the lead step resizes (flow/sram_leads.tcl)
set lead_swaps {}
set file [open $::env(SRAM_LEADS)]
foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] == 2} {
        lappend lead_swaps $line
    } elseif {$line ne ""} {
        error "eco: cannot read '$line' in $::env(SRAM_LEADS)"
    }
}
close $file
puts "eco: [llength $lead_swaps] clock cells to resize for SRAM leads and clock gate slew"

# Repair
# Only a miss on extracted wires, a bare port or an SRAM lead starts a round, which then reroutes
# just the nets that it touched. A round can push a neighbouring end under the margin (in release
# 1.4's first layout a scan input at SS went from +2.0 to -4.5 ps), so the round repeats on its own
# extraction, up to three times, while an end stays under the margin there. In release 1.6's second
# layout one round left this timer's worst hold at +4.9 ps, under the 6.0 ps margin, and the
# sign-off read one end 0.2 ps short.
set rounds 0
set rerouted 0
set setup_now $setup_before
set hold_now $hold_before
while {$rounds < 3 && ($setup_now < 0 || $hold_now < ($rounds ? $hold_margin : 0)
        || ($rounds == 0 && ($limit_misses > 0 || [llength $bare_ports] > 0 || [llength $lead_swaps] > 0)))} {
    incr rounds

    # Cells before the changes, to find what moves
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental

    # A buffer at each bare port, placed at the pin. The port keeps its own net, whose name the
    # netlist gives to the port, and the cells behind it move to a new inner net.
    set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    foreach bterm [expr {$rounds == 1 ? $bare_ports : {}}] {
        set name [string map {[ _ ] _} [$bterm getName]]
        set outer [$bterm getNet]
        set inner [odb::dbNet_create $block port_net_$name]
        set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
        # The spare clock gates are dont_touch, and scan_en reaches their test enables.
        foreach iterm [$outer getITerms] {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $inner
            $inst setDoNotTouch $kept
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $outer
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $outer
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$pin xMin] [$pin yMin]
        $buffer setPlacementStatus PLACED
    }

    foreach swap [expr {$rounds == 1 ? $lead_swaps : {}}] {
        lassign $swap name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no clock cell $name"
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
    }

    # Only the ends under the margin get hold cells.
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only

    # New and resized cells are legalized around the others, which stay where they are.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # The wires of every net on a new, resized or moved cell go, so that routing lays them again.
    set changed_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "eco: round $rounds, [dict size $changed_nets] nets rerouted"
    incr rerouted [dict size $changed_nets]

    detailed_route -output_drc $out/route_drc.rpt -verbose 1
    set report [open $out/route_drc.rpt]
    puts "violations left by the router: [regexp -all {violation type} [read $report]]"
    close $report
    set antennas [check_antennas -report_file $out/antenna.rpt]
    puts "antenna violations after the ECO: $antennas"

    # Extracted timing after the round
    extract $out/eco.spef
    lassign [report_slack after] setup_now hold_now
}
if {!$rounds} {
    puts "eco: no miss on extracted wires, nothing changed"
}
global_connect
check_placement

puts "eco: $rounds rounds, $rerouted nets rerouted"

save_stage
