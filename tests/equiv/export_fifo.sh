#!/bin/bash
# Proves the export FIFO of the working tree equal to that of commit REV, at
# the QUEUES of the package given (rtl/snap_pkg.sv by default).
# usage: tests/equiv/export_fifo.sh REV [PACKAGE]
set -euo pipefail
rev=$1
package=${2:-rtl/snap_pkg.sv}
work=build/equiv/export_fifo
mkdir -p $work

git show "$rev:rtl/snap_export_fifo.sv" | sed 's/^module snap_export_fifo/module fifo_gold/' > $work/gold.sv
sed 's/^module snap_export_fifo/module fifo_gate/' rtl/snap_export_fifo.sv > $work/gate.sv
grep -q '^module fifo_gold' $work/gold.sv
grep -q '^module fifo_gate' $work/gate.sv

cat > $work/equiv.ys <<SCRIPT
read_slang $package $work/gold.sv $work/gate.sv --top fifo_gold --top fifo_gate
proc; memory -nomap; memory_map; opt_clean
equiv_make fifo_gold fifo_gate equiv
hierarchy -top equiv
flatten; opt_clean
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
SCRIPT
yosys -q -l $work/equiv.log $work/equiv.ys
grep 'Equivalence successfully proven' $work/equiv.log
