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
  ["M9", 13.306, 16.057],
  ["M9", 13.306, 21.390],
  ["M9", 13.306, 26.723],
  ["M9", 19.556, 16.057],
  ["M9", 19.556, 21.390],
  ["M9", 19.556, 26.723],
  ["M9", 113.306, 16.057],
  ["M9", 113.306, 21.390],
  ["M9", 113.306, 26.723],
  ["M9", 119.556, 16.057],
  ["M9", 119.556, 21.390],
  ["M9", 119.556, 26.723],
  ["M9", 213.306, 16.057],
  ["M9", 213.306, 21.390],
  ["M9", 213.306, 26.723],
  ["M9", 219.556, 16.057],
  ["M9", 219.556, 21.390],
  ["M9", 219.556, 26.723],
  ["M9", 313.306, 16.057],
  ["M9", 313.306, 21.390],
  ["M9", 313.306, 26.723],
  ["M9", 319.556, 16.057],
  ["M9", 319.556, 21.390],
  ["M9", 319.556, 26.723],
  ["M9", 413.306, 16.057],
  ["M9", 413.306, 21.390],
  ["M9", 413.306, 26.723],
  ["M9", 419.556, 16.057],
  ["M9", 419.556, 21.390],
  ["M9", 419.556, 26.723],
  ["M9", 63.306, 66.057],
  ["M9", 63.306, 71.390],
  ["M9", 63.306, 76.723],
  ["M9", 69.556, 66.057],
  ["M9", 69.556, 71.390],
  ["M9", 69.556, 76.723],
  ["M9", 163.306, 66.057],
  ["M9", 163.306, 71.390],
  ["M9", 163.306, 76.723],
  ["M9", 169.556, 66.057],
  ["M9", 169.556, 71.390],
  ["M9", 169.556, 76.723],
  ["M9", 263.306, 66.057],
  ["M9", 263.306, 71.390],
  ["M9", 263.306, 76.723],
  ["M9", 269.556, 66.057],
  ["M9", 269.556, 71.390],
  ["M9", 269.556, 76.723],
  ["M9", 363.306, 66.057],
  ["M9", 363.306, 71.390],
  ["M9", 363.306, 76.723],
  ["M9", 369.556, 66.057],
  ["M9", 369.556, 71.390],
  ["M9", 369.556, 76.723],
  ["M9", 463.306, 66.057],
  ["M9", 463.306, 71.390],
  ["M9", 463.306, 76.723],
  ["M9", 469.556, 66.057],
  ["M9", 469.556, 71.390],
  ["M9", 469.556, 76.723],
  ["M9", 13.306, 116.057],
  ["M9", 13.306, 121.390],
  ["M9", 13.306, 126.723],
  ["M9", 19.556, 116.057],
  ["M9", 19.556, 121.390],
  ["M9", 19.556, 126.723],
  ["M9", 113.306, 116.057],
  ["M9", 113.306, 121.390],
  ["M9", 113.306, 126.723],
  ["M9", 119.556, 116.057],
  ["M9", 119.556, 121.390],
  ["M9", 119.556, 126.723],
  ["M9", 213.306, 116.057],
  ["M9", 213.306, 121.390],
  ["M9", 213.306, 126.723],
  ["M9", 219.556, 116.057],
  ["M9", 219.556, 121.390],
  ["M9", 219.556, 126.723],
  ["M9", 313.306, 116.057],
  ["M9", 313.306, 121.390],
  ["M9", 313.306, 126.723],
  ["M9", 319.556, 116.057],
  ["M9", 319.556, 121.390],
  ["M9", 319.556, 126.723],
  ["M9", 413.306, 116.057],
  ["M9", 413.306, 121.390],
  ["M9", 413.306, 126.723],
  ["M9", 419.556, 116.057],
  ["M9", 419.556, 121.390],
  ["M9", 419.556, 126.723],
  ["M9", 63.306, 166.057],
  ["M9", 63.306, 171.390],
  ["M9", 63.306, 176.723],
  ["M9", 69.556, 166.057],
  ["M9", 69.556, 171.390],
  ["M9", 69.556, 176.723],
  ["M9", 163.306, 166.057],
  ["M9", 163.306, 171.390],
  ["M9", 163.306, 176.723],
  ["M9", 169.556, 166.057],
  ["M9", 169.556, 171.390],
  ["M9", 169.556, 176.723],
  ["M9", 263.306, 166.057],
  ["M9", 263.306, 171.390],
  ["M9", 263.306, 176.723],
  ["M9", 269.556, 166.057],
  ["M9", 269.556, 171.390],
  ["M9", 269.556, 176.723],
  ["M9", 363.306, 166.057],
  ["M9", 363.306, 171.390],
  ["M9", 363.306, 176.723],
  ["M9", 369.556, 166.057],
  ["M9", 369.556, 171.390],
  ["M9", 369.556, 176.723],
  ["M9", 463.306, 166.057],
  ["M9", 463.306, 171.390],
  ["M9", 463.306, 176.723],
  ["M9", 469.556, 166.057],
  ["M9", 469.556, 171.390],
  ["M9", 469.556, 176.723],
]
sources.VSS = [
  ["M9", 60.306, 16.057],
  ["M9", 60.306, 21.390],
  ["M9", 60.306, 26.723],
  ["M9", 66.556, 16.057],
  ["M9", 66.556, 21.390],
  ["M9", 66.556, 26.723],
  ["M9", 72.806, 16.057],
  ["M9", 72.806, 21.390],
  ["M9", 72.806, 26.723],
  ["M9", 160.306, 16.057],
  ["M9", 160.306, 21.390],
  ["M9", 160.306, 26.723],
  ["M9", 166.556, 16.057],
  ["M9", 166.556, 21.390],
  ["M9", 166.556, 26.723],
  ["M9", 172.806, 16.057],
  ["M9", 172.806, 21.390],
  ["M9", 172.806, 26.723],
  ["M9", 260.306, 16.057],
  ["M9", 260.306, 21.390],
  ["M9", 260.306, 26.723],
  ["M9", 266.556, 16.057],
  ["M9", 266.556, 21.390],
  ["M9", 266.556, 26.723],
  ["M9", 272.806, 16.057],
  ["M9", 272.806, 21.390],
  ["M9", 272.806, 26.723],
  ["M9", 360.306, 16.057],
  ["M9", 360.306, 21.390],
  ["M9", 360.306, 26.723],
  ["M9", 366.556, 16.057],
  ["M9", 366.556, 21.390],
  ["M9", 366.556, 26.723],
  ["M9", 372.806, 16.057],
  ["M9", 372.806, 21.390],
  ["M9", 372.806, 26.723],
  ["M9", 460.306, 16.057],
  ["M9", 460.306, 21.390],
  ["M9", 460.306, 26.723],
  ["M9", 466.556, 16.057],
  ["M9", 466.556, 21.390],
  ["M9", 466.556, 26.723],
  ["M9", 472.806, 16.057],
  ["M9", 472.806, 21.390],
  ["M9", 472.806, 26.723],
  ["M9", 10.306, 66.057],
  ["M9", 10.306, 71.390],
  ["M9", 10.306, 76.723],
  ["M9", 16.556, 66.057],
  ["M9", 16.556, 71.390],
  ["M9", 16.556, 76.723],
  ["M9", 22.806, 66.057],
  ["M9", 22.806, 71.390],
  ["M9", 22.806, 76.723],
  ["M9", 110.306, 66.057],
  ["M9", 110.306, 71.390],
  ["M9", 110.306, 76.723],
  ["M9", 116.556, 66.057],
  ["M9", 116.556, 71.390],
  ["M9", 116.556, 76.723],
  ["M9", 122.806, 66.057],
  ["M9", 122.806, 71.390],
  ["M9", 122.806, 76.723],
  ["M9", 210.306, 66.057],
  ["M9", 210.306, 71.390],
  ["M9", 210.306, 76.723],
  ["M9", 216.556, 66.057],
  ["M9", 216.556, 71.390],
  ["M9", 216.556, 76.723],
  ["M9", 222.806, 66.057],
  ["M9", 222.806, 71.390],
  ["M9", 222.806, 76.723],
  ["M9", 310.306, 66.057],
  ["M9", 310.306, 71.390],
  ["M9", 310.306, 76.723],
  ["M9", 316.556, 66.057],
  ["M9", 316.556, 71.390],
  ["M9", 316.556, 76.723],
  ["M9", 322.806, 66.057],
  ["M9", 322.806, 71.390],
  ["M9", 322.806, 76.723],
  ["M9", 410.306, 66.057],
  ["M9", 410.306, 71.390],
  ["M9", 410.306, 76.723],
  ["M9", 416.556, 66.057],
  ["M9", 416.556, 71.390],
  ["M9", 416.556, 76.723],
  ["M9", 422.806, 66.057],
  ["M9", 422.806, 71.390],
  ["M9", 422.806, 76.723],
  ["M9", 60.306, 116.057],
  ["M9", 60.306, 121.390],
  ["M9", 60.306, 126.723],
  ["M9", 66.556, 116.057],
  ["M9", 66.556, 121.390],
  ["M9", 66.556, 126.723],
  ["M9", 72.806, 116.057],
  ["M9", 72.806, 121.390],
  ["M9", 72.806, 126.723],
  ["M9", 160.306, 116.057],
  ["M9", 160.306, 121.390],
  ["M9", 160.306, 126.723],
  ["M9", 166.556, 116.057],
  ["M9", 166.556, 121.390],
  ["M9", 166.556, 126.723],
  ["M9", 172.806, 116.057],
  ["M9", 172.806, 121.390],
  ["M9", 172.806, 126.723],
  ["M9", 260.306, 116.057],
  ["M9", 260.306, 121.390],
  ["M9", 260.306, 126.723],
  ["M9", 266.556, 116.057],
  ["M9", 266.556, 121.390],
  ["M9", 266.556, 126.723],
  ["M9", 272.806, 116.057],
  ["M9", 272.806, 121.390],
  ["M9", 272.806, 126.723],
  ["M9", 360.306, 116.057],
  ["M9", 360.306, 121.390],
  ["M9", 360.306, 126.723],
  ["M9", 366.556, 116.057],
  ["M9", 366.556, 121.390],
  ["M9", 366.556, 126.723],
  ["M9", 372.806, 116.057],
  ["M9", 372.806, 121.390],
  ["M9", 372.806, 126.723],
  ["M9", 460.306, 116.057],
  ["M9", 460.306, 121.390],
  ["M9", 460.306, 126.723],
  ["M9", 466.556, 116.057],
  ["M9", 466.556, 121.390],
  ["M9", 466.556, 126.723],
  ["M9", 472.806, 116.057],
  ["M9", 472.806, 121.390],
  ["M9", 472.806, 126.723],
  ["M9", 10.306, 166.057],
  ["M9", 10.306, 171.390],
  ["M9", 10.306, 176.723],
  ["M9", 16.556, 166.057],
  ["M9", 16.556, 171.390],
  ["M9", 16.556, 176.723],
  ["M9", 22.806, 166.057],
  ["M9", 22.806, 171.390],
  ["M9", 22.806, 176.723],
  ["M9", 110.306, 166.057],
  ["M9", 110.306, 171.390],
  ["M9", 110.306, 176.723],
  ["M9", 116.556, 166.057],
  ["M9", 116.556, 171.390],
  ["M9", 116.556, 176.723],
  ["M9", 122.806, 166.057],
  ["M9", 122.806, 171.390],
  ["M9", 122.806, 176.723],
  ["M9", 210.306, 166.057],
  ["M9", 210.306, 171.390],
  ["M9", 210.306, 176.723],
  ["M9", 216.556, 166.057],
  ["M9", 216.556, 171.390],
  ["M9", 216.556, 176.723],
  ["M9", 222.806, 166.057],
  ["M9", 222.806, 171.390],
  ["M9", 222.806, 176.723],
  ["M9", 310.306, 166.057],
  ["M9", 310.306, 171.390],
  ["M9", 310.306, 176.723],
  ["M9", 316.556, 166.057],
  ["M9", 316.556, 171.390],
  ["M9", 316.556, 176.723],
  ["M9", 322.806, 166.057],
  ["M9", 322.806, 171.390],
  ["M9", 322.806, 176.723],
  ["M9", 410.306, 166.057],
  ["M9", 410.306, 171.390],
  ["M9", 410.306, 176.723],
  ["M9", 416.556, 166.057],
  ["M9", 416.556, 171.390],
  ["M9", 416.556, 176.723],
  ["M9", 422.806, 166.057],
  ["M9", 422.806, 171.390],
  ["M9", 422.806, 176.723],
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
