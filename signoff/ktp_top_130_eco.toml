include = "signoff/ktp_top_130_eco.limits.toml"
design = "build/ktp_top_130_eco/design.json"

[files]
synth = "build/ktp_top_130_eco/synth/ktp_top.v"
def = "build/ktp_top_130_eco/final.def"
gds = "build/ktp_top_130_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ktp_top_130_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ktp_top_shift.sdc"]

# SCAN PORT BUDGETS
# In functional mode the chain ends are idle and take the engine crossing share of
# their clock: at most 40% of the period inside the level.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.615]
output_ns = [0.0, 4.615]

# SUPPLY
# The chip's grid feeds the die-wide TopMetal2 straps at their west and east ends,
# 3 um inside the die edge.
[power]
sources.VDD = [
  ["TopMetal2", 3.00, 60.0], ["TopMetal2", 3326.76, 60.0], ["TopMetal2", 3.00, 120.0],
  ["TopMetal2", 3326.76, 120.0], ["TopMetal2", 3.00, 180.0], ["TopMetal2", 3326.76, 180.0],
  ["TopMetal2", 3.00, 240.0], ["TopMetal2", 3326.76, 240.0], ["TopMetal2", 3.00, 300.0],
  ["TopMetal2", 3326.76, 300.0], ["TopMetal2", 3.00, 360.0], ["TopMetal2", 3326.76, 360.0],
  ["TopMetal2", 3.00, 420.0], ["TopMetal2", 3326.76, 420.0], ["TopMetal2", 3.00, 480.0],
  ["TopMetal2", 3326.76, 480.0], ["TopMetal2", 3.00, 540.0], ["TopMetal2", 3326.76, 540.0],
  ["TopMetal2", 3.00, 600.0], ["TopMetal2", 3326.76, 600.0], ["TopMetal2", 3.00, 660.0],
  ["TopMetal2", 3326.76, 660.0], ["TopMetal2", 3.00, 720.0], ["TopMetal2", 3326.76, 720.0],
  ["TopMetal2", 3.00, 780.0], ["TopMetal2", 3326.76, 780.0], ["TopMetal2", 3.00, 840.0],
  ["TopMetal2", 3326.76, 840.0], ["TopMetal2", 3.00, 900.0], ["TopMetal2", 3326.76, 900.0],
  ["TopMetal2", 3.00, 960.0], ["TopMetal2", 3326.76, 960.0], ["TopMetal2", 3.00, 1020.0],
  ["TopMetal2", 3326.76, 1020.0], ["TopMetal2", 3.00, 1080.0], ["TopMetal2", 3326.76, 1080.0],
  ["TopMetal2", 3.00, 1140.0], ["TopMetal2", 3326.76, 1140.0], ["TopMetal2", 3.00, 1200.0],
  ["TopMetal2", 3326.76, 1200.0], ["TopMetal2", 3.00, 1260.0], ["TopMetal2", 3326.76, 1260.0],
  ["TopMetal2", 3.00, 1320.0], ["TopMetal2", 3326.76, 1320.0], ["TopMetal2", 3.00, 1380.0],
  ["TopMetal2", 3326.76, 1380.0], ["TopMetal2", 3.00, 1440.0], ["TopMetal2", 3326.76, 1440.0],
  ["TopMetal2", 3.00, 1500.0], ["TopMetal2", 3326.76, 1500.0], ["TopMetal2", 3.00, 1560.0],
  ["TopMetal2", 3326.76, 1560.0], ["TopMetal2", 3.00, 1620.0], ["TopMetal2", 3326.76, 1620.0],
  ["TopMetal2", 3.00, 1680.0], ["TopMetal2", 3326.76, 1680.0], ["TopMetal2", 3.00, 1740.0],
  ["TopMetal2", 3326.76, 1740.0], ["TopMetal2", 3.00, 1800.0], ["TopMetal2", 3326.76, 1800.0],
  ["TopMetal2", 3.00, 1860.0], ["TopMetal2", 3326.76, 1860.0], ["TopMetal2", 3.00, 1920.0],
  ["TopMetal2", 3326.76, 1920.0], ["TopMetal2", 3.00, 1980.0], ["TopMetal2", 3326.76, 1980.0],
  ["TopMetal2", 3.00, 2040.0], ["TopMetal2", 3326.76, 2040.0], ["TopMetal2", 3.00, 2100.0],
  ["TopMetal2", 3326.76, 2100.0], ["TopMetal2", 3.00, 2160.0], ["TopMetal2", 3326.76, 2160.0]]
