# Functional mode of esc (times in ps, loads in fF)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Mode
# Case analysis selects the functional clocks at every clock multiplexer and the D leg of every scan flop.
set_case_analysis 0 [get_ports test_mode]
# Case analysis holds the scan enable off, so clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is idle in this mode; the clock multiplexers shut it out anyway.
set_case_analysis 0 [get_ports scan_clk]
# The spare clock gates' functional enables are tied low, so the clk_core spare flops behind them
# hold still while no metal-only change uses them. A change that uses one moves its gate's enable
# to the tie-high beside it, so the flops are timed as such a change leaves them, with the gate
# open. Their own tie would otherwise leave them unclocked. The gates exist from the spare stage on.
set spare_gate_enables [get_pins -quiet spare_clock_gate_*/ENA]
if {[llength $spare_gate_enables]} {
    set_case_analysis 1 $spare_gate_enables
}

# Clocks
# The core period is the grade's, from the file read before this one (constraints/grade_1062.sdc
# or constraints/grade_1250.sdc); everything else here is shared by both grades.
if {![info exists ::core_period]} {
    error "func.sdc: no core period; read a grade's constraints (constraints/grade_*.sdc) first"
}
set core_period $::core_period
set lane_period 2000.0
set cfg_period 10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name lclk0 -period $lane_period -waveform [list 0 [expr {$lane_period / 2}]] [get_ports lclk0]
create_clock -name lclk1 -period $lane_period -waveform [list 0 [expr {$lane_period / 2}]] [get_ports lclk1]
create_clock -name lclk2 -period $lane_period -waveform [list 0 [expr {$lane_period / 2}]] [get_ports lclk2]
create_clock -name lclk3 -period $lane_period -waveform [list 0 [expr {$lane_period / 2}]] [get_ports lclk3]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk_core cfg_clk}]
set_clock_uncertainty -setup 20 [get_clocks {lclk0 lclk1 lclk2 lclk3}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core cfg_clk lclk0 lclk1 lclk2 lclk3}]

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

# Lanes
# Center-aligned DDR: each bit is valid from 150 ps before to 150 ps after its lane-clock edge at the pins.
foreach lane {0 1 2 3} {
    set pins [get_ports [list lane${lane}_data* lane${lane}_frame]]
    set_input_delay -clock lclk$lane -max [expr {$lane_period / 2 - 150}] $pins
    set_input_delay -clock lclk$lane -min 150 $pins -add_delay
    set_input_delay -clock lclk$lane -clock_fall -max [expr {$lane_period / 2 - 150}] $pins -add_delay
    set_input_delay -clock lclk$lane -clock_fall -min 150 $pins -add_delay
}

# Adaptation-engine port
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
# The engine's 612 ps are the wire across the vectoring array and its own flops, which do not
# scale with the core clock: the same absolute delay at both grades (65% of 941.176 ps).
set engine_delay 612.0
set engine_outputs [get_ports {vec_data* vec_probe* vec_tag* vec_valid}]

set_input_delay {*}$core_edge -max $engine_delay [get_ports vec_ready]
set_input_delay {*}$core_edge -min 0 [get_ports vec_ready]
set_output_delay {*}$core_edge -max $engine_delay $engine_outputs
set_output_delay {*}$core_edge -min 0 $engine_outputs

# Superframe strobe
set_input_delay {*}$core_edge -max [expr {0.45 * $core_period}] [get_ports sf_strobe]
set_input_delay {*}$core_edge -min 0 [get_ports sf_strobe]

# Register port
set cfg_edge [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_rdata* cfg_ack irq}]

set_input_delay {*}$cfg_edge -max [expr {0.45 * $cfg_period}] $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max [expr {0.45 * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# Scan ports
# They are not timed in this mode. With scan_en and test_mode at 0, no register's next state and
# no output other than scan_out depends on scan_in: the equivalence proof of the final netlist
# against the RTL under those values (make equiv) and the sign-off's register-by-register
# equivalence of the final netlist with the synthesized one, in which scan_in drives nothing,
# show it. scan_out is not captured in this mode. The chains that start on lane or register port
# flops make scan_in a crossing into those clocks, and a crossing needs a bound, so those paths
# keep the scan clock's period instead of the core period.
set_input_delay {*}$core_edge -max [expr {0.45 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*] -to [get_clocks clk_core]
set_false_path -to [get_ports scan_out*]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports scan_in*]

# Lane crossings
# The Gray pointers and the byte pairs that they qualify stay stable for two core cycles
# after they change, so one core period bounds their skew, and hold is not checked.
foreach lane {0 1 2 3} {
    # Lane FIFO write pointer and byte pairs into the core
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks lclk$lane] -to [get_clocks clk_core]
    # Lane FIFO read pointer back to the lane side
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks lclk$lane]
    # Asynchronous lane into the core: no hold relation
    set_false_path -hold -from [get_clocks lclk$lane] -to [get_clocks clk_core]
    # Asynchronous core into the lane: no hold relation
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks lclk$lane]
}

# Register port crossings
# The request and the address and data that it holds, the acknowledge with its read data, and irq
# stay stable until the other side's synchronizer answers, so one core period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# Acknowledge, read data and irq into the cfg_clk domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
# Asynchronous cfg_clk into the core: no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# Asynchronous core into cfg_clk: no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]

# Resets
# They have no clock of their own: a zero delay on the core clock starts their paths, and the
# bound below takes the place of the clock relation.
set resets [get_ports {rst_core_n rst_cfg_n rst_lane_n}]
set_input_delay -clock clk_core 0 $resets
# The resets are asserted asynchronously and released through reset synchronizers, so one core period bounds their wires.
set_max_delay $core_period -ignore_clock_latency -from $resets
# Asynchronous reset inputs: no hold relation
set_false_path -hold -from $resets
