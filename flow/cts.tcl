# Clock trees and the scan order on them

source flow/settings.tcl

# Corners
# The slow corner builds the trees; the fast one counts the hold ends around the scan order.
define_corners slow fast
set fast_libraries [string map {_SS_ _FF_} $::env(LIB_FILES_SS)]
foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libraries $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)
load_views

set block [ord::get_db_block]

# Spare flops
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_flop} [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

source flow/clock_wires.tcl

# Lane trees
source flow/lane_clocks.tcl

# Scan clock tree
# scan_clk reaches the six clock multiplexers: the core and register port ones beside its pin,
# and the four lane ones along the west edge. A chain of buffers about 45 um apart runs west
# along the south band and north along the west edge, and each multiplexer hangs on the chain
# buffer just before it. In the functional mode the net is held by case analysis, so the tree
# builder does not see it.
set scan_buffer BUFx4_ASAP7_75t_L
set scan_step 45.0
set scan_x 6.0
set scan_y 3.0
set scan_net [[$block findBTerm scan_clk] getNet]
lassign [pin_center [$block findBTerm scan_clk]] scan_pin_x scan_pin_y
proc scan_path_position {x y} {
    if {$y < 2 * $::scan_y && $x > $::scan_x} {
        return [expr {$::scan_pin_x - $x}]
    }
    return [expr {$::scan_pin_x - $::scan_x + $y}]
}
set muxes {}
foreach load [input_iterms $scan_net] {
    lassign [[$load getInst] getLocation] x y
    lappend muxes [list $load [scan_path_position [microns $x] [microns $y]]]
}
set muxes [lsort -real -index 1 $muxes]
set path_end [lindex $muxes end 1]
set driver_net $scan_net
set scan_clock_cells {}
set position 0.0
set index 0
while {$position <= $path_end} {
    if {$position < $scan_pin_x - $scan_x} {
        set x [expr {$scan_pin_x - $position}]
        set y $scan_y
    } else {
        set x $scan_x
        set y [expr {$position - ($scan_pin_x - $scan_x)}]
    }
    set loads {}
    foreach mux $muxes {
        lassign $mux load mux_position
        if {$mux_position >= $position && $mux_position < $position + $scan_step} {
            lappend loads $load
        }
    }
    set buffer [add_driver $scan_buffer scan_clock_$index $driver_net $loads $x $y CLOCK]
    set driver_net [[$buffer findITerm Y] getNet]
    lappend scan_clock_cells $buffer
    set position [expr {$position + $scan_step}]
    incr index
}
puts "scan clock: $index buffers to [llength $muxes] clock multiplexers"

# The tree builder and the repairs keep their hands off the lane and scan trees: the lane
# delays are matched by the data delay cells, and the scan tree is held by case analysis here.
foreach inst [concat $lane_clock_cells $scan_clock_cells] {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
}
foreach net $lane_clock_nets {
    $net setDoNotTouch 1
}

# SRAM clock gates
# Each SRAM has a clock gate of its own in front of its clock pin. The gates come off the core
# clock net while the tree is built, so that the macros get no macro tree of their own and the
# tree builder builds nothing below the gates. Each gate is hung on a tree net afterwards.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate [net_driver [$pin getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]
            || [string first sram_clock_gate [plain_name $gate]] < 0} {
        error "SRAM clocks: [plain_name $inst] is not clocked by its own SRAM clock gate"
    }
    lappend sram_gates [list $pin $gate]
    [$gate findITerm CLK] disconnect
}

detailed_placement
estimate_parasitics -placement

# Core and register port trees
# The leaves drive up to 24 flop clock pins within 18 um, a little more than the 14 um bank
# channel, so that one leaf serves the write buffer and staging flops of both banks of a pair.
# LVT buffers gave 300 to 320 ps of insertion (depth 7 to 9 from the south edge), too near the
# 350 ps target before routing; the SLVT buffers of the same sizes give about 260.
set_cts_config -skip_nets [lmap net $lane_clock_nets {$net getName}]
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 18 \
    -max_slew 60 \
    -max_skew 30 \
    -no_gate_clones
estimate_parasitics -placement

