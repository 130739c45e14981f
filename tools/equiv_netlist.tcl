# Netlist of a checkpoint for the equivalence check, without the scan outputs

foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

# A layout checkpoint, or the synthesized netlist
if {[string match *.odb $::env(EQUIV_IN)]} {
    read_db $::env(EQUIV_IN)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(EQUIV_IN)
    link_design esc
}

# Scan outputs
# In functional mode they carry nothing, and the reference is written without them.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 16} {
    error "expected 16 scan outputs, found $removed"
}

# Registers that a metal-only change built from spare flops take the name of the RTL register that
# they implement, one pair a line in EQUIV_RENAME, so that the checker pairs them by name. A wrong
# pair fails the proof, so the names add no belief.
if {[info exists ::env(EQUIV_RENAME)] && $::env(EQUIV_RENAME) ne ""} {
    set file [open $::env(EQUIV_RENAME)]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line old new
        set inst [$block findInst $old]
        if {$inst eq "NULL"} {
            error "no instance $old to rename"
        }
        $inst rename $new
        puts "equiv netlist: $old named $new"
    }
    close $file
}

# Physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_OUT)
