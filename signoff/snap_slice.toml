# feed points from scripts/power_sources.tcl: the top's M6 crossings
# record-bit entries from scripts/record_waivers.py
include = ["signoff/snap_slice.limits.toml", "signoff/snap_slice_power.toml", "signoff/snap_slice_records.toml"]
design = "designs/snap_slice.json"

[files]
synth = "build/snap_slice/1_2_yosys.v"
odb = "build/snap_slice/6_final.odb"
gds = "build/snap_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/snap_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/snap_slice_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib = "build/views/fakeram7_128x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]
lib = "build/views/fakeram7_256x32.lib"

# port budgets derived from the top's in the specification, section Port budgets
[[timing.port]]
name = ["enq_*", "deq_*"]
modes = ["func"]
input_ns = [0.0, 0.507]

[[timing.port]]
name = ["trig_valid", "trig_queue*", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.435]

[[timing.port]]
name = ["trig_ready", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["exp_valid", "exp_data*", "exp_last"]
modes = ["func"]
output_ns = [0.0, 0.306]

[[timing.port]]
name = ["exp_ready"]
modes = ["func"]
input_ns = [0.0, 0.507]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the scan ports stand in the RTL with outputs tied low"
