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
# bumps on a 50 um pitch, each fed on the M9 strap of its net under it (python3 scripts/bumps.py --toml)
sources.VDD = [
  ["M9", 35.608, 39.640],
  ["M9", 135.608, 39.640],
  ["M9", 235.608, 39.640],
  ["M9", 335.608, 39.640],
  ["M9", 435.608, 39.640],
  ["M9", 85.608, 89.640],
  ["M9", 185.608, 89.640],
  ["M9", 285.608, 89.640],
  ["M9", 385.608, 89.640],
  ["M9", 35.608, 139.640],
  ["M9", 135.608, 139.640],
  ["M9", 235.608, 139.640],
  ["M9", 335.608, 139.640],
  ["M9", 435.608, 139.640],
]
sources.VSS = [
  ["M9", 83.008, 39.640],
  ["M9", 183.008, 39.640],
  ["M9", 283.008, 39.640],
  ["M9", 383.008, 39.640],
  ["M9", 33.008, 89.640],
  ["M9", 133.008, 89.640],
  ["M9", 233.008, 89.640],
  ["M9", 333.008, 89.640],
  ["M9", 433.008, 89.640],
  ["M9", 83.008, 139.640],
  ["M9", 183.008, 139.640],
  ["M9", 283.008, 139.640],
  ["M9", 383.008, 139.640],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL ties scan_out low, and the asynchronously cleared TAP flip-flops get a scan multiplexer on scan_en"
