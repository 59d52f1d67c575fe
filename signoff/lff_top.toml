include = "signoff/lff_top.limits.toml"
design = "design.json"

[files]
synth = "build/lff_top/synth.v"
def = "build/lff_top/final.def"
gds = "build/lff_top/final.gds"

# scan shift keeps the functional port shares at its slower clock
[[timing.port]]
name = ["disp_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["ret_*", "flush_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["opnd_*"]
modes = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["rp_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# ports that the specification does not budget, held to the shares of their neighbours
[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["core_ready"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["tms", "tdi"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["tdo"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 20.0]

[[mode]]
name = "func"
sdc = ["constraints/lff_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lff_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lff_top.shift.sdc"]

[[macro]]
name = "lff_slice"
lef = "build/lff_slice/lff_slice.lef"
gds = "build/lff_slice/final.gds"
lib = { slow = "build/lff_slice/lff_slice.slow.lib", typical = "build/lff_slice/lff_slice.typical.lib", fast = "build/lff_slice/lff_slice.fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]
lib = { slow = "build/views/fakeregfile_64x64_slow.lib", typical = "build/views/fakeregfile_64x64_power.lib", fast = "build/views/fakeregfile_64x64_fast.lib" }

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# bumps on a 50 um pitch, each a 16 um pad fed on every M9 strap of its net under it (python3 scripts/bumps.py --toml)
sources.VDD = [
  ["M9", 29.258, 34.307],
  ["M9", 29.258, 39.640],
  ["M9", 29.258, 44.973],
  ["M9", 35.508, 34.307],
  ["M9", 35.508, 39.640],
  ["M9", 35.508, 44.973],
  ["M9", 41.758, 34.307],
  ["M9", 41.758, 39.640],
  ["M9", 41.758, 44.973],
  ["M9", 129.258, 34.307],
  ["M9", 129.258, 39.640],
  ["M9", 129.258, 44.973],
  ["M9", 135.508, 34.307],
  ["M9", 135.508, 39.640],
  ["M9", 135.508, 44.973],
  ["M9", 141.758, 34.307],
  ["M9", 141.758, 39.640],
  ["M9", 141.758, 44.973],
  ["M9", 229.258, 34.307],
  ["M9", 229.258, 39.640],
  ["M9", 229.258, 44.973],
  ["M9", 235.508, 34.307],
  ["M9", 235.508, 39.640],
  ["M9", 235.508, 44.973],
  ["M9", 241.758, 34.307],
  ["M9", 241.758, 39.640],
  ["M9", 241.758, 44.973],
  ["M9", 329.258, 34.307],
  ["M9", 329.258, 39.640],
  ["M9", 329.258, 44.973],
  ["M9", 335.508, 34.307],
  ["M9", 335.508, 39.640],
  ["M9", 335.508, 44.973],
  ["M9", 341.758, 34.307],
  ["M9", 341.758, 39.640],
  ["M9", 341.758, 44.973],
  ["M9", 429.258, 34.307],
  ["M9", 429.258, 39.640],
  ["M9", 429.258, 44.973],
  ["M9", 435.508, 34.307],
  ["M9", 435.508, 39.640],
  ["M9", 435.508, 44.973],
  ["M9", 441.758, 34.307],
  ["M9", 441.758, 39.640],
  ["M9", 441.758, 44.973],
  ["M9", 79.258, 84.307],
  ["M9", 79.258, 89.640],
  ["M9", 79.258, 94.973],
  ["M9", 85.508, 84.307],
  ["M9", 85.508, 89.640],
  ["M9", 85.508, 94.973],
  ["M9", 91.758, 84.307],
  ["M9", 91.758, 89.640],
  ["M9", 91.758, 94.973],
  ["M9", 179.258, 84.307],
  ["M9", 179.258, 89.640],
  ["M9", 179.258, 94.973],
  ["M9", 185.508, 84.307],
  ["M9", 185.508, 89.640],
  ["M9", 185.508, 94.973],
  ["M9", 191.758, 84.307],
  ["M9", 191.758, 89.640],
  ["M9", 191.758, 94.973],
  ["M9", 279.258, 84.307],
  ["M9", 279.258, 89.640],
  ["M9", 279.258, 94.973],
  ["M9", 285.508, 84.307],
  ["M9", 285.508, 89.640],
  ["M9", 285.508, 94.973],
  ["M9", 291.758, 84.307],
  ["M9", 291.758, 89.640],
  ["M9", 291.758, 94.973],
  ["M9", 379.258, 84.307],
  ["M9", 379.258, 89.640],
  ["M9", 379.258, 94.973],
  ["M9", 385.508, 84.307],
  ["M9", 385.508, 89.640],
  ["M9", 385.508, 94.973],
  ["M9", 391.758, 84.307],
  ["M9", 391.758, 89.640],
  ["M9", 391.758, 94.973],
  ["M9", 29.258, 134.307],
  ["M9", 29.258, 139.640],
  ["M9", 29.258, 144.973],
  ["M9", 35.508, 134.307],
  ["M9", 35.508, 139.640],
  ["M9", 35.508, 144.973],
  ["M9", 41.758, 134.307],
  ["M9", 41.758, 139.640],
  ["M9", 41.758, 144.973],
  ["M9", 129.258, 134.307],
  ["M9", 129.258, 139.640],
  ["M9", 129.258, 144.973],
  ["M9", 135.508, 134.307],
  ["M9", 135.508, 139.640],
  ["M9", 135.508, 144.973],
  ["M9", 141.758, 134.307],
  ["M9", 141.758, 139.640],
  ["M9", 141.758, 144.973],
  ["M9", 229.258, 134.307],
  ["M9", 229.258, 139.640],
  ["M9", 229.258, 144.973],
  ["M9", 235.508, 134.307],
  ["M9", 235.508, 139.640],
  ["M9", 235.508, 144.973],
  ["M9", 241.758, 134.307],
  ["M9", 241.758, 139.640],
  ["M9", 241.758, 144.973],
  ["M9", 329.258, 134.307],
  ["M9", 329.258, 139.640],
  ["M9", 329.258, 144.973],
  ["M9", 335.508, 134.307],
  ["M9", 335.508, 139.640],
  ["M9", 335.508, 144.973],
  ["M9", 341.758, 134.307],
  ["M9", 341.758, 139.640],
  ["M9", 341.758, 144.973],
  ["M9", 429.258, 134.307],
  ["M9", 429.258, 139.640],
  ["M9", 429.258, 144.973],
  ["M9", 435.508, 134.307],
  ["M9", 435.508, 139.640],
  ["M9", 435.508, 144.973],
  ["M9", 441.758, 134.307],
  ["M9", 441.758, 139.640],
  ["M9", 441.758, 144.973],
]
sources.VSS = [
  ["M9", 82.508, 34.307],
  ["M9", 82.508, 39.640],
  ["M9", 82.508, 44.973],
  ["M9", 88.758, 34.307],
  ["M9", 88.758, 39.640],
  ["M9", 88.758, 44.973],
  ["M9", 182.508, 34.307],
  ["M9", 182.508, 39.640],
  ["M9", 182.508, 44.973],
  ["M9", 188.758, 34.307],
  ["M9", 188.758, 39.640],
  ["M9", 188.758, 44.973],
  ["M9", 282.508, 34.307],
  ["M9", 282.508, 39.640],
  ["M9", 282.508, 44.973],
  ["M9", 288.758, 34.307],
  ["M9", 288.758, 39.640],
  ["M9", 288.758, 44.973],
  ["M9", 382.508, 34.307],
  ["M9", 382.508, 39.640],
  ["M9", 382.508, 44.973],
  ["M9", 388.758, 34.307],
  ["M9", 388.758, 39.640],
  ["M9", 388.758, 44.973],
  ["M9", 32.508, 84.307],
  ["M9", 32.508, 89.640],
  ["M9", 32.508, 94.973],
  ["M9", 38.758, 84.307],
  ["M9", 38.758, 89.640],
  ["M9", 38.758, 94.973],
  ["M9", 132.508, 84.307],
  ["M9", 132.508, 89.640],
  ["M9", 132.508, 94.973],
  ["M9", 138.758, 84.307],
  ["M9", 138.758, 89.640],
  ["M9", 138.758, 94.973],
  ["M9", 232.508, 84.307],
  ["M9", 232.508, 89.640],
  ["M9", 232.508, 94.973],
  ["M9", 238.758, 84.307],
  ["M9", 238.758, 89.640],
  ["M9", 238.758, 94.973],
  ["M9", 332.508, 84.307],
  ["M9", 332.508, 89.640],
  ["M9", 332.508, 94.973],
  ["M9", 338.758, 84.307],
  ["M9", 338.758, 89.640],
  ["M9", 338.758, 94.973],
  ["M9", 432.508, 84.307],
  ["M9", 432.508, 89.640],
  ["M9", 432.508, 94.973],
  ["M9", 438.758, 84.307],
  ["M9", 438.758, 89.640],
  ["M9", 438.758, 94.973],
  ["M9", 82.508, 134.307],
  ["M9", 82.508, 139.640],
  ["M9", 82.508, 144.973],
  ["M9", 88.758, 134.307],
  ["M9", 88.758, 139.640],
  ["M9", 88.758, 144.973],
  ["M9", 182.508, 134.307],
  ["M9", 182.508, 139.640],
  ["M9", 182.508, 144.973],
  ["M9", 188.758, 134.307],
  ["M9", 188.758, 139.640],
  ["M9", 188.758, 144.973],
  ["M9", 282.508, 134.307],
  ["M9", 282.508, 139.640],
  ["M9", 282.508, 144.973],
  ["M9", 288.758, 134.307],
  ["M9", 288.758, 139.640],
  ["M9", 288.758, 144.973],
  ["M9", 382.508, 134.307],
  ["M9", 382.508, 139.640],
  ["M9", 382.508, 144.973],
  ["M9", 388.758, 134.307],
  ["M9", 388.758, 139.640],
  ["M9", 388.758, 144.973],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL ties scan_out low, and the asynchronously cleared TAP flip-flops get a scan multiplexer on scan_en"
