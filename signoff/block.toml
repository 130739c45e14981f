# Error-sample collector: the part of the sign-off configuration that both grades share (esc at
# 941.176 ps and esc_1250 at 800 ps sign off one layout). Each grade's file includes this one
# beside its limits.

# Supply bumps
# The block sits in a package beside the modem die, so the chip is taken as bumped with the
# 40 um microbumps of a die-to-die package. Over the core the bumps alternate VDD and VSS in a
# checkerboard, starting at (20, 20) um, which gives each rail a bump every 80 um along a row and
# 57 um on the diagonal. A bump of 20 um lands on the M9 straps of its rail beneath it and feeds
# each of them at its centre and 8 um either side along the strap.
[power]
sources.VDD = [
    ["M9", 13.18, 12.0], ["M9", 13.18, 20.0], ["M9", 13.18, 28.0],
    ["M9", 18.58, 12.0], ["M9", 18.58, 20.0], ["M9", 18.58, 28.0],
    ["M9", 23.98, 12.0], ["M9", 23.98, 20.0], ["M9", 23.98, 28.0],
    ["M9", 29.38, 12.0], ["M9", 29.38, 20.0], ["M9", 29.38, 28.0],
    ["M9", 94.18, 12.0], ["M9", 94.18, 20.0], ["M9", 94.18, 28.0],
    ["M9", 99.58, 12.0], ["M9", 99.58, 20.0], ["M9", 99.58, 28.0],
    ["M9", 104.98, 12.0], ["M9", 104.98, 20.0], ["M9", 104.98, 28.0],
    ["M9", 50.98, 52.0], ["M9", 50.98, 60.0], ["M9", 50.98, 68.0],
    ["M9", 56.38, 52.0], ["M9", 56.38, 60.0], ["M9", 56.38, 68.0],
    ["M9", 61.78, 52.0], ["M9", 61.78, 60.0], ["M9", 61.78, 68.0],
    ["M9", 67.18, 52.0], ["M9", 67.18, 60.0], ["M9", 67.18, 68.0],
    ["M9", 131.98, 52.0], ["M9", 131.98, 60.0], ["M9", 131.98, 68.0],
    ["M9", 137.38, 52.0], ["M9", 137.38, 60.0], ["M9", 137.38, 68.0],
    ["M9", 142.78, 52.0], ["M9", 142.78, 60.0], ["M9", 142.78, 68.0],
    ["M9", 148.18, 52.0], ["M9", 148.18, 60.0], ["M9", 148.18, 68.0],
    ["M9", 13.18, 92.0], ["M9", 13.18, 100.0], ["M9", 13.18, 108.0],
    ["M9", 18.58, 92.0], ["M9", 18.58, 100.0], ["M9", 18.58, 108.0],
    ["M9", 23.98, 92.0], ["M9", 23.98, 100.0], ["M9", 23.98, 108.0],
    ["M9", 29.38, 92.0], ["M9", 29.38, 100.0], ["M9", 29.38, 108.0],
    ["M9", 94.18, 92.0], ["M9", 94.18, 100.0], ["M9", 94.18, 108.0],
    ["M9", 99.58, 92.0], ["M9", 99.58, 100.0], ["M9", 99.58, 108.0],
    ["M9", 104.98, 92.0], ["M9", 104.98, 100.0], ["M9", 104.98, 108.0],
    ["M9", 50.98, 132.0], ["M9", 50.98, 140.0], ["M9", 50.98, 148.0],
    ["M9", 56.38, 132.0], ["M9", 56.38, 140.0], ["M9", 56.38, 148.0],
    ["M9", 61.78, 132.0], ["M9", 61.78, 140.0], ["M9", 61.78, 148.0],
    ["M9", 67.18, 132.0], ["M9", 67.18, 140.0], ["M9", 67.18, 148.0],
    ["M9", 131.98, 132.0], ["M9", 131.98, 140.0], ["M9", 131.98, 148.0],
    ["M9", 137.38, 132.0], ["M9", 137.38, 140.0], ["M9", 137.38, 148.0],
    ["M9", 142.78, 132.0], ["M9", 142.78, 140.0], ["M9", 142.78, 148.0],
    ["M9", 148.18, 132.0], ["M9", 148.18, 140.0], ["M9", 148.18, 148.0],
    ["M9", 13.18, 172.0], ["M9", 13.18, 180.0], ["M9", 13.18, 188.0],
    ["M9", 18.58, 172.0], ["M9", 18.58, 180.0], ["M9", 18.58, 188.0],
    ["M9", 23.98, 172.0], ["M9", 23.98, 180.0], ["M9", 23.98, 188.0],
    ["M9", 29.38, 172.0], ["M9", 29.38, 180.0], ["M9", 29.38, 188.0],
    ["M9", 94.18, 172.0], ["M9", 94.18, 180.0], ["M9", 94.18, 188.0],
    ["M9", 99.58, 172.0], ["M9", 99.58, 180.0], ["M9", 99.58, 188.0],
    ["M9", 104.98, 172.0], ["M9", 104.98, 180.0], ["M9", 104.98, 188.0],
    ["M9", 50.98, 212.0], ["M9", 50.98, 220.0], ["M9", 50.98, 225.0],
    ["M9", 56.38, 212.0], ["M9", 56.38, 220.0], ["M9", 56.38, 225.0],
    ["M9", 61.78, 212.0], ["M9", 61.78, 220.0], ["M9", 61.78, 225.0],
    ["M9", 67.18, 212.0], ["M9", 67.18, 220.0], ["M9", 67.18, 225.0],
    ["M9", 131.98, 212.0], ["M9", 131.98, 220.0], ["M9", 131.98, 225.0],
    ["M9", 137.38, 212.0], ["M9", 137.38, 220.0], ["M9", 137.38, 225.0],
    ["M9", 142.78, 212.0], ["M9", 142.78, 220.0], ["M9", 142.78, 225.0],
    ["M9", 148.18, 212.0], ["M9", 148.18, 220.0], ["M9", 148.18, 225.0],
]
sources.VSS = [
    ["M9", 53.68, 12.0], ["M9", 53.68, 20.0], ["M9", 53.68, 28.0],
    ["M9", 59.08, 12.0], ["M9", 59.08, 20.0], ["M9", 59.08, 28.0],
    ["M9", 64.48, 12.0], ["M9", 64.48, 20.0], ["M9", 64.48, 28.0],
    ["M9", 69.88, 12.0], ["M9", 69.88, 20.0], ["M9", 69.88, 28.0],
    ["M9", 134.68, 12.0], ["M9", 134.68, 20.0], ["M9", 134.68, 28.0],
    ["M9", 140.08, 12.0], ["M9", 140.08, 20.0], ["M9", 140.08, 28.0],
    ["M9", 145.48, 12.0], ["M9", 145.48, 20.0], ["M9", 145.48, 28.0],
    ["M9", 10.48, 52.0], ["M9", 10.48, 60.0], ["M9", 10.48, 68.0],
    ["M9", 15.88, 52.0], ["M9", 15.88, 60.0], ["M9", 15.88, 68.0],
    ["M9", 21.28, 52.0], ["M9", 21.28, 60.0], ["M9", 21.28, 68.0],
    ["M9", 26.68, 52.0], ["M9", 26.68, 60.0], ["M9", 26.68, 68.0],
    ["M9", 91.48, 52.0], ["M9", 91.48, 60.0], ["M9", 91.48, 68.0],
    ["M9", 96.88, 52.0], ["M9", 96.88, 60.0], ["M9", 96.88, 68.0],
    ["M9", 102.28, 52.0], ["M9", 102.28, 60.0], ["M9", 102.28, 68.0],
    ["M9", 107.68, 52.0], ["M9", 107.68, 60.0], ["M9", 107.68, 68.0],
    ["M9", 53.68, 92.0], ["M9", 53.68, 100.0], ["M9", 53.68, 108.0],
    ["M9", 59.08, 92.0], ["M9", 59.08, 100.0], ["M9", 59.08, 108.0],
    ["M9", 64.48, 92.0], ["M9", 64.48, 100.0], ["M9", 64.48, 108.0],
    ["M9", 69.88, 92.0], ["M9", 69.88, 100.0], ["M9", 69.88, 108.0],
    ["M9", 134.68, 92.0], ["M9", 134.68, 100.0], ["M9", 134.68, 108.0],
    ["M9", 140.08, 92.0], ["M9", 140.08, 100.0], ["M9", 140.08, 108.0],
    ["M9", 145.48, 92.0], ["M9", 145.48, 100.0], ["M9", 145.48, 108.0],
    ["M9", 10.48, 132.0], ["M9", 10.48, 140.0], ["M9", 10.48, 148.0],
    ["M9", 15.88, 132.0], ["M9", 15.88, 140.0], ["M9", 15.88, 148.0],
    ["M9", 21.28, 132.0], ["M9", 21.28, 140.0], ["M9", 21.28, 148.0],
    ["M9", 26.68, 132.0], ["M9", 26.68, 140.0], ["M9", 26.68, 148.0],
    ["M9", 91.48, 132.0], ["M9", 91.48, 140.0], ["M9", 91.48, 148.0],
    ["M9", 96.88, 132.0], ["M9", 96.88, 140.0], ["M9", 96.88, 148.0],
    ["M9", 102.28, 132.0], ["M9", 102.28, 140.0], ["M9", 102.28, 148.0],
    ["M9", 107.68, 132.0], ["M9", 107.68, 140.0], ["M9", 107.68, 148.0],
    ["M9", 53.68, 172.0], ["M9", 53.68, 180.0], ["M9", 53.68, 188.0],
    ["M9", 59.08, 172.0], ["M9", 59.08, 180.0], ["M9", 59.08, 188.0],
    ["M9", 64.48, 172.0], ["M9", 64.48, 180.0], ["M9", 64.48, 188.0],
    ["M9", 69.88, 172.0], ["M9", 69.88, 180.0], ["M9", 69.88, 188.0],
    ["M9", 134.68, 172.0], ["M9", 134.68, 180.0], ["M9", 134.68, 188.0],
    ["M9", 140.08, 172.0], ["M9", 140.08, 180.0], ["M9", 140.08, 188.0],
    ["M9", 145.48, 172.0], ["M9", 145.48, 180.0], ["M9", 145.48, 188.0],
    ["M9", 10.48, 212.0], ["M9", 10.48, 220.0], ["M9", 10.48, 225.0],
    ["M9", 15.88, 212.0], ["M9", 15.88, 220.0], ["M9", 15.88, 225.0],
    ["M9", 21.28, 212.0], ["M9", 21.28, 220.0], ["M9", 21.28, 225.0],
    ["M9", 26.68, 212.0], ["M9", 26.68, 220.0], ["M9", 26.68, 225.0],
    ["M9", 91.48, 212.0], ["M9", 91.48, 220.0], ["M9", 91.48, 225.0],
    ["M9", 96.88, 212.0], ["M9", 96.88, 220.0], ["M9", 96.88, 225.0],
    ["M9", 102.28, 212.0], ["M9", 102.28, 220.0], ["M9", 102.28, 225.0],
    ["M9", 107.68, 212.0], ["M9", 107.68, 220.0], ["M9", 107.68, 225.0],
]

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
reason = "asynchronous resets, released through cell_reset_sync in each domain; rst_lane_n enters the running core through a two-flop cell_sync on both edges"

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
