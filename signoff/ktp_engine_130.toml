include = "signoff/ktp_engine_130.limits.toml"
design = "build/designs/ktp_engine_130.json"

[files]
synth = "build/ktp_engine_130/synth/ktp_engine.v"
def = "build/ktp_engine_130/final.def"
gds = "build/ktp_engine_130/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ktp_engine_130_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ktp_engine_shift.sdc"]

# PORT BUDGETS
# Every channel across the engine edge is registered at both ends. The engine side
# takes at most 40% of the 7.692 ns period and the top's strip wiring the other 60%.
[[timing.port]]
name = ["frm_*", "mreq_*", "mrsp_*", "preq_*", "prsp_*", "dreq_*", "drsp_*", "inov_*", "rpt_*", "sts_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.615]
output_ns = [0.0, 4.615]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The engine is tested in place by the top's bench, which also runs the top's macros.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into four chains after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the engine samples its reset through the two-stage synchronizer of its own reset sequence"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset comes straight from the port and the tester holds it through the shift"

# FAULTS
# The plant damages the copy's placed engine. The make call names it as old (-o),
# so that make checks it as it is and rebuilds nothing.
[[fault]]
name = "bank_mirrored"
build = "python3 tests/faults/plant.py --grade 130 mirrored-bank"
command = "make check-floorplan GRADE=130 -o build/ktp_engine_130/place.def"
says = "FAIL  RM_IHPSG13_2P_512x32_c2_bm_bist oriented N"
needs = ["build/ktp_engine_130/place.def"]
