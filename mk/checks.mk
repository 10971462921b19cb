CHECKS_DIR := build/checks

# SCAN SHIFT
# Gate-level shift through every chain of the placed (or final) netlist, see scripts/scan_shift.
.PHONY: check-scan check-scan-lane check-scan-top test-check-scan
check-scan: check-scan-lane check-scan-top

check-scan-lane: $(LANE)/4_place.odb
	nice $(PYTHON) scripts/scan_shift/check_scan.py veleta_lane

check-scan-top: $(TOP)/4_place.odb $(LANE)/4_place.odb
	nice $(PYTHON) scripts/scan_shift/check_scan.py veleta

# A lane netlist with one SI pin of chain 1 tied low must fail on that chain, and on no other.
test-check-scan: $(LANE)/4_place.odb
	$(PYTHON) tests/cases/bad_scan/break_chain.py $(CHECKS_DIR)/bad_scan/veleta_lane.v
	@if nice $(PYTHON) scripts/scan_shift/check_scan.py veleta_lane --netlist $(CHECKS_DIR)/bad_scan/veleta_lane.v \
	    --out $(CHECKS_DIR)/bad_scan > $(CHECKS_DIR)/bad_scan/check.out 2>&1; then \
	  echo "check_scan.py passed a broken chain"; exit 1; fi
	@grep -E '^(FAIL|SCAN)' $(CHECKS_DIR)/bad_scan/check.out
	@$(PYTHON) tests/cases/bad_scan/expect.py $(CHECKS_DIR)/bad_scan/check.out

