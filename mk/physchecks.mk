PHYSCHECKS_DIR := build/physchecks
PHYSCHECKS_THREADS := 4

# These checks read the databases and sign-off runs as they stand and build none of them.

# FLAT TIMING
# Both levels' layout netlists and parasitics from full sign-off runs, timed as one design. With
# FLAT_TOP_RUN empty the lane is timed alone with its own SDC, which serves only while the top has
# no full run.
FLAT_LANE_RUN ?= build/signoff/veleta_lane
FLAT_TOP_RUN ?= build/signoff/veleta
FLAT_LEVEL = $(if $(FLAT_TOP_RUN),veleta,veleta_lane)
FLAT_SDC ?= constraints/$(FLAT_LEVEL).func.sdc
FLAT_DIR := $(PHYSCHECKS_DIR)/flat_timing

# $(call flat_timing,SDC,FOLDER,CORNER)
define flat_timing
	@mkdir -p $(2)/$(3)
	@echo "sta scripts/flat_timing.tcl $(FLAT_LEVEL) $(3) -> $(2)/$(3).log"
	@LEVEL=$(FLAT_LEVEL) CORNER=$(3) SDC=$(1) BUILD_DIR=$(abspath $(2))/$(3) LANE_RUN=$(FLAT_LANE_RUN) \
	  TOP_RUN=$(FLAT_TOP_RUN) THREADS=$(PHYSCHECKS_THREADS) timeout 7200 nice sta -no_splash \
	  -threads $(PHYSCHECKS_THREADS) -exit scripts/flat_timing.tcl > $(2)/$(3).log 2>&1; echo $$? > $(2)/$(3).status
	@grep -E '^(FLAT|  -?[0-9])' $(2)/$(3).log || tail -20 $(2)/$(3).log
endef

.PHONY: check-flat-timing test-check-flat-timing
check-flat-timing:
	$(call flat_timing,$(FLAT_SDC),$(FLAT_DIR),slow)
	$(call flat_timing,$(FLAT_SDC),$(FLAT_DIR),fast)
	@test "$$(cat $(FLAT_DIR)/slow.status)" -eq 0 && test "$$(cat $(FLAT_DIR)/fast.status)" -eq 0

# The same run with the core clock cut to 700 ps must fail on setup at slow, and not on an input.
test-check-flat-timing: tests/cases/bad_flat_timing/plant.sh tests/cases/bad_flat_timing/expect.py
	@mkdir -p $(FLAT_DIR)/bad
	sh tests/cases/bad_flat_timing/plant.sh $(FLAT_SDC) $(FLAT_DIR)/bad/$(FLAT_LEVEL).func.sdc
	$(call flat_timing,$(FLAT_DIR)/bad/$(FLAT_LEVEL).func.sdc,$(FLAT_DIR)/bad,slow)
	@$(PYTHON) tests/cases/bad_flat_timing/expect.py $(FLAT_DIR)/bad/slow.log $(FLAT_DIR)/bad/slow.status

# The lane's path behind flat timing's worst endpoint, with and without the derates that the lane's
# views leave out (a report, not a check).
VIEW_INPUT ?= ret_tag[4]
VIEW_ENDPOINT ?= u_pending.g_entry[3].u_result_gate.u_cell_split33/ENA
.PHONY: lane-view-derates
lane-view-derates: $(LANE)/6_final.odb $(LANE)/6_final.spef
	$(call openroad,veleta_lane,flow/veleta_lane/view_derates.tcl,view_derates,VIEW_INPUT='$(VIEW_INPUT)' VIEW_ENDPOINT='$(VIEW_ENDPOINT)' VELETA_NO_DRIVER=1 VELETA_FLOW=1)
	@grep -E '^DERATES|data arrival|library setup|slack' build/veleta_lane/logs/view_derates.log

# The top's setup misses by register family, with the clock skew that they carry (a report).
.PHONY: top-setup-causes
top-setup-causes: $(TOP)/6_final.odb $(TOP)/6_final.spef
	$(call openroad,veleta,flow/veleta/setup_causes.tcl,setup_causes)
	@grep -E '^SETUP' build/veleta/logs/setup_causes.log | grep -v 'the lane' | head -30
	@grep -E '^SETUP .* the lane' build/veleta/logs/setup_causes.log

# A tree trial from the top's placed database, in build/trials/TRIAL: the tree stage up to its
# repair with CTS_EXTRA added to the builder's options, then a global route without repair.
TRIAL ?= tree
CTS_EXTRA ?=
TRIAL_DIR := build/trials/$(TRIAL)
.PHONY: top-tree-trial
top-tree-trial: $(TOP)/4_place.odb scripts/tree_trial.py flow/cts.tcl
	@mkdir -p $(TRIAL_DIR)/veleta/logs $(TRIAL_DIR)/veleta/reports
	$(PYTHON) scripts/tree_trial.py flow/cts.tcl $(TRIAL_DIR)/tree_trial.tcl
	cp $(TOP)/4_place.odb $(TRIAL_DIR)/veleta/4_place.odb
	LEVEL=veleta BUILD_DIR=$(PROJECT_ROOT)/$(TRIAL_DIR)/veleta CTS_EXTRA='$(CTS_EXTRA)' nice $(OPENROAD) -no_splash \
	  -threads $(THREADS) -exit $(TRIAL_DIR)/tree_trial.tcl > $(TRIAL_DIR)/veleta/logs/tree.log 2>&1
	LEVEL=veleta BUILD_DIR=$(PROJECT_ROOT)/$(TRIAL_DIR)/veleta nice $(OPENROAD) -no_splash -threads $(THREADS) \
	  -exit flow/veleta/trials/tree_route.tcl > $(TRIAL_DIR)/veleta/logs/route.log 2>&1
	@grep -h '^TREE' $(TRIAL_DIR)/veleta/logs/tree.log $(TRIAL_DIR)/veleta/logs/route.log