sources.VSS = [
  ["TopMetal2", 3.00, 30.0], ["TopMetal2", 3326.76, 30.0], ["TopMetal2", 3.00, 90.0],
  ["TopMetal2", 3326.76, 90.0], ["TopMetal2", 3.00, 150.0], ["TopMetal2", 3326.76, 150.0],
  ["TopMetal2", 3.00, 210.0], ["TopMetal2", 3326.76, 210.0], ["TopMetal2", 3.00, 270.0],
  ["TopMetal2", 3326.76, 270.0], ["TopMetal2", 3.00, 330.0], ["TopMetal2", 3326.76, 330.0],
  ["TopMetal2", 3.00, 390.0], ["TopMetal2", 3326.76, 390.0], ["TopMetal2", 3.00, 450.0],
  ["TopMetal2", 3326.76, 450.0], ["TopMetal2", 3.00, 510.0], ["TopMetal2", 3326.76, 510.0],
  ["TopMetal2", 3.00, 570.0], ["TopMetal2", 3326.76, 570.0], ["TopMetal2", 3.00, 630.0],
  ["TopMetal2", 3326.76, 630.0], ["TopMetal2", 3.00, 690.0], ["TopMetal2", 3326.76, 690.0],
  ["TopMetal2", 3.00, 750.0], ["TopMetal2", 3326.76, 750.0], ["TopMetal2", 3.00, 810.0],
  ["TopMetal2", 3326.76, 810.0], ["TopMetal2", 3.00, 870.0], ["TopMetal2", 3326.76, 870.0],
  ["TopMetal2", 3.00, 930.0], ["TopMetal2", 3326.76, 930.0], ["TopMetal2", 3.00, 990.0],
  ["TopMetal2", 3326.76, 990.0], ["TopMetal2", 3.00, 1050.0], ["TopMetal2", 3326.76, 1050.0],
  ["TopMetal2", 3.00, 1110.0], ["TopMetal2", 3326.76, 1110.0], ["TopMetal2", 3.00, 1170.0],
  ["TopMetal2", 3326.76, 1170.0], ["TopMetal2", 3.00, 1230.0], ["TopMetal2", 3326.76, 1230.0],
  ["TopMetal2", 3.00, 1290.0], ["TopMetal2", 3326.76, 1290.0], ["TopMetal2", 3.00, 1350.0],
  ["TopMetal2", 3326.76, 1350.0], ["TopMetal2", 3.00, 1410.0], ["TopMetal2", 3326.76, 1410.0],
  ["TopMetal2", 3.00, 1470.0], ["TopMetal2", 3326.76, 1470.0], ["TopMetal2", 3.00, 1530.0],
  ["TopMetal2", 3326.76, 1530.0], ["TopMetal2", 3.00, 1590.0], ["TopMetal2", 3326.76, 1590.0],
  ["TopMetal2", 3.00, 1650.0], ["TopMetal2", 3326.76, 1650.0], ["TopMetal2", 3.00, 1710.0],
  ["TopMetal2", 3326.76, 1710.0], ["TopMetal2", 3.00, 1770.0], ["TopMetal2", 3326.76, 1770.0],
  ["TopMetal2", 3.00, 1830.0], ["TopMetal2", 3326.76, 1830.0], ["TopMetal2", 3.00, 1890.0],
  ["TopMetal2", 3326.76, 1890.0], ["TopMetal2", 3.00, 1950.0], ["TopMetal2", 3326.76, 1950.0],
  ["TopMetal2", 3.00, 2010.0], ["TopMetal2", 3326.76, 2010.0], ["TopMetal2", 3.00, 2070.0],
  ["TopMetal2", 3326.76, 2070.0], ["TopMetal2", 3.00, 2130.0], ["TopMetal2", 3326.76, 2130.0],
  ["TopMetal2", 3.00, 2190.0], ["TopMetal2", 3326.76, 2190.0]]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The grade's engine is hardened once and placed four times. Its whole run is the
