# Powellite-EC implementation flow: kit, synthesis, floorplan, placement, and the leg to GDS

THREADS ?= 4
ROUTE_THREADS ?= 8
ABC_SCRIPT ?= flow/abc_balanced.script
NOTES ?=

BUILD := build
KIT := $(BUILD)/kit
LEG := $(BUILD)/pec_leg
TOP := $(BUILD)/pec_top
STAMPS := $(BUILD)/stamps

YOSYS ?= yosys
OPENROAD ?= openroad -no_splash -exit

include flow/files.mk
include ci.mk

export THREADS
export KIT_DIR := $(KIT)
export LEG_DIR := $(LEG)

KIT_LISTS := $(addprefix $(KIT)/,libs_ss.txt libs_tt.txt libs_ff.txt dff_lib.txt lefs.txt \
  macros.txt macro_lefs.txt macro_libs_ss.txt macro_libs_tt.txt macro_libs_ff.txt \
  dont_use.txt clock_buffers.txt tap_cell.txt fill_cells.txt set_rc.tcl make_tracks.tcl)
SESSION := flow/util.tcl flow/open.tcl flow/layer_rc.tcl $(KIT_LISTS)
SIGNOFF_SDC := /opt/signoff/sdc.tcl
LEG_SDC := constraints/pec_leg_func.sdc
TOP_SDC := constraints/pec_top_func.sdc
LEG_VIEWS := $(LEG)/pec_leg.lef $(LEG)/pec_leg_slow.lib $(LEG)/pec_leg_typical.lib $(LEG)/pec_leg_fast.lib

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all kit synth-leg floorplan-leg place-leg abstract-leg leg \
  cts-leg groute-leg route-leg eco-leg final-leg gds-leg cts-top groute-top route-top eco-top final-top gds-top \
  synth-top floorplan-top place-top top ci-flow images record-leg record-top record-leg-route FORCE
FORCE:

all: leg top

# Each stage has a stamp holding the hashes of its inputs and settings. The
# stamp is rewritten only when they change, so a stage reruns on a change of
# content and never on a date alone.

# Kit
$(STAMPS)/kit: FORCE
	@flow/stamp.sh $@ "$(FLOW_HOME)" flow/setup_kit.sh

$(KIT_LISTS) &: $(STAMPS)/kit
	@flow/run.sh $(BUILD)/logs/kit.log flow/setup_kit.sh $(KIT)

kit: $(KIT_LISTS)

# Leg
LEG_SYNTH_INPUTS := $(LEG_SYNTH_FILES) flow/synth.tcl flow/util.tcl $(ABC_SCRIPT) $(KIT_LISTS)
$(STAMPS)/pec_leg/synth: $(LEG_SYNTH_INPUTS) FORCE
	@flow/stamp.sh $@ "" $(LEG_SYNTH_INPUTS)

$(LEG)/1_synth.v: $(STAMPS)/pec_leg/synth
	@DESIGN_TOP=pec_leg SYNTH_FILES="$(LEG_SYNTH_FILES)" LEVEL_DIR=$(LEG) ABC_SCRIPT=$(ABC_SCRIPT) \
	  flow/run.sh $(LEG)/logs/1_synth.log $(YOSYS) -c flow/synth.tcl

LEG_FLOORPLAN_INPUTS := $(LEG)/1_synth.v flow/pec_leg/setup.tcl flow/pec_leg/floorplan.tcl \
  flow/pec_leg/pdn.tcl $(SESSION)
$(STAMPS)/pec_leg/floorplan: $(LEG_FLOORPLAN_INPUTS) FORCE
	@flow/stamp.sh $@ "" $(LEG_FLOORPLAN_INPUTS)

$(LEG)/2_floorplan.odb: $(STAMPS)/pec_leg/floorplan
	@LEVEL=pec_leg LEVEL_DIR=$(LEG) flow/run.sh $(LEG)/logs/2_floorplan.log $(OPENROAD) flow/pec_leg/floorplan.tcl

LEG_PLACE_INPUTS := $(LEG)/2_floorplan.odb flow/place.tcl flow/scan.tcl flow/pec_leg/setup.tcl $(LEG_SDC) $(SIGNOFF_SDC) $(SESSION)
$(STAMPS)/pec_leg/place: $(LEG_PLACE_INPUTS) FORCE
	@flow/stamp.sh $@ "" $(LEG_PLACE_INPUTS)

