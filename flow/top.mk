# The thread count is fixed so that runs repeat. TOP_CPUS (a taskset list)
# pins them as well.
TOP_THREADS ?= 6
TOP_CPUS ?=
TOP_PIN = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))
TOP_OPENROAD = $(TOP_PIN) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

TOP := build/snap_top
TOP_SDC := flow/constraints/snap_top.sdc
SLICE_VIEWS ?= $(SLICE)/views
SLICE_FINAL ?= $(SLICE)/6_final.odb
SLICE_SPEF ?= $(SLICE)/6_final.spef

# slice views from the routed slice, one session a corner
SLICE_VIEW_STAGE = SNAP_ROOT=$(CURDIR) SNAP_LEVEL=snap_slice SNAP_SDC=$(CURDIR)/$(SLICE_SDC) \
  SNAP_SETTINGS=$(CURDIR)/flow/slice/settings.tcl SLICE_ODB=$(CURDIR)/$(SLICE_FINAL) SLICE_SPEF=$(if $(SLICE_SPEF),$(CURDIR)/$(SLICE_SPEF)) \
  SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS)

.PHONY: abstract-slice synth-top floorplan-top pdn-top place-top

abstract-slice: $(SLICE_VIEWS)/snap_slice.lef

$(eval $(call stamp_rule,slice_views,$(SLICE_SDC) flow/top/abstract_slice.tcl flow/slice/settings.tcl,$(TOP_THREADS)))

$(SLICE_VIEWS)/snap_slice.lef: $(SLICE_FINAL) $(STAMPS)/slice_views $(SRAM_VIEWS)
	mkdir -p $(SLICE_VIEWS)/logs
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner $(SLICE_VIEW_STAGE) $(TOP_OPENROAD) flow/top/abstract_slice.tcl \
	    > $(SLICE_VIEWS)/logs/$$corner.log 2>&1 || { tail -20 $(SLICE_VIEWS)/logs/$$corner.log; exit 1; }; \
	done

# synthesis, with the slice read as its views, or as a black box until they
# exist
ORFS_TOP = $(TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) \
  WORK_HOME=$(CURDIR)/$(TOP)/orfs \
  RESULTS_DIR=$(CURDIR)/$(TOP) \
  LOG_DIR=$(CURDIR)/$(TOP)/logs \
  REPORTS_DIR=$(CURDIR)/$(TOP)/reports \
  OBJECTS_DIR=$(CURDIR)/$(TOP)/objects \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)'

synth-top: $(TOP)/1_synth.odb

