# Landing checks, run as 'make ci' (the Makefile includes this file)

CI_OUT := build/ci
CI_WAVE1 := function-leg function-top flow xcheck xcheck-bad bumps bumps-bad margins-bad windows
CI_WAVE2 := early-leg early-top floorplan-leg floorplan-bad vt-leg vt-bad ir-bad scan-leg scan-bad
CI_STEPS := $(CI_WAVE1) $(CI_WAVE2)
CI_SIGNOFF := signoff run -j 4
CI_CHECK_FLOORPLAN := openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
CI_CHECK_VT := openroad -no_splash -no_init -exit scripts/check_vt.tcl
CI_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

# The steps of a wave run side by side, each into its own log, and the tally
# decides. The second wave reads the placed leg that the first one builds.
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)/logs
	@passed=0; failed=0; \
	for wave in "$(CI_WAVE1)" "$(CI_WAVE2)"; do \
	  for step in $$wave; do \
	    ( start=$$(date +%s); \
	      if $(CI_MAKE) ci-step-$$step > $(CI_OUT)/logs/$$step.log 2>&1; then v=PASS; else v=FAIL; fi; \
	      echo "$$v $$(( $$(date +%s) - start ))" > $(CI_OUT)/logs/$$step.verdict ) & \
	  done; \
	  wait; \
	  for step in $$wave; do \
	    log=$(CI_OUT)/logs/$$step.log; \
	    read verdict seconds < $(CI_OUT)/logs/$$step.verdict || verdict=FAIL; \
	    echo "$$verdict $$step in $$seconds s ($$log)"; \
	    if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); tail -n 25 $$log | sed 's/^/    /'; fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bench and design files of both levels
ci-step-function-leg:
	$(CI_SIGNOFF) signoff/pec_leg.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/leg

ci-step-function-top:
	$(CI_SIGNOFF) signoff/pec_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top

# Window placement of the reference model on close and chain plants: the six
# close cases on every leg at each of their seeds, and enough drawn plants that a
# leg in a hundred that ends with a tap outside every window shows
ci-step-windows:
	python3 model/convergence.py --cases --chains 32 --close 32 --pairs 16 --jobs 4

# No control output is unknown after the resets, and the check sees a flop
# whose reset was removed.
ci-step-xcheck:
	scripts/xcheck_reset.sh

ci-step-xcheck-bad:
	@if scripts/xcheck_reset.sh tests/xcheck/unreset_valid.patch > $(CI_OUT)/xcheck_bad.txt 2>&1; then \
	  cat $(CI_OUT)/xcheck_bad.txt; echo "expected a failure, and the check passed"; exit 1; fi; \
	cat $(CI_OUT)/xcheck_bad.txt; \
	grep -q "XCHECK FAIL: cancel_valid" $(CI_OUT)/xcheck_bad.txt \
	  || { echo "expected XCHECK FAIL naming cancel_valid"; exit 1; }

# The top's supply feed points for sign-off match the bump plan, and a plan
# with one bump moved must not match.
ci-step-bumps:
	python3 scripts/bump_sources.py --check

ci-step-bumps-bad:
	@if python3 scripts/bump_sources.py --check tests/cases/bumps_bad/bumps.tcl > $(CI_OUT)/bumps_bad.txt 2>&1; then \
	  cat $(CI_OUT)/bumps_bad.txt; echo "expected a failure, and the check passed"; exit 1; fi; \
	cat $(CI_OUT)/bumps_bad.txt; \
	grep -q "feed points differ from the bump plan" $(CI_OUT)/bumps_bad.txt \
	  || { echo "expected the feed points to differ"; exit 1; }

# The leg through global placement, with the flow's own landing checks, then
# the databases that the second wave reads
ci-step-flow:
	$(CI_MAKE) ci-flow
	$(CI_MAKE) build/pec_leg/3_place.odb build/pec_top/1_synth.v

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

# SLVT share of the placed leg, and a leg of mostly SLVT cells that must fail
ci-step-vt-leg: build/pec_leg/3_place.odb
	LEVEL=pec_leg DATABASE=build/pec_leg/3_place.odb $(CI_CHECK_VT)

ci-step-vt-bad:
	@LEVEL=pec_leg DATABASE=tests/cases/vt_bad/pec_leg_slvt.def $(CI_CHECK_VT) \
	  > $(CI_OUT)/vt_bad.txt 2>&1; status=$$?; \
	cat $(CI_OUT)/vt_bad.txt; \
	if [ $$status -eq 0 ]; then echo "expected a failure, and the check passed"; exit 1; fi; \
	grep -q "^FAIL slvt_share" $(CI_OUT)/vt_bad.txt || { echo "expected FAIL slvt_share"; exit 1; }

# Added IR drop of two hand-written reports whose VDD sum is over the budget
ci-step-ir-bad:
	@python3 scripts/check_ir.py tests/cases/ir_bad/leg/report.json tests/cases/ir_bad/top/report.json \
	  > $(CI_OUT)/ir_bad.txt 2>&1; status=$$?; \
	cat $(CI_OUT)/ir_bad.txt; \
	if [ $$status -eq 0 ]; then echo "expected a failure, and the check passed"; exit 1; fi; \
	grep -q "^FAIL sum_VDD" $(CI_OUT)/ir_bad.txt || { echo "expected FAIL sum_VDD"; exit 1; }

# Stage margins of hand-written stage figures whose clock tree stage is
# 54.8 ps under sign-off with its margin applied
ci-step-margins-bad:
	@python3 scripts/stage_margins.py pec_leg tests/cases/stage_margins_bad tests/cases/stage_margins_bad/report.json \
	  > $(CI_OUT)/margins_bad.txt 2>&1; status=$$?; \
	cat $(CI_OUT)/margins_bad.txt; \
	if [ $$status -eq 0 ]; then echo "expected a failure, and the check passed"; exit 1; fi; \
	grep -q "^cts .* FAIL$$" $(CI_OUT)/margins_bad.txt || { echo "expected FAIL on cts"; exit 1; }

# Every chain of the placed leg flushed in a gate simulation, and the same
# leg with one scan input cut, which must fail on chain 3
ci-step-scan-leg: build/pec_leg/3_place.odb
	scripts/scan_flush.sh build/pec_leg/3_place.odb

ci-step-scan-bad: build/pec_leg/3_place.odb
	@scripts/scan_flush.sh --break tests/cases/scan_broken/si_open.txt build/pec_leg/3_place.odb \
	  > $(CI_OUT)/scan_bad.txt 2>&1; status=$$?; \
	tail -n 12 $(CI_OUT)/scan_bad.txt; \
	if [ $$status -eq 0 ]; then echo "expected a failure, and the flush passed"; exit 1; fi; \
	grep -q "^SCAN FLUSH FAIL: chain 3;" $(CI_OUT)/scan_bad.txt || { echo "expected SCAN FLUSH FAIL on chain 3"; exit 1; }
