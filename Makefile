SHELL := /bin/bash
JOBS ?= 8

SLICE_CONFIG := signoff/snap_slice.toml
TOP_CONFIG := signoff/snap_top.toml

.PHONY: all ci check-rtl model early-slice early-top clean

all: place-slice

-include flow/flow.mk
-include flow/top.mk
-include flow/top_views.mk
-include flow/handoff.mk
-include flow/bench.mk

# lock, design, bench, coverage and mutants at both levels
check-rtl:
	signoff run $(SLICE_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_snap_slice
	signoff run $(TOP_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_snap_top

# the record-bit entries of both configurations follow QUEUES
.PHONY: record-waivers test-record-waivers
record-waivers:
	mkdir -p build/records
	scripts/record_waivers.py rtl/snap_pkg.sv build/records
	diff build/records/snap_slice_records.toml signoff/snap_slice_records.toml
	diff build/records/snap_top_records.toml signoff/snap_top_records.toml

check-rtl: record-waivers

test-checks: test-record-waivers
test-record-waivers:
	mkdir -p build/tests/records
	sed 's/QUEUES = 64;/QUEUES = 96;/' rtl/snap_pkg.sv > build/tests/records/snap_pkg.sv
	grep -q 'QUEUES = 96;' build/tests/records/snap_pkg.sv
	scripts/record_waivers.py build/tests/records/snap_pkg.sv build/tests/records
	grep -q 'names = \["exp_data\[61\]"\]' build/tests/records/snap_slice_records.toml
	if diff -q build/tests/records/snap_top_records.toml signoff/snap_top_records.toml; then \
	  echo "test-checks: the record-bit entries at 96 queues equal those at 64"; exit 1; fi
	if scripts/record_waivers.py build/tests/records/missing_pkg.sv build/tests/records 2>/dev/null; then \
	  echo "test-checks: record_waivers.py ran without a package"; exit 1; fi

# outside CI, about five minutes
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi

clean:
	rm -rf build/*

# constraints and taps before routing
early-slice: $(SLICE)/5_place.odb
	signoff run $(SLICE_CONFIG) -j $(JOBS) --early $(SLICE)/5_place.odb --out build/signoff/early_snap_slice

early-top: $(TOP)/1_2_yosys.checked
	signoff run $(TOP_CONFIG) -j $(JOBS) --early $(TOP)/1_2_yosys.v --out build/signoff/early_snap_top

# what every landing runs
ci: check-rtl bench-queues96 test-macro-check $(SLICE)/5_place.odb check-floorplan-slice test-checks early-slice early-top

# setup slack of the placed levels in each sign-off mode
timing-modes:
	for mode in func shift; do \
	  $(SLICE_STAGE) SNAP_SDC=$(CURDIR)/flow/constraints/snap_slice_$$mode.sdc openroad -no_init -no_splash -threads 2 -exit scripts/mode_timing.tcl 2>&1 | grep '^mode_timing' || exit 1; \
	  $(TOP_STAGE) SNAP_SDC=$(CURDIR)/flow/constraints/snap_top_$$mode.sdc openroad -no_init -no_splash -threads 2 -exit scripts/mode_timing.tcl 2>&1 | grep '^mode_timing' || exit 1; \
	done

# the macro check must reject the withdrawn shape, and for that reason
test-macro-check: $(MACRO_LIST)
	if tclsh flow/check_macros.tcl tests/cases/withdrawn_macro.v $(MACRO_LIST) > build/test_macro_check.log 2>&1; then \
	  echo "test-macro-check: the withdrawn fakeram_256x64 was accepted"; exit 1; \
	fi
	grep -q 'not on the permitted list: .*(fakeram_256x64)' build/test_macro_check.log || { cat build/test_macro_check.log; exit 1; }
	echo "test-macro-check: the withdrawn fakeram_256x64 was rejected"

# Sign-off: every level from a clean checkout to GDS, the command at both
# levels, then the project's own checks. Run as 'make -k signoff' so that one
# miss does not hide the others.
.PHONY: signoff power-sources signoff-slice signoff-top views-slice

views-slice: $(SLICE_VIEWS)/snap_slice.lef

# the feed points are committed; they must equal those of this grid
power-sources: $(TOP)/3_pdn.odb scripts/power_sources.tcl
	SNAP_ODB=$(TOP)/3_pdn.odb SNAP_OUT=build/power openroad -no_init -no_splash -exit scripts/power_sources.tcl
	diff -q build/power/snap_slice_power.toml signoff/snap_slice_power.toml
	diff -q build/power/snap_top_power.toml signoff/snap_top_power.toml

signoff-slice: $(SLICE)/6_final.gds power-sources
	signoff run $(SLICE_CONFIG) -j $(JOBS)

signoff-top: $(TOP)/6_final.gds power-sources signoff-slice
	signoff run $(TOP_CONFIG) -j $(JOBS)

signoff: signoff-slice signoff-top

# the project's own checks on the final databases
.PHONY: own-checks check-final-slice check-final-top check-slvt test-checks

check-final-slice: $(SLICE)/6_final.odb
	$(SLICE_STAGE) SNAP_DB=$(CURDIR)/$(SLICE)/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-final-top: $(TOP)/6_final.odb
	$(TOP_STAGE) SNAP_DB=$(CURDIR)/$(TOP)/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	SNAP_ODB=$(TOP)/6_final.odb openroad -no_init -no_splash -exit scripts/check_channels.tcl

check-slvt: $(SLICE)/6_final.odb $(TOP)/6_final.odb
	SNAP_ODB=$(SLICE)/6_final.odb openroad -no_init -no_splash -exit scripts/check_slvt.tcl
	SNAP_ODB=$(TOP)/6_final.odb openroad -no_init -no_splash -exit scripts/check_slvt.tcl

own-checks: check-final-slice check-final-top check-slvt

signoff: own-checks

# each of the project's own checks must reject a bad input
test-checks: $(SLICE)/5_place.odb
	mkdir -p build/tests
	SNAP_ODB=$(SLICE)/5_place.odb SNAP_BAD=build/tests/slvt_bad.odb openroad -no_init -no_splash -exit tests/checks/slvt_bad.tcl
	if SNAP_ODB=build/tests/slvt_bad.odb openroad -no_init -no_splash -exit scripts/check_slvt.tcl; then \
	  echo "test-checks: check_slvt passed an all-SLVT slice"; exit 1; fi

# scan shift through every chain, and the four-state reset simulation, on the
# final netlists
.PHONY: scan-shift reset-xsim test-sims

scan-shift: $(SLICE)/6_final.odb $(TOP)/6_final.odb
	scripts/scan_shift.sh snap_slice $(SLICE)/6_final.v
	scripts/scan_shift.sh snap_top $(TOP)/6_final.v $(SLICE)/6_final.v

reset-xsim: $(SLICE)/6_final.odb $(TOP)/6_final.odb
	scripts/reset_xsim.sh snap_slice $(SLICE)/6_final.v
	scripts/reset_xsim.sh snap_top $(TOP)/6_final.v $(SLICE)/6_final.v

# both simulations must reject broken copies of the final slice netlist
test-sims: $(SLICE)/6_final.odb
	tests/sim/bad_inputs.sh $(SLICE)/6_final.v

own-checks: scan-shift reset-xsim test-sims

# drop of top and slice together, from the two sign-off runs
.PHONY: check-drop
check-drop:
	scripts/check_drop.py build/signoff/snap_top/report.json build/signoff/snap_slice/report.json

own-checks: check-drop

test-checks: test-drop
.PHONY: test-drop
test-drop:
	if scripts/check_drop.py tests/checks/drop_top_over.json tests/checks/drop_slice.json; then \
	  echo "test-checks: check_drop passed 2.9% of drop"; exit 1; fi

# flat timing across the hierarchy, every mode and corner
.PHONY: flat-timing test-flat-timing
flat-timing: $(SLICE)/6_final.odb $(TOP)/6_final.odb
	scripts/flat_timing.sh build/flat_timing/report.txt

own-checks: flat-timing

# broken copies of the final inputs, each of which must fail (about an hour)
test-flat-timing:
	tests/flat_timing/run.sh