# A tree net below a clock gate stops with its enable, so only free-running nets may clock an SRAM
# or the ready flop.
proc free_running {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 0
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
}

# SRAM clocks
# Each SRAM clock pin gets a buffer of its own beside it, behind its clock gate, since the gate
# cannot drive the pin within the clock slew limit. The gate stands next to that buffer and is fed
# from the tree net whose arrival puts the SRAM about 50 ps ahead of the core's median register at
# the slow corner. Their inputs need 50 ps of hold at every corner, which a clock in step with the
# write buffers would pay with several hold cells on each of the 266 inputs of a bank. An early
# SRAM clock costs nothing on the read side, whose data then leaves earlier.
set sram_lead [expr {[info exists ::env(SRAM_LEAD_PS)] ? $::env(SRAM_LEAD_PS) : 50.0}]
set sram_buffers {BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L}
set sram_path_delay 62.0

# Functional registers of the core: no SRAM and no spare flop
proc core_register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [lsort -real $arrivals]
}
set latencies [core_register_arrivals]
set register_median [lindex $latencies [expr {[llength $latencies] / 2}]]
set register_latest [lindex $latencies end]
set sram_target [expr {$register_median - $sram_lead}]

# Taps lie below the core clock multiplexer, so that the SRAMs take scan_clk in shift mode.
proc below_core_mux {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        if {[string match u_core_clock_mux.* [plain_name $driver]]} {
            return 1
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [get_pins "[$inst getName]/Y"]
    if {[lsearch [lmap clock [get_property $output clocks] {get_name $clock}] clk_core] < 0} continue
    set net [[$inst findITerm Y] getNet]
    if {![free_running $net] || ![below_core_mux $net]} continue
    lassign [$inst getLocation] x y
    lappend taps [list $net [get_property $output arrival_max_rise] [microns $x] [microns $y]]
}

# Far taps
# A clock pin that hangs on a distant tap gets the wire from a buffer beside the tap's driver, so
# that no input pin carries a long wire, and a repeater half way where the estimated slew at the
# pin is still over 45 ps at the slow corner. A tap within 20 um takes the pin straight.
set far_slew 45.0
set near_tap 20.0
set far_sources {BUFx4_ASAP7_75t_SL 16.0 BUFx8_ASAP7_75t_SL 15.0 BUFx12f_ASAP7_75t_SL 13.0 BUFx4_ASAP7_75t_L 20.0 BUFx8_ASAP7_75t_L 19.0}
set repeater_delay 17.0
set repeater_reach 80.0

proc pin_slew_max {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Sink on a tap, directly or by a source buffer: returns the cells added
proc hang_far {sink tap source prefix index} {
    if {$source eq "none"} {
        $sink connect $tap
        return {}
    }
    lassign [scan_location [net_driver $tap]] tap_x tap_y
    lassign [scan_location [$sink getInst]] sink_x sink_y
    set added [list [add_driver $source ${prefix}_source_$index $tap [list $sink] [expr {$tap_x + 1.0}] $tap_y CLOCK]]
    estimate_parasitics -placement
    if {[pin_slew_max $sink] > $::far_slew} {
        set wire [$sink getNet]
        $sink disconnect
        lappend added [add_driver $source ${prefix}_repeater_$index $wire [list $sink] \
            [expr {($tap_x + $sink_x) / 2.0}] [expr {($tap_y + $sink_y) / 2.0}] CLOCK]
        estimate_parasitics -placement
    }
    return $added
}

proc unhang_far {sink added} {
    $sink disconnect
    foreach inst [lreverse $added] {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Candidate taps and source buffers, by an estimate of the arrival that they give: the tap's own,
# the source buffer's and the repeater's delay, and 0.2 ps a micron of wire
proc far_candidates {x y reach offset target {direct 1}} {
    set ranked {}
    foreach tap $::taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $reach} continue
        set options $::far_sources
        if {$direct && $distance <= $::near_tap} {
            set options [concat none 0.0 $options]
        }
        foreach {source delay} $options {
            set estimate [expr {$arrival + $delay + $offset + 0.2 * $distance}]
            if {$source ne "none" && $distance > $::repeater_reach} {
                set estimate [expr {$estimate + $::repeater_delay}]
            }
            lappend ranked [list $net $source [expr {abs($estimate - $target)}] $distance]
        }
    }
    return [lsort -real -index 2 $ranked]
}

proc sram_arrival {pin} {
    return [get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise]
}

set index 0
set sram_report [open $::env(STAGE_DIR)/sram_clocks.rpt w]
puts $sram_report [format "%-28s %-26s %-20s %-20s %7s %7s %9s %9s" SRAM tap source "pin buffer" wire "slew" arrival lead]
foreach entry $sram_gates {
    lassign $entry pin gate
    set macro [$pin getInst]
    set box [$pin getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set outline [$macro getBBox]
    if {abs($pin_x - [microns [$outline xMin]]) < abs($pin_x - [microns [$outline xMax]])} {
        set side -1.0
    } else {
        set side 1.0
    }
    set x [expr {$pin_x + 2.0 * $side}]
    set gate_x [expr {$pin_x + 3.5 * $side}]
    move_inst $gate $gate_x $pin_y
    set pin_buffer [add_driver [lindex $sram_buffers 0] sram_clock_$index [[$gate findITerm GCLK] getNet] [list $pin] $x $pin_y CLOCK]
    set gate_clock [$gate findITerm CLK]

    # Every SRAM gate takes a source buffer, even from a near tap, so that the lead step after
    # routing has its size to tune besides the pin buffer's. Bank 6 of the wide layout, hung
    # straight on a tap 17 um away, led by 56.5 ps once routed, and only a pin buffer too weak for
    # the slew limit would have brought it into the window.
    set ranked [far_candidates $gate_x $pin_y 200.0 $sram_path_delay $sram_target 0]
    if {![llength $ranked]} {
        error "SRAM clocks: no tree net within 200 um of [plain_name $macro]"
    }
    # The rough estimate only ranks the taps, and the timer judges the forty best. Ten left four
    # SRAMs of the wide layout 6 to 8 ps short of the lead with this release's netlist.
    set best ""
    set best_error 1e9
    foreach candidate [lrange $ranked 0 39] {
        lassign $candidate tap source
        set added [hang_far $gate_clock $tap $source sram_clock $index]
        set slew [pin_slew_max $gate_clock]
        foreach buffer_master $sram_buffers {
            $pin_buffer swapMaster [[ord::get_db] findMaster $buffer_master]
            estimate_parasitics -placement
            set error [expr {abs([sram_arrival $pin] - $sram_target)}]
            if {$slew > $far_slew} {
                set error [expr {$error + 100.0}]
            }
            if {$error < $best_error} {
                set best [list $tap $source $buffer_master]
                set best_error $error
            }
        }
        unhang_far $gate_clock $added
    }
    lassign $best tap source buffer_master
    $pin_buffer swapMaster [[ord::get_db] findMaster $buffer_master]
    set added [hang_far $gate_clock $tap $source sram_clock $index]
    estimate_parasitics -placement
    set arrival [sram_arrival $pin]
    set slew [pin_slew_max $gate_clock]
    lassign [scan_location [net_driver $tap]] tap_x tap_y
    set wire [expr {abs($tap_x - $gate_x) + abs($tap_y - $pin_y)}]
    set source_text [expr {$source eq "none" ? "none" : "$source x[llength $added]"}]
    puts [format "SRAM clocks: %s at %.1f ps, %.1f ps ahead of the median register, from %s (%.0f um) by %s and %s, gate input slew %.1f ps" \
        [plain_name $macro] $arrival [expr {$register_median - $arrival}] [$tap getName] $wire $source_text $buffer_master $slew]
    puts $sram_report [format "%-28s %-26s %-20s %-20s %7.0f %7.1f %9.1f %9.1f" [plain_name $macro] [$tap getName] $source_text \
        $buffer_master $wire $slew $arrival [expr {$register_median - $arrival}]]
    incr index
}
close $sram_report

# Spare clock gates
# The tree builder has built a subtree of spare flops below each spare clock gate, and hung the
# gate's input on a leaf, where the gate's and the subtree's delay would bring the spares up to
# 100 ps after the core registers. The input moves to the tap that brings the spares' median to
# the core registers' median, with no spare flop later than the latest core register, so that a
# spare that a later change uses meets the core skew and its hold like any register. Each gate
# drives one buffer; the gate is kept from repair and removal once hung.
proc spare_arrivals {gate} {
    set arrivals [lsort -real [lmap flop [lindex [tree_order [[$gate findITerm GCLK] getNet]] 0] {lindex $flop 1}]]
    if {![llength $arrivals]} {
        error "spare clocks: no flop below [$gate getName]"
    }
    return $arrivals
}

set spare_report [open $::env(STAGE_DIR)/spare_clocks.rpt w]
puts $spare_report [format "%-20s %5s %-26s %-22s %7s %7s %9s %9s %9s" gate flops tap source wire slew earliest median latest]
# The gates are listed first, since hanging a gate may remove the buffer that drove its input.
set spare_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_clock_gate_\d+$} [$inst getName]]} {
        lappend spare_gates $inst
    }
}
set spare_index 0
foreach gate $spare_gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {[llength [input_iterms $gated]] != 1 || ![regexp {^BUF} [[[[lindex [input_iterms $gated] 0] getInst] getMaster] getName]]} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$gated getName]] \
            -buffer_name [$gate getName]_buffer -net_name [$gate getName]_buffered
    }
    set gate_clock [$gate findITerm CLK]
    set leaf [$gate_clock getNet]
    set before [spare_arrivals $gate]
    set subtree_median [expr {[lindex $before [expr {[llength $before] / 2}]] - [clock_arrival $gate_clock]}]
    set subtree_latest [expr {[lindex $before end] - [clock_arrival $gate_clock]}]
    $gate_clock disconnect
    if {![llength [input_iterms $leaf]]} {
        set driver [net_driver $leaf]
        if {$driver ne ""} {
            odb::dbInst_destroy $driver
        }
        # The leaf may be a tap that a later gate would try.
        set taps [lsearch -all -inline -not -exact -index 0 $taps $leaf]
        odb::dbNet_destroy $leaf
    }
    lassign [scan_location $gate] gate_x gate_y
    # The spares' median aims at the core median, or lower where the subtree's own spread would
    # otherwise take its latest flop past the latest core register (the wide layout's core tree
    # leaves only 5.6 ps between the two). The gate's own delay (about 25 ps) counts in the
    # subtree's, measured from its input.
    set spare_target [expr {min($register_median, $register_latest - 2.0 - ($subtree_latest - $subtree_median))}]
    set ranked [far_candidates $gate_x $gate_y 200.0 $subtree_median $spare_target]
    set best ""
    set best_error 1e9
    foreach candidate [lrange $ranked 0 7] {
        lassign $candidate tap source
        set added [hang_far $gate_clock $tap $source spare_clock $spare_index]
        set arrivals [spare_arrivals $gate]
        set slew [pin_slew_max $gate_clock]
        set error [expr {abs([lindex $arrivals [expr {[llength $arrivals] / 2}]] - $spare_target)}]
        if {[lindex $arrivals end] > $register_latest - 2.0} {
            set error [expr {$error + 100.0 + [lindex $arrivals end] - $register_latest}]
        }
        if {$slew > $far_slew} {
            set error [expr {$error + 100.0}]
        }
        if {$error < $best_error} {
            set best [list $tap $source]
            set best_error $error
        }
        unhang_far $gate_clock $added
    }
    if {$best eq ""} {
        error "spare clocks: no tree net within 200 um of [$gate getName]"
    }
    lassign $best tap source
    set added [hang_far $gate_clock $tap $source spare_clock $spare_index]
    estimate_parasitics -placement
    set arrivals [spare_arrivals $gate]
    set slew [pin_slew_max $gate_clock]
    lassign [scan_location [net_driver $tap]] tap_x tap_y
    set wire [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
    set source_text [expr {$source eq "none" ? "none" : "$source x[llength $added]"}]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    puts [format "spare clocks: %s, %d flops at %.1f to %.1f ps (median %.1f, core median %.1f, latest %.1f), from %s (%.0f um) by %s, gate input slew %.1f ps" \
        [$gate getName] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $median $register_median $register_latest \
        [$tap getName] $wire $source_text $slew]
    puts $spare_report [format "%-20s %5d %-26s %-22s %7.0f %7.1f %9.1f %9.1f %9.1f" [$gate getName] [llength $arrivals] [$tap getName] \
        $source_text $wire $slew [lindex $arrivals 0] $median [lindex $arrivals end]]
    $gate setDoNotTouch 1
    foreach inst $added {
        $inst setDoNotTouch 1
    }
    incr spare_index
}
puts $spare_report [format "core registers: median %.1f ps, latest %.1f ps" $register_median $register_latest]
close $spare_report

