# Parasitics and timing model of the final layout at one corner

source flow/settings.tcl

# One corner a session, since a model written with several loaded mixes their delays
set corner $::env(VIEW_CORNER)
foreach lib [concat [string map [list _SS_ _${corner}_] $::env(LIB_FILES_SS)] $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

set ::clock_tree_built 1
read_db $::env(STAGE_IN)
load_views

# The kit has one set of extraction rules, so every corner gets the same wires.
set name esc_[string tolower $corner]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/$name.spef
read_spef $::env(VIEW_DIR)/$name.spef

write_timing_model -library_name $name -cell_name esc $::env(VIEW_DIR)/$name.lib