# FOUR-STATE RESET
# Icarus runs the RTL in four states from power-up, with the bench's SRAM models.
XRESET_DIR := $(CHECKS_DIR)/x_reset
XRESET_KIT := $(FLOW_HOME)/platforms/asap7/verilog
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
XRESET_MODELS := $(XRESET_DIR)/models/fakeram7_256x32.v $(XRESET_DIR)/models/fakeram_256x128.v \
	views/fakeregfile_128x64.v $(wildcard tb/cells/*.v)
XRESET_TOP_RTL := $(patsubst rtl/veleta_regs.sv,$(XRESET_DIR)/rtl/veleta_regs.sv,$(call design_files,veleta))
XRESET_LANE_RTL := $(call design_files,veleta_lane)

# The same fix of the write as in the bench's copies, and no specify block, which Icarus cannot parse.
$(XRESET_DIR)/models/%.v: $(XRESET_KIT)/%.v
	@mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# Icarus loses a genvar that is passed to a function in a port connection inside a generate loop,
# so this copy casts it to int first.
$(XRESET_DIR)/rtl/veleta_regs.sv: rtl/veleta_regs.sv
	@mkdir -p $(@D)
	sed "s/byte_written(\([^,]*\), index/byte_written(\1, 32'(index)/" $< > $@
	! grep -q 'byte_written([^,]*, index' $@

# $(call x_reset,LEVEL,FILES,RUN)
define x_reset
	@mkdir -p $(XRESET_DIR)
	iverilog -g2012 -o $(XRESET_DIR)/$(3).vvp -s $(1)_x_reset_tb tb/x_reset/$(1)_x_reset_tb.sv $(2) \
	  > $(XRESET_DIR)/$(3).build.log 2>&1 || { grep -v 'sorry: constant selects' $(XRESET_DIR)/$(3).build.log | tail -20; exit 1; }
	@timeout 300 vvp -n $(XRESET_DIR)/$(3).vvp > $(XRESET_DIR)/$(3).log 2>&1; echo $$? > $(XRESET_DIR)/$(3).status
	@grep '^X-RESET' $(XRESET_DIR)/$(3).log || tail -5 $(XRESET_DIR)/$(3).log
endef

define x_reset_passed
	@test "$$(cat $(XRESET_DIR)/$(1).status)" -eq 0 && grep -q '^X-RESET PASS' $(XRESET_DIR)/$(1).log
endef

.PHONY: check-x-reset check-x-reset-top check-x-reset-lane test-check-x-reset
check-x-reset: check-x-reset-top check-x-reset-lane

check-x-reset-top: tb/x_reset/veleta_x_reset_tb.sv $(XRESET_TOP_RTL) $(XRESET_MODELS)
	$(call x_reset,veleta,$(XRESET_TOP_RTL) $(XRESET_MODELS),veleta)
	$(call x_reset_passed,veleta)

check-x-reset-lane: tb/x_reset/veleta_lane_x_reset_tb.sv $(XRESET_LANE_RTL) $(XRESET_MODELS)
	$(call x_reset,veleta_lane,$(XRESET_LANE_RTL) $(XRESET_MODELS),veleta_lane)
	$(call x_reset_passed,veleta_lane)

# The top with the fill engine's mem_arvalid left without reset must fail, on that output.
XRESET_BAD_RTL := $(patsubst rtl/veleta_fill.sv,$(XRESET_DIR)/bad/veleta_fill.sv,$(XRESET_TOP_RTL))
test-check-x-reset: tb/x_reset/veleta_x_reset_tb.sv $(XRESET_TOP_RTL) $(XRESET_MODELS) tests/cases/bad_x_reset/plant.sh
	@mkdir -p $(XRESET_DIR)/bad
	sh tests/cases/bad_x_reset/plant.sh rtl/veleta_fill.sv $(XRESET_DIR)/bad/veleta_fill.sv
	$(call x_reset,veleta,$(XRESET_BAD_RTL) $(XRESET_MODELS),bad_veleta)
	@if test "$$(cat $(XRESET_DIR)/bad_veleta.status)" -eq 0; then echo "the X check passed mem_arvalid without reset"; exit 1; fi
	@grep -q '^X-RESET FAIL veleta' $(XRESET_DIR)/bad_veleta.log && grep -q ': mem_arvalid is' $(XRESET_DIR)/bad_veleta.log \
	  || { echo "the X check failed, but not on the planted mem_arvalid"; exit 1; }
	@grep -v ': mem_arvalid is' $(XRESET_DIR)/bad_veleta.log | grep -q '^X-RESET cycle' \
	  && { echo "the X check failed on outputs other than the planted mem_arvalid"; exit 1; } || true
	@echo "test-check-x-reset: the check failed on the planted mem_arvalid, as it must"

# EQUIVALENT MUTANTS
# Proofs that the mutants no test can catch change nothing at the ports (formal/mutants/README.md).
# Each proof has a planted task that must fail; about 13 minutes.
.PHONY: check-mutant-proofs
check-mutant-proofs:
	@mkdir -p $(CHECKS_DIR)
	nice formal/mutants/prove.sh $(CHECKS_DIR)/mutant_proofs > $(CHECKS_DIR)/mutant_proofs.log 2>&1 \
	  || { tail -30 $(CHECKS_DIR)/mutant_proofs.log; exit 1; }
	@grep -c 'DONE (PASS' $(CHECKS_DIR)/mutant_proofs.log | sed 's/^/mutant proofs passed: /'

# RETURN HEAD
# The bank with its return head in registers against the bank read through a pointer
# (formal/return_head/README.md). The planted task must fail; about 15 seconds.
RETURN_HEAD_DIR := $(CURDIR)/$(CHECKS_DIR)/return_head

.PHONY: check-return-head
check-return-head:
	@mkdir -p $(RETURN_HEAD_DIR)
	cd formal/return_head && nice sby -f -j 4 --prefix $(RETURN_HEAD_DIR)/return_head return_head.sby \
	  > $(RETURN_HEAD_DIR).log 2>&1 || { tail -30 $(RETURN_HEAD_DIR).log; exit 1; }
	@grep -q 'return_head_proof\] DONE (PASS' $(RETURN_HEAD_DIR).log
	@grep -q 'return_head_reset\] DONE (PASS' $(RETURN_HEAD_DIR).log
	@grep -q 'return_head_planted\] DONE (FAIL' $(RETURN_HEAD_DIR).log
	@grep -E '\] (DONE|summary: +failed assertion)' $(RETURN_HEAD_DIR).log | sed 's/^SBY [0-9:]* \[.*\/\(return_head_[a-z]*\)\] /\1 /'