# Scan clock to the core clock multiplexer
# The tree builder moves the core clock multiplexer to the tree's root in the middle of the core,
# about 100 um from the first scan clock buffer, which then read 90 ps of slew at the multiplexer's
# scan input in shift mode. A buffer beside that first one now drives the wire, with a repeater
# half way. The scan clock is held in this mode, so the distance decides.
set scan_source [$block findInst scan_clock_0]
set scan_input [[$block findInst u_core_clock_mux.u_mux] findITerm B1]
lassign [scan_location $scan_source] source_x source_y
lassign [scan_location [$scan_input getInst]] mux_x mux_y
set scan_wire [expr {abs($mux_x - $source_x) + abs($mux_y - $source_y)}]
if {$scan_wire > 40.0} {
    set scan_net [[$scan_source findITerm Y] getNet]
    $scan_net setDoNotTouch 0
    set buffer [add_driver BUFx8_ASAP7_75t_SL scan_clock_core_source $scan_net [list $scan_input] \
        [expr {$source_x + 1.0}] $source_y CLOCK]
    set scan_branch [list $buffer]
    if {$scan_wire > $repeater_reach} {
        lappend scan_branch [add_driver BUFx8_ASAP7_75t_SL scan_clock_core_repeater [[$buffer findITerm Y] getNet] [list $scan_input] \
            [expr {($source_x + $mux_x) / 2.0}] [expr {($source_y + $mux_y) / 2.0}] CLOCK]
    }
    $scan_net setDoNotTouch 1
    foreach inst $scan_branch {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
    puts [format "scan clock: %.0f um to the core clock multiplexer, %d buffers" $scan_wire [llength $scan_branch]]
}

# Register port tree
# In shift mode the register port's flops and the core's hang on scan_clk together, and the short
# register port tree would put every path between the two on hold. Buffers after its multiplexer
# bring its mean arrival up to the core tree's. In the functional mode cfg_clk is asynchronous
# to the core, and its port budgets count from its own mean arrival, so the delay costs nothing.
proc tree_mean_arrival {mux} {
    set sum 0.0
    set count 0
    foreach flop [lindex [tree_order [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]] 0] {
        set sum [expr {$sum + [lindex $flop 1]}]
        incr count
    }
    return [expr {$sum / $count}]
}
estimate_parasitics -placement
set core_mean [tree_mean_arrival u_core_clock_mux.u_mux]
set cfg_before [tree_mean_arrival u_cfg_clock_mux.u_mux]
set cfg_mean $cfg_before
set cfg_delays 0
while {$cfg_mean < $core_mean - 15.0 && $cfg_delays < 12} {
    set mux_net [[[$block findInst u_cfg_clock_mux.u_mux] findITerm Y] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$mux_net getName]] \
        -buffer_name cfg_clock_delay_$cfg_delays -net_name cfg_clock_delay_$cfg_delays
    incr cfg_delays
    estimate_parasitics -placement
    set cfg_mean [tree_mean_arrival u_cfg_clock_mux.u_mux]
}
puts [format "register port tree: mean arrival %.1f ps, %d buffers, now %.1f ps against the core's %.1f ps" \
    $cfg_before $cfg_delays $cfg_mean $core_mean]

