# Constraints of one mode as plain SDC, as the timer reads them on the final layout

source flow/settings.tcl

read_libraries
set ::clock_tree_built 1
read_db $::env(STAGE_IN)
load_views

write_sdc -no_timestamp $::env(VIEW_DIR)/esc_$::env(VIEW_MODE).sdc
