include = "signoff/canberra_fs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/canberra_fs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/canberra_fs/base/6_final.odb"
gds = "build/flow/results/asap7/canberra_fs/base/6_final.gds"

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
from = ["u_fragment_fifo.u_write_side.write_pointer_gray", "u_fragment_fifo.u_read_side.read_pointer_gray", "u_fragment_fifo.u_write_side.write_pointer[6]", "u_fragment_fifo.u_read_side.read_pointer[6]"]
reason = "Gray-coded fragment FIFO pointers between clk_fl and clk_core, one two-flop synchronizer per bit; the top Gray bit equals the top binary bit, and synthesis keeps one register for both"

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
# grid from (25, 25) and VSS bumps on a 50 um grid from (0, 50), so that
# neighbouring bumps of the two rails are 35 um apart. Each 16 um pad feeds the
# M9 strap of its net that runs beneath it, or the nearest one, at five points
# 4 um apart. The straps are those of the power grid, 21.6 um apart per net.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 33.90, 17.00], ["M9", 33.90, 21.00], ["M9", 33.90, 25.00], ["M9", 33.90, 29.00],
  ["M9", 33.90, 33.00], ["M9", 33.90, 67.00], ["M9", 33.90, 71.00], ["M9", 33.90, 75.00],
  ["M9", 33.90, 79.00], ["M9", 33.90, 83.00], ["M9", 33.90, 117.00], ["M9", 33.90, 121.00],
  ["M9", 33.90, 125.00], ["M9", 33.90, 129.00], ["M9", 33.90, 133.00], ["M9", 33.90, 167.00],
  ["M9", 33.90, 171.00], ["M9", 33.90, 175.00], ["M9", 33.90, 177.16], ["M9", 77.10, 17.00],
  ["M9", 77.10, 21.00], ["M9", 77.10, 25.00], ["M9", 77.10, 29.00], ["M9", 77.10, 33.00],
  ["M9", 77.10, 67.00], ["M9", 77.10, 71.00], ["M9", 77.10, 75.00], ["M9", 77.10, 79.00],
  ["M9", 77.10, 83.00], ["M9", 77.10, 117.00], ["M9", 77.10, 121.00], ["M9", 77.10, 125.00],
  ["M9", 77.10, 129.00], ["M9", 77.10, 133.00], ["M9", 77.10, 167.00], ["M9", 77.10, 171.00],
  ["M9", 77.10, 175.00], ["M9", 77.10, 177.16], ["M9", 120.30, 17.00], ["M9", 120.30, 21.00],
  ["M9", 120.30, 25.00], ["M9", 120.30, 29.00], ["M9", 120.30, 33.00], ["M9", 120.30, 67.00],
  ["M9", 120.30, 71.00], ["M9", 120.30, 75.00], ["M9", 120.30, 79.00], ["M9", 120.30, 83.00],
  ["M9", 120.30, 117.00], ["M9", 120.30, 121.00], ["M9", 120.30, 125.00], ["M9", 120.30, 129.00],
  ["M9", 120.30, 133.00], ["M9", 120.30, 167.00], ["M9", 120.30, 171.00], ["M9", 120.30, 175.00],
  ["M9", 120.30, 177.16], ["M9", 185.10, 17.00], ["M9", 185.10, 21.00], ["M9", 185.10, 25.00],
  ["M9", 185.10, 29.00], ["M9", 185.10, 33.00], ["M9", 185.10, 67.00], ["M9", 185.10, 71.00],
  ["M9", 185.10, 75.00], ["M9", 185.10, 79.00], ["M9", 185.10, 83.00], ["M9", 185.10, 117.00],
  ["M9", 185.10, 121.00], ["M9", 185.10, 125.00], ["M9", 185.10, 129.00], ["M9", 185.10, 133.00],
  ["M9", 185.10, 167.00], ["M9", 185.10, 171.00], ["M9", 185.10, 175.00], ["M9", 185.10, 177.16],
  ["M9", 228.30, 17.00], ["M9", 228.30, 21.00], ["M9", 228.30, 25.00], ["M9", 228.30, 29.00],
  ["M9", 228.30, 33.00], ["M9", 228.30, 67.00], ["M9", 228.30, 71.00], ["M9", 228.30, 75.00],
  ["M9", 228.30, 79.00], ["M9", 228.30, 83.00], ["M9", 228.30, 117.00], ["M9", 228.30, 121.00],
  ["M9", 228.30, 125.00], ["M9", 228.30, 129.00], ["M9", 228.30, 133.00], ["M9", 228.30, 167.00],
  ["M9", 228.30, 171.00], ["M9", 228.30, 175.00], ["M9", 228.30, 177.16], ["M9", 271.50, 17.00],
  ["M9", 271.50, 21.00], ["M9", 271.50, 25.00], ["M9", 271.50, 29.00], ["M9", 271.50, 33.00],
  ["M9", 271.50, 67.00], ["M9", 271.50, 71.00], ["M9", 271.50, 75.00], ["M9", 271.50, 79.00],
  ["M9", 271.50, 83.00], ["M9", 271.50, 117.00], ["M9", 271.50, 121.00], ["M9", 271.50, 125.00],
  ["M9", 271.50, 129.00], ["M9", 271.50, 133.00], ["M9", 271.50, 167.00], ["M9", 271.50, 171.00],
  ["M9", 271.50, 175.00], ["M9", 271.50, 177.16], ["M9", 314.70, 17.00], ["M9", 314.70, 21.00],
  ["M9", 314.70, 25.00], ["M9", 314.70, 29.00], ["M9", 314.70, 33.00], ["M9", 314.70, 67.00],
  ["M9", 314.70, 71.00], ["M9", 314.70, 75.00], ["M9", 314.70, 79.00], ["M9", 314.70, 83.00],
  ["M9", 314.70, 117.00], ["M9", 314.70, 121.00], ["M9", 314.70, 125.00], ["M9", 314.70, 129.00],
  ["M9", 314.70, 133.00], ["M9", 314.70, 167.00], ["M9", 314.70, 171.00], ["M9", 314.70, 175.00],
  ["M9", 314.70, 177.16],
]
sources.VSS = [
  ["M9", 8.70, 42.00], ["M9", 8.70, 46.00], ["M9", 8.70, 50.00], ["M9", 8.70, 54.00],
  ["M9", 8.70, 58.00], ["M9", 8.70, 92.00], ["M9", 8.70, 96.00], ["M9", 8.70, 100.00],
  ["M9", 8.70, 104.00], ["M9", 8.70, 108.00], ["M9", 8.70, 142.00], ["M9", 8.70, 146.00],
  ["M9", 8.70, 150.00], ["M9", 8.70, 154.00], ["M9", 8.70, 158.00], ["M9", 51.90, 42.00],
  ["M9", 51.90, 46.00], ["M9", 51.90, 50.00], ["M9", 51.90, 54.00], ["M9", 51.90, 58.00],
  ["M9", 51.90, 92.00], ["M9", 51.90, 96.00], ["M9", 51.90, 100.00], ["M9", 51.90, 104.00],
  ["M9", 51.90, 108.00], ["M9", 51.90, 142.00], ["M9", 51.90, 146.00], ["M9", 51.90, 150.00],
  ["M9", 51.90, 154.00], ["M9", 51.90, 158.00], ["M9", 95.10, 42.00], ["M9", 95.10, 46.00],
  ["M9", 95.10, 50.00], ["M9", 95.10, 54.00], ["M9", 95.10, 58.00], ["M9", 95.10, 92.00],
  ["M9", 95.10, 96.00], ["M9", 95.10, 100.00], ["M9", 95.10, 104.00], ["M9", 95.10, 108.00],
  ["M9", 95.10, 142.00], ["M9", 95.10, 146.00], ["M9", 95.10, 150.00], ["M9", 95.10, 154.00],
  ["M9", 95.10, 158.00], ["M9", 159.90, 42.00], ["M9", 159.90, 46.00], ["M9", 159.90, 50.00],
  ["M9", 159.90, 54.00], ["M9", 159.90, 58.00], ["M9", 159.90, 92.00], ["M9", 159.90, 96.00],
  ["M9", 159.90, 100.00], ["M9", 159.90, 104.00], ["M9", 159.90, 108.00], ["M9", 159.90, 142.00],
  ["M9", 159.90, 146.00], ["M9", 159.90, 150.00], ["M9", 159.90, 154.00], ["M9", 159.90, 158.00],
  ["M9", 203.10, 42.00], ["M9", 203.10, 46.00], ["M9", 203.10, 50.00], ["M9", 203.10, 54.00],
  ["M9", 203.10, 58.00], ["M9", 203.10, 92.00], ["M9", 203.10, 96.00], ["M9", 203.10, 100.00],
  ["M9", 203.10, 104.00], ["M9", 203.10, 108.00], ["M9", 203.10, 142.00], ["M9", 203.10, 146.00],
  ["M9", 203.10, 150.00], ["M9", 203.10, 154.00], ["M9", 203.10, 158.00], ["M9", 246.30, 42.00],
  ["M9", 246.30, 46.00], ["M9", 246.30, 50.00], ["M9", 246.30, 54.00], ["M9", 246.30, 58.00],
  ["M9", 246.30, 92.00], ["M9", 246.30, 96.00], ["M9", 246.30, 100.00], ["M9", 246.30, 104.00],
  ["M9", 246.30, 108.00], ["M9", 246.30, 142.00], ["M9", 246.30, 146.00], ["M9", 246.30, 150.00],
  ["M9", 246.30, 154.00], ["M9", 246.30, 158.00], ["M9", 289.50, 42.00], ["M9", 289.50, 46.00],
  ["M9", 289.50, 50.00], ["M9", 289.50, 54.00], ["M9", 289.50, 58.00], ["M9", 289.50, 92.00],
  ["M9", 289.50, 96.00], ["M9", 289.50, 100.00], ["M9", 289.50, 104.00], ["M9", 289.50, 108.00],
  ["M9", 289.50, 142.00], ["M9", 289.50, 146.00], ["M9", 289.50, 150.00], ["M9", 289.50, 154.00],
  ["M9", 289.50, 158.00], ["M9", 332.70, 42.00], ["M9", 332.70, 46.00], ["M9", 332.70, 50.00],
  ["M9", 332.70, 54.00], ["M9", 332.70, 58.00], ["M9", 332.70, 92.00], ["M9", 332.70, 96.00],
  ["M9", 332.70, 100.00], ["M9", 332.70, 104.00], ["M9", 332.70, 108.00], ["M9", 332.70, 142.00],
  ["M9", 332.70, 146.00], ["M9", 332.70, 150.00], ["M9", 332.70, 154.00], ["M9", 332.70, 158.00],
]
