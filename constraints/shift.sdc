# Scan shift mode of esc (times in ps, loads in fF)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Mode
# Case analysis puts scan_clk on every clock multiplexer, so every flop shifts on it.
set_case_analysis 1 [get_ports test_mode]
# Case analysis selects the SI leg of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are idle in this mode; the clock multiplexers shut them out anyway.
set_case_analysis 0 [get_ports {clk_core cfg_clk lclk0 lclk1 lclk2 lclk3}]
# The test enable opens every spare clock gate in this mode. A timer that judges the gate by its
# functional enable alone would take the tied-low enable for a stopped clock and leave the spare
# flops and the chains through them untimed, so the enables are held open here too.
set spare_gate_enables [get_pins -quiet spare_clock_gate_*/ENA]
if {[llength $spare_gate_enables]} {
    set_case_analysis 1 $spare_gate_enables
}

# Clock
set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
# Every pin of every clock tree within 60 ps of slew, at every corner: the sign-off's bar for
# clock pins at the typical corner, held at the slow one too.
set_max_transition 60 -clock_path [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays get twice the derate of the cells, and their
# setup (late) and hold (early) checks are 10% longer.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Ports
# The tester drives and samples every data port on scan_clk, at 45% of its period like the register port.
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]
set port_delay [expr {0.45 * $scan_period}]
set resets [get_ports {rst_core_n rst_cfg_n rst_lane_n}]
set scan_inputs [get_ports scan_in*]
set held_inputs [get_ports {lane*_data* lane*_frame vec_ready cfg_req cfg_write cfg_addr* cfg_wdata* sf_strobe}]

set_input_delay {*}$scan_edge -max $port_delay $scan_inputs
set_input_delay {*}$scan_edge -min 0 $scan_inputs

# The functional inputs carry nothing into the chains. The tester changes them, if at all, at the
# same 45% point, so their minimum delay is that point too. A zero minimum would fail hold at the
# lane capture flops, whose data carry delay cells matched to the short lane trees of func mode.
set_input_delay {*}$scan_edge -max $port_delay $held_inputs
set_input_delay {*}$scan_edge -min $port_delay $held_inputs
set_output_delay {*}$scan_edge -max $port_delay [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# The tester samples the functional outputs, if at all, at the same point, 45% of the period
# ahead of the next edge, so an output need only hold its value until then.
set held_outputs [get_ports {vec_data* vec_probe* vec_tag* vec_valid cfg_rdata* cfg_ack irq}]
set_output_delay {*}$scan_edge -max $port_delay $held_outputs
set_output_delay {*}$scan_edge -min $port_delay $held_outputs

# Resets
# They have no clock of their own: a zero delay on the scan clock starts their paths, and the
# bound below takes the place of the clock relation.
set_input_delay -clock scan_clk 0 $resets
# The resets are asserted asynchronously and released through reset synchronizers, so one core period bounds their wires.
set_max_delay 941.176 -ignore_clock_latency -from $resets
# Asynchronous reset inputs: no hold relation
set_false_path -hold -from $resets
