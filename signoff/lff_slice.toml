include = "signoff/lff_slice.limits.toml"
design = "designs/lff_slice.json"

[files]
synth = "build/lff_slice/results/1_synth.v"
def = "build/lff_slice/results/6_final.def"
gds = "build/lff_slice/results/6_final.gds"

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
