# Bad input for the netlist checks: one pin of one instance is left open.
# Reads CASE_IN and writes CASE_OUT (databases). CASE_INST is a glob pattern that must match
# exactly one instance, and CASE_PIN names its pin.

read_db $::env(CASE_IN)

set matches {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(CASE_INST) [$inst getName]]} {
        lappend matches $inst
    }
}
if {[llength $matches] != 1} {
    puts "open pin: $::env(CASE_INST) matches [llength $matches] instances, 1 expected"
    exit 1
}
set inst [lindex $matches 0]
set iterm [$inst findITerm $::env(CASE_PIN)]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "open pin: [$inst getName] has no connected pin $::env(CASE_PIN)"
    exit 1
}

set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
puts "open pin: [$inst getName]/$::env(CASE_PIN) leaves [$net getName]"
write_db $::env(CASE_OUT)
