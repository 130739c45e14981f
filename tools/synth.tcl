# Synthesis of esc for the core clock at the slow corner

set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries: LVT first (it sets the units), then SLVT, then the macros
foreach lib $::env(LIB_FILES_SS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}

set_dont_use $::env(DONT_USE_CELLS)

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top esc {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/esc.v
