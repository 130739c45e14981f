# Placed cells by class, and hold cells by the endpoint that they serve

source flow/settings.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Class of a cell, from the names that each step of the flow gives
proc cell_class {inst} {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $name {
        {^hold\d+$} { return "hold cells" }
        {^(rebuffer|load_slew|split|wire|max_cap|max_length|gain|clone)\d+$} { return "repair buffers" }
        {^(port_buffer_|scan_out_buffer_)} { return "port buffers" }
        {^lane\d_(data_\d+|frame)_delay\d+$} { return "lane delay cells" }
        {^(clkbuf_|sram_clock_|spare_clock_(source|repeater)_|output_clock_|gate_clock_|ready_clock$|cfg_clock_delay_|scan_clock_|clock_fill_|clock_spare_|lane\d_\w+_(clock|source)$)} { return "clock buffers" }
        {^scan_lockup_} { return "scan conversion" }
        {^spare_(\d+|clock_gate_\d+)_|^spare_clock_gate_\d+$} { return "spare cells" }
        {^u_reg_file\.u_revision\.} { return "revision ties" }
    }
    return "synthesized logic"
}

# Endpoint class of a hold cell: the pins that its chain of buffers reaches, or failing those
# the driver at the start of the chain
proc buffer_like {inst} {
    return [regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc hold_class {inst} {
    set sinks {}
    set todo [list [output_net $inst]]
    set seen {}
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend sinks [expr {[string match vec_* [$bterm getName]] ? "output" : "port"}]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                lappend sinks sram
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks scan
            } elseif {[buffer_like $load]} {
                lappend todo [output_net $load]
            } else {
                lappend sinks logic
            }
        }
    }
    foreach kind {scan sram output port} {
        if {[lsearch $sinks $kind] >= 0} {
            return $kind
        }
    }
    set net [input_net $inst]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![buffer_like $driver]} break
        set net [input_net $driver]
    }
    return logic
}

set classes {}
set hold_classes {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set class [cell_class $inst]
    dict incr classes $class
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
    if {$class eq "hold cells"} {
        dict incr hold_classes [hold_class $inst]
    }
}

set report [open $::env(REPORT) w]
set total 0
set total_area 0.0
foreach class {"synthesized logic" "scan conversion" "clock buffers" "hold cells" "repair buffers" "lane delay cells" "port buffers" "revision ties" "spare cells"} {
    set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    puts $report [format "cells %-18s %6d %9.1f um2" $class $count $area]
    incr total $count
    set total_area [expr {$total_area + $area}]
}
puts $report [format "cells %-18s %6d %9.1f um2" total $total $total_area]
foreach {kind label} {scan "scan hop" logic "register to register" sram "SRAM inputs" output "vec_ outputs" port "other ports"} {
    set count [expr {[dict exists $hold_classes $kind] ? [dict get $hold_classes $kind] : 0}]
    puts $report [format "hold  %-18s %6d" $label $count]
}
close $report
