include = "signoff/lff_top.limits.toml"
design = "design.json"
# the flat top with eight slices and a 195 MB SPEF takes several times a block's time in each tool
patience = 4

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
  ["M9", 35.306, 41.057],
  ["M9", 35.306, 46.390],
  ["M9", 35.306, 51.723],
  ["M9", 41.556, 41.057],
  ["M9", 41.556, 46.390],
  ["M9", 41.556, 51.723],
  ["M9", 47.806, 41.057],
  ["M9", 47.806, 46.390],
  ["M9", 47.806, 51.723],
  ["M9", 135.306, 41.057],
  ["M9", 135.306, 46.390],
  ["M9", 135.306, 51.723],
  ["M9", 141.556, 41.057],
  ["M9", 141.556, 46.390],
  ["M9", 141.556, 51.723],
  ["M9", 147.806, 41.057],
  ["M9", 147.806, 46.390],
  ["M9", 147.806, 51.723],
  ["M9", 235.306, 41.057],
  ["M9", 235.306, 46.390],
  ["M9", 235.306, 51.723],
  ["M9", 241.556, 41.057],
  ["M9", 241.556, 46.390],
  ["M9", 241.556, 51.723],
  ["M9", 247.806, 41.057],
  ["M9", 247.806, 46.390],
  ["M9", 247.806, 51.723],
  ["M9", 335.306, 41.057],
  ["M9", 335.306, 46.390],
  ["M9", 335.306, 51.723],
  ["M9", 341.556, 41.057],
  ["M9", 341.556, 46.390],
  ["M9", 341.556, 51.723],
  ["M9", 347.806, 41.057],
  ["M9", 347.806, 46.390],
  ["M9", 347.806, 51.723],
  ["M9", 435.306, 41.057],
  ["M9", 435.306, 46.390],
  ["M9", 435.306, 51.723],
  ["M9", 441.556, 41.057],
  ["M9", 441.556, 46.390],
  ["M9", 441.556, 51.723],
  ["M9", 447.806, 41.057],
  ["M9", 447.806, 46.390],
  ["M9", 447.806, 51.723],
  ["M9", 85.306, 91.057],
  ["M9", 85.306, 96.390],
  ["M9", 85.306, 101.723],
  ["M9", 91.556, 91.057],
  ["M9", 91.556, 96.390],
  ["M9", 91.556, 101.723],
  ["M9", 97.806, 91.057],
  ["M9", 97.806, 96.390],
  ["M9", 97.806, 101.723],
  ["M9", 185.306, 91.057],
  ["M9", 185.306, 96.390],
  ["M9", 185.306, 101.723],
  ["M9", 191.556, 91.057],
  ["M9", 191.556, 96.390],
  ["M9", 191.556, 101.723],
  ["M9", 197.806, 91.057],
  ["M9", 197.806, 96.390],
  ["M9", 197.806, 101.723],
  ["M9", 285.306, 91.057],
  ["M9", 285.306, 96.390],
  ["M9", 285.306, 101.723],
  ["M9", 291.556, 91.057],
  ["M9", 291.556, 96.390],
  ["M9", 291.556, 101.723],
  ["M9", 297.806, 91.057],
  ["M9", 297.806, 96.390],
  ["M9", 297.806, 101.723],
  ["M9", 385.306, 91.057],
  ["M9", 385.306, 96.390],
  ["M9", 385.306, 101.723],
  ["M9", 391.556, 91.057],
  ["M9", 391.556, 96.390],
  ["M9", 391.556, 101.723],
  ["M9", 397.806, 91.057],
  ["M9", 397.806, 96.390],
  ["M9", 397.806, 101.723],
  ["M9", 35.306, 141.057],
  ["M9", 35.306, 146.390],
  ["M9", 35.306, 151.723],
  ["M9", 41.556, 141.057],
  ["M9", 41.556, 146.390],
  ["M9", 41.556, 151.723],
  ["M9", 47.806, 141.057],
  ["M9", 47.806, 146.390],
  ["M9", 47.806, 151.723],
  ["M9", 135.306, 141.057],
  ["M9", 135.306, 146.390],
  ["M9", 135.306, 151.723],
  ["M9", 141.556, 141.057],
  ["M9", 141.556, 146.390],
  ["M9", 141.556, 151.723],
  ["M9", 147.806, 141.057],
  ["M9", 147.806, 146.390],
  ["M9", 147.806, 151.723],
  ["M9", 235.306, 141.057],
  ["M9", 235.306, 146.390],
  ["M9", 235.306, 151.723],
  ["M9", 241.556, 141.057],
  ["M9", 241.556, 146.390],
  ["M9", 241.556, 151.723],
  ["M9", 247.806, 141.057],
  ["M9", 247.806, 146.390],
  ["M9", 247.806, 151.723],
  ["M9", 335.306, 141.057],
  ["M9", 335.306, 146.390],
  ["M9", 335.306, 151.723],
  ["M9", 341.556, 141.057],
  ["M9", 341.556, 146.390],
  ["M9", 341.556, 151.723],
  ["M9", 347.806, 141.057],
  ["M9", 347.806, 146.390],
  ["M9", 347.806, 151.723],
  ["M9", 435.306, 141.057],
  ["M9", 435.306, 146.390],
  ["M9", 435.306, 151.723],
  ["M9", 441.556, 141.057],
  ["M9", 441.556, 146.390],
  ["M9", 441.556, 151.723],
  ["M9", 447.806, 141.057],
  ["M9", 447.806, 146.390],
  ["M9", 447.806, 151.723],
]
sources.VSS = [
  ["M9", 88.556, 41.057],
  ["M9", 88.556, 46.390],
  ["M9", 88.556, 51.723],
  ["M9", 94.806, 41.057],
  ["M9", 94.806, 46.390],
  ["M9", 94.806, 51.723],
  ["M9", 188.556, 41.057],
  ["M9", 188.556, 46.390],
  ["M9", 188.556, 51.723],
  ["M9", 194.806, 41.057],
  ["M9", 194.806, 46.390],
  ["M9", 194.806, 51.723],
  ["M9", 288.556, 41.057],
  ["M9", 288.556, 46.390],
  ["M9", 288.556, 51.723],
  ["M9", 294.806, 41.057],
  ["M9", 294.806, 46.390],
  ["M9", 294.806, 51.723],
  ["M9", 388.556, 41.057],
  ["M9", 388.556, 46.390],
  ["M9", 388.556, 51.723],
  ["M9", 394.806, 41.057],
  ["M9", 394.806, 46.390],
  ["M9", 394.806, 51.723],
  ["M9", 38.556, 91.057],
  ["M9", 38.556, 96.390],
  ["M9", 38.556, 101.723],
  ["M9", 44.806, 91.057],
  ["M9", 44.806, 96.390],
  ["M9", 44.806, 101.723],
  ["M9", 138.556, 91.057],
  ["M9", 138.556, 96.390],
  ["M9", 138.556, 101.723],
  ["M9", 144.806, 91.057],
  ["M9", 144.806, 96.390],
  ["M9", 144.806, 101.723],
  ["M9", 238.556, 91.057],
  ["M9", 238.556, 96.390],
  ["M9", 238.556, 101.723],
  ["M9", 244.806, 91.057],
  ["M9", 244.806, 96.390],
  ["M9", 244.806, 101.723],
  ["M9", 338.556, 91.057],
  ["M9", 338.556, 96.390],
  ["M9", 338.556, 101.723],
  ["M9", 344.806, 91.057],
  ["M9", 344.806, 96.390],
  ["M9", 344.806, 101.723],
  ["M9", 438.556, 91.057],
  ["M9", 438.556, 96.390],
  ["M9", 438.556, 101.723],
  ["M9", 444.806, 91.057],
  ["M9", 444.806, 96.390],
  ["M9", 444.806, 101.723],
  ["M9", 88.556, 141.057],
  ["M9", 88.556, 146.390],
  ["M9", 88.556, 151.723],
  ["M9", 94.806, 141.057],
  ["M9", 94.806, 146.390],
  ["M9", 94.806, 151.723],
  ["M9", 188.556, 141.057],
  ["M9", 188.556, 146.390],
  ["M9", 188.556, 151.723],
  ["M9", 194.806, 141.057],
  ["M9", 194.806, 146.390],
  ["M9", 194.806, 151.723],
  ["M9", 288.556, 141.057],
  ["M9", 288.556, 146.390],
  ["M9", 288.556, 151.723],
  ["M9", 294.806, 141.057],
  ["M9", 294.806, 146.390],
  ["M9", 294.806, 151.723],
  ["M9", 388.556, 141.057],
  ["M9", 388.556, 146.390],
  ["M9", 388.556, 151.723],
  ["M9", 394.806, 141.057],
  ["M9", 394.806, 146.390],
  ["M9", 394.806, 151.723],
]