# Every register behind a buffer
# The tree builder may leave a small clock without a tree, which sign-off fails. Each register
# clock pin is traced back to its port; where no buffer stands on the way, the net at the pin
# gets one.
proc has_buffer {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return 1
        }
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match AO22* $master]} {
            set net [[$driver findITerm A1] getNet]
        } else {
            break
        }
    }
    return 0
}
set bare_nets {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![has_buffer $iterm]} {
        dict set bare_nets [[$iterm getNet] getName] 1
    }
}
set index 0
foreach name [dict keys $bare_nets] {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets $name] \
        -buffer_name clock_fill_$index -net_name clock_fill_$index
    incr index
}
puts "tree check: [dict size $bare_nets] clock nets reached registers without a buffer"

# A clock gate of the RTL with a few registers gets no tree of its own, and an ICGx1 that drives
# them straight gave 62 ps of clock slew at SS (u_reg_file.u_timeout_gate, eight flops), over the
# 60 ps that every clock pin must meet. Such a gate gets a buffer when its edge at SS is slower
# than 45 ps on estimated wires.
estimate_parasitics -placement
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set slew [get_property [get_pins "[$inst getName]/GCLK"] slew_max_rise]
    if {$slew eq "" || $slew <= 45.0} continue
    set flops_only 1
    foreach iterm [input_iterms $net] {
        if {![regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
            set flops_only 0
        }
    }
    if {!$flops_only} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$net getName]] \
        -buffer_name gate_clock_$gate_buffers -net_name gate_clock_$gate_buffers
    incr gate_buffers
}
puts "gate check: $gate_buffers clock gates driving registers straight got a buffer"

