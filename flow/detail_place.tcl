# Design repair and detailed placement

source flow/settings.tcl

read_libraries
read_db $::env(STAGE_IN)
load_views

# Slew, load and fan-out repair. scan_en is held by case analysis in this mode, and still
# needs its buffer tree for shift.
estimate_parasitics -placement
repair_design -case_ports
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
