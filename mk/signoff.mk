# SIGN-OFF
# make signoff builds every level to GDS in both revisions, then runs the sign-off command on each
# level and revision and our own checks on what it built. Every run and check is made even when an
# earlier one fails, because the top's sign-off needs the lane's views, not its verdict; the target
# fails at the end unless every run reads SIGNOFF PASS and every own check passes.
# SIGNOFF OPEN exits 0 although pending rows cover its misses, so the verdict line is read instead
# of the exit status.
SIGNOFF_LANE := build/signoff/veleta_lane
SIGNOFF_TOP := build/signoff/veleta
SIGNOFF_LANE_B0 := build/signoff/veleta_lane_b0
SIGNOFF_TOP_B0 := build/signoff/veleta_b0
SIGNOFF_FAILED := build/signoff/failed.txt
OWN_CHECKS := check-scan check-x-reset check-floorplan check-floorplan-top test-check-floorplan-top check-flat-timing check-ir-split \
  check-b0-gds check-floorplan-b0 check-mutant-proofs check-return-head

# One sign-off run, its output kept beside its folder (the run empties the folder), then its verdict
# line; $(3) is the file that collects misses, or empty to fail at once.
define signoff_run
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) --out $(2) 2>&1 | tee $(2).log
	@scripts/signoff_verdict.sh $(2).log $(3)
endef

# Both revisions: A0 from the RTL, B0 by the ECO scripts on A0's routed databases (mk/eco_b0.mk).
.PHONY: signoff signoff-lane signoff-top signoff-lane-b0 signoff-top-b0 signoff-checks
signoff: lane top-final b0
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_FAILED)
	$(call signoff_run,veleta_lane,$(SIGNOFF_LANE),$(SIGNOFF_FAILED))
	$(call signoff_run,veleta,$(SIGNOFF_TOP),$(SIGNOFF_FAILED))
	$(call signoff_run,veleta_lane_b0,$(SIGNOFF_LANE_B0),$(SIGNOFF_FAILED))
	$(call signoff_run,veleta_b0,$(SIGNOFF_TOP_B0),$(SIGNOFF_FAILED))
	$(MAKE) -k $(OWN_CHECKS) || echo "own checks failed" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then cat $(SIGNOFF_FAILED); exit 1; fi

signoff-lane: lane
	$(call signoff_run,veleta_lane,$(SIGNOFF_LANE),)

signoff-top: top-final
	$(call signoff_run,veleta,$(SIGNOFF_TOP),)

signoff-lane-b0: b0-lane
	$(call signoff_run,veleta_lane_b0,$(SIGNOFF_LANE_B0),)

signoff-top-b0: b0
	$(call signoff_run,veleta_b0,$(SIGNOFF_TOP_B0),)

signoff-checks:
	$(MAKE) -k $(OWN_CHECKS)

# The verdict check must fail on a run that reads SIGNOFF OPEN, on one that stopped without a
# verdict, and pass on SIGNOFF PASS.
.PHONY: test-signoff-verdict
ci: test-signoff-verdict
test-signoff-verdict:
	@if scripts/signoff_verdict.sh tests/cases/bad_verdict/open.log; then echo "an OPEN run passed"; exit 1; fi
	@if scripts/signoff_verdict.sh tests/cases/bad_verdict/stopped.log; then echo "a run without a verdict passed"; exit 1; fi
	@scripts/signoff_verdict.sh tests/cases/bad_verdict/pass.log
	@echo "signoff_verdict.sh fails on OPEN and on a missing verdict, and passes on PASS"
