include = "signoff/lff_top.limits.toml"
design = "design.json"

[files]
synth = "build/lff_top/results/1_synth.v"
def = "build/lff_top/results/6_final.def"
gds = "build/lff_top/results/6_final.gds"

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
lef = "build/lff_slice/views/lff_slice.lef"
gds = "build/lff_slice/results/6_final.gds"
lib = { slow = "build/lff_slice/views/lff_slice_slow.lib", typical = "build/lff_slice/views/lff_slice_typical.lib", fast = "build/lff_slice/views/lff_slice_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]
lib = { slow = "build/views/fakeregfile_64x64_slow.lib", typical = "build/views/fakeregfile_64x64_power.lib", fast = "build/views/fakeregfile_64x64_fast.lib" }

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