$(eval $(call stamp_rule,top_synth,$(sort $(wildcard rtl/*.sv)) $(TOP_SDC) flow/top/config.mk,$(ASAP7_DONT_USE)))

$(TOP)/1_2_yosys.v: $(STAMPS)/top_synth $(SRAM_VIEWS) $(wildcard $(SLICE_VIEWS)/snap_slice_slow.lib)
	$(ORFS_TOP) $(CURDIR)/$@

# the kit's permitted macros and the hardened slice
TOP_MACRO_LIST := build/macros/permitted_top.txt

$(TOP_MACRO_LIST): $(MACRO_LIST)
	mkdir -p $(dir $@)
	{ cat $<; echo snap_slice; } > $@

$(TOP)/1_2_yosys.checked: $(TOP)/1_2_yosys.v $(TOP_MACRO_LIST) $(STAMPS)/check_macros
	tclsh flow/check_macros.tcl $< $(TOP_MACRO_LIST)
	touch $@

# ORFS synthesizes again here when the slice views are newer than its first
# netlist (a clean checkout makes the views after the top's first synthesis),
# so the netlist is checked again and the check's mark set before the
# database, or a second make would rebuild the whole top.
$(TOP)/1_synth.odb: $(TOP)/1_2_yosys.checked $(SLICE_VIEWS)/snap_slice.lef
	$(ORFS_TOP) $(CURDIR)/$@
	tclsh flow/check_macros.tcl $(TOP)/1_2_yosys.v $(TOP_MACRO_LIST)
	touch $(TOP)/1_2_yosys.checked
	touch $@

# physical stages
TOP_STAGE = SNAP_ROOT=$(CURDIR) SNAP_LEVEL=snap_top SNAP_SDC=$(CURDIR)/$(TOP_SDC) \
  SNAP_SETTINGS=$(CURDIR)/flow/top/settings.tcl SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS)
TOP_LOAD := flow/load.tcl flow/top/load.tcl flow/top/settings.tcl

floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/5_place.odb $(TOP)/5_place.png

$(eval $(call stamp_rule,top_floorplan,$(TOP_LOAD) flow/top/floorplan.tcl $(TOP_SDC),$(TOP_THREADS)))

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(STAMPS)/top_floorplan
	$(TOP_STAGE) $(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(eval $(call stamp_rule,top_pdn,$(TOP_LOAD) flow/top/pdn.tcl,$(TOP_THREADS)))

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(STAMPS)/top_pdn
	$(TOP_STAGE) $(TOP_OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP)/logs/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(eval $(call stamp_rule,top_scan,$(TOP_LOAD) flow/scan_swap.tcl,$(TOP_THREADS)))

$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb $(STAMPS)/top_scan
	$(TOP_STAGE) $(TOP_OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(TOP)/logs/4_scan.log; test $${PIPESTATUS[0]} -eq 0

$(eval $(call stamp_rule,top_place,$(TOP_LOAD) flow/top/place.tcl flow/top/long_nets.tcl flow/fanout_tree.tcl $(TOP_SDC),$(TOP_THREADS)))

$(TOP)/5_place.odb: $(TOP)/4_scan.odb $(STAMPS)/top_place
	$(TOP_STAGE) $(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP)/logs/5_place.log; test $${PIPESTATUS[0]} -eq 0

$(TOP)/5_place.png: $(TOP)/5_place.odb $(STAMPS)/picture
	klayout -zz -rd definition=$(TOP)/5_place.def -rd image=$@ -r flow/picture.py

# scan chains stitched by location, then the flow's own stages from the clock
# tree to GDS
.PHONY: stitch-top cts-top grt-top route-top final-top gds-top

stitch-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

$(eval $(call stamp_rule,top_stitch,$(TOP_LOAD) flow/scan_stitch.tcl,$(TOP_THREADS)))

$(TOP)/3_place.odb: $(TOP)/5_place.odb $(STAMPS)/top_stitch
	$(TOP_STAGE) $(TOP_OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(TOP)/logs/3_stitch.log; test $${PIPESTATUS[0]} -eq 0

$(eval $(call stamp_rule,top_cts,flow/orfs/cts_pre.tcl flow/orfs/cts_post.tcl flow/orfs/gates_pre.tcl flow/orfs/gates_post.tcl flow/orfs/leaf_balance.tcl flow/orfs/cts_trunk.tcl flow/top/config.mk $(TOP_LOAD) $(TOP_SDC),$(TOP_THREADS)))

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(STAMPS)/top_cts
	$(ORFS_TOP) do-cts

$(eval $(call stamp_rule,top_grt,flow/orfs/fastroute.tcl,$(TOP_THREADS)))

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(STAMPS)/top_grt
	$(ORFS_TOP) do-5_1_grt

$(eval $(call stamp_rule,top_route,,$(ROUTE_THREADS)))

$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb $(STAMPS)/top_route
	$(ORFS_TOP) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# hold and slew ECO on the routed block, saved as 6_1_eco.odb
$(eval $(call stamp_rule,top_eco,flow/eco.tcl flow/eco_stage.sh scripts/extract_spef.tcl $(TOP_LOAD) $(TOP_SDC),$(TOP_THREADS)))

$(TOP)/6_1_eco.odb: $(TOP)/5_route.odb $(STAMPS)/top_eco
	$(TOP_STAGE) flow/eco_stage.sh $(TOP) $(TOP_THREADS)
	cp $(TOP)/6_1_fill.odb $@

# the flat-timing ECO (flow/top/flat_eco.txt), then the flow's final report
$(eval $(call stamp_rule,top_final,flow/orfs/final_pre.tcl flow/top/eco_flat.tcl flow/top/flat_eco.txt $(TOP_LOAD),$(TOP_THREADS)))

$(TOP)/6_final.odb: $(TOP)/6_1_eco.odb $(STAMPS)/top_final
	rm -f $(TOP)/6_1_fill_flat_rip.txt
	for attempt in 1 2 3; do \
	  log=$(TOP)/logs/6_0_flat_eco_$$attempt.log; \
	  $(TOP_STAGE) SNAP_ECO_IN=$(CURDIR)/$< SNAP_ECO_OUT=$(CURDIR)/$(TOP)/6_1_fill.odb \
	    SNAP_ECO_LIST=$(CURDIR)/flow/top/flat_eco.txt $(TOP_OPENROAD) flow/top/eco_flat.tcl > $$log 2>&1 \
	    && { grep '^eco_flat' $$log; break; }; \
	  grep -E '^eco_flat|^Error' $$log | tail -3; \
	  if [ $$attempt -eq 3 ]; then echo "eco_flat: no clean route in 3 attempts"; exit 1; fi; \
	done
	$(ORFS_TOP) do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(SLICE)/6_final.gds
	$(ORFS_TOP) do-gds

$(TOP)/6_final.png: $(TOP)/6_final.odb $(STAMPS)/picture
	klayout -zz -rd definition=$(TOP)/6_final.def -rd block_lef=$(SLICE_VIEWS)/snap_slice.lef -rd image=$@ -r flow/picture.py
