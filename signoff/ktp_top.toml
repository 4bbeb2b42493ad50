include = "signoff/ktp_top.limits.toml"
design = "design.json"

[files]
synth = "build/ktp_top/synth/ktp_top.v"
def = "build/ktp_top/final.def"
gds = "build/ktp_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ktp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ktp_top_shift.sdc"]

# SCAN PORT BUDGETS
# In functional mode the chain ends are idle and take the engine crossing share of
# their clock: at most 40% of the period inside the level.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.217]
output_ns = [0.0, 5.217]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The engine is hardened once and placed four times.
[[macro]]
name = "ktp_engine"
lef = "build/ktp_engine/views/ktp_engine.lef"
gds = "build/ktp_engine/final.gds"
lib = { slow = "build/ktp_engine/views/ktp_engine_slow.lib", typical = "build/ktp_engine/views/ktp_engine_typ.lib", fast = "build/ktp_engine/views/ktp_engine_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched into chains 16 to 19 after placement; the RTL ties those scan outputs low"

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
