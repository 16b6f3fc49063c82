# written by scripts/record_waivers.py from rtl/snap_pkg.sv (QUEUES = 64)

[[crossing]]
scheme = "static"
from = ["u_slice*.exp_data[60]", "u_slice*.exp_data[61]"]
to = ["u_export_merger.record_data[60]", "u_export_merger.record_data[61]"]
reason = "a slice of 64 queues drives record bits 61:60 above its 6-bit local queue number as constant 0 (interface description, section Records), so the hardened slice's view gives those outputs no clock; the other bits are timed on clk_core"
