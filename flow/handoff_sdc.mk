# hand-off SDC: each level's mode constraints written from the final database
# as plain SDC, then read back and timed against the sign-off figures
HANDOFF_DIR ?= build/handoff
HANDOFF_SDC_WORK = $(HANDOFF_DIR)/sdc_work
HANDOFF_SDC_CORNERS := slow typical fast
HANDOFF_SDC := $(foreach level,snap_slice snap_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_DIR)/sdc/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_SDC_SPEF := $(foreach level,snap_slice snap_top,$(foreach corner,slow fast,$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
SLICE_SIGNOFF_REPORT ?= build/signoff/snap_slice/report.json
TOP_SIGNOFF_REPORT ?= build/signoff/snap_top/report.json

.PHONY: handoff-sdc check-handoff-sdc test-handoff-sdc

handoff-sdc: $(HANDOFF_SDC)

# one session a level, mode and corner, two threads each
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.tcl scripts/clock_gate_libraries.tcl flow/load.tcl

# level, build folder, settings folder, mode, corner
define HANDOFF_SDC_RULE
$$(HANDOFF_DIR)/sdc/$(1)_$(4)_$(5).sdc: $(2)/6_final.odb flow/constraints/$(1)_$(4).sdc flow/constraints/$(1).sdc \
    flow/$(3)/settings.tcl $$(HANDOFF_DIR)/spef/$(1)_$(5).spef $$(SRAM_VIEWS) $$(HANDOFF_SDC_SCRIPTS) \
    $(if $(filter snap_top,$(1)),$$(SLICE_VIEWS)/snap_slice_$(5).lib)
	mkdir -p $$(@D) $$(HANDOFF_DIR)/logs && \
	  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) HANDOFF_ODB=$(2)/6_final.odb HANDOFF_OUT=$$@ \
	  HANDOFF_WORK=$$(HANDOFF_SDC_WORK) HANDOFF_SPEF=$$(HANDOFF_DIR)/spef/$(1)_$(5).spef SLICE_VIEWS=$$(SLICE_VIEWS) \
	  nice openroad -no_init -no_splash -threads 2 -exit scripts/handoff_sdc.tcl \
	    > $$(HANDOFF_DIR)/logs/sdc_$(1)_$(4)_$(5).log 2>&1 || { tail -20 $$(HANDOFF_DIR)/logs/sdc_$(1)_$(4)_$(5).log; exit 1; }
endef

$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call HANDOFF_SDC_RULE,snap_slice,$(SLICE),slice,$(mode),$(corner)))\
  $(eval $(call HANDOFF_SDC_RULE,snap_top,$(TOP),top,$(mode),$(corner)))))

# The top's sign-off run is named by TOP_SIGNOFF_REPORT; the check refuses a
# report whose database is not the one the SDC was written from.
HANDOFF_SDC_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_SDC_WORK) \
  SLICE=$(SLICE) TOP=$(TOP) SLICE_VIEWS=$(SLICE_VIEWS) \
  SLICE_SIGNOFF_REPORT=$(SLICE_SIGNOFF_REPORT) TOP_SIGNOFF_REPORT=$(TOP_SIGNOFF_REPORT)

check-handoff-sdc: $(HANDOFF_SDC) $(HANDOFF_SDC_SPEF)
	$(HANDOFF_SDC_CHECK) nice sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

# the check must reject a missing report and a budget moved by 20 ps
test-handoff-sdc: $(HANDOFF_DIR)/sdc/snap_slice_func_fast.sdc $(HANDOFF_DIR)/spef/snap_slice_fast.spef
	$(HANDOFF_SDC_CHECK) tests/handoff_sdc_bad.sh