# Leaf balancing on a trial tree's global routes (flow/veleta/trials/tree_balance.tcl).
.PHONY: top-tree-balance
top-tree-balance: flow/veleta/trials/tree_balance.tcl
	LEVEL=veleta BUILD_DIR=$(PROJECT_ROOT)/$(TRIAL_DIR)/veleta nice $(OPENROAD) -no_splash -threads $(THREADS) \
	  -exit flow/veleta/trials/tree_balance.tcl > $(TRIAL_DIR)/veleta/logs/balance.log 2>&1
	@grep -h '^TREE\|^BALANCE' $(TRIAL_DIR)/veleta/logs/balance.log

# IR-DROP SPLIT
IR_LANE_REPORT ?= build/signoff/veleta_lane/report.json
IR_TOP_REPORT ?= build/signoff/veleta/report.json
IR_DIR := $(PHYSCHECKS_DIR)/ir_split

.PHONY: check-ir-split test-check-ir-split
check-ir-split:
	@mkdir -p $(IR_DIR)
	@$(PYTHON) scripts/ir_split.py $(IR_LANE_REPORT) $(IR_TOP_REPORT) > $(IR_DIR)/check.out; \
	  status=$$?; cat $(IR_DIR)/check.out; exit $$status

# Copies of both reports, one with the levels adding up to 3.2% on VDD and one without the lane's
# VSS figure, must each fail for that reason.
test-check-ir-split: tests/cases/bad_ir_split/doctor.py
	@mkdir -p $(IR_DIR)/bad
	$(PYTHON) tests/cases/bad_ir_split/doctor.py $(IR_LANE_REPORT) $(IR_TOP_REPORT) $(IR_DIR)/bad
	@for case in over missing; do \
	  if $(PYTHON) scripts/ir_split.py $(IR_DIR)/bad/$$case/veleta_lane.json $(IR_DIR)/bad/$$case/veleta.json \
	      > $(IR_DIR)/bad/$$case.out 2>&1; then echo "ir_split.py passed the $$case case"; exit 1; fi; \
	  grep '^IR-SPLIT FAIL ' $(IR_DIR)/bad/$$case.out; \
	done
	@grep -q '^IR-SPLIT FAIL VDD: .* add up to 3.200%' $(IR_DIR)/bad/over.out \
	  || { echo "ir_split.py failed the over case, but not on the VDD sum"; exit 1; }
	@grep -q '^IR-SPLIT FAIL veleta_lane: no drop for VSS' $(IR_DIR)/bad/missing.out \
	  || { echo "ir_split.py failed the missing case, but not on the lane's VSS figure"; exit 1; }
	@echo "test-check-ir-split: both doctored reports failed, as they must"

# SPARES AND CHANNELS AT THE TOP
# The final database when there is one, else the placed one.
TOP_FLOORPLAN_DB ?= $(firstword $(wildcard $(TOP)/6_final.odb) $(TOP)/4_place.odb)

.PHONY: check-floorplan-top
check-floorplan-top:
	@mkdir -p $(PHYSCHECKS_DIR)
	@$(OPENROAD) -python -exit scripts/check_floorplan.py veleta $(TOP_FLOORPLAN_DB) > $(PHYSCHECKS_DIR)/floorplan_top.out 2>&1; \
	  status=$$?; grep -E '^(FLOORPLAN|[0-9]+ passed)' $(PHYSCHECKS_DIR)/floorplan_top.out || tail -20 $(PHYSCHECKS_DIR)/floorplan_top.out; \
	  exit $$status

# The placed top with a net run 0.62 um into the keep-out on M2 and up to M3, a VSS strap on M5
# through it and an inverter moved into it must fail on those, and not on a net that only touches
# the window's edge or crosses it on M7.
KEEPOUT_BAD_DIR := $(PHYSCHECKS_DIR)/bad_keepout

.PHONY: test-check-floorplan-top
test-check-floorplan-top: $(TOP)/4_place.odb tests/cases/bad_keepout/plant.tcl tests/cases/bad_keepout/expect.py
	@mkdir -p $(KEEPOUT_BAD_DIR)
	SOURCE_DB=$(abspath $<) BAD_DB=$(abspath $(KEEPOUT_BAD_DIR))/bad_keepout.odb $(OPENROAD) -no_splash -exit \
	  tests/cases/bad_keepout/plant.tcl > $(KEEPOUT_BAD_DIR)/plant.log 2>&1 || { tail -20 $(KEEPOUT_BAD_DIR)/plant.log; exit 1; }
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py veleta $(KEEPOUT_BAD_DIR)/bad_keepout.odb \
	    > $(KEEPOUT_BAD_DIR)/check.out 2>&1; then \
	  echo "check_floorplan.py passed a top with routing and a cell in the keep-out"; exit 1; fi
	@grep -E '^FLOORPLAN (MISS|keep-out)' $(KEEPOUT_BAD_DIR)/check.out || tail -20 $(KEEPOUT_BAD_DIR)/check.out
	@$(PYTHON) tests/cases/bad_keepout/expect.py $(KEEPOUT_BAD_DIR)/check.out