$(LEG)/3_place.odb: $(STAMPS)/pec_leg/place
	@LEVEL=pec_leg LEVEL_DIR=$(LEG) SDC_FUNC=$(LEG_SDC) \
	  flow/run.sh $(LEG)/logs/3_place.log $(OPENROAD) flow/place.tcl

# Abstract for the top, one session for each corner
# The views come from the final database by default. ABSTRACT_STAGE=3_place
# gives early views from the placement, with ideal clocks, so that the top
# can be placed before the leg is routed.
ABSTRACT_STAGE ?= 6_final
LEG_ABSTRACT_SOURCE := $(LEG)/$(ABSTRACT_STAGE).odb $(if $(filter 6_final,$(ABSTRACT_STAGE)),$(LEG)/6_final.spef)
LEG_ABSTRACT_INPUTS := $(LEG_ABSTRACT_SOURCE) flow/abstract.tcl flow/pec_leg/setup.tcl flow/pec_leg/route_setup.tcl $(LEG_SDC) $(SIGNOFF_SDC) $(SESSION)
$(STAMPS)/pec_leg/abstract: $(LEG_ABSTRACT_INPUTS) FORCE
	@flow/stamp.sh $@ "$(ABSTRACT_STAGE)" $(LEG_ABSTRACT_INPUTS)

$(LEG_VIEWS) &: $(STAMPS)/pec_leg/abstract
	@for corner in ss tt ff; do \
	  LEVEL=pec_leg LEVEL_DIR=$(LEG) SDC_FUNC=$(LEG_SDC) CORNER=$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	    flow/run.sh $(LEG)/logs/4_abstract_$$corner.log $(OPENROAD) flow/abstract.tcl || exit 1; \
	done

synth-leg: $(LEG)/1_synth.v
floorplan-leg: $(LEG)/2_floorplan.odb
place-leg: $(LEG)/3_place.odb
abstract-leg: $(LEG_VIEWS)
leg: place-leg

# From placement to GDS, the same stages at both levels
# $(1) level, $(2) its build folder, $(3) its functional SDC
define route_stages
$(1)_ROUTE_SETUP := flow/$(1)/setup.tcl flow/$(1)/route_setup.tcl $(wildcard flow/$(1)/clock.tcl) \
  $(if $(filter pec_top,$(1)),$(LEG_VIEWS))

$(1)_CTS_INPUTS := $(2)/3_place.odb flow/cts.tcl flow/repair.tcl flow/vt.tcl flow/clock.tcl $$($(1)_ROUTE_SETUP) $(3) $(SIGNOFF_SDC) $(SESSION)
$(STAMPS)/$(1)/cts: $$($(1)_CTS_INPUTS) FORCE
	@flow/stamp.sh $$@ "" $$($(1)_CTS_INPUTS)

$(2)/5_cts.odb: $(STAMPS)/$(1)/cts
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) \
	  flow/run.sh $(2)/logs/5_cts.log $(OPENROAD) flow/cts.tcl

$(1)_GROUTE_INPUTS := $(2)/5_cts.odb flow/groute.tcl flow/repair.tcl flow/vt.tcl flow/clock.tcl $$($(1)_ROUTE_SETUP) $(3) $(SIGNOFF_SDC) $(SESSION)
$(STAMPS)/$(1)/groute: $$($(1)_GROUTE_INPUTS) FORCE
	@flow/stamp.sh $$@ "" $$($(1)_GROUTE_INPUTS)

$(2)/6_groute.odb: $(STAMPS)/$(1)/groute
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) \
	  flow/run.sh $(2)/logs/6_groute.log $(OPENROAD) flow/groute.tcl

# The router's result depends on its thread count, which is part of the stamp.
$(1)_ROUTE_INPUTS := $(2)/6_groute.odb flow/route.tcl $$($(1)_ROUTE_SETUP) $(SESSION)
$(STAMPS)/$(1)/route: $$($(1)_ROUTE_INPUTS) FORCE
	@flow/stamp.sh $$@ "threads $(ROUTE_THREADS)" $$($(1)_ROUTE_INPUTS)

$(2)/7_route_detailed.odb: $(STAMPS)/$(1)/route
	@LEVEL=$(1) LEVEL_DIR=$(2) THREADS=$(ROUTE_THREADS) \
	  flow/run.sh $(2)/logs/7_route.log $(OPENROAD) flow/route.tcl

