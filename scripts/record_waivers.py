#!/usr/bin/env python3
"""Write the sign-off entries for the record bits above the local queue.

usage: record_waivers.py PACKAGE OUT_DIR
"""
import math
import re
import sys

package, out_dir = sys.argv[1], sys.argv[2]

text = open(package).read()
found = re.search(r"localparam\s+int\s+QUEUES\s*=\s*(\d+)\s*;", text)
if not found:
    sys.exit(f"record_waivers: no QUEUES in {package}")
queues = int(found.group(1))
if not 32 <= queues <= 96:
    sys.exit(f"record_waivers: QUEUES = {queues} lies outside 32 to 96")

# the local queue is bits 54 + QW - 1 down to 54, zero-extended to bit 61
width = math.ceil(math.log2(queues))
bits = list(range(54 + width, 62))
field = f"{bits[-1]}:{bits[0]}" if len(bits) > 1 else f"{bits[0]}"
header = f"# written by scripts/record_waivers.py from rtl/snap_pkg.sv (QUEUES = {queues})\n"


def names(prefix):
    return ", ".join(f'"{prefix}exp_data[{bit}]"' for bit in bits)


def merger():
    return ", ".join(f'"u_export_merger.record_data[{bit}]"' for bit in bits)


slice_text = header + f"""
[[allow]]
what = "constant_output"
names = [{names("")}]
reason = "a record's local queue field is bits 61:54, zero-extended (interface description, section Records), and a slice of {queues} queues numbers them with {width} bits, so record bits {field} are 0 in every record; the export FIFO drives them as constants"
"""

top_text = header + f"""
[[crossing]]
scheme = "static"
from = [{names("u_slice*.")}]
to = [{merger()}]
reason = "a slice of {queues} queues drives record bits {field} above its {width}-bit local queue number as constant 0 (interface description, section Records), so the hardened slice's view gives those outputs no clock; the other bits are timed on clk_core"
"""

open(f"{out_dir}/snap_slice_records.toml", "w").write(slice_text)
open(f"{out_dir}/snap_top_records.toml", "w").write(top_text)