# 130 MHz grade's own.
[[macro]]
name = "ktp_engine"
report = "build/signoff/ktp_engine_130/report.json"
lef = "build/ktp_engine_130/views/ktp_engine.lef"
gds = "build/ktp_engine_130/final.gds"
lib = { slow = "build/ktp_engine_130/views/ktp_engine_slow.lib", typical = "build/ktp_engine_130/views/ktp_engine_typ.lib", fast = "build/ktp_engine_130/views/ktp_engine_fast.lib" }

# UNUSED INPUTS
# The interface ignores the APB byte offset and the measurement word's unlisted
# bits, so these inputs read nothing.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "asc_meas_data[64]", "asc_meas_data[65]",
  "asc_meas_data[66]", "asc_meas_data[67]", "asc_meas_data[68]", "asc_meas_data[69]",
  "asc_meas_data[70]", "asc_meas_data[71]", "asc_meas_data[72]", "asc_meas_data[73]",
  "asc_meas_data[74]", "asc_meas_data[75]", "asc_meas_data[76]", "asc_meas_data[77]",
  "asc_meas_data[78]", "asc_meas_data[79]", "asc_meas_data[80]", "asc_meas_data[81]",
  "asc_meas_data[82]", "asc_meas_data[83]", "asc_meas_data[84]", "asc_meas_data[85]",
  "asc_meas_data[86]", "asc_meas_data[87]", "asc_meas_data[88]", "asc_meas_data[89]",
  "asc_meas_data[90]", "asc_meas_data[91]", "asc_meas_data[92]", "asc_meas_data[93]",
  "asc_meas_data[94]", "asc_meas_data[95]", "asc_meas_data[112]", "asc_meas_data[113]",
  "asc_meas_data[114]", "asc_meas_data[115]", "asc_meas_data[116]", "asc_meas_data[117]",
  "asc_meas_data[118]", "asc_meas_data[119]", "asc_meas_data[120]", "asc_meas_data[121]",
  "asc_meas_data[122]", "asc_meas_data[123]", "asc_meas_data[124]", "asc_meas_data[125]"]
reason = "apb_paddr[1:0] is ignored because every register is a whole word, and asc_meas_data[95:64] and [125:112] carry no field of any word kind"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after placement into a segment behind each engine chain, which then reaches scan_out 0 to 15, and into chains 16 to 19; the RTL wires scan_out 0 to 15 straight from the engines and ties 16 to 19 low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is sampled by the reset sequence's two-stage synchronizer on clk and by the core-in-reset synchronizer on pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset is asserted at once and released through a two-stage synchronizer on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode both resets come straight from their ports and the tester holds them through the shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_bridge.acknowledge", "u_regs.irq_level", "u_apb_reset_sync.second_stage"]
reason = "the bridge's request and acknowledge, the interrupt level and the APB-in-reset flag each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_write_data", "u_bridge.read_data"]
reason = "request and read-data words stay unchanged while the synchronized request or acknowledge that qualifies them is high"

# FROZEN LAYOUT
# The rehearsal starts from the 130 MHz grade's routed top and changes metal only:
# its patch is mapped onto free spare cells, so every cell, fill included, stays
# where it was.
[frozen]
start = "build/ktp_top_130/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the rehearsal changes the routed top by a metal-only ECO onto its spare cells, so the base layers, the placement, the clock tree, the pins and the outline stay"

# ECO FOOTPRINT
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
