# hand-off to the chip team
# The slice's LEF and Liberty are the views that the top was built and signed
# off with, so they are taken as they stand rather than written again. The
# top's views come from flow/top_views.mk and the SDCs from flow/handoff_sdc.mk.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SPEF := $(foreach level,snap_slice snap_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))

include flow/handoff_sdc.mk

.PHONY: handoff

handoff: views-slice views-top compare-top-model $(SLICE)/6_final.gds $(TOP)/6_final.gds $(MACRO_LIST) $(HANDOFF_SPEF) check-handoff-sdc
	SLICE=$(SLICE) TOP=$(TOP) SLICE_VIEWS=$(SLICE_VIEWS) TOP_VIEWS=$(TOP_VIEWS) MACRO_LIST=$(MACRO_LIST) scripts/handoff.sh $(HANDOFF_DIR)

# parasitics, one session a corner
EXTRACT_SPEF = mkdir -p $(@D) $(HANDOFF_DIR)/logs && \
  SPEF_ODB=$< SPEF_CORNER=$* SPEF_OUT=$@ openroad -no_init -no_splash -threads 1 -exit scripts/extract_spef.tcl \
    > $(HANDOFF_DIR)/logs/$(basename $(@F)).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(basename $(@F)).log; exit 1; }

$(HANDOFF_DIR)/spef/snap_slice_%.spef: $(SLICE)/6_final.odb scripts/extract_spef.tcl
	$(EXTRACT_SPEF)

$(HANDOFF_DIR)/spef/snap_top_%.spef: $(TOP)/6_final.odb scripts/extract_spef.tcl
	$(EXTRACT_SPEF)