$(1)_FILL_INPUTS := $(2)/7_route_detailed.odb flow/fill.tcl flow/fillers.tcl flow/$(1)/setup.tcl $(SESSION)
$(STAMPS)/$(1)/fill: $$($(1)_FILL_INPUTS) FORCE
	@flow/stamp.sh $$@ "" $$($(1)_FILL_INPUTS)

$(2)/7_route.odb: $(STAMPS)/$(1)/fill
	@LEVEL=$(1) LEVEL_DIR=$(2) flow/run.sh $(2)/logs/7_fill.log $(OPENROAD) flow/fill.tcl

# Levels whose patched database gives setup and hold back by Vt swaps in
# place (flow/eco_recover.tcl), the last sessions of the ECO stage
ECO_RECOVER_LEVELS := pec_top
# Levels whose recovered database gets a delay cell ahead of each endpoint
# still under hold, routed incrementally (flow/eco_hold.tcl), the very last
# sessions of the ECO stage. Only these levels list the script among their
# ECO stage's inputs; at the others its sessions leave the database as it is.
ECO_HOLD_LEVELS := pec_top

# ECO on the routed database: setup repaired by Vt swaps in place, which
# need no new wires, chosen by the resizer and then cell by cell on the
# paths left; then, where a level asks for it (flow/LEVEL/eco_setup.tcl),
# hold delay cells and spaced port nets, routed incrementally
$(1)_ECO_INPUTS := $(2)/7_route.odb flow/eco.tcl flow/eco_patch.tcl flow/eco_recover.tcl flow/repair.tcl flow/vt.tcl flow/clock.tcl flow/fillers.tcl \
  $(if $(filter $(1),$(ECO_HOLD_LEVELS)),flow/eco_hold.tcl) \
  $$($(1)_ROUTE_SETUP) $(wildcard flow/$(1)/eco_setup.tcl) $(3) $(SIGNOFF_SDC) $(SESSION)
$(STAMPS)/$(1)/eco: $$($(1)_ECO_INPUTS) FORCE
	@flow/stamp.sh $$@ "threads $(ROUTE_THREADS)" $$($(1)_ECO_INPUTS)

$(2)/8_eco.odb: $(STAMPS)/$(1)/eco
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) ECO_PHASE=decide \
	  flow/run.sh $(2)/logs/8_eco_decide.log $(OPENROAD) flow/eco.tcl
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) ECO_PHASE=refine \
	  flow/run.sh $(2)/logs/8_eco_refine.log $(OPENROAD) flow/eco.tcl
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) ECO_PHASE=apply \
	  flow/run.sh $(2)/logs/8_eco.log $(OPENROAD) flow/eco.tcl
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) ECO_PATCH_PHASE=extract \
	  flow/run.sh $(2)/logs/8_eco_patch_extract.log $(OPENROAD) flow/eco_patch.tcl
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) ECO_PATCH_PHASE=patch THREADS=$(ROUTE_THREADS) \
	  flow/run.sh $(2)/logs/8_eco_patch.log $(OPENROAD) flow/eco_patch.tcl
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) RECOVER_PHASE=decide ECO_RECOVER=$$(if $$(filter $(1),$(ECO_RECOVER_LEVELS)),1,0) \
	  flow/run.sh $(2)/logs/8_eco_recover_decide.log $(OPENROAD) flow/eco_recover.tcl
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) RECOVER_PHASE=apply ECO_RECOVER=$$(if $$(filter $(1),$(ECO_RECOVER_LEVELS)),1,0) \
	  flow/run.sh $(2)/logs/8_eco_recover.log $(OPENROAD) flow/eco_recover.tcl
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) HOLD_PHASE=decide ECO_HOLD=$$(if $$(filter $(1),$(ECO_HOLD_LEVELS)),1,0) \
	  flow/run.sh $(2)/logs/8_eco_hold_decide.log $(OPENROAD) flow/eco_hold.tcl
	@LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) HOLD_PHASE=apply ECO_HOLD=$$(if $$(filter $(1),$(ECO_HOLD_LEVELS)),1,0) THREADS=$(ROUTE_THREADS) \
	  flow/run.sh $(2)/logs/8_eco_hold.log $(OPENROAD) flow/eco_hold.tcl

