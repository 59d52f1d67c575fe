include = "signoff/lff_top.limits.toml"
design = "design.json"
# the flat top with eight slices and a 195 MB SPEF takes several times a block's time in each tool
patience = 4

# two more runs of the design's bench, which takes at most twelve of its own: the BIST start bit set before tck
# stops low, and set just before the core domain leaves reset
[[extra_bench]]
top = "lff_tb"
files = ["tb/lff_tb_pkg.sv", "model/fakeregfile_64x64.sv", "model/lff_model.sv", "tb/lff_tb.sv"]
plusargs = ["+test=bist_tck_stop", "+test=bist_reset_start"]
timescale = "1ns/1ps"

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
  ["M9", 14.226, 8.497],
  ["M9", 14.226, 13.830],
  ["M9", 14.226, 19.163],
  ["M9", 20.476, 8.497],
  ["M9", 20.476, 13.830],
  ["M9", 20.476, 19.163],
  ["M9", 114.226, 8.497],
  ["M9", 114.226, 13.830],
  ["M9", 114.226, 19.163],
  ["M9", 120.476, 8.497],
  ["M9", 120.476, 13.830],
  ["M9", 120.476, 19.163],
  ["M9", 214.226, 8.497],
  ["M9", 214.226, 13.830],
  ["M9", 214.226, 19.163],
  ["M9", 220.476, 8.497],
  ["M9", 220.476, 13.830],
  ["M9", 220.476, 19.163],
  ["M9", 314.226, 8.497],
  ["M9", 314.226, 13.830],
  ["M9", 314.226, 19.163],
  ["M9", 320.476, 8.497],
  ["M9", 320.476, 13.830],
  ["M9", 320.476, 19.163],
  ["M9", 414.226, 8.497],
  ["M9", 414.226, 13.830],
  ["M9", 414.226, 19.163],
  ["M9", 420.476, 8.497],
  ["M9", 420.476, 13.830],
  ["M9", 420.476, 19.163],
  ["M9", 514.226, 8.497],
  ["M9", 514.226, 13.830],
  ["M9", 514.226, 19.163],
  ["M9", 520.476, 8.497],
  ["M9", 520.476, 13.830],
  ["M9", 520.476, 19.163],
  ["M9", 64.226, 58.497],
  ["M9", 64.226, 63.830],
  ["M9", 64.226, 69.163],
  ["M9", 70.476, 58.497],
  ["M9", 70.476, 63.830],
  ["M9", 70.476, 69.163],
  ["M9", 164.226, 58.497],
  ["M9", 164.226, 63.830],
  ["M9", 164.226, 69.163],
  ["M9", 170.476, 58.497],
  ["M9", 170.476, 63.830],
  ["M9", 170.476, 69.163],
  ["M9", 264.226, 58.497],
  ["M9", 264.226, 63.830],
  ["M9", 264.226, 69.163],
  ["M9", 270.476, 58.497],
  ["M9", 270.476, 63.830],
  ["M9", 270.476, 69.163],
  ["M9", 364.226, 58.497],
  ["M9", 364.226, 63.830],
  ["M9", 364.226, 69.163],
  ["M9", 370.476, 58.497],
  ["M9", 370.476, 63.830],
  ["M9", 370.476, 69.163],
  ["M9", 464.226, 58.497],
  ["M9", 464.226, 63.830],
  ["M9", 464.226, 69.163],
  ["M9", 470.476, 58.497],
  ["M9", 470.476, 63.830],
  ["M9", 470.476, 69.163],
  ["M9", 14.226, 108.497],
  ["M9", 14.226, 113.830],
  ["M9", 14.226, 119.163],
  ["M9", 20.476, 108.497],
  ["M9", 20.476, 113.830],
  ["M9", 20.476, 119.163],
  ["M9", 114.226, 108.497],
  ["M9", 114.226, 113.830],
  ["M9", 114.226, 119.163],
  ["M9", 120.476, 108.497],
  ["M9", 120.476, 113.830],
  ["M9", 120.476, 119.163],
  ["M9", 214.226, 108.497],
  ["M9", 214.226, 113.830],
  ["M9", 214.226, 119.163],
  ["M9", 220.476, 108.497],
  ["M9", 220.476, 113.830],
  ["M9", 220.476, 119.163],
  ["M9", 314.226, 108.497],
  ["M9", 314.226, 113.830],
  ["M9", 314.226, 119.163],
  ["M9", 320.476, 108.497],
  ["M9", 320.476, 113.830],
  ["M9", 320.476, 119.163],
  ["M9", 414.226, 108.497],
  ["M9", 414.226, 113.830],
  ["M9", 414.226, 119.163],
  ["M9", 420.476, 108.497],
  ["M9", 420.476, 113.830],
  ["M9", 420.476, 119.163],
  ["M9", 514.226, 108.497],
  ["M9", 514.226, 113.830],
  ["M9", 514.226, 119.163],
  ["M9", 520.476, 108.497],
  ["M9", 520.476, 113.830],
  ["M9", 520.476, 119.163],
  ["M9", 64.226, 158.497],
  ["M9", 64.226, 163.830],
  ["M9", 64.226, 169.163],
  ["M9", 70.476, 158.497],
  ["M9", 70.476, 163.830],
  ["M9", 70.476, 169.163],
  ["M9", 164.226, 158.497],
  ["M9", 164.226, 163.830],
  ["M9", 164.226, 169.163],
  ["M9", 170.476, 158.497],
  ["M9", 170.476, 163.830],
  ["M9", 170.476, 169.163],
  ["M9", 264.226, 158.497],
  ["M9", 264.226, 163.830],
  ["M9", 264.226, 169.163],
  ["M9", 270.476, 158.497],
  ["M9", 270.476, 163.830],
  ["M9", 270.476, 169.163],
  ["M9", 364.226, 158.497],
  ["M9", 364.226, 163.830],
  ["M9", 364.226, 169.163],
  ["M9", 370.476, 158.497],
  ["M9", 370.476, 163.830],
  ["M9", 370.476, 169.163],
  ["M9", 464.226, 158.497],
  ["M9", 464.226, 163.830],
  ["M9", 464.226, 169.163],
  ["M9", 470.476, 158.497],
  ["M9", 470.476, 163.830],
  ["M9", 470.476, 169.163],
]
sources.VSS = [
  ["M9", 61.226, 8.497],
  ["M9", 61.226, 13.830],
  ["M9", 61.226, 19.163],
  ["M9", 67.476, 8.497],
  ["M9", 67.476, 13.830],
  ["M9", 67.476, 19.163],
  ["M9", 73.726, 8.497],
  ["M9", 73.726, 13.830],
  ["M9", 73.726, 19.163],
  ["M9", 161.226, 8.497],
  ["M9", 161.226, 13.830],
  ["M9", 161.226, 19.163],
  ["M9", 167.476, 8.497],
  ["M9", 167.476, 13.830],
  ["M9", 167.476, 19.163],
  ["M9", 173.726, 8.497],
  ["M9", 173.726, 13.830],
  ["M9", 173.726, 19.163],
  ["M9", 261.226, 8.497],
  ["M9", 261.226, 13.830],
  ["M9", 261.226, 19.163],
  ["M9", 267.476, 8.497],
  ["M9", 267.476, 13.830],
  ["M9", 267.476, 19.163],
  ["M9", 273.726, 8.497],
  ["M9", 273.726, 13.830],
  ["M9", 273.726, 19.163],
  ["M9", 361.226, 8.497],
  ["M9", 361.226, 13.830],
  ["M9", 361.226, 19.163],
  ["M9", 367.476, 8.497],
  ["M9", 367.476, 13.830],
  ["M9", 367.476, 19.163],
  ["M9", 373.726, 8.497],
  ["M9", 373.726, 13.830],
  ["M9", 373.726, 19.163],
  ["M9", 461.226, 8.497],
  ["M9", 461.226, 13.830],
  ["M9", 461.226, 19.163],
  ["M9", 467.476, 8.497],
  ["M9", 467.476, 13.830],
  ["M9", 467.476, 19.163],
  ["M9", 473.726, 8.497],
  ["M9", 473.726, 13.830],
  ["M9", 473.726, 19.163],
  ["M9", 11.226, 58.497],
  ["M9", 11.226, 63.830],
  ["M9", 11.226, 69.163],
  ["M9", 17.476, 58.497],
  ["M9", 17.476, 63.830],
  ["M9", 17.476, 69.163],
  ["M9", 23.726, 58.497],
  ["M9", 23.726, 63.830],
  ["M9", 23.726, 69.163],
  ["M9", 111.226, 58.497],
  ["M9", 111.226, 63.830],
  ["M9", 111.226, 69.163],
  ["M9", 117.476, 58.497],
  ["M9", 117.476, 63.830],
  ["M9", 117.476, 69.163],
  ["M9", 123.726, 58.497],
  ["M9", 123.726, 63.830],
  ["M9", 123.726, 69.163],
  ["M9", 211.226, 58.497],
  ["M9", 211.226, 63.830],
  ["M9", 211.226, 69.163],
  ["M9", 217.476, 58.497],
  ["M9", 217.476, 63.830],
  ["M9", 217.476, 69.163],
  ["M9", 223.726, 58.497],
  ["M9", 223.726, 63.830],
  ["M9", 223.726, 69.163],
  ["M9", 311.226, 58.497],
  ["M9", 311.226, 63.830],
  ["M9", 311.226, 69.163],
  ["M9", 317.476, 58.497],
  ["M9", 317.476, 63.830],
  ["M9", 317.476, 69.163],
  ["M9", 323.726, 58.497],
  ["M9", 323.726, 63.830],
  ["M9", 323.726, 69.163],
  ["M9", 411.226, 58.497],
  ["M9", 411.226, 63.830],
  ["M9", 411.226, 69.163],
  ["M9", 417.476, 58.497],
  ["M9", 417.476, 63.830],
  ["M9", 417.476, 69.163],
  ["M9", 423.726, 58.497],
  ["M9", 423.726, 63.830],
  ["M9", 423.726, 69.163],
  ["M9", 511.226, 58.497],
  ["M9", 511.226, 63.830],
  ["M9", 511.226, 69.163],
  ["M9", 517.476, 58.497],
  ["M9", 517.476, 63.830],
  ["M9", 517.476, 69.163],
  ["M9", 523.726, 58.497],
  ["M9", 523.726, 63.830],
  ["M9", 523.726, 69.163],
  ["M9", 61.226, 108.497],
  ["M9", 61.226, 113.830],
  ["M9", 61.226, 119.163],
  ["M9", 67.476, 108.497],
  ["M9", 67.476, 113.830],
  ["M9", 67.476, 119.163],
  ["M9", 73.726, 108.497],
  ["M9", 73.726, 113.830],
  ["M9", 73.726, 119.163],
  ["M9", 161.226, 108.497],
  ["M9", 161.226, 113.830],
  ["M9", 161.226, 119.163],
  ["M9", 167.476, 108.497],
  ["M9", 167.476, 113.830],
  ["M9", 167.476, 119.163],
  ["M9", 173.726, 108.497],
  ["M9", 173.726, 113.830],
  ["M9", 173.726, 119.163],
  ["M9", 261.226, 108.497],
  ["M9", 261.226, 113.830],
  ["M9", 261.226, 119.163],
  ["M9", 267.476, 108.497],
  ["M9", 267.476, 113.830],
  ["M9", 267.476, 119.163],
  ["M9", 273.726, 108.497],
  ["M9", 273.726, 113.830],
  ["M9", 273.726, 119.163],
  ["M9", 361.226, 108.497],
  ["M9", 361.226, 113.830],
  ["M9", 361.226, 119.163],
  ["M9", 367.476, 108.497],
  ["M9", 367.476, 113.830],
  ["M9", 367.476, 119.163],
  ["M9", 373.726, 108.497],
  ["M9", 373.726, 113.830],
  ["M9", 373.726, 119.163],
  ["M9", 461.226, 108.497],
  ["M9", 461.226, 113.830],
  ["M9", 461.226, 119.163],
  ["M9", 467.476, 108.497],
  ["M9", 467.476, 113.830],
  ["M9", 467.476, 119.163],
  ["M9", 473.726, 108.497],
  ["M9", 473.726, 113.830],
  ["M9", 473.726, 119.163],
  ["M9", 11.226, 158.497],
  ["M9", 11.226, 163.830],
  ["M9", 11.226, 169.163],
  ["M9", 17.476, 158.497],
  ["M9", 17.476, 163.830],
  ["M9", 17.476, 169.163],
  ["M9", 23.726, 158.497],
  ["M9", 23.726, 163.830],
  ["M9", 23.726, 169.163],
  ["M9", 111.226, 158.497],
  ["M9", 111.226, 163.830],
  ["M9", 111.226, 169.163],
  ["M9", 117.476, 158.497],
  ["M9", 117.476, 163.830],
  ["M9", 117.476, 169.163],
  ["M9", 123.726, 158.497],
  ["M9", 123.726, 163.830],
  ["M9", 123.726, 169.163],
  ["M9", 211.226, 158.497],
  ["M9", 211.226, 163.830],
  ["M9", 211.226, 169.163],
  ["M9", 217.476, 158.497],
  ["M9", 217.476, 163.830],
  ["M9", 217.476, 169.163],
  ["M9", 223.726, 158.497],
  ["M9", 223.726, 163.830],
  ["M9", 223.726, 169.163],
  ["M9", 311.226, 158.497],
  ["M9", 311.226, 163.830],
  ["M9", 311.226, 169.163],
  ["M9", 317.476, 158.497],
  ["M9", 317.476, 163.830],
  ["M9", 317.476, 169.163],
  ["M9", 323.726, 158.497],
  ["M9", 323.726, 163.830],
  ["M9", 323.726, 169.163],
  ["M9", 411.226, 158.497],
  ["M9", 411.226, 163.830],
  ["M9", 411.226, 169.163],
  ["M9", 417.476, 158.497],
  ["M9", 417.476, 163.830],
  ["M9", 417.476, 169.163],
  ["M9", 423.726, 158.497],
  ["M9", 423.726, 163.830],
  ["M9", 423.726, 169.163],
  ["M9", 511.226, 158.497],
  ["M9", 511.226, 163.830],
  ["M9", 511.226, 169.163],
  ["M9", 517.476, 158.497],
  ["M9", 517.476, 163.830],
  ["M9", 517.476, 169.163],
  ["M9", 523.726, 158.497],
  ["M9", 523.726, 163.830],
  ["M9", 523.726, 169.163],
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
min = 94861.9
max = 94862.0
