# SIGN-OFF
# make signoff builds every level to GDS in both revisions, then runs the sign-off command on each
# level and revision and our own checks on what it built. Every run and check is made even when an
# earlier one fails, because the top's sign-off needs the lane's views, not its verdict; the target
# fails at the end if any of them failed.
# SIGNOFF OPEN exits 0, SIGNOFF FAIL exits 1.
SIGNOFF_LANE := build/signoff/veleta_lane
SIGNOFF_TOP := build/signoff/veleta
SIGNOFF_LANE_B0 := build/signoff/veleta_lane_b0
SIGNOFF_TOP_B0 := build/signoff/veleta_b0
SIGNOFF_FAILED := build/signoff/failed.txt
OWN_CHECKS := check-scan check-x-reset check-floorplan check-floorplan-top test-check-floorplan-top check-flat-timing check-ir-split \
  check-b0-gds check-floorplan-b0 check-mutant-proofs

# Both revisions: A0 from the RTL, B0 by the ECO scripts on A0's routed databases (mk/eco_b0.mk).
.PHONY: signoff signoff-lane signoff-top signoff-lane-b0 signoff-top-b0 signoff-checks
signoff: lane top-final b0
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/veleta_lane.toml -j $(THREADS) --out $(SIGNOFF_LANE) || echo "signoff veleta_lane exited $$?" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/veleta.toml -j $(THREADS) --out $(SIGNOFF_TOP) || echo "signoff veleta exited $$?" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/veleta_lane_b0.toml -j $(THREADS) --out $(SIGNOFF_LANE_B0) || echo "signoff veleta_lane_b0 exited $$?" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/veleta_b0.toml -j $(THREADS) --out $(SIGNOFF_TOP_B0) || echo "signoff veleta_b0 exited $$?" >> $(SIGNOFF_FAILED)
	$(MAKE) -k $(OWN_CHECKS) || echo "own checks failed" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then cat $(SIGNOFF_FAILED); exit 1; fi

signoff-lane: lane
	$(SIGNOFF) run signoff/veleta_lane.toml -j $(THREADS) --out $(SIGNOFF_LANE)

signoff-top: top-final
	$(SIGNOFF) run signoff/veleta.toml -j $(THREADS) --out $(SIGNOFF_TOP)

signoff-lane-b0: b0-lane
	$(SIGNOFF) run signoff/veleta_lane_b0.toml -j $(THREADS) --out $(SIGNOFF_LANE_B0)

signoff-top-b0: b0
	$(SIGNOFF) run signoff/veleta_b0.toml -j $(THREADS) --out $(SIGNOFF_TOP_B0)

signoff-checks:
	$(MAKE) -k $(OWN_CHECKS)
