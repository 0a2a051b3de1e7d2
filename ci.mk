# Landing checks, run as 'make ci' (the Makefile includes this file)

CI_OUT := build/ci
CI_STEPS := function-leg function-top flow early-leg early-top floorplan-leg floorplan-bad
CI_SIGNOFF := signoff run -j 4
CI_CHECK_FLOORPLAN := openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
CI_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

# Every step runs, each into its own log, and the tally decides.
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)/logs
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  log=$(CI_OUT)/logs/$$step.log; \
	  start=$$(date +%s); \
	  if $(CI_MAKE) ci-step-$$step > $$log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  echo "$$verdict $$step in $$(( $$(date +%s) - start )) s ($$log)"; \
	  if [ $$verdict = FAIL ]; then tail -n 25 $$log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bench and design files of both levels
ci-step-function-leg:
	$(CI_SIGNOFF) signoff/pec_leg.toml --only lock,design,bench --out $(CI_OUT)/leg

ci-step-function-top:
	$(CI_SIGNOFF) signoff/pec_top.toml --only lock,design,bench --out $(CI_OUT)/top

# The leg through global placement, with the flow's own landing checks
ci-step-flow:
	$(CI_MAKE) ci-flow

# Constraints and taps before routing
ci-step-early-leg: build/pec_leg/3_place.odb
	$(CI_SIGNOFF) signoff/pec_leg.toml --early build/pec_leg/3_place.odb --out $(CI_OUT)/early-pec_leg

ci-step-early-top: build/pec_top/1_synth.v
	$(CI_SIGNOFF) signoff/pec_top.toml --early build/pec_top/1_synth.v --out $(CI_OUT)/early-pec_top

# Floorplan and scan targets on the placed leg
ci-step-floorplan-leg: build/pec_leg/3_place.odb
	LEVEL=pec_leg DATABASE=build/pec_leg/3_place.odb $(CI_CHECK_FLOORPLAN)

# The same check must reject a leg whose east coefficient bank is turned R180.
ci-step-floorplan-bad:
	@LEVEL=pec_leg DATABASE=tests/cases/floorplan_bad/pec_leg_bad.def $(CI_CHECK_FLOORPLAN) \
	  > $(CI_OUT)/floorplan_bad.txt 2>&1; status=$$?; \
	cat $(CI_OUT)/floorplan_bad.txt; \
	if [ $$status -eq 0 ]; then echo "expected a failure, and the check passed"; exit 1; fi; \
	grep -q "^FAIL macro_orientation .*u_coefficient_bank3 is R180" $(CI_OUT)/floorplan_bad.txt \
	  || { echo "expected FAIL macro_orientation naming u_coefficient_bank3"; exit 1; }