detailed_placement
estimate_parasitics -placement

# Lane data delay cells
source flow/lane_delays.tcl
detailed_placement
estimate_parasitics -placement

# Scan order
# The constraints are read again with the trees built, so that the scan order sees propagated
# clock arrivals. Hold at the fast corner is counted before and after it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set out $::env(STAGE_DIR)

# Ready flop clock
# vec_ready arrives 612 ps after the engine's edge, which leaves 160 ps at 800 ps, and its hold is
# checked against the same edge with no delay at all. With the flop on an ordinary leaf, hold at
# FF took about 110 ps of delay cells on its D path and setup then failed. The flop gets a clock
# buffer of its own, fed from the tree net that gives the best of setup at SS and hold at FF on
# the path from the pin with no delay cell on it, so that hold repair has nothing to do there.
set ready_flop [$block findInst {u_transpose_reader.ready_q$_SDFF_PP0_}]
if {$ready_flop eq "NULL"} {
    error "ready flop: u_transpose_reader.ready_q not found"
}
set ready_pin [$ready_flop findITerm CLK]

# The port's own buffer, which the routed layout needs anyway, goes in now so that the choice
# below counts its delay.
set port_net [[$block findBTerm vec_ready] getNet]
lassign [pin_center [$block findBTerm vec_ready]] pin_x pin_y
set port_buffer [add_driver BUFx2_ASAP7_75t_L port_buffer_vec_ready $port_net [input_iterms $port_net] \
    [expr {$pin_x - 2.0}] $pin_y]

