# Detailed routing with antenna repair

source flow/settings.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(STAGE_IN)
load_views

set out $::env(STAGE_DIR)

# Antennas on the global routes
# The kit's LEF carries no antenna rules, so both checks count nothing on it today. Metal bridges
# are the only repair, since the library has no diode cell.
set antennas [check_antennas -report_file $out/antenna_global.rpt]
puts "antenna violations on global routes: $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

detailed_route -output_drc $out/route_drc.rpt -verbose 1
global_connect

# Checks
set report [open $out/route_drc.rpt]
puts "violations left by the router: [regexp -all {violation type} [read $report]]"
close $report
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "antenna violations after routing: $antennas"
check_placement

save_stage

# Timing on extracted wires
# The checkpoint is written first, because extraction drops the router's patches from the session.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/esc.spef
read_spef $out/esc.spef
report_worst_slack -max
report_worst_slack -min
report_tns
