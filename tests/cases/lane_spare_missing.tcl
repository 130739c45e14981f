# Bad input for the clock targets: lane 0 loses the second flop of each of its spare pairs, as if
# a cell removal step had taken it, so the lane has no spare flop pair left.
# Reads CASE_IN and writes CASE_OUT (databases).

source flow/settings.tcl
read_libraries
read_db $::env(CASE_IN)
load_views

set removed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+_flop1$} [plain_name $inst]]} continue
    set clock_pin [get_pins "[$inst getName]/CLK"]
    set clocks {}
    foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_full_name $clock]
    }
    if {$clocks eq "lclk0"} {
        lappend removed [plain_name $inst]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
    }
}
if {![llength $removed]} {
    puts "lane spare missing: no second spare flop on lclk0"
    exit 1
}

puts "lane spare missing: [join $removed {, }] removed from lane 0"
write_db $::env(CASE_OUT)
