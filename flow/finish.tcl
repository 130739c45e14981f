# Filler cells, supply connections and the final views of the layout

source flow/settings.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(STAGE_IN)
load_views

set out $::env(STAGE_DIR)

# Filler
# Each threshold has its own fillers, so that a gap takes the implant of its neighbours. The
# decaps have M1 only inside their own outline, where no signal wire runs, since routing starts
# at M2. The smallest filler closes the last gaps.
set fillers {}
foreach threshold {L SL} {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${kind}_ASAP7_75t_$threshold
    }
}
filler_placement $fillers
global_connect
check_placement

# Checks
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "antenna violations: $antennas"
drt::check_drc -output_file $out/drc.rpt

# Views
# The netlist leaves out the cells that have no logic.
save_stage
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL DECAP* FILLER*} $out/esc.v