# clock-domain crossings of the top
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done_q", "u_reg_port.done_q", "u_reg_port.rp_req_q", "u_tap.u_start.u_flop"]
reason = "two-flop synchronizers: BIST done into tck, the register port's done into rp_clk, its request into clk, and the BIST start bit into clk"

[[crossing]]
scheme = "qualified"
from = ["u_slice*.bist_fail"]
to = ["u_tap.dr_q"]
reason = "the slices' fail flags hold once BIST is done, and the TAP's data register takes them only after done has crossed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata_q"]
to = ["u_reg_port.rp_rdata"]
reason = "the read data are held from the access until the next request, and rp_clk takes them only after done has crossed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_wdata", "u_reg_port.held_thread", "u_reg_port.held_reg", "u_reg_port.held_write"]
reason = "the request's fields are held while rp_req is high, and clk uses them only after the request has crossed its synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.ir_bit[*].u_flop.u_flop", "u_tap.state_bit[*].u_flop.u_flop", "u_tap.u_start.u_flop", "u_tap.u_tdo.u_flop"]
reason = "trst_n clears the TAP state, instruction, start and tdo flip-flops asynchronously, as IEEE 1149.1 requires with tck stopped; the bench releases it with tck stopped and reads IDCODE from the first tck edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL ties scan_out low, and the asynchronously cleared TAP flip-flops get a scan multiplexer on scan_en"

# the outline frozen with the RTL (runs/rtl-freeze)
[[goal]]
figure = "die_area_um2"
min = 92941.5
max = 92941.6
