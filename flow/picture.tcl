# Layout picture of a stage, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_IN)

# The supply mesh would hide the cells, and the batch mode has no display controls: drop its
# wires and pins from this session.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# Spare clusters, outlined on M9
set block [ord::get_db_block]
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $clusters]} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {round(1.5 * $units)}]
    set line [expr {round(0.6 * $units)}]
    set layer [[ord::get_db_tech] findLayer M9]
    set marks [odb::dbNet_create $block spare_marks]
    $marks setSpecial
    set wire [odb::dbSWire_create $marks ROUTED]
    dict for {cluster box} $clusters {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $margin}]
        set y0 [expr {$y0 - $margin}]
        set x1 [expr {$x1 + $margin}]
        set y1 [expr {$y1 + $margin}]
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $line}] STRIPE
        odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $line}] $x1 $y1 STRIPE
        odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $line}] $y1 STRIPE
        odb::dbSBox_create $wire $layer [expr {$x1 - $line}] $y0 $x1 $y1 STRIPE
    }
}

# Cells that a metal-only change put to use, boxed on M8 with a wider margin
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {round(4.0 * $units)}]
    set line [expr {round(1.2 * $units)}]
    set layer [[ord::get_db_tech] findLayer M8]
    set used [odb::dbNet_create $block patch_marks]
    $used setSpecial
    set wire [odb::dbSWire_create $used ROUTED]
    set file [open $::env(PICTURE_MARKS)]
    foreach name [split [string trim [read $file]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no cell $name to mark"
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $line}] STRIPE
        odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $line}] $x1 $y1 STRIPE
        odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $line}] $y1 STRIPE
        odb::dbSBox_create $wire $layer [expr {$x1 - $line}] $y0 $x1 $y1 STRIPE
    }
    close $file
}

# Bank row and strips, outlined on M9 with a broad line: the west strip, the banks' bounding box and
# the east strip
if {[info exists ::env(PICTURE_REGIONS)] && $::env(PICTURE_REGIONS) ne ""} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set line [expr {round(1.6 * $units)}]
    set layer [[ord::get_db_tech] findLayer M9]
    set row_x0 ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set box [$inst getBBox]
        if {$row_x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_x0 row_y0 row_x1 row_y1
        }
        set row_x0 [expr {min($row_x0, [$box xMin])}]
        set row_y0 [expr {min($row_y0, [$box yMin])}]
        set row_x1 [expr {max($row_x1, [$box xMax])}]
        set row_y1 [expr {max($row_y1, [$box yMax])}]
    }
    set core [$block getCoreArea]
    set regions [odb::dbNet_create $block region_marks]
    $regions setSpecial
    set wire [odb::dbSWire_create $regions ROUTED]
    foreach box [list [list [$core xMin] [$core yMin] $row_x0 [$core yMax]] \
            [list $row_x0 $row_y0 $row_x1 $row_y1] \
            [list $row_x1 [$core yMin] [$core xMax] [$core yMax]]] {
        lassign $box x0 y0 x1 y1
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $line}] STRIPE
        odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $line}] $x1 $y1 STRIPE
        odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $line}] $y1 STRIPE
        odb::dbSBox_create $wire $layer [expr {$x1 - $line}] $y0 $x1 $y1 STRIPE
    }
}

set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE)
