# Global routing and timing repair on routed wire estimates

source flow/settings.tcl

# Corners
# Setup is repaired at the slow corner; hold at both, since the SRAM data inputs miss hold at
# the fast corner only.
define_corners slow fast
set fast_libraries [string map {_SS_ _FF_} $::env(LIB_FILES_SS)]
foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libraries $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
}

set ::clock_tree_built 1
read_db $::env(STAGE_IN)
load_views

# Capacity
# A quarter of each layer is kept back for the detailed router's pin access and vias. M2 and M3
# carry most of the cell pins, so they get a little more.
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25

# The route stops with an error where a gcell edge needs more tracks than it has, so detailed
# routing never starts on an overflowing layout. Edges that only eat into the reserve are
# accepted; the congestion reports list them, and the log counts them.
set out $::env(STAGE_DIR)
global_route -guide_file $out/route.guide \
    -congestion_iterations 100 \
    -congestion_report_file $out/congestion.rpt \
    -verbose

# The router writes no report where no edge is over its adjusted capacity.
proc report_congestion {file} {
    if {![file exists $file]} {
        puts "gcell edges over the adjusted capacity in [file tail $file]: 0, no report written"
        return
    }
    set report [open $file]
    puts "gcell edges over the adjusted capacity in [file tail $file]: [regexp -all {violation type} [read $report]]"
    close $report
}
report_congestion $out/congestion.rpt

# Repair on global routes
# Setup and hold again with the wires that the routes give, then the touched nets are routed
# anew. As after the tree, only ends that miss hold on these estimates get cells.
estimate_parasitics -global_routing
global_route -start_incremental
# The scan enable is a constant in both modes, and this timer then reads its pins' slew as if its
# drivers' inputs were ideal: 113 ps at an SE pin behind a BUFx2 with 29 loads, where the sign-off
# read 333 ps (release 1.6's first layouts). Its case analysis is lifted while the design rules
# are repaired, with a margin for the vias that the sign-off's extraction counts.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin 0 -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
report_congestion $out/congestion_repair.rpt
global_connect
check_placement

# Reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -format end -group_path_count 5 > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_design_area

save_stage
