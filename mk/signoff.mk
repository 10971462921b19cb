# SIGN-OFF
# make signoff builds every level to GDS, runs the sign-off command on each level and then our own
# checks on what it built. Use make -k, so that a failing level still leaves the other checks run.
# A level with open items ends SIGNOFF OPEN, which exits 0; SIGNOFF FAIL stops the target.
SIGNOFF_LANE := build/signoff/veleta_lane
SIGNOFF_TOP := build/signoff/veleta

.PHONY: signoff signoff-lane signoff-top signoff-checks
signoff: signoff-lane signoff-top signoff-checks

signoff-lane: lane
	$(SIGNOFF) run signoff/veleta_lane.toml -j $(THREADS) --out $(SIGNOFF_LANE)

signoff-top: top-final signoff-lane
	$(SIGNOFF) run signoff/veleta.toml -j $(THREADS) --out $(SIGNOFF_TOP)

signoff-checks: signoff-top
	$(MAKE) -k check-scan check-x-reset check-floorplan check-floorplan-top check-flat-timing check-ir-split
