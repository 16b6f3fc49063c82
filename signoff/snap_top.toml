# feed points from scripts/power_sources.tcl: bumps on a 50 um grid on M9
include = ["signoff/snap_top.limits.toml", "signoff/snap_top_power.toml"]
design = "designs/snap_top.json"

[files]
synth = "build/snap_top/1_2_yosys.v"
odb = "build/snap_top/6_final.odb"
gds = "build/snap_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/snap_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/snap_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib = "build/views/fakeram7_128x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]
lib = "build/views/fakeram7_256x32.lib"

[[macro]]
name = "snap_slice"
lef = "build/snap_slice/views/snap_slice.lef"
gds = "build/snap_slice/6_final.gds"
lib = { slow = "build/snap_slice/views/snap_slice_slow.lib", typical = "build/snap_slice/views/snap_slice_typical.lib", fast = "build/snap_slice/views/snap_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the scan ports stand in the RTL with outputs tied low"
