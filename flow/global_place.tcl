# Global placement

source flow/settings.tcl

read_libraries
read_db $::env(STAGE_IN)
load_views

# The cells take a quarter of the free core; a target density of 0.55 keeps each unit compact
# beside its banks and pins instead of spreading it thin over the whole die.
global_placement -timing_driven -routability_driven -density 0.55
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
