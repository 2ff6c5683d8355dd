include = "signoff/canberra_fs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/canberra_fs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/canberra_fs/eco/6_final.odb"
gds = "build/flow/results/asap7/canberra_fs/eco/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# port budgets where the specification gives none
# In shift every register runs on scan_clk, and in capture the hclk domain
# does, so the tester drives and strobes those ports with the scan budget.
[[timing.port]]
name = ["req_*", "promote_*", "fill_*", "cmd_*", "frag_*", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ahb_*", "scan_in*"]
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and the chain gates are inserted after floorplan and global placement; scan_out is tied low in the RTL and driven by the chains afterwards"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["cmd_data[58]", "cmd_data[57]", "cmd_data[2]", "fill_id[2]"]
reason = "cmd_data[58:57] are zero in both command formats; bit 2 of a miss id is a way bit that stays zero with 4 entries per die"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[1]", "ahb_haddr[0]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[31]", "ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]", "ahb_hwdata[20]", "ahb_hwdata[19]", "ahb_hwdata[18]", "ahb_hwdata[17]", "ahb_hwdata[16]"]
reason = "registers are word aligned and taken as words whatever ahb_hsize says, a transfer is decoded from ahb_htrans[1] alone, and no register has a writable bit above 15"

# memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fl_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets at the pins, each taken through a two-flop reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fl_rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives each reset directly; the tester changes a reset only between scan_clk edges and never during a capture burst"

[[crossing]]
scheme = "synchroniser"
from = ["scan_trigger", "scan_domain"]
modes = ["shift", "capture"]
reason = "capture trigger and domain select from the tester, asynchronous to clk_core and clk_fl, into each clock controller's two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fragment_fifo.u_write_side.write_pointer_gray", "u_fragment_fifo.u_read_side.read_pointer_gray", "u_fragment_fifo.u_write_side.write_pointer[6]"]
reason = "Gray-coded fragment FIFO pointers between clk_fl and clk_core, one two-flop synchronizer per bit; the top Gray bit equals the top binary bit, and on the write side synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_fragment_fifo.u_tags.entries"]
reason = "fragment tags written on clk_fl and read on clk_core only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.settings_toggle", "u_registers.snapshot_toggle", "u_core_registers.settings_ack_toggle", "u_core_registers.snapshot_ack_toggle"]
reason = "settings and counter snapshot handshake toggles between hclk and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_registers.settings_read_time", "u_registers.settings_quiet_time", "u_registers.settings_enable", "u_registers.snapshot_index"]
reason = "settings and counter index held on hclk from the toggle until its acknowledge, and captured on clk_core once the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.snapshot_data"]
reason = "counter snapshot held on clk_core from its capture until the next request, and read on hclk once the synchronized acknowledge arrives"