# Final database and extracted timing, one session for each corner
$(1)_FINAL := $(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef
$(1)_FINAL_INPUTS := $(2)/8_eco.odb flow/final.tcl flow/$(1)/setup.tcl $(3) $(SIGNOFF_SDC) $(SESSION) \
  $(if $(filter pec_top,$(1)),$(LEG_VIEWS))
$(STAMPS)/$(1)/final: $$($(1)_FINAL_INPUTS) FORCE
	@flow/stamp.sh $$@ "" $$($(1)_FINAL_INPUTS)

$$($(1)_FINAL) &: $(STAMPS)/$(1)/final
	@for corner in ss ff; do \
	  LEVEL=$(1) LEVEL_DIR=$(2) SDC_FUNC=$(3) CORNER=$$$$corner \
	    flow/run.sh $(2)/logs/8_final_$$$$corner.log $(OPENROAD) flow/final.tcl || exit 1; \
	done

$(1)_GDS_INPUTS := $(2)/6_final.def flow/gds.sh $(KIT)/lefs.txt $(KIT)/macro_lefs.txt \
  $(if $(filter pec_top,$(1)),$(LEG)/pec_leg.lef $(LEG)/6_final.gds)
$(STAMPS)/$(1)/gds: $$($(1)_GDS_INPUTS) FORCE
	@flow/stamp.sh $$@ "$(FLOW_HOME)" $$($(1)_GDS_INPUTS)

$(2)/6_final.gds: $(STAMPS)/$(1)/gds
	@BLOCK_LEFS="$(if $(filter pec_top,$(1)),$(LEG)/pec_leg.lef)" \
	  flow/run.sh $(2)/logs/9_gds.log flow/gds.sh $(2) $(1) $(if $(filter pec_top,$(1)),$(LEG)/6_final.gds)
endef

$(eval $(call route_stages,pec_leg,$(LEG),$(LEG_SDC)))
$(eval $(call route_stages,pec_top,$(TOP),$(TOP_SDC)))

cts-leg: $(LEG)/5_cts.odb
groute-leg: $(LEG)/6_groute.odb
route-leg: $(LEG)/7_route.odb
eco-leg: $(LEG)/8_eco.odb
final-leg: $(pec_leg_FINAL)
gds-leg: $(LEG)/6_final.gds
cts-top: $(TOP)/5_cts.odb
groute-top: $(TOP)/6_groute.odb
route-top: $(TOP)/7_route.odb
eco-top: $(TOP)/8_eco.odb
final-top: $(pec_top_FINAL)
gds-top: $(TOP)/6_final.gds

# Top, with the legs as hardened macros
TOP_SYNTH_INPUTS := $(TOP_SYNTH_FILES) flow/synth.tcl flow/util.tcl $(ABC_SCRIPT) $(KIT_LISTS)
$(STAMPS)/pec_top/synth: $(TOP_SYNTH_INPUTS) FORCE
	@flow/stamp.sh $@ "" $(TOP_SYNTH_INPUTS)

$(TOP)/1_synth.v: $(STAMPS)/pec_top/synth
	@DESIGN_TOP=pec_top BLACKBOXES=pec_leg SYNTH_FILES="$(TOP_SYNTH_FILES)" LEVEL_DIR=$(TOP) \
	  ABC_SCRIPT=$(ABC_SCRIPT) flow/run.sh $(TOP)/logs/1_synth.log $(YOSYS) -c flow/synth.tcl

TOP_FLOORPLAN_INPUTS := $(TOP)/1_synth.v $(LEG_VIEWS) flow/pec_top/setup.tcl flow/pec_top/floorplan.tcl \
  flow/pec_top/pdn.tcl flow/pec_top/bumps.tcl $(SESSION)
$(STAMPS)/pec_top/floorplan: $(TOP_FLOORPLAN_INPUTS) FORCE
	@flow/stamp.sh $@ "" $(TOP_FLOORPLAN_INPUTS)

$(TOP)/2_floorplan.odb: $(STAMPS)/pec_top/floorplan
	@LEVEL=pec_top LEVEL_DIR=$(TOP) flow/run.sh $(TOP)/logs/2_floorplan.log $(OPENROAD) flow/pec_top/floorplan.tcl

TOP_PLACE_INPUTS := $(TOP)/2_floorplan.odb $(LEG_VIEWS) flow/place.tcl flow/scan.tcl $(wildcard flow/pec_top/scan.tcl) flow/pec_top/setup.tcl $(TOP_SDC) \
  $(SIGNOFF_SDC) $(SESSION)
$(STAMPS)/pec_top/place: $(TOP_PLACE_INPUTS) FORCE
	@flow/stamp.sh $@ "" $(TOP_PLACE_INPUTS)

$(TOP)/3_place.odb: $(STAMPS)/pec_top/place
	@LEVEL=pec_top LEVEL_DIR=$(TOP) SDC_FUNC=$(TOP_SDC) \
	  flow/run.sh $(TOP)/logs/3_place.log $(OPENROAD) flow/place.tcl

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
top: place-top

# Continuous integration: the leg through global placement, with the checks
# that stop a landing
ci-flow: $(LEG)/2_floorplan.odb
	@LEVEL=pec_leg LEVEL_DIR=$(LEG) SDC_FUNC=$(LEG_SDC) \
	  flow/run.sh $(LEG)/logs/ci_flow.log $(OPENROAD) flow/ci_flow.tcl
	@cat $(LEG)/reports/ci_flow.rpt

# Layout pictures and the run table
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

runs/pec_leg_place.png: $(LEG)/3_place.odb flow/image.tcl flow/image.py
	@LEVEL=pec_leg LEVEL_DIR=$(LEG) BOXES=$(LEG)/reports/place_boxes.txt \
	  flow/run.sh $(LEG)/logs/image.log $(OPENROAD) flow/image.tcl
	@$(KLAYOUT_PYTHON) flow/image.py $(LEG)/reports/place_boxes.txt $@ 900
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB" >&2; rm -f $@; exit 1; }

runs/pec_top_place.png: $(TOP)/3_place.odb flow/image.tcl flow/image.py
	@LEVEL=pec_top LEVEL_DIR=$(TOP) BOXES=$(TOP)/reports/place_boxes.txt \
	  flow/run.sh $(TOP)/logs/image.log $(OPENROAD) flow/image.tcl
	@$(KLAYOUT_PYTHON) flow/image.py $(TOP)/reports/place_boxes.txt $@ 900
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB" >&2; rm -f $@; exit 1; }

runs/pec_leg_route.png: $(LEG)/6_final.odb flow/image.tcl flow/image.py
	@LEVEL=pec_leg LEVEL_DIR=$(LEG) DATABASE=$(LEG)/6_final.odb BOXES=$(LEG)/reports/route_boxes.txt \
	  flow/run.sh $(LEG)/logs/image_route.log $(OPENROAD) flow/image.tcl
	@$(KLAYOUT_PYTHON) flow/image.py $(LEG)/reports/route_boxes.txt $@ 900
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB" >&2; rm -f $@; exit 1; }

runs/pec_top_route.png: $(TOP)/6_final.odb flow/image.tcl flow/image.py
	@LEVEL=pec_top LEVEL_DIR=$(TOP) DATABASE=$(TOP)/6_final.odb BOXES=$(TOP)/reports/route_boxes.txt \
	  flow/run.sh $(TOP)/logs/image_route.log $(OPENROAD) flow/image.tcl
	@$(KLAYOUT_PYTHON) flow/image.py $(TOP)/reports/route_boxes.txt $@ 900
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB" >&2; rm -f $@; exit 1; }

images: runs/pec_leg_place.png runs/pec_top_place.png runs/pec_leg_route.png runs/pec_top_route.png

record-leg: $(LEG)/3_place.odb
	@flow/record_run.sh pec_leg place $(LEG)/reports/place_metrics.txt "$(NOTES)"

record-top: $(TOP)/3_place.odb
	@flow/record_run.sh pec_top place $(TOP)/reports/place_metrics.txt "$(NOTES)"

# Rows for the clock tree, the global route and the final database
record-leg-route: $(pec_leg_FINAL)
	@flow/record_run.sh pec_leg cts $(LEG)/reports/cts_metrics.txt "$(NOTES)"
	@flow/record_run.sh pec_leg groute $(LEG)/reports/groute_metrics.txt "$(NOTES)"
	@cat $(LEG)/reports/final_ss_metrics.txt $(LEG)/reports/final_ff_metrics.txt $(LEG)/reports/route_metrics.txt \
	  > $(LEG)/reports/final_metrics.txt
	@flow/record_run.sh pec_leg final $(LEG)/reports/final_metrics.txt "$(NOTES)"

include signoff.mk
