# Routing of the nets that the patch changed, with every other wire held as it is
#
# The detailed router reroutes neighbours of a changed net, and neither FIXED wires nor dont_touch
# stop it. So this session reads the patched DEF (the router refuses the database here), turns every
# routed net that the patch left alone into a special net whose wires and vias are special shapes,
# which the router only avoids, and routes the rest. The next step takes the changed nets' wires
# from this session's DEF into the patched one.

source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(STAGE_DIR)

set file [open $::env(CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# Held nets
# A via's shape from the wire iterator is its bounding box, so its origin follows from the box of
# the via's own shapes.
proc via_origin {via shape} {
    set x0 ""
    set y0 ""
    foreach box [$via getBoxes] {
        if {$x0 eq "" || [$box xMin] < $x0} {
            set x0 [$box xMin]
        }
        if {$y0 eq "" || [$box yMin] < $y0} {
            set y0 [$box yMin]
        }
    }
    return [list [expr {[$shape xMin] - $x0}] [expr {[$shape yMin] - $y0}]]
}

set held 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [via_origin $via $shape] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "patch route: $held nets held as special wiring ($held_shapes shapes)"

set to_route {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend to_route [$net getName]
    }
}
puts "patch route: [llength $to_route] nets to route: [join [lsort $to_route] {, }]"
foreach name [dict keys $changed] {
    if {[lsearch -exact $to_route $name] < 0 && [$block findNet $name] ne "NULL"} {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "patch route: changed net $name is not among the nets to route"
        }
    }
}

# Routing
# The layers and the global router's reserve are those of release 1.4's routing stages.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -guide_file $out/route.guide -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1

set report [open $out/route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "patch route: violations left by the router: $violations"
if {$violations > 0} {
    error "patch route: $violations violations left by the router"
}

write_def $out/routed.def