set ready_d [get_pins [$ready_flop getName]/D]
lassign [scan_location $ready_flop] ready_x ready_y

proc ready_slacks {} {
    estimate_parasitics -placement
    set setup [get_property [find_timing_paths -from [get_ports vec_ready] -to $::ready_d -path_delay max -corner slow] slack]
    set hold [get_property [find_timing_paths -from [get_ports vec_ready] -to $::ready_d -path_delay min -corner fast] slack]
    set arrival [get_property [get_pins [$::ready_flop getName]/CLK] arrival_max_rise]
    return [list $setup $hold $arrival]
}

# The core skew target (80 ps at SS, late arrivals) counts the ready flop too, so its clock may
# come at most 72 ps before the latest register's.
set register_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set ready_earliest [expr {[tcl::mathfunc::max {*}$register_arrivals] - 72.0}]

lassign [ready_slacks] setup hold
puts [format "ready flop: on its leaf, setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]

# The flop and the reset gate before it go to SLVT, which takes about 10 ps of setup time and gate
# delay off the slow corner and little off the fast one.
foreach cell [list [get_cells [$ready_flop getName]] [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $ready_d] -filter "direction == output"]]] {
    set master [get_property $cell ref_name]
    if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
        replace_cell $cell $twin
    }
}
set ready_leaf [$ready_pin getNet]
$ready_pin disconnect
# Candidates are the free-running tree nets within 100 um whose own arrival lies up to 120 ps
# before the earliest allowed one, each with a clock buffer of a few sizes beside its driver.
set candidates {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set tap [[$inst findITerm Y] getNet]
    if {$tap eq "NULL" || $tap eq $ready_leaf} continue
    set output [get_pins "[$inst getName]/Y"]
    if {[lsearch [lmap clock [get_property $output clocks] {get_name $clock}] clk_core] < 0} continue
    set tap_arrival [get_property $output arrival_max_rise]
    lassign [scan_location $inst] x y
    if {abs($x - $ready_x) + abs($y - $ready_y) > 100.0 || ![free_running $tap]} continue
    if {$tap_arrival > $ready_earliest || $tap_arrival < $ready_earliest - 120.0} continue
    lappend candidates [list $tap $x $y]
}
set ready_log [open $::env(STAGE_DIR)/ready_clock.rpt w]
puts $ready_log [format "%-28s %-22s %8s %8s %8s %8s" "tap" "buffer" "setup" "hold" "clock" "slew"]
# The buffer stands beside the tap's driver, up to 100 um from the flop. In release 1.4's first
# layout a BUFx2 there gave the flop 70 ps of clock slew at TT, over the 60 ps of every clock pin,
# so a candidate must keep the estimated slew at SS within 45 ps, the bound of the gate buffers.
set ready_slew 45.0
set best ""
set best_score -1e9
foreach candidate $candidates {
    lassign $candidate tap x y
    foreach master {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
        set buffer [add_driver $master ready_clock $tap {} [expr {$x + 1.0}] $y CLOCK]
        $ready_pin connect [[$buffer findITerm Y] getNet]
        lassign [ready_slacks] setup hold arrival
        set slew [get_property [get_pins "[$ready_flop getName]/CLK"] slew_max_rise]
        puts $ready_log [format "%-28s %-22s %8.1f %8.1f %8.1f %8.1f" [$tap getName] $master $setup $hold $arrival $slew]
        set score [expr {min($setup, $hold)}]
        if {$arrival >= $ready_earliest && $slew <= $ready_slew && $score > $best_score} {
            set best [list $tap $master $x $y]
            set best_score $score
        }
        $ready_pin disconnect
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}
close $ready_log
if {$best eq ""} {
    error "ready flop: no free-running tree net within 100 um whose arrival keeps the core skew"
}
lassign $best tap master x y
set buffer [add_driver $master ready_clock $tap {} [expr {$x + 1.0}] $y CLOCK]
$ready_pin connect [[$buffer findITerm Y] getNet]
if {![llength [input_iterms $ready_leaf]]} {
    foreach iterm [$ready_leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
            break
        }
    }
    odb::dbNet_destroy $ready_leaf
}
lassign [ready_slacks] setup hold arrival
puts [format "ready flop: from %s by %s, setup %.1f ps at SS, hold %.1f ps at FF, clock at %.1f ps (earliest allowed %.1f)" \
    [$tap getName] $master $setup $hold $arrival $ready_earliest]

