# Sign-off of both levels from the sources, run as 'make signoff', and the
# hand-off views, run as 'make views'

SIGNOFF_OUT := build/signoff
SIGNOFF_STEPS := signoff-top floorplan-leg floorplan-top vt-leg vt-top \
  scan-leg scan-top xcheck flat ir correlation-leg correlation-top margins-leg margins-top
# The leg's sign-off needs only the leg. It runs as soon as the leg's GDS is
# there, so that with 'make -j 2 signoff' it goes on while the top is built;
# its jobs leave room for the top's detailed route (8 threads) on 15 cores.
SIGNOFF_JOBS ?= 8
SIGNOFF_LEG_JOBS ?= 6
SIGNOFF_RUN := signoff run --record
VIEWS := build/views
TOP_VIEWS := $(TOP)/pec_top.lef $(TOP)/pec_top_slow.lib $(TOP)/pec_top_typical.lib $(TOP)/pec_top_fast.lib

.PHONY: signoff views $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# Every step runs, so that each figure is known, and the tally decides. The
# leg is signed off first, because the top's level check reads the leg's
# report; the added IR drop reads both levels'. The leg's verdict is kept in
# a file, which the tally reads with the other steps'.
LEG_VERDICT := $(SIGNOFF_OUT)/logs/signoff-leg.verdict
$(LEG_VERDICT): $(LEG)/6_final.gds FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s); log=$(@D)/signoff-leg.log; \
	if $(CI_MAKE) signoff-step-signoff-leg > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict signoff-leg in $$(( $$(date +%s) - start )) s ($$log)" > $@; \
	tail -n 3 $$log | sed 's/^/    /' >> $@

signoff: $(LEG_VERDICT) $(LEG)/6_final.gds $(TOP)/6_final.gds $(TOP_VIEWS)
	@mkdir -p $(SIGNOFF_OUT)/logs
	@passed=0; failed=0; \
	cat $(LEG_VERDICT); \
	if head -n 1 $(LEG_VERDICT) | grep -q '^PASS '; then passed=1; else failed=1; fi; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); log=$(SIGNOFF_OUT)/logs/$$step.log; \
	  if $(CI_MAKE) signoff-step-$$step > $$log 2>&1; then verdict=PASS; passed=$$((passed + 1)); \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$step in $$(( $$(date +%s) - start )) s ($$log)"; \
	  tail -n 3 $$log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The installed sign-off, every check in both modes at every corner
signoff-step-signoff-leg:
	$(SIGNOFF_RUN) -j $(SIGNOFF_LEG_JOBS) signoff/pec_leg.toml --out $(SIGNOFF_OUT)/pec_leg

signoff-step-signoff-top:
	$(SIGNOFF_RUN) -j $(SIGNOFF_JOBS) signoff/pec_top.toml --out $(SIGNOFF_OUT)/pec_top

# The leg's utilization is judged where its outline was derived, at
# placement. The top's channels and keep-out are judged on the final layout.
signoff-step-floorplan-leg:
	LEVEL=pec_leg DATABASE=$(LEG)/3_place.odb $(CI_CHECK_FLOORPLAN)

signoff-step-floorplan-top:
	LEVEL=pec_top DATABASE=$(TOP)/6_final.odb $(CI_CHECK_FLOORPLAN)

signoff-step-vt-leg:
	LEVEL=pec_leg DATABASE=$(LEG)/6_final.odb $(CI_CHECK_VT)

signoff-step-vt-top:
	LEVEL=pec_top DATABASE=$(TOP)/6_final.odb $(CI_CHECK_VT)

signoff-step-scan-leg:
	scripts/scan_flush.sh $(LEG)/6_final.odb

signoff-step-scan-top:
	scripts/scan_flush.sh $(TOP)/6_final.odb $(LEG)/6_final.odb

signoff-step-xcheck:
	scripts/xcheck_reset.sh

signoff-step-flat:
	scripts/flat_timing.sh --out $(SIGNOFF_OUT)/flat

signoff-step-ir:
	python3 scripts/check_ir.py $(SIGNOFF_OUT)/pec_leg/report.json $(SIGNOFF_OUT)/pec_top/report.json

# The flow's estimate against extraction on each routed level, with the
# fitted layer table. Each level's estimate is taken on its final database,
# whose guides come from the ECO's global route of the patched netlist, since
# the global route stage's database lacks the patch's hold cells.
signoff-step-correlation-leg:
	ESTIMATE_DB=$(LEG)/6_final.odb scripts/correlate.sh --out $(SIGNOFF_OUT)/correlation-leg

signoff-step-correlation-top:
	LEG_DIR=$(TOP) ESTIMATE_DB=$(TOP)/6_final.odb SDC=$(TOP_SDC) CORR_LIBS=$(LEG)/pec_leg_slow.lib \
	  scripts/correlate.sh --out $(SIGNOFF_OUT)/correlation-top

# Each stage's setup slack less its written margin, against each level's
# sign-off figure (within 20 ps)
signoff-step-margins-leg:
	python3 scripts/stage_margins.py pec_leg $(LEG) $(SIGNOFF_OUT)/pec_leg/report.json

signoff-step-margins-top:
	python3 scripts/stage_margins.py pec_top $(TOP) $(SIGNOFF_OUT)/pec_top/report.json

# Hand-off views of the top
TOP_VIEW_INPUTS := $(pec_top_FINAL) flow/abstract.tcl flow/pec_top/setup.tcl $(LEG_VIEWS) $(TOP_SDC) \
  $(SIGNOFF_SDC) $(SESSION)
$(STAMPS)/pec_top/abstract: $(TOP_VIEW_INPUTS) FORCE
	@flow/stamp.sh $@ "6_final" $(TOP_VIEW_INPUTS)

$(TOP_VIEWS) &: $(STAMPS)/pec_top/abstract
	@for corner in ss tt ff; do \
	  LEVEL=pec_top LEVEL_DIR=$(TOP) SDC_FUNC=$(TOP_SDC) CORNER=$$corner ABSTRACT_STAGE=6_final \
	    flow/run.sh $(TOP)/logs/10_views_$$corner.log $(OPENROAD) flow/abstract.tcl || exit 1; \
	done

views: $(TOP)/6_final.gds $(TOP_VIEWS)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(TOP)/6_final.gds $(VIEWS)/pec_top.gds
	cp $(TOP_VIEWS) $(VIEWS)/
	cp $(TOP)/6_final.v $(VIEWS)/pec_top.v
	cp $(TOP)/6_final.spef $(VIEWS)/pec_top.spef
	cp constraints/pec_top_func.sdc constraints/pec_top_shift.sdc $(VIEWS)/
	cp $(LEG)/6_final.gds $(VIEWS)/pec_leg.gds
	cp $(LEG)/6_final.v $(VIEWS)/pec_leg.v
	cp $(LEG)/6_final.spef $(VIEWS)/pec_leg.spef
	cp $(LEG_VIEWS) $(VIEWS)/
	@ls -l $(VIEWS)
