# Release 1.5's final layout from the spliced DEF: checkpoint, netlist, checks, and the timing of
# the patched paths on our own extraction

source flow/settings.tcl

set slow_libraries [concat $::env(LIB_FILES_SS) $::env(MACRO_LIB_FILES)]
set fast_libraries [concat [string map {_SS_ _FF_} $::env(LIB_FILES_SS)] $::env(MACRO_LIB_FILES)]
foreach lib [lsort -unique [concat $slow_libraries $fast_libraries]] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_IN)

set ::clock_tree_built 1
set_mode func
load_views
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}

set out $::env(STAGE_DIR)

# Views
# The DEF is the spliced one, written by the splice step; the checkpoint and netlist follow it.
write_db $out/esc.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL DECAP* FILLER*} $out/esc.v

# Checks
check_placement
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "antenna violations: $antennas"
drt::check_drc -output_file $out/drc.rpt
set report [open $out/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "patch final: routing violations: $violations"

# Timing of the patched paths
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/esc.spef
read_spef $out/esc.spef
set block [ord::get_db_block]
set spare_d ""
foreach iterm [[$block findNet eco_strobe_rise_n] getITerms] {
    if {[$iterm isOutputSignal]} {
        set nand [[$iterm getInst] getName]
    }
}
foreach iterm [[[[$block findInst $nand] findITerm A] getNet] getITerms] {
    if {[string match spare_*_flop* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        set spare_d "[[$iterm getInst] getName]/D"
    }
}
report_checks -path_delay min -scenes {func_fast shift_fast} -to [get_pins $spare_d] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/hold_spare.rpt
report_checks -path_delay max -scenes func_slow -through [get_nets {eco_strobe_rise eco_strobe_rise_n}] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 3 > $out/setup_rise.rpt
puts [format "patch final: hold at %s %.1f ps, setup through the rise %.1f ps (own extraction)" $spare_d \
    [get_property [get_pins $spare_d] slack_min] [get_property [get_pins $nand/Y] slack_max]]
report_worst_slack -max
report_worst_slack -min
