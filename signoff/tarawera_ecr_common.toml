# Macros, ports, exceptions, crossings and supply feed of the block, shared
# by both speed grades

# Memories of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Ports that the specification's table leaves out
[[timing.port]]
name = ["clk", "apb_clk", "rst_n", "apb_rst_n"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the bridge ignores the byte address bits, and no register is wider than 24 bits"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains after placement"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_level", "u_apb_bridge.ack_level"]
reason = "four-phase request and acknowledge levels, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_release_sync.q", "u_apb_reset_sync.u_release_sync.q"]
reason = "each side sees the other side's reset state through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.address", "u_apb_bridge.write_data", "u_apb_bridge.write", "u_apb_bridge.held_read_data"]
reason = "held transfer and read data, read only after the request or acknowledge has passed its synchroniser"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at once and released through the reset synchronisers"

[[crossing]]
scheme = "static"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "held released while the chains shift, with the synchronisers bypassed by test_mode"

# Supply feed
# The chip's TopMetal2 straps, 400 um apart, feed every other TopMetal1 strap
# of each net. The points follow the grid's strap pitch from the core's
# south-west corner and must follow the outline if it shrinks.
[power]
sources.VDD = [
  ["TopMetal1", 36.98, 150.0], ["TopMetal1", 188.18, 150.0], ["TopMetal1", 339.38, 150.0], ["TopMetal1", 490.58, 150.0],
  ["TopMetal1", 641.78, 150.0], ["TopMetal1", 792.98, 150.0], ["TopMetal1", 944.18, 150.0], ["TopMetal1", 1095.38, 150.0],
  ["TopMetal1", 1246.58, 150.0], ["TopMetal1", 1397.78, 150.0], ["TopMetal1", 1548.98, 150.0], ["TopMetal1", 1700.18, 150.0],
  ["TopMetal1", 1851.38, 150.0], ["TopMetal1", 2002.58, 150.0], ["TopMetal1", 2153.78, 150.0], ["TopMetal1", 2304.98, 150.0],
  ["TopMetal1", 36.98, 550.0], ["TopMetal1", 188.18, 550.0], ["TopMetal1", 339.38, 550.0], ["TopMetal1", 490.58, 550.0],
  ["TopMetal1", 641.78, 550.0], ["TopMetal1", 792.98, 550.0], ["TopMetal1", 944.18, 550.0], ["TopMetal1", 1095.38, 550.0],
  ["TopMetal1", 1246.58, 550.0], ["TopMetal1", 1397.78, 550.0], ["TopMetal1", 1548.98, 550.0], ["TopMetal1", 1700.18, 550.0],
  ["TopMetal1", 1851.38, 550.0], ["TopMetal1", 2002.58, 550.0], ["TopMetal1", 2153.78, 550.0], ["TopMetal1", 2304.98, 550.0],
  ["TopMetal1", 36.98, 950.0], ["TopMetal1", 188.18, 950.0], ["TopMetal1", 339.38, 950.0], ["TopMetal1", 490.58, 950.0],
  ["TopMetal1", 641.78, 950.0], ["TopMetal1", 792.98, 950.0], ["TopMetal1", 944.18, 950.0], ["TopMetal1", 1095.38, 950.0],
  ["TopMetal1", 1246.58, 950.0], ["TopMetal1", 1397.78, 950.0], ["TopMetal1", 1548.98, 950.0], ["TopMetal1", 1700.18, 950.0],
  ["TopMetal1", 1851.38, 950.0], ["TopMetal1", 2002.58, 950.0], ["TopMetal1", 2153.78, 950.0], ["TopMetal1", 2304.98, 950.0],
  ["TopMetal1", 36.98, 1350.0], ["TopMetal1", 188.18, 1350.0], ["TopMetal1", 339.38, 1350.0], ["TopMetal1", 490.58, 1350.0],
  ["TopMetal1", 641.78, 1350.0], ["TopMetal1", 792.98, 1350.0], ["TopMetal1", 944.18, 1350.0], ["TopMetal1", 1095.38, 1350.0],
  ["TopMetal1", 1246.58, 1350.0], ["TopMetal1", 1397.78, 1350.0], ["TopMetal1", 1548.98, 1350.0], ["TopMetal1", 1700.18, 1350.0],
  ["TopMetal1", 1851.38, 1350.0], ["TopMetal1", 2002.58, 1350.0], ["TopMetal1", 2153.78, 1350.0], ["TopMetal1", 2304.98, 1350.0]
]
sources.VSS = [
  ["TopMetal1", 28.98, 150.0], ["TopMetal1", 180.18, 150.0], ["TopMetal1", 331.38, 150.0], ["TopMetal1", 482.58, 150.0],
  ["TopMetal1", 633.78, 150.0], ["TopMetal1", 784.98, 150.0], ["TopMetal1", 936.18, 150.0], ["TopMetal1", 1087.38, 150.0],
  ["TopMetal1", 1238.58, 150.0], ["TopMetal1", 1389.78, 150.0], ["TopMetal1", 1540.98, 150.0], ["TopMetal1", 1692.18, 150.0],
  ["TopMetal1", 1843.38, 150.0], ["TopMetal1", 1994.58, 150.0], ["TopMetal1", 2145.78, 150.0], ["TopMetal1", 2296.98, 150.0],
  ["TopMetal1", 28.98, 550.0], ["TopMetal1", 180.18, 550.0], ["TopMetal1", 331.38, 550.0], ["TopMetal1", 482.58, 550.0],
  ["TopMetal1", 633.78, 550.0], ["TopMetal1", 784.98, 550.0], ["TopMetal1", 936.18, 550.0], ["TopMetal1", 1087.38, 550.0],
  ["TopMetal1", 1238.58, 550.0], ["TopMetal1", 1389.78, 550.0], ["TopMetal1", 1540.98, 550.0], ["TopMetal1", 1692.18, 550.0],
  ["TopMetal1", 1843.38, 550.0], ["TopMetal1", 1994.58, 550.0], ["TopMetal1", 2145.78, 550.0], ["TopMetal1", 2296.98, 550.0],
  ["TopMetal1", 28.98, 950.0], ["TopMetal1", 180.18, 950.0], ["TopMetal1", 331.38, 950.0], ["TopMetal1", 482.58, 950.0],
  ["TopMetal1", 633.78, 950.0], ["TopMetal1", 784.98, 950.0], ["TopMetal1", 936.18, 950.0], ["TopMetal1", 1087.38, 950.0],
  ["TopMetal1", 1238.58, 950.0], ["TopMetal1", 1389.78, 950.0], ["TopMetal1", 1540.98, 950.0], ["TopMetal1", 1692.18, 950.0],
  ["TopMetal1", 1843.38, 950.0], ["TopMetal1", 1994.58, 950.0], ["TopMetal1", 2145.78, 950.0], ["TopMetal1", 2296.98, 950.0],
  ["TopMetal1", 28.98, 1350.0], ["TopMetal1", 180.18, 1350.0], ["TopMetal1", 331.38, 1350.0], ["TopMetal1", 482.58, 1350.0],
  ["TopMetal1", 633.78, 1350.0], ["TopMetal1", 784.98, 1350.0], ["TopMetal1", 936.18, 1350.0], ["TopMetal1", 1087.38, 1350.0],
  ["TopMetal1", 1238.58, 1350.0], ["TopMetal1", 1389.78, 1350.0], ["TopMetal1", 1540.98, 1350.0], ["TopMetal1", 1692.18, 1350.0],
  ["TopMetal1", 1843.38, 1350.0], ["TopMetal1", 1994.58, 1350.0], ["TopMetal1", 2145.78, 1350.0], ["TopMetal1", 2296.98, 1350.0]
]
