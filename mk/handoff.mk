# HAND-OFF
# A revision's build folder holds each level's 6_final files and the lane's routed views, laid out
# as build/ holds them for A0; B0's are those of make b0 (mk/eco_b0.mk), with its extractions and
# the B0 lane's views. make handoff writes one revision (REVISION=A0 by default), make handoff-all
# both.
REVISION ?= A0
HANDOFF_BUILD_A0 := build
HANDOFF_BUILD_B0 := build/b0
HANDOFF_BUILD ?= $(HANDOFF_BUILD_$(REVISION))
HANDOFF ?= build/handoff/$(REVISION)
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff-all
handoff-all:
	$(MAKE) handoff REVISION=A0
	$(MAKE) handoff REVISION=B0

ifneq ($(filter handoff test-check-handoff,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_BUILD),)
$(error no build folder is known for revision $(REVISION))
endif
endif

# The copy is renamed into place, so that an interrupted copy is never taken for a finished one.
define copy_view
	@mkdir -p $(@D)
	cp $< $@.part && mv $@.part $@
endef

# $(call handoff_session,LEVEL,VIEWS,LOG,CORNER)
# The top's timing views are written on the lane's views in the same hand-off, which are the routed
# lane's.
define handoff_session
	@mkdir -p $(HANDOFF)/logs
	@echo "openroad flow/handoff.tcl $(1) $(2) -> $(HANDOFF)/logs/$(3).log"
	@LEVEL=$(1) BUILD_DIR=$(abspath $(HANDOFF_BUILD)/$(1)) HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) HANDOFF_VIEWS='$(2)' \
	  CORNER=$(4) LANE_VIEWS=$(abspath $(HANDOFF)/veleta_lane) nice $(OPENROAD) -no_splash -threads $(THREADS) \
	  -exit flow/handoff.tcl > $(HANDOFF)/logs/$(3).log 2>&1 || { tail -40 $(HANDOFF)/logs/$(3).log; exit 1; }
endef

# COPIES
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same extraction.
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_BUILD)/$(1)/6_final.gds
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_BUILD)/$(1)/6_final.v
	$$(copy_view)
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_BUILD)/$(1)/6_final.spef
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	$$(copy_view)
endef
$(eval $(call handoff_copies,veleta_lane))
$(eval $(call handoff_copies,veleta))

handoff_files = $(foreach type,gds lef v pins func.sdc shift.sdc,$(HANDOFF)/$(1)/$(1).$(type)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef)
HANDOFF_LANE_FILES := $(call handoff_files,veleta_lane)
HANDOFF_TOP_FILES := $(call handoff_files,veleta)

# LANE
# The lane's abstract and Liberty are its routed views (flow/views.tcl), which the top's final stage
# and sign-off read.
$(HANDOFF)/veleta_lane/veleta_lane.lef: $(HANDOFF_BUILD)/veleta_lane/veleta_lane.lef
	$(copy_view)
$(HANDOFF)/veleta_lane/veleta_lane_%.lib: $(HANDOFF_BUILD)/veleta_lane/veleta_lane_%.lib
	$(copy_view)

$(HANDOFF)/stamps/lane_pins: SETTINGS = $(REVISION)
$(HANDOFF)/stamps/lane_pins: $(HANDOFF_BUILD)/veleta_lane/6_final.odb $(COMMON_TCL) flow/handoff.tcl FORCE
	$(stamp)
$(HANDOFF)/veleta_lane/veleta_lane.pins: $(HANDOFF)/stamps/lane_pins
	$(call handoff_session,veleta_lane,pins,veleta_lane_pins,)

# TOP
# One session per corner. The slow one also writes the abstract and the pin order.
HANDOFF_TOP_INPUTS := $(HANDOFF_BUILD)/veleta/6_final.odb $(HANDOFF_BUILD)/veleta/6_final.spef $(COMMON_TCL) \
  flow/handoff.tcl constraints/veleta.func.sdc

$(HANDOFF)/stamps/top_%: SETTINGS = $(REVISION)
$(HANDOFF)/stamps/top_%: $(HANDOFF_TOP_INPUTS) $(HANDOFF)/veleta_lane/veleta_lane_%.lib FORCE
	$(stamp)

$(HANDOFF)/veleta/veleta_slow.lib $(HANDOFF)/veleta/veleta.lef $(HANDOFF)/veleta/veleta.pins &: $(HANDOFF)/stamps/top_slow
	$(call handoff_session,veleta,liberty abstract pins,veleta_slow,slow)
$(HANDOFF)/veleta/veleta_typical.lib: $(HANDOFF)/stamps/top_typical
	$(call handoff_session,veleta,liberty,veleta_typical,typical)
$(HANDOFF)/veleta/veleta_fast.lib: $(HANDOFF)/stamps/top_fast
	$(call handoff_session,veleta,liberty,veleta_fast,fast)

# CHECK
# A missing, empty or broken view fails the target (scripts/check_handoff.py).
.PHONY: handoff
handoff: $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF)

# A lane hand-off whose fast Liberty was written with the slow corner loaded, with one SPEF missing
# and one port left out of its pin order, must fail for each of the three.
HANDOFF_BAD := $(dir $(HANDOFF))tests/bad_handoff
.PHONY: test-check-handoff
test-check-handoff: $(HANDOFF_LANE_FILES) tests/cases/bad_handoff/plant.sh tests/cases/bad_handoff/two_corners.tcl \
    tests/cases/bad_handoff/expect.py
	sh tests/cases/bad_handoff/plant.sh $(HANDOFF)/veleta_lane $(HANDOFF_BAD)/veleta_lane
	@LEVEL=veleta_lane BUILD_DIR=$(abspath $(HANDOFF_BUILD)/veleta_lane) VELETA_NO_DRIVER=1 VELETA_FLOW=1 \
	  BAD_LIBERTY=$(abspath $(HANDOFF_BAD)/veleta_lane/veleta_lane_fast.lib) nice $(OPENROAD) -no_splash \
	  -threads $(THREADS) -exit tests/cases/bad_handoff/two_corners.tcl > $(HANDOFF_BAD)/two_corners.log 2>&1 \
	  || { tail -40 $(HANDOFF_BAD)/two_corners.log; exit 1; }
	@if $(PYTHON) scripts/check_handoff.py $(HANDOFF_BAD) --level veleta_lane > $(HANDOFF_BAD)/check.out 2>&1; then \
	  echo "check_handoff.py passed a bad hand-off"; exit 1; fi
	@grep '^HANDOFF FAIL ' $(HANDOFF_BAD)/check.out
	@$(PYTHON) tests/cases/bad_handoff/expect.py $(HANDOFF_BAD)/check.out
