include = "signoff/lff_slice.limits.toml"
design = "designs/lff_slice.json"

# two more runs of the design's bench, which takes at most twelve of its own: the BIST start bit set before tck
# stops low, and set just before the core domain leaves reset
[[extra_bench]]
top = "lff_tb"
files = ["tb/lff_tb_pkg.sv", "model/fakeregfile_64x64.sv", "model/lff_model.sv", "tb/lff_tb.sv"]
plusargs = ["+test=bist_tck_stop", "+test=bist_reset_start"]
timescale = "1ns/1ps"

[files]
synth = "build/lff_slice/synth.v"
def = "build/lff_slice/final.def"
gds = "build/lff_slice/final.gds"

# slice port budgets, derived from the top's timing in the slice budget table
[[timing.port]]
name = ["res_data*"]
input_pct = [0.0, 67.0]

[[timing.port]]
name = ["res_valid*"]
input_pct = [0.0, 71.0]

[[timing.port]]
name = ["opnd_data*"]
output_pct = [0.0, 59.0]

[[timing.port]]
name = ["rp_rbyte*", "bist_fail*"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["byp_late*"]
input_pct = [0.0, 56.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 52.0]

[[timing.port]]
name = ["sram_waddr*", "sram_wmask*", "copy_valid", "copy_thread", "rp_wbyte*", "rd_valid*", "rd_reg*", "bist_expect*"]
input_pct = [0.0, 33.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 27.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/lff_slice.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lff_slice.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lff_slice.shift.sdc"]

# typical-only macro: slow and fast views are scaled estimates made at build time
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]
lib = { slow = "build/views/fakeregfile_64x64_slow.lib", typical = "build/views/fakeregfile_64x64_power.lib", fast = "build/views/fakeregfile_64x64_fast.lib" }

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL ties scan_out low, and the asynchronously cleared TAP flip-flops get a scan multiplexer on scan_en"

# the outline frozen with the RTL (runs/rtl-freeze)
[[goal]]
figure = "die_area_um2"
min = 6802.4
max = 6802.5

[[goal]]
figure = "core_area_um2"
min = 6429.1
max = 6429.2
