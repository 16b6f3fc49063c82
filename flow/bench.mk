# The top bench at 96 queues a slice, the most the requirements accept,
# built with the sign-off bench's Verilator options from a copy of the
# package. BENCH_RTL names another folder of the same RTL files.
BENCH_RTL ?= rtl
QUEUES96 ?= build/bench_queues96
QUEUES96_TIMEOUT ?= 120

BENCH_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module snap_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
BENCH_MODELS := models/fakeram7_128x64.sv models/fakeram7_256x32.sv models/ICGx1_ASAP7_75t_R.v
BENCH_SOURCES = $(filter-out %/snap_pkg.sv,$(sort $(wildcard $(BENCH_RTL)/*.sv))) model/snap_model_pkg.sv tb/snap_tb.sv

.PHONY: bench-queues96

# the run passes on its BENCH PASS line and the note that names 96 queues
bench-queues96:
	rm -rf $(QUEUES96) && mkdir -p $(QUEUES96)
	sed -E 's/^( *localparam int QUEUES = )[0-9]+;/\196;/' $(BENCH_RTL)/snap_pkg.sv > $(QUEUES96)/snap_pkg.sv
	grep -q '^ *localparam int QUEUES = 96;' $(QUEUES96)/snap_pkg.sv || \
	  { echo "bench-queues96: no QUEUES to set in $(BENCH_RTL)/snap_pkg.sv"; exit 1; }
	$(BENCH_VERILATOR) --Mdir $(QUEUES96)/obj -Imodel -Itb -I$(BENCH_RTL) $(BENCH_MODELS) $(QUEUES96)/snap_pkg.sv \
	  $(BENCH_SOURCES) > $(QUEUES96)/build.log 2>&1 || { tail -20 $(QUEUES96)/build.log; exit 1; }
	$(MAKE) -s -C $(QUEUES96)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(QUEUES96)/compile.log 2>&1 || { tail -20 $(QUEUES96)/compile.log; exit 1; }
	timeout $(QUEUES96_TIMEOUT) $(QUEUES96)/obj/bench +verilator+seed+1 +test=wide_queues +period_ns=1.111 \
	  > $(QUEUES96)/run.log 2>&1; echo "exit $$?" >> $(QUEUES96)/run.log
	grep 'BENCH\|wide queues' $(QUEUES96)/run.log | head -30
	grep -qx 'exit 0' $(QUEUES96)/run.log && grep -qx 'BENCH PASS' $(QUEUES96)/run.log && \
	  ! grep -q 'BENCH FAIL' $(QUEUES96)/run.log && grep -q 'wide queues: 96 queues a slice' $(QUEUES96)/run.log || \
	  { echo "bench-queues96: FAIL (see $(QUEUES96)/run.log)"; exit 1; }
	echo "bench-queues96: PASS"
