FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad

BUILD ?= build/toe_slice
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

RESULTS = $(BUILD)/results/asap7/toe_slice/base
LOGS = $(BUILD)/logs/asap7/toe_slice/base
STAMPS = $(BUILD)/stamps

export TOE_RTL_FILES := $(abspath $(RTL_FILES))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan gpl place cts grt route final eco views check check-bad clean FORCE
all: place

# stage inputs
# a stage reruns when the hash of its inputs changes, not their dates, because
# the checkout is laid anew while the build folder is kept. Comment lines of
# scripts and settings do not count.
SHARED_INPUTS = flow/config.mk
YOSYS_INPUTS = $(RTL_FILES) flow/synth.tcl constraints/flow.sdc
SYNTH_INPUTS = constraints/flow.sdc constraints/toe_slice.sdc
FLOORPLAN_INPUTS = flow/outline.tcl flow/floorplan.tcl flow/pin_order.txt flow/scan_replace.tcl flow/pdn.tcl
GPL_INPUTS = flow/scan_stitch.tcl
CHECKS_INPUTS = flow/checks.tcl constraints/func.sdc constraints/shift.sdc
PLACE_INPUTS = flow/global_connect.tcl flow/repair.mk
CTS_INPUTS = flow/clock_tree.tcl flow/clock_repair.tcl flow/clock_balance.tcl flow/repair.mk $(SYNTH_INPUTS)
GRT_INPUTS = flow/congestion.tcl flow/global_route_rc.tcl flow/layer_rc.tcl flow/repair.mk
ROUTE_INPUTS =
FINAL_INPUTS = flow/final_report.tcl flow/final_timing.tcl
ECO_INPUTS = flow/eco.tcl flow/eco_swaps.tcl flow/eco.mk constraints/flow.sdc constraints/toe_slice.sdc $(FINAL_INPUTS)
VIEWS_INPUTS = flow/views.tcl constraints/func.sdc constraints/shift.sdc constraints/scan.sdc constraints/toe_slice.sdc \
  tools/check_model.tcl tools/check_abstract.tcl tools/views_manifest.sh
# settings given on make's command line count too, except those that don't
# change what a stage builds
NO_STAGE_INPUTS = NUM_CORES=% BUILD=% RTL_FILES=% SIGNOFF_FLAGS=% NETLIST=% CHECK_SOURCE=% CLOCK_ODB=% CLOCK_SPEF=%
TOOLS := $(shell yosys -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null) $(filter-out $(NO_STAGE_INPUTS),$(MAKEOVERRIDES))

content_hash = $(shell (echo '$(TOOLS) $(1)'; sed '/^[[:space:]]*\#/d' $(SHARED_INPUTS) $(1)) | sha256sum | cut -c1-32)

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@echo '$(call content_hash,$($(shell echo $* | tr a-z A-Z)_INPUTS))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
# Yosys reads the clock period only, so a change in the interface constraints
# just renews the netlist's database and its canonical SDC
synth: $(STAMPS)/synth.done
$(STAMPS)/yosys.done: $(STAMPS)/yosys.hash
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/yosys.done
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	touch $@

# floorplan: outline, scan flops, macros, pins, keep-out, taps, grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

# global placement and scan chains, held to the constraints
gpl: $(STAMPS)/checks.done
$(STAMPS)/gpl.done: $(STAMPS)/gpl.hash $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(BUILD)/placed.odb
	touch $@

$(STAMPS)/checks.done: $(STAMPS)/checks.hash $(STAMPS)/gpl.done
	for mode in flow func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_3_checks_$$mode \
	    TOE_CHECK_DB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb TOE_CHECK_SDC=constraints/$$mode.sdc; \
	  grep -q '^checks passed' $(LOGS)/3_3_checks_$$mode.log || exit 1; \
	done
	touch $@

# detailed placement
include flow/repair.mk
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/checks.done
	$(ORFS) $(REPAIR_SETTINGS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	touch $@

# clock tree, with timing repaired against the built tree
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) $(REPAIR_SETTINGS) do-4_1_cts do-4_cts
	cp $(RESULTS)/4_cts.odb $(BUILD)/clocked.odb
	touch $@

# global route with repair, then detailed route and filler cells
grt: $(STAMPS)/grt.done
$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	$(ORFS) $(REPAIR_SETTINGS) HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN) POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/congestion.tcl do-5_1_grt
	touch $@

