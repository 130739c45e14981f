# Error-sample collector: the part of the sign-off configuration that every layout and grade
# shares. Each configuration includes this one beside its limits and the supply bumps of its
# layout (signoff/bumps_tall.toml or signoff/bumps_wide.toml).

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Port budgets that the limits leave to the implementation: the scan ports, and every other
# port in shift mode, get 45% of the scan clock, as the register port has of its own clock.
# In shift mode the tester changes the functional inputs and samples the functional outputs, if
# at all, only at that point, so it is their minimum too.

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["lane*", "vec_*", "cfg_*", "irq", "sf_strobe"]
modes = ["shift"]
input_pct = [45.0, 45.0]
output_pct = [45.0, 45.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "spare_clock_gate_*/ENA" = 1 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low. The spare flops and their clock gates come with the layout too, and are compared with their gates open, as the constraints time them"

# Crossings between the clock domains, and the asynchronous resets

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.read_gray_q", "g_lane[*].u_lane_rx.write_gray_q", "u_reg_file.irq_core", "u_reg_port.core_busy_q", "u_reg_port.core_done_q", "u_reg_port.request_q"]
reason = "Gray-coded lane FIFO pointers, and the levels of the register handshake and the interrupt, each through a two-flop cell_sync"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.g_entry[*].data_q"]
to = ["g_lane[*].u_lane_rx.head_byte_q"]
reason = "a FIFO entry is read only after the synchronized write pointer shows it written, and stays unchanged until the synchronized read pointer frees it"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_q", "u_reg_port.wdata_q", "u_reg_port.write_q"]
reason = "the held request is loaded before the request level rises and is used by the core only after that level has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata_q"]
to = ["u_reg_port.cfg_rdata_q"]
reason = "the read data is loaded before the done level rises and is taken on the cfg side only after that level has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane_n", "rst_cfg_n"]
reason = "asynchronous resets, released through cell_reset_sync in each domain; rst_core_n is asserted in the core at a clk_core edge as well, through its synchronizer's second flop, so that no SRAM pin moves between edges; rst_lane_n enters the running core through a two-flop cell_sync on both edges"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register port is word addressed; the byte offset is ignored, as the interface specification states"


# Registers clocked apart for pin timing

[[timing.offset]]
name = ["u_transpose_reader.ready_q*"]
reason = "the ready flop hangs on a clock buffer of its own, some 40 ps ahead of the core registers at SS, so that vec_ready meets hold at FF with no delay cell on its D path and setup at SS within the 188 ps that the engine leaves (design review, row G1)"