# power
# The feed points stand for the bumps over the block. VDD bumps sit on a 50 um
# grid from (25, 25) and VSS bumps on a 50 um grid from (50, 50). Each 16 um
# pad feeds the nearest M9 strap of its net at five points 3 um apart. The
# straps are those of the power grid, 7.2 um apart per net.
[power]
workload = "test=workload"
# feed points written by scripts/feed_points.tcl from the routed grid
sources.VDD = [
  ["M9", 26.16, 19.00],
  ["M9", 26.16, 22.00],
  ["M9", 26.16, 25.00],
  ["M9", 26.16, 28.00],
  ["M9", 26.16, 31.00],
  ["M9", 26.16, 69.00],
  ["M9", 26.16, 72.00],
  ["M9", 26.16, 75.00],
  ["M9", 26.16, 78.00],
  ["M9", 26.16, 81.00],
  ["M9", 26.16, 119.00],
  ["M9", 26.16, 122.00],
  ["M9", 26.16, 125.00],
  ["M9", 26.16, 128.00],
  ["M9", 26.16, 131.00],
  ["M9", 76.56, 19.00],
  ["M9", 76.56, 22.00],
  ["M9", 76.56, 25.00],
  ["M9", 76.56, 28.00],
  ["M9", 76.56, 31.00],
  ["M9", 76.56, 69.00],
  ["M9", 76.56, 72.00],
  ["M9", 76.56, 75.00],
  ["M9", 76.56, 78.00],
  ["M9", 76.56, 81.00],
  ["M9", 76.56, 119.00],
  ["M9", 76.56, 122.00],
  ["M9", 76.56, 125.00],
  ["M9", 76.56, 128.00],
  ["M9", 76.56, 131.00],
  ["M9", 126.96, 19.00],
  ["M9", 126.96, 22.00],
  ["M9", 126.96, 25.00],
  ["M9", 126.96, 28.00],
  ["M9", 126.96, 31.00],
  ["M9", 126.96, 69.00],
  ["M9", 126.96, 72.00],
  ["M9", 126.96, 75.00],
  ["M9", 126.96, 78.00],
  ["M9", 126.96, 81.00],
  ["M9", 126.96, 119.00],
  ["M9", 126.96, 122.00],
  ["M9", 126.96, 125.00],
  ["M9", 126.96, 128.00],
  ["M9", 126.96, 131.00],
  ["M9", 177.36, 19.00],
  ["M9", 177.36, 22.00],
  ["M9", 177.36, 25.00],
  ["M9", 177.36, 28.00],
  ["M9", 177.36, 31.00],
  ["M9", 177.36, 69.00],
  ["M9", 177.36, 72.00],
  ["M9", 177.36, 75.00],
  ["M9", 177.36, 78.00],
  ["M9", 177.36, 81.00],
  ["M9", 177.36, 119.00],
  ["M9", 177.36, 122.00],
  ["M9", 177.36, 125.00],
  ["M9", 177.36, 128.00],
  ["M9", 177.36, 131.00],
  ["M9", 227.76, 19.00],
  ["M9", 227.76, 22.00],
  ["M9", 227.76, 25.00],
  ["M9", 227.76, 28.00],
  ["M9", 227.76, 31.00],
  ["M9", 227.76, 69.00],
  ["M9", 227.76, 72.00],
  ["M9", 227.76, 75.00],
  ["M9", 227.76, 78.00],
  ["M9", 227.76, 81.00],
  ["M9", 227.76, 119.00],
  ["M9", 227.76, 122.00],
  ["M9", 227.76, 125.00],
  ["M9", 227.76, 128.00],
  ["M9", 227.76, 131.00],
  ["M9", 278.16, 19.00],
  ["M9", 278.16, 22.00],
  ["M9", 278.16, 25.00],
  ["M9", 278.16, 28.00],
  ["M9", 278.16, 31.00],
  ["M9", 278.16, 69.00],
  ["M9", 278.16, 72.00],
  ["M9", 278.16, 75.00],
  ["M9", 278.16, 78.00],
  ["M9", 278.16, 81.00],
  ["M9", 278.16, 119.00],
  ["M9", 278.16, 122.00],
  ["M9", 278.16, 125.00],
  ["M9", 278.16, 128.00],
  ["M9", 278.16, 131.00],
  ["M9", 321.36, 19.00],
  ["M9", 321.36, 22.00],
  ["M9", 321.36, 25.00],
  ["M9", 321.36, 28.00],
  ["M9", 321.36, 31.00],
  ["M9", 321.36, 69.00],
  ["M9", 321.36, 72.00],
  ["M9", 321.36, 75.00],
  ["M9", 321.36, 78.00],
  ["M9", 321.36, 81.00],
  ["M9", 321.36, 119.00],
  ["M9", 321.36, 122.00],
  ["M9", 321.36, 125.00],
  ["M9", 321.36, 128.00],
  ["M9", 321.36, 131.00]
]
sources.VSS = [
  ["M9", 51.36, 44.00],
  ["M9", 51.36, 47.00],
  ["M9", 51.36, 50.00],
  ["M9", 51.36, 53.00],
  ["M9", 51.36, 56.00],
  ["M9", 51.36, 94.00],
  ["M9", 51.36, 97.00],
  ["M9", 51.36, 100.00],
  ["M9", 51.36, 103.00],
  ["M9", 51.36, 106.00],
  ["M9", 51.36, 144.00],
  ["M9", 51.36, 147.00],
  ["M9", 51.36, 150.00],
  ["M9", 51.36, 153.00],
  ["M9", 51.36, 156.00],
  ["M9", 101.76, 44.00],
  ["M9", 101.76, 47.00],
  ["M9", 101.76, 50.00],
  ["M9", 101.76, 53.00],
  ["M9", 101.76, 56.00],
  ["M9", 101.76, 94.00],
  ["M9", 101.76, 97.00],
  ["M9", 101.76, 100.00],
  ["M9", 101.76, 103.00],
  ["M9", 101.76, 106.00],
  ["M9", 101.76, 144.00],
  ["M9", 101.76, 147.00],
  ["M9", 101.76, 150.00],
  ["M9", 101.76, 153.00],
  ["M9", 101.76, 156.00],
  ["M9", 152.16, 44.00],
  ["M9", 152.16, 47.00],
  ["M9", 152.16, 50.00],
  ["M9", 152.16, 53.00],
  ["M9", 152.16, 56.00],
  ["M9", 152.16, 94.00],
  ["M9", 152.16, 97.00],
  ["M9", 152.16, 100.00],
  ["M9", 152.16, 103.00],
  ["M9", 152.16, 106.00],
  ["M9", 152.16, 144.00],
  ["M9", 152.16, 147.00],
  ["M9", 152.16, 150.00],
  ["M9", 152.16, 153.00],
  ["M9", 152.16, 156.00],
  ["M9", 202.56, 44.00],
  ["M9", 202.56, 47.00],
  ["M9", 202.56, 50.00],
  ["M9", 202.56, 53.00],
  ["M9", 202.56, 56.00],
  ["M9", 202.56, 94.00],
  ["M9", 202.56, 97.00],
  ["M9", 202.56, 100.00],
  ["M9", 202.56, 103.00],
  ["M9", 202.56, 106.00],
  ["M9", 202.56, 144.00],
  ["M9", 202.56, 147.00],
  ["M9", 202.56, 150.00],
  ["M9", 202.56, 153.00],
  ["M9", 202.56, 156.00],
  ["M9", 252.96, 44.00],
  ["M9", 252.96, 47.00],
  ["M9", 252.96, 50.00],
  ["M9", 252.96, 53.00],
  ["M9", 252.96, 56.00],
  ["M9", 252.96, 94.00],
  ["M9", 252.96, 97.00],
  ["M9", 252.96, 100.00],
  ["M9", 252.96, 103.00],
  ["M9", 252.96, 106.00],
  ["M9", 252.96, 144.00],
  ["M9", 252.96, 147.00],
  ["M9", 252.96, 150.00],
  ["M9", 252.96, 153.00],
  ["M9", 252.96, 156.00],
  ["M9", 303.36, 44.00],
  ["M9", 303.36, 47.00],
  ["M9", 303.36, 50.00],
  ["M9", 303.36, 53.00],
  ["M9", 303.36, 56.00],
  ["M9", 303.36, 94.00],
  ["M9", 303.36, 97.00],
  ["M9", 303.36, 100.00],
  ["M9", 303.36, 103.00],
  ["M9", 303.36, 106.00],
  ["M9", 303.36, 144.00],
  ["M9", 303.36, 147.00],
  ["M9", 303.36, 150.00],
  ["M9", 303.36, 153.00],
  ["M9", 303.36, 156.00]
]