# the router's markers are written after every iteration, so that the
# first iterations' can be mapped
ROUTE_ARGS = -droute_end_iter $$(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	$(ORFS) DETAILED_ROUTE_ARGS='$(ROUTE_ARGS)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(BUILD)/routed.odb
	touch $@

# fill, final report, netlist and GDS from the final database
final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/route.done
	$(ORFS) POST_FINAL_REPORT_TCL=$(CURDIR)/flow/final_timing.tcl \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	touch $@

# ECO round on the final database, as a flow variant of its own, whose final
# stage then gives the final database, netlist, parasitics and GDS. Where the
# round changes nothing, the final stage's outputs are taken as they are.
include flow/eco.mk
ECO_RESULTS = $(BUILD)/results/asap7/toe_slice/eco
ECO_LOGS = $(BUILD)/logs/asap7/toe_slice/eco
ECO_SPEF_SLOW ?= $(RESULTS)/6_final.spef
ECO_SPEF_FAST ?= $(RESULTS)/6_final.spef
ECO_SPEF_TYP ?= $(RESULTS)/6_final.spef
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/final.done
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  TOE_ECO_DB=$(CURDIR)/$(RESULTS)/6_final.odb TOE_ECO_SDC=$(CURDIR)/constraints/flow.sdc \
	  TOE_ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) TOE_ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) \
	  TOE_ECO_SPEF_TYP=$(abspath $(ECO_SPEF_TYP)) \
	  TOE_ECO_STEPS="$(ECO_STEPS)" TOE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) TOE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  TOE_ECO_HOLD_SWAP_MARGIN="$(ECO_HOLD_SWAP_MARGIN)" TOE_ECO_HOLD_SETUP_FLOOR=$(ECO_HOLD_SETUP_FLOOR) TOE_ECO_PORT_SKEW=$(ECO_PORT_SKEW) TOE_ECO_MACRO_LEAD=$(ECO_MACRO_LEAD) \
	  TOE_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) TOE_ECO_CAP_MARGIN=$(ECO_CAP_MARGIN)
	grep -q '^eco done' $(ECO_LOGS)/6_0_eco.log
	if grep -q '^eco done: .*database unchanged' $(ECO_LOGS)/6_0_eco.log; then \
	  for f in 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.def 6_final.sdc; do \
	    cp $(RESULTS)/$$f $(ECO_RESULTS)/$$f || exit 1; \
	  done; \
	else \
	  $(ORFS) FLOW_VARIANT=eco POST_FINAL_REPORT_TCL=$(CURDIR)/flow/final_timing.tcl do-6_report do-gds || exit 1; \
	fi
	cp $(ECO_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(BUILD)/final.v
	touch $@

# hand-off views of the final database: the abstract and the pin lists of
# the three edges, then at each corner the block's own port timing and its
# models in sessions of their own, GDS, netlist, parasitics and the
# constraints of each sign-off mode with a manifest, and last the checks of
# the models and of the abstract
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_DB = $(ECO_RESULTS)/6_final.odb
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl TOE_VIEW_DB=$(CURDIR)/$(VIEW_DB) \
  TOE_VIEW_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef TOE_VIEW_SDC=$(CURDIR)/constraints/func.sdc \
  TOE_VIEWS=$(CURDIR)/$(VIEWS)
views: $(STAMPS)/views.done
$(STAMPS)/views.done: $(STAMPS)/views.hash $(STAMPS)/eco.done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/constraints
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_abstract TOE_VIEW_PART=abstract
	grep -q '^abstract written' $(LOGS)/7_views_abstract.log
	for corner in $(VIEW_CORNERS); do for part in report model; do \
	  $(VIEW_RUN) CORNERS=$$corner RUN_LOG_NAME_STEM=7_views_$${corner}_$$part TOE_VIEW_PART=$$part; \
	  grep -q '^corner '$$corner $(LOGS)/7_views_$${corner}_$$part.log || exit 1; \
	done; done
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/toe_slice.gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS)/toe_slice.v
	for corner in $(VIEW_CORNERS); do cp $(ECO_RESULTS)/6_final.spef $(VIEWS)/toe_slice_$$corner.spef || exit 1; done
	modes=$$(grep -o 'constraints/[A-Za-z0-9_]*\.sdc' signoff/toe_slice.toml | sort -u); \
	for file in $$modes $$(sed -n 's|^source \(constraints/.*\.sdc\)$$|\1|p' $$modes | sort -u); do \
	  cp $$file $(VIEWS)/constraints || exit 1; \
	done
	tools/views_manifest.sh $(VIEWS) $(VIEW_DB) > $(VIEWS)/manifest.txt
	$(MAKE) --no-print-directory views-check
	touch $@

