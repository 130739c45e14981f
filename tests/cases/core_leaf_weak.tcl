# Bad input for the clock targets: the clk_core buffer that drives the most register clock pins
# is swapped for the smallest delay cell, so those registers lag the rest of the tree and the
# core skew fails. The nets are unchanged, so the extracted parasitics still apply.
# Reads CASE_IN and writes CASE_OUT (databases).

set weak_master HB1xp67_ASAP7_75t_L

source flow/settings.tcl
read_libraries
read_db $::env(CASE_IN)
load_views

# Buffers of clk_core by the register clock pins that they drive
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict incr sinks [[$driver getInst] getName]
    }
}
if {![dict size $sinks]} {
    puts "core leaf weak: no buffer drives a clock pin of clk_core"
    exit 1
}
set leaf ""
set most 0
foreach name [lsort [dict keys $sinks]] {
    if {[dict get $sinks $name] > $most} {
        set leaf $name
        set most [dict get $sinks $name]
    }
}

set inst [[ord::get_db_block] findInst $leaf]
set strong [[$inst getMaster] getName]
$inst setDoNotTouch 0
if {![$inst swapMaster [[ord::get_db] findMaster $weak_master]]} {
    puts "core leaf weak: $leaf ($strong) cannot take $weak_master"
    exit 1
}

puts "core leaf weak: $leaf ($strong, $most register clock pins) becomes $weak_master"
write_db $::env(CASE_OUT)
