# feed points from scripts/power_sources.tcl: bumps on a 50 um grid on M9
# record-bit entries from scripts/record_waivers.py
include = ["signoff/snap_top.limits.toml", "signoff/snap_top_power.toml", "signoff/snap_top_records.toml"]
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

# clock-domain crossings (specification, sections Resets and Ring endpoint)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.acknowledge_toggle", "u_ring_endpoint.request_toggle"]
reason = "toggle handshake of a ring access: the request toggle enters clk_core and the acknowledge toggle enters clk_ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.stage1"]
reason = "asynchronous ring reset into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous core reset into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.running", "u_ring_reset_sync.running"]
reason = "each domain's synchronized reset state enters the other domain through a two-flop synchronizer that runs freely"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.response_error", "u_reg_block.response_data"]
reason = "the response is held from before the acknowledge toggle until the next request, and the ring side captures it through its answer clock gate only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_endpoint.request_write", "u_ring_endpoint.request_data", "u_ring_endpoint.request_address"]
reason = "the request is held from before the request toggle until its answer, and the register block captures it through its capture clock gate only after the synchronized request"
