include = "signoff/fpc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fpc_top/1_synth.v"
odb = "build/fpc_top/6_final.odb"
gds = "build/fpc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpc_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fpc_top.capture.sdc"]

[[macro]]
name = "fpc_slice"
lef = "build/fpc_slice/fpc_slice.lef"
gds = "build/fpc_slice/6_final.gds"
lib = { slow = "build/fpc_slice/fpc_slice_slow.lib", fast = "build/fpc_slice/fpc_slice_fast.lib" }
report = "build/signoff/fpc_slice/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[allow]]
what = "latch"
names = ["u_lockup*"]
reason = "lockup latches between the scan phases of adjacent columns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement"

[power]
workload = "test=workload"