# the models against the block's own port timing at each corner, the
# abstract and pin lists against the database, and both checks on a bad
# copy: a model with one setup arc 20 ps later and an abstract with an M3
# obstruction in the keep-out
MODEL_CHECK = sta -no_splash -exit tools/check_model.tcl
ABSTRACT_CHECK = TOE_VIEWS=$(VIEWS) TOE_VIEW_DB=$(VIEW_DB) $(OPENROAD) -no_init -exit -no_splash -threads 1 \
  tools/check_abstract.tcl
model_check_env = TOE_MODEL_LIB=$(VIEWS)/toe_slice_$(1).lib TOE_MODEL_PORTS=$(VIEWS)/toe_slice_$(1).ports \
  TOE_MODEL_NETLIST=$(VIEWS)/toe_slice.v \
  TOE_MODEL_DRIVER_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(2)_nldm_220122.lib.gz
.PHONY: views-check views-bad
views-check:
	$(call model_check_env,slow,SS) $(MODEL_CHECK)
	$(call model_check_env,typ,TT) $(MODEL_CHECK)
	$(call model_check_env,fast,FF) $(MODEL_CHECK)
	$(ABSTRACT_CHECK)

views-bad:
	! TOE_MODEL_BAD=1 $(call model_check_env,slow,SS) $(MODEL_CHECK)
	! TOE_ABSTRACT_BAD=1 $(ABSTRACT_CHECK)

# floorplan and scan targets on the newest placed database
CHECK = TOE_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) -no_init -exit -no_splash tools/check_floorplan.tcl

check:
	TOE_PLACED_ODB=$(CHECK_SOURCE) $(CHECK)

# the same check must fail on a copy with descA turned, on one with a pin
# moved, on one with a bit of bank row 0's DMA write data moved to the height
# of row 2 and on one with an M3 wire across the keep-out, whose two points
# both lie outside it
check-bad:
	echo 'read_db $(BUILD)/placed.odb; set bad [[ord::get_db_block] findInst u_desc.u_desc_a.u_macro];' \
	  '$$bad setPlacementStatus PLACED; $$bad setOrient R0; write_db $(BUILD)/turned.odb' > $(BUILD)/turned.tcl
	$(OPENROAD) -no_init -exit -no_splash $(BUILD)/turned.tcl
	! TOE_PLACED_ODB=$(BUILD)/turned.odb $(CHECK)
	echo 'read_db $(BUILD)/placed.odb; place_pin -pin_name net_rx_valid -layer M5 -location {90 1000}' \
	  '-pin_size {0.024 0.5} -force_to_die_boundary; write_db $(BUILD)/moved.odb' > $(BUILD)/moved.tcl
	$(OPENROAD) -no_init -exit -no_splash $(BUILD)/moved.tcl
	! TOE_PLACED_ODB=$(BUILD)/moved.odb $(CHECK)
	echo 'read_db $(BUILD)/placed.odb; place_pin -pin_name {dma_wr_data[5]} -layer M4 -location {186 100}' \
	  '-pin_size {0.5 0.024} -force_to_die_boundary; write_db $(BUILD)/moved.row.odb' > $(BUILD)/moved.row.tcl
	$(OPENROAD) -no_init -exit -no_splash $(BUILD)/moved.row.tcl
	! TOE_PLACED_ODB=$(BUILD)/moved.row.odb $(CHECK)
	echo 'read_db $(BUILD)/placed.odb; set block [ord::get_db_block];' \
	  'set box [[lindex [$$block getBlockages] 0] getBBox]; set y [expr {([$$box yMin] + [$$box yMax]) / 2}];' \
	  'set net [odb::dbNet_create $$block toe_bad_wire]; set encoder [odb::dbWireEncoder];' \
	  '$$encoder begin [odb::dbWire_create $$net]; $$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED;' \
	  '$$encoder addPoint [expr {[$$box xMin] - 2000}] $$y; $$encoder addPoint [expr {[$$box xMax] + 2000}] $$y;' \
	  '$$encoder end; write_db $(BUILD)/wired.odb' > $(BUILD)/wired.tcl
	$(OPENROAD) -no_init -exit -no_splash $(BUILD)/wired.tcl
	! TOE_PLACED_ODB=$(BUILD)/wired.odb $(CHECK)

FORCE:

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS) \
	  $(BUILD)/synth.v $(BUILD)/placed.odb $(BUILD)/turned.* $(BUILD)/moved.* $(BUILD)/wired.* \
	  $(BUILD)/clocked.odb $(BUILD)/routed.odb $(BUILD)/final.* $(VIEWS)

include Makefile.ci
