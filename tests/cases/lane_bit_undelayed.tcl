# Bad input for the clock targets: data bit 0 of the lane with the longest delay chain drives its
# capture flops straight from the pin, without the delay cells that the tree stage put after it,
# so that lane's mismatch fails at the slow corner.
# Reads CASE_IN and writes CASE_OUT (databases).

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Delay cells from a pin to its capture flops, in order
proc delay_chain {bit} {
    set net [[[ord::get_db_block] findBTerm $bit] getNet]
    set chain {}
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match *_delay* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $chain
        }
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }
}

set bit ""
set chain {}
foreach lane {0 1 2 3} {
    set lane_chain [delay_chain "lane${lane}_data\[0\]"]
    if {[llength $lane_chain] > [llength $chain]} {
        set bit "lane${lane}_data\[0\]"
        set chain $lane_chain
    }
}
if {![llength $chain]} {
    puts "lane bit undelayed: no lane data bit has delay cells"
    exit 1
}

# Capture flops back on the pin's net, then the chain removed
set port_net [[$block findBTerm $bit] getNet]
set loads {}
foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
$port_net setDoNotTouch 0
foreach inst $chain {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
}
foreach load $loads {
    $load disconnect
    $load connect $port_net
}
foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

puts "lane bit undelayed: $bit loses [llength $chain] delay cells and drives [llength $loads] flops"
write_db $::env(CASE_OUT)