# Output register clocks
# The vec_ outputs are timed against the core clock's mean arrival, with a minimum output delay of
# 0. Their flops sit on leaves below the output clock gates, and on-chip variation on the long
# insertion leaves about 10 ps of hold at FF, under the repair's margin, so that nearly every
# output took a hold cell at the port in release 1.2. Each output gate may get a delay buffer on
# its clock input instead, of the size that gives the best of setup at SS and hold at FF over its
# outputs. No flop may then be clocked later than the latest register was, so the core skew
# stays as the tree built it.
set output_ports [get_ports {vec_data* vec_probe* vec_tag*}]
set output_gates {}
foreach port $output_ports {
    set path [find_timing_paths -to $port -path_delay max -corner slow]
    set flop [[sta::sta_to_db_pin [get_property $path startpoint]] getInst]
    set iterm [$flop findITerm CLK]
    set gate ""
    set net [$iterm getNet]
    while {$gate eq ""} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        if {[string match *u_output_gate* [plain_name $driver]]} {
            set gate $driver
        } elseif {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {$gate eq ""} {
        error "output clocks: [get_full_name $port] is not launched below an output clock gate"
    }
    dict lappend output_gates [$gate getName] [list $port [$flop getName]]
}

set register_latest -1e9
foreach pin [all_registers -clock clk_core -clock_pins] {
    set register_latest [expr {max($register_latest, [get_property $pin arrival_max_rise])}]
}

proc output_slacks {gate_name} {
    set setup 1e9
    set hold 1e9
    set latest -1e9
    foreach entry [dict get $::output_gates $gate_name] {
        lassign $entry port flop
        set setup [expr {min($setup, [get_property [find_timing_paths -to $port -path_delay max -corner slow] slack])}]
        set hold [expr {min($hold, [get_property [find_timing_paths -to $port -path_delay min -corner fast] slack])}]
        set latest [expr {max($latest, [get_property [get_pins $flop/CLK] arrival_max_rise])}]
    }
    return [list $setup $hold $latest]
}

set output_report [open $::env(STAGE_DIR)/output_clocks.rpt w]
puts $output_report [format "%-56s %-22s %8s %8s %8s" gate delay setup hold clock]
set output_delays {none BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set trials {}
foreach delay $output_delays {
    set buffers {}
    if {$delay ne "none"} {
        foreach gate_name [dict keys $output_gates] {
            set gate [$block findInst $gate_name]
            lassign [scan_location $gate] x y
            lappend buffers [add_driver $delay output_clock_[llength $buffers] [[$gate findITerm CLK] getNet] \
                [list [$gate findITerm CLK]] [expr {$x - 1.0}] $y CLOCK]
        }
    }
    estimate_parasitics -placement
    foreach gate_name [dict keys $output_gates] {
        lassign [output_slacks $gate_name] setup hold latest
        dict set trials $gate_name $delay [list $setup $hold $latest]
        puts $output_report [format "%-56s %-22s %8.1f %8.1f %8.1f" $gate_name $delay $setup $hold $latest]
    }
    foreach buffer $buffers {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [input_iterms $output] {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

set delayed 0
foreach gate_name [dict keys $output_gates] {
    set best none
    set best_score -1e9
    foreach delay $output_delays {
        lassign [dict get $trials $gate_name $delay] setup hold latest
        if {$delay ne "none" && $latest > $register_latest} continue
        set score [expr {min($setup, $hold)}]
        if {$score > $best_score + 0.5} {
            set best $delay
            set best_score $score
        }
    }
    puts $output_report [format "%-56s %-22s chosen" $gate_name $best]
    if {$best ne "none"} {
        set gate [$block findInst $gate_name]
        lassign [scan_location $gate] x y
        add_driver $best output_clock_$delayed [[$gate findITerm CLK] getNet] [list [$gate findITerm CLK]] \
            [expr {$x - 1.0}] $y CLOCK
        incr delayed
    }
}
close $output_report
estimate_parasitics -placement
set setup 1e9
set hold 1e9
foreach gate_name [dict keys $output_gates] {
    lassign [output_slacks $gate_name] gate_setup gate_hold
    set setup [expr {min($setup, $gate_setup)}]
    set hold [expr {min($hold, $gate_hold)}]
}
puts [format "output clocks: %d of %d gates delayed, outputs at setup %.1f ps (SS), hold %.1f ps (FF), latest register %.1f ps" \
    $delayed [dict size $output_gates] $setup $hold $register_latest]

proc count_hold_ends {label} {
    estimate_parasitics -placement
    set misses 0
    set near 0
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max 10 -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} {
            incr misses
        } else {
            incr near
        }
    }
    puts $::hold_report [format "%-22s %5d ends miss hold at the fast corner, %5d more are within 10 ps" $label $misses $near]
}
set hold_report [open $out/hold_ends.rpt w]
count_hold_ends "chains by location:"
source flow/scan_order.tcl
count_hold_ends "chains in tree order:"
close $hold_report

detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_cts -out_file $out/cts.rpt
report_clock_latency -digits 1 > $out/latency.rpt
report_clock_skew -digits 1 > $out/skew.rpt
report_clock_skew -hold -digits 1 >> $out/skew.rpt

save_stage
