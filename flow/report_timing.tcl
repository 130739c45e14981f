# Worst setup and hold of the final layout at one corner, in both modes, on our own extraction

source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set libraries [concat [string map [list _SS_ _${corner}_] $::env(LIB_FILES_SS)] $::env(MACRO_LIB_FILES)]
foreach lib $libraries {
    read_liberty $lib
}

set ::clock_tree_built 1
read_db $::env(STAGE_IN)
set_mode func
load_views
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

set spef [file rootname $::env(REPORT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -name own $spef
foreach mode {func shift} {
    define_scene $mode -mode $mode -liberty $libraries -spef own
}

set report [open $::env(REPORT) w]
foreach mode {func shift} {
    foreach {side check} {max setup min hold} {
        set worst 1e9
        foreach path [find_timing_paths -path_delay $side -scenes $mode -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        puts $report [format "%s,%s,%s,%.1f" $check $mode $corner $worst]
    }
}
close $report
