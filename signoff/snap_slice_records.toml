# written by scripts/record_waivers.py from rtl/snap_pkg.sv (QUEUES = 64)

[[allow]]
what = "constant_output"
names = ["exp_data[60]", "exp_data[61]"]
reason = "a record's local queue field is bits 61:54, zero-extended (interface description, section Records), and a slice of 64 queues numbers them with 6 bits, so record bits 61:60 are 0 in every record; the export FIFO drives them as constants"
