# Lane data delay cells, sourced by the clock tree stage once the lane trees are final

# Every data and frame bit drives its two capture flops through a short chain of delay cells
# beside its pin, which brings its delay near the lane clock's insertion. The chain of each
# lane is chosen by trial on its frame bit: the candidate that leaves the largest of the
# smallest setup and hold slacks, over both corners and both capture flops, is then given to
# all nine bits. The lane's input window is centred on its edges, so that choice also leaves
# the data slightly ahead of the clock.
set lane_delay_candidates {
    {}
    {BUFx2_ASAP7_75t_L}
    {HB1xp67_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    {HB2xp67_ASAP7_75t_L}
    {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    {HB3xp67_ASAP7_75t_L}
    {HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
    {HB4xp67_ASAP7_75t_L}
}

proc lane_bits {lane} {
    set bits [list lane${lane}_frame]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend bits "lane${lane}_data\[$bit\]"
    }
    return $bits
}

# Chain of cells between a data pin and its capture flops; returns the new instances
proc add_delay_chain {bit masters} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $bit] getNet]
    lassign [pin_center [$block findBTerm $bit]] x y
    set loads [input_iterms $port_net]
    set net $port_net
    set chain {}
    set index 0
    foreach master $masters {
        set name [string map {[ _ ] ""} $bit]_delay$index
        set inst [add_driver $master $name $net {} [expr {$x + 3.0 + $index}] $y]
        set net [[$inst findITerm Y] getNet]
        lappend chain $inst
        incr index
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $chain
}

proc remove_delay_chain {bit chain} {
    if {![llength $chain]} return
    set port_net [[[ord::get_db_block] findBTerm $bit] getNet]
    set last [[[lindex $chain end] findITerm Y] getNet]
    foreach load [input_iterms $last] {
        $load disconnect
        $load connect $port_net
    }
    foreach inst [lreverse $chain] {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Smallest setup and hold slack at both corners over the capture flops of a bit
proc capture_slack {bit} {
    set net [[[ord::get_db_block] findBTerm $bit] getNet]
    while 1 {
        set loads [input_iterms $net]
        set first [lindex $loads 0]
        if {[llength $loads] != 1 || ![string match *delay* [[$first getInst] getName]]} break
        set net [[[$first getInst] findITerm Y] getNet]
    }
    set worst 1e9
    foreach load [input_iterms $net] {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        foreach corner {slow fast} {
            foreach side {max min} {
                foreach end [find_timing_paths -to $pin -path_delay $side -corner $corner] {
                    set worst [expr {min($worst, [get_property $end slack])}]
                }
            }
        }
    }
    return $worst
}

set lane_delay_cells {}
foreach lane {0 1 2 3} {
    set trial lane${lane}_frame
    set best ""
    set best_slack -1e9
    foreach candidate $lane_delay_candidates {
        set chain [add_delay_chain $trial $candidate]
        estimate_parasitics -placement
        set slack [capture_slack $trial]
        remove_delay_chain $trial $chain
        if {$slack > $best_slack} {
            set best $candidate
            set best_slack $slack
        }
    }
    puts [format "lane delays: lane %d takes {%s}, %.1f ps of slack on its frame bit" $lane $best $best_slack]
    foreach bit [lane_bits $lane] {
        set chain [add_delay_chain $bit $best]
        set lane_delay_cells [concat $lane_delay_cells $chain]
        foreach inst $chain {
            $inst setDoNotTouch 1
            [[$inst findITerm Y] getNet] setDoNotTouch 1
        }
        [[[ord::get_db_block] findBTerm $bit] getNet] setDoNotTouch 1
    }
}
