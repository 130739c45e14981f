# Lane clock trees, sourced by the clock tree stage

# Each lane clock is a small tree of its own beside its ten pins. The clock multiplexer moves
# next to the lclk pin and drives two buffers only: one for the 18 capture flops and one for the
# eight FIFO entry gates and the pointer, reset and spare flops near them, which also drives a
# buffer for each group of sinks that stands apart. Each entry gate drives one buffer for its 18
# flops.

set lane_capture_buffer BUFx6f_ASAP7_75t_L
set lane_fifo_buffer BUFx12_ASAP7_75t_L
set lane_entry_buffer BUFx6f_ASAP7_75t_L
set lane_remote_buffer BUFx4_ASAP7_75t_L

proc lane_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "lane clocks: no instance $name"
    }
    return $inst
}

# Centre of a pin or of a list of instance terminals, in microns
proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + [microns $ix]}]
        set y [expr {$y + [microns $iy]}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc move_inst {inst x y} {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# New cell with input A on in_net and output Y on a new net that takes over the given loads
proc add_driver {master_name name in_net loads x y {net_type SIGNAL}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType $net_type
    [$inst findITerm A] connect $in_net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm Y] connect $net
    move_inst $inst $x $y
    return $inst
}

proc input_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Trees
set lane_clock_nets {}
set lane_clock_cells {}
foreach lane {0 1 2 3} {
    set block [ord::get_db_block]
    lassign [pin_center [$block findBTerm lclk$lane]] pin_x pin_y
    set mux [lane_inst "g_lane_clock\\\[$lane\\\].u_lane_clock_mux.u_mux"]
    set root [[$mux findITerm Y] getNet]
    move_inst $mux [expr {$pin_x + 3.0}] $pin_y

    set capture {}
    set gates {}
    set control {}
    foreach iterm [input_iterms $root] {
        set name [plain_name [$iterm getInst]]
        if {[regexp "^g_lane\\\[$lane\\\]\\.u_lane_rx\\.(rise|fall)_q\\\[" $name]} {
            lappend capture $iterm
        } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend control $iterm
        }
    }
    if {[llength $capture] != 18 || [llength $gates] != 8} {
        error "lane clocks: lane $lane has [llength $capture] capture flops and [llength $gates] entry gates, 18 and 8 expected"
    }

    lassign [iterm_centroid $capture] x y
    set buffer [add_driver $::lane_capture_buffer lane${lane}_capture_clock $root $capture [expr {$x + 2.5}] $y CLOCK]
    lappend lane_clock_nets [[$buffer findITerm Y] getNet]
    lappend lane_clock_cells $buffer

    # Sinks of the FIFO branch more than 20 um from the entry gates get a buffer beside them, one
    # for each group within 20 um of its first sink, behind the FIFO buffer so that the
    # multiplexer's load and the capture flops' insertion stay as they were. Lane 0's reset
    # synchronizer stands 80 um south of its gates, and the spare pair and the chain's lockup
    # latch may stand apart too; straight on the FIFO buffer they took 60 to 64 ps of clock slew
    # at SS in release 1.4's first layouts, and on the multiplexer they raised lane 0's insertion
    # from 82 to 117 ps.
    lassign [iterm_centroid $gates] gate_x gate_y
    set near {}
    set far {}
    foreach iterm $control {
        lassign [[$iterm getInst] getLocation] ix iy
        if {abs([microns $ix] - $gate_x) + abs([microns $iy] - $gate_y) <= 20.0} {
            lappend near $iterm
        } else {
            lappend far $iterm
        }
    }
    lassign [iterm_centroid [concat $gates $near]] x y
    set buffer [add_driver $::lane_fifo_buffer lane${lane}_fifo_clock $root [concat $gates $near] $x $y CLOCK]
    set fifo_net [[$buffer findITerm Y] getNet]
    set fifo_buffer $buffer
    lappend lane_clock_nets $fifo_net
    lappend lane_clock_cells $buffer

    set group_index 0
    while {[llength $far]} {
        lassign [[[lindex $far 0] getInst] getLocation] fx fy
        set group {}
        set rest {}
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] ix iy
            if {abs([microns $ix] - [microns $fx]) + abs([microns $iy] - [microns $fy]) <= 20.0} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest
        lassign [iterm_centroid $group] x y
        set buffer [add_driver $::lane_remote_buffer lane${lane}_remote${group_index}_clock $fifo_net $group $x $y CLOCK]
        lappend lane_clock_nets [[$buffer findITerm Y] getNet]
        lappend lane_clock_cells $buffer
        # A remote buffer more than 40 um from the FIFO buffer gets its wire from a buffer beside
        # that one, since its own input read up to 71 ps of slew at SS on lane 0's 80 um.
        lassign [scan_location $fifo_buffer] fifo_x fifo_y
        if {abs($x - $fifo_x) + abs($y - $fifo_y) > 40.0} {
            set source [add_driver $::lane_remote_buffer lane${lane}_remote${group_index}_source $fifo_net \
                [list [$buffer findITerm A]] [expr {$fifo_x + 1.0}] $fifo_y CLOCK]
            lappend lane_clock_nets [[$source findITerm Y] getNet]
            lappend lane_clock_cells $source
        }
        incr group_index
    }

    set index 0
    foreach gate $gates {
        set gated [[[$gate getInst] findITerm GCLK] getNet]
        set flops [input_iterms $gated]
        lassign [iterm_centroid $flops] x y
        set buffer [add_driver $::lane_entry_buffer lane${lane}_entry${index}_clock $gated $flops $x $y CLOCK]
        lappend lane_clock_nets $gated [[$buffer findITerm Y] getNet]
        lappend lane_clock_cells $buffer
        incr index
    }
    $root setSigType CLOCK
    lappend lane_clock_nets $root [[$block findBTerm lclk$lane] getNet]
    lappend lane_clock_cells $mux
    puts [format "lane clocks: lane %d multiplexer at (%.2f, %.2f), %d capture, %d gate and %d control sinks, %d of them on %d buffers apart" \
        $lane [expr {$pin_x + 3.0}] $pin_y [llength $capture] [llength $gates] [llength $control] \
        [expr {[llength $control] - [llength $near]}] $group_index]
}

