# snap_top's views for the chip, from the final top: its abstract and a
# timing model at each corner, one session a corner
TOP_VIEWS ?= $(TOP)/views
TOP_VIEW_SDC := flow/constraints/snap_top_func.sdc
TOP_VIEW_STAGE = SNAP_ROOT=$(CURDIR) SNAP_LEVEL=snap_top SNAP_SDC=$(CURDIR)/$(TOP_VIEW_SDC) \
  SNAP_SETTINGS=$(CURDIR)/flow/top/settings.tcl SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) \
  TOP_ODB=$(CURDIR)/$(TOP)/6_final.odb TOP_SPEF=$(CURDIR)/$(TOP)/6_final.spef TOP_VIEWS=$(CURDIR)/$(TOP_VIEWS)
TOP_VIEW_SESSION = mkdir -p $(TOP_VIEWS)/logs && \
  VIEW_CORNER=$(1) $(TOP_VIEW_STAGE) nice openroad -no_init -no_splash -threads 1 -exit flow/top/abstract_top.tcl \
    > $(TOP_VIEWS)/logs/$(1).log 2>&1 || { tail -20 $(TOP_VIEWS)/logs/$(1).log; exit 1; }
TOP_VIEW_INPUTS = $(TOP)/6_final.odb $(SLICE_VIEWS)/snap_slice.lef $(SRAM_VIEWS) $(STAMPS)/top_views

.PHONY: views-top compare-top-model

$(eval $(call stamp_rule,top_views,flow/top/abstract_top.tcl flow/top/check_abstract.tcl $(TOP_VIEW_SDC) flow/constraints/snap_top.sdc flow/load.tcl flow/top/settings.tcl))

# the slow session writes the abstract as well
$(TOP_VIEWS)/snap_top.lef $(TOP_VIEWS)/snap_top_slow.lib &: $(TOP_VIEW_INPUTS)
	$(call TOP_VIEW_SESSION,slow)

$(TOP_VIEWS)/snap_top_typical.lib: $(TOP_VIEW_INPUTS)
	$(call TOP_VIEW_SESSION,typical)

$(TOP_VIEWS)/snap_top_fast.lib: $(TOP_VIEW_INPUTS)
	$(call TOP_VIEW_SESSION,fast)

views-top: $(TOP_VIEWS)/snap_top.lef $(TOP_VIEWS)/snap_top_slow.lib $(TOP_VIEWS)/snap_top_typical.lib $(TOP_VIEWS)/snap_top_fast.lib
	tclsh scripts/check_top_views.tcl $(TOP_VIEWS)

# the views against flat timing at SS and FF, a few minutes a corner
compare-top-model: views-top $(SLICE)/6_final.odb
	TOP_MODEL_REPORT=$(TOP_VIEWS)/compare/report.txt TOP_MODEL_VIEWS=$(TOP_VIEWS) TOP_MODEL_TOP=$(TOP) TOP_MODEL_SLICE=$(SLICE) \
	  nice sta -no_init -no_splash -exit scripts/compare_top_model.tcl

# a fast view copied from the slow one, and abstracts without a supply
# layer, without a pin or with an obstruction on M8, must be refused
.PHONY: test-top-views
test-top-views: views-top
	rm -rf build/tests/top_views && mkdir -p build/tests/top_views
	cp $(TOP_VIEWS)/snap_top_slow.lib $(TOP_VIEWS)/snap_top_typical.lib build/tests/top_views/
	sed 's/^library (snap_top_slow)/library (snap_top_fast)/; s/nom_voltage\( *\): 0.63;/nom_voltage\1: 0.77;/' \
	  $(TOP_VIEWS)/snap_top_slow.lib > build/tests/top_views/snap_top_fast.lib
	if tclsh scripts/check_top_views.tcl build/tests/top_views > build/tests/top_views/check.log 2>&1; then \
	  cat build/tests/top_views/check.log; echo "test-top-views: a fast view with the slow delays passed"; exit 1; fi
	tail -1 build/tests/top_views/check.log
	echo "test-top-views: a fast view with the slow delays was refused"
	SNAP_ROOT=$(CURDIR) SNAP_ODB=$(TOP)/6_final.odb SNAP_LEF=$(TOP_VIEWS)/snap_top.lef SNAP_WORK=build/tests/top_views \
	  openroad -no_init -no_splash -threads 1 -exit tests/checks/abstract_bad.tcl
