FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 6
export FLOW_HOME THREADS
export PROJECT_ROOT := $(abspath .)
export TMPDIR := /tmp

# The platform sets DONT_USE_CELLS with '=', so the list is given on ORFS's command line.
# DFFHQx4 has no scan twin, so synthesis must not use it.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LANE := build/veleta_lane
TOP := build/veleta
rtl_files = $(shell cat $(foreach list,$(1),rtl/$(list)_files.txt) 2>/dev/null)
LANE_RTL := $(call rtl_files,lane)
TOP_RTL := $(call rtl_files,top cache lane)

.PHONY: FORCE
FORCE:

# CONTENT STAMPS
# Each stage depends on a stamp that holds the hash of its inputs and its settings. The stamp is
# rewritten only when that hash changes, so a stage runs again when the content of an input changes,
# never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# $(call openroad,LEVEL,SCRIPT,LOG,ENVIRONMENT)
define openroad
	@mkdir -p build/$(1)/logs
	@echo "openroad $(2) -> build/$(1)/logs/$(3).log"
	@LEVEL=$(1) BUILD_DIR=$(PROJECT_ROOT)/build/$(1) $(4) nice $(OPENROAD) -no_splash -threads $(THREADS) -exit $(2) \
	  > build/$(1)/logs/$(3).log 2>&1 || { tail -40 build/$(1)/logs/$(3).log; exit 1; }
endef

# $(call synthesize,LEVEL)
# Only the netlist is taken from ORFS, because the top's netlist cannot become an ORFS database before
# the lane has its LEF.
define synthesize
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "yosys (ORFS) $(1) -> build/$(1)/logs/1_synth.log"
	@rm -rf build/$(1)/orfs
	@env -u MAKEFLAGS -u MFLAGS nice make -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/build/$(1)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)' \
	  $(PROJECT_ROOT)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	  > build/$(1)/logs/1_synth.log 2>&1 || { tail -40 build/$(1)/logs/1_synth.log; exit 1; }
	@cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v build/$(1)/1_synth.v
	@cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/reports/1_synth_stat.txt
endef

COMMON_TCL := flow/common.tcl

# LANE
$(LANE)/stamps/synth: SETTINGS = $(ORFS_DONT_USE)
$(LANE)/stamps/synth: $(LANE_RTL) rtl/lane_files.txt flow/veleta_lane/config.mk FORCE
	$(stamp)
$(LANE)/1_synth.v: $(LANE)/stamps/synth
	$(call synthesize,veleta_lane)

$(LANE)/stamps/floorplan: $(LANE)/1_synth.v $(COMMON_TCL) flow/veleta_lane/floorplan.tcl flow/veleta_lane/pins.tcl \
    flow/veleta_lane/pin_table.txt flow/scan_swap.tcl FORCE
	$(stamp)
$(LANE)/2_floorplan.odb: $(LANE)/stamps/floorplan
	$(call openroad,veleta_lane,flow/veleta_lane/floorplan.tcl,2_floorplan)

$(LANE)/stamps/pdn: $(LANE)/2_floorplan.odb $(COMMON_TCL) flow/veleta_lane/pdn.tcl FORCE
	$(stamp)
$(LANE)/3_pdn.odb: $(LANE)/stamps/pdn
	$(call openroad,veleta_lane,flow/veleta_lane/pdn.tcl,3_pdn)

$(LANE)/stamps/global: $(LANE)/3_pdn.odb $(COMMON_TCL) flow/global.tcl flow/spares.tcl flow/scan_stitch.tcl \
    constraints/veleta_lane.func.sdc FORCE
	$(stamp)
$(LANE)/4_1_global.odb: $(LANE)/stamps/global
	$(call openroad,veleta_lane,flow/global.tcl,4_1_global)

$(LANE)/stamps/place: $(LANE)/4_1_global.odb $(COMMON_TCL) flow/place.tcl constraints/veleta_lane.func.sdc FORCE
	$(stamp)
$(LANE)/4_place.odb: $(LANE)/stamps/place
	$(call openroad,veleta_lane,flow/place.tcl,4_place)

$(LANE)/stamps/cts: $(LANE)/4_place.odb $(COMMON_TCL) flow/figures.tcl flow/cts.tcl constraints/veleta_lane.func.sdc FORCE
	$(stamp)
$(LANE)/5_1_cts.odb: $(LANE)/stamps/cts
	$(call openroad,veleta_lane,flow/cts.tcl,5_1_cts)

# The router's pass limit is a setting of the stage, so a run with fewer passes is never taken for
# a full one.
# LANE_ROUTE_PASSES and TOP_ROUTE_PASSES set it for one level. The lane takes 10: its runs
# lane_tree_split and lane_fanout_hold reached zero violations after 5 and 8 passes.
ROUTE_PASSES ?= 20
LANE_ROUTE_PASSES ?= 10
TOP_ROUTE_PASSES ?= $(ROUTE_PASSES)
$(LANE)/stamps/grt: $(LANE)/5_1_cts.odb $(COMMON_TCL) flow/figures.tcl flow/global_route.tcl constraints/veleta_lane.func.sdc FORCE
	$(stamp)
$(LANE)/5_2_grt.odb: $(LANE)/stamps/grt
	$(call openroad,veleta_lane,flow/global_route.tcl,5_2_grt)

$(LANE)/stamps/route: private SETTINGS = route_passes=$(LANE_ROUTE_PASSES)
$(LANE)/stamps/route: $(LANE)/5_2_grt.odb $(COMMON_TCL) flow/figures.tcl flow/route.tcl constraints/veleta_lane.func.sdc FORCE
	$(stamp)
$(LANE)/5_2_route.odb: $(LANE)/stamps/route
	$(call openroad,veleta_lane,flow/route.tcl,5_2_route,ROUTE_PASSES=$(LANE_ROUTE_PASSES))

# ECO stage: pins near or over a slew or capacitance limit after routing get a buffer, with only
# their nets routed again (flow/eco_electrical.tcl, flow/eco_route.tcl); then the setup misses,
# judged on extracted parasitics, are repaired by swapping cells to their SLVT twins, which needs no
# new placement or routing (flow/eco.tcl). The lane's stage also keeps the probe path's margin for
# B0 change (a).
ECO_TCL := flow/eco.tcl flow/eco_electrical.tcl flow/eco_route.tcl
$(LANE)/stamps/eco: $(LANE)/5_2_route.odb $(COMMON_TCL) flow/figures.tcl $(ECO_TCL) constraints/veleta_lane.func.sdc FORCE
	$(stamp)
$(LANE)/5_3_eco.odb: $(LANE)/stamps/eco
	$(call openroad,veleta_lane,flow/eco.tcl,5_3_eco)

# $(call stream,LEVEL,MACRO_LEFS,MACRO_GDS)
# GDS is merged by ORFS's own def2stream.py, run as its Makefile runs it. The LEF paths in the
# generated .lyt count from the DEF's folder, so it is written beside the DEF. The SRAM and regfile
# views have no GDS in the platform and stay empty cells (GDS_ALLOW_EMPTY).
ASAP7 := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream
	@echo "klayout def2stream.py -> build/$(1)/logs/6_gds.log"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --lef-files $(STREAM_LEFS) $(2) --reference-dir build/$(1) \
	  > build/$(1)/logs/6_gds.log 2>&1
	@cd build/$(1) && GDS_ALLOW_EMPTY='fake.*' nice klayout -zz -rd design_name=$(1) -rd in_def=6_final.def \
	  -rd in_files="$(STREAM_GDS) $(3)" -rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> logs/6_gds.log 2>&1 || { tail -40 logs/6_gds.log; exit 1; }
	@$(PYTHON) flow/check_gds.py build/$(1)/6_final.gds $(1) >> build/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -20 build/$(1)/logs/6_gds.log; exit 1; }
	@grep '^GDS' build/$(1)/logs/6_gds.log
endef

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
LANE_FINAL := $(foreach type,odb def v spef gds,$(LANE)/6_final.$(type))
$(LANE)/stamps/final: $(LANE)/5_3_eco.odb $(COMMON_TCL) flow/figures.tcl flow/final.tcl flow/check_gds.py \
    constraints/veleta_lane.func.sdc FORCE
	$(stamp)
$(LANE_FINAL) &: $(LANE)/stamps/final
	$(call openroad,veleta_lane,flow/final.tcl,6_final)
	$(call stream,veleta_lane,$(ASAP7)/lef/fakeram7_256x32.lef $(ASAP7)/lef/fakeregfile_128x64.lef)

# One corner per session: with several loaded, every view gets the slow clock-to-output.
# VELETA_FLOW leaves the test ports free, so that the views also hold the scan arcs for shift mode.
LANE_VIEWS := $(LANE)/veleta_lane.lef $(foreach corner,slow typical fast,$(LANE)/veleta_lane_$(corner).lib)
$(LANE)/stamps/views: $(LANE)/6_final.odb $(LANE)/6_final.spef $(COMMON_TCL) flow/views.tcl \
    constraints/veleta_lane.func.sdc FORCE
	$(stamp)
$(LANE_VIEWS) &: $(LANE)/stamps/views
	$(call openroad,veleta_lane,flow/views.tcl,7_views_slow,CORNER=slow VELETA_NO_DRIVER=1 VELETA_FLOW=1)
	$(call openroad,veleta_lane,flow/views.tcl,7_views_typical,CORNER=typical VELETA_NO_DRIVER=1 VELETA_FLOW=1)
	$(call openroad,veleta_lane,flow/views.tcl,7_views_fast,CORNER=fast VELETA_NO_DRIVER=1 VELETA_FLOW=1)

# Early views from the lane's tree, in early/, for a top that is placed, clocked and routed while the
# lane routes. The lane's pins are fixed (flow/veleta_lane/pin_table.txt) and both abstracts block
# the whole die, so the early abstract equals the routed one, which the top's final stage checks.
LANE_EARLY_VIEWS := $(LANE)/early/veleta_lane.lef $(foreach corner,slow typical fast,$(LANE)/early/veleta_lane_$(corner).lib)
$(LANE)/stamps/views_early: $(LANE)/5_1_cts.odb $(COMMON_TCL) flow/views.tcl constraints/veleta_lane.func.sdc FORCE
	$(stamp)
$(LANE_EARLY_VIEWS) &: $(LANE)/stamps/views_early
	$(call openroad,veleta_lane,flow/views.tcl,7_views_early_slow,CORNER=slow VIEWS_SOURCE=5_1_cts VELETA_NO_DRIVER=1 VELETA_FLOW=1)
	$(call openroad,veleta_lane,flow/views.tcl,7_views_early_typical,CORNER=typical VIEWS_SOURCE=5_1_cts VELETA_NO_DRIVER=1 VELETA_FLOW=1)
	$(call openroad,veleta_lane,flow/views.tcl,7_views_early_fast,CORNER=fast VIEWS_SOURCE=5_1_cts VELETA_NO_DRIVER=1 VELETA_FLOW=1)

# The lane views that the top is built on up to routing: early (the default), so that make -j runs
# the top beside the lane's routing, or routed (TOP_LANE_VIEWS=routed), which waits for the lane.
# The final stage and sign-off always take the routed lane's views and GDS.
TOP_LANE_VIEWS ?= early
TOP_LANE_DIR := $(if $(filter routed,$(TOP_LANE_VIEWS)),$(LANE),$(LANE)/early)
TOP_LANE_FILES := $(TOP_LANE_DIR)/veleta_lane.lef $(foreach corner,slow typical fast,$(TOP_LANE_DIR)/veleta_lane_$(corner).lib)
TOP_LANE_ENV := LANE_VIEWS=$(PROJECT_ROOT)/$(TOP_LANE_DIR)

# TOP
$(TOP)/stamps/synth: SETTINGS = $(ORFS_DONT_USE)
$(TOP)/stamps/synth: $(TOP_RTL) rtl/top_files.txt rtl/cache_files.txt rtl/lane_files.txt flow/veleta/config.mk \
    flow/veleta/canonicalize.tcl FORCE
	$(stamp)
$(TOP)/1_synth.v: $(TOP)/stamps/synth
	$(call synthesize,veleta)

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(TOP_LANE_DIR)/veleta_lane.lef $(COMMON_TCL) flow/veleta/floorplan.tcl \
    flow/veleta/pins.tcl flow/scan_swap.tcl FORCE
	$(stamp)
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call openroad,veleta,flow/veleta/floorplan.tcl,2_floorplan,$(TOP_LANE_ENV))

$(TOP)/stamps/pdn: $(TOP)/2_floorplan.odb $(COMMON_TCL) flow/veleta/pdn.tcl FORCE
	$(stamp)
$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn
	$(call openroad,veleta,flow/veleta/pdn.tcl,3_pdn,$(TOP_LANE_ENV))

$(TOP)/stamps/global: $(TOP)/3_pdn.odb $(TOP_LANE_FILES) $(COMMON_TCL) flow/global.tcl flow/spares.tcl \
    flow/scan_stitch.tcl flow/veleta/pins.tcl constraints/veleta.func.sdc FORCE
	$(stamp)
$(TOP)/4_1_global.odb: $(TOP)/stamps/global
	$(call openroad,veleta,flow/global.tcl,4_1_global,$(TOP_LANE_ENV))

$(TOP)/stamps/place: $(TOP)/4_1_global.odb $(TOP_LANE_FILES) $(COMMON_TCL) flow/place.tcl constraints/veleta.func.sdc FORCE
	$(stamp)
$(TOP)/4_place.odb: $(TOP)/stamps/place
	$(call openroad,veleta,flow/place.tcl,4_place,$(TOP_LANE_ENV))

# The top's tree hangs each lane's clock pin on a tap chosen from the lane's slow view. The stages
# that load both corners set VELETA_TWO_CORNERS, see constraints/veleta.func.sdc.
TOP_CTS_TCL := flow/cts.tcl flow/veleta/lane_clock_detach.tcl flow/veleta/lane_clock_attach.tcl \
  flow/veleta/cfg_clock_gate.tcl \
  scripts/lane_clock_latency.py
$(TOP)/stamps/cts: $(TOP)/4_place.odb $(TOP_LANE_FILES) $(COMMON_TCL) flow/figures.tcl $(TOP_CTS_TCL) \
    constraints/veleta.func.sdc FORCE
	$(stamp)
$(TOP)/5_1_cts.odb: $(TOP)/stamps/cts
	$(call openroad,veleta,flow/cts.tcl,5_1_cts,VELETA_TWO_CORNERS=1 $(TOP_LANE_ENV))

$(TOP)/stamps/grt: $(TOP)/5_1_cts.odb $(TOP_LANE_FILES) $(COMMON_TCL) flow/figures.tcl flow/global_route.tcl \
    constraints/veleta.func.sdc FORCE
	$(stamp)
$(TOP)/5_2_grt.odb: $(TOP)/stamps/grt
	$(call openroad,veleta,flow/global_route.tcl,5_2_grt,VELETA_TWO_CORNERS=1 $(TOP_LANE_ENV))

$(TOP)/stamps/route: private SETTINGS = route_passes=$(TOP_ROUTE_PASSES)
$(TOP)/stamps/route: $(TOP)/5_2_grt.odb $(TOP_LANE_FILES) $(COMMON_TCL) flow/figures.tcl flow/route.tcl \
    constraints/veleta.func.sdc FORCE
	$(stamp)
$(TOP)/5_2_route.odb: $(TOP)/stamps/route
	$(call openroad,veleta,flow/route.tcl,5_2_route,VELETA_TWO_CORNERS=1 ROUTE_PASSES=$(TOP_ROUTE_PASSES) $(TOP_LANE_ENV))

$(TOP)/stamps/eco: $(TOP)/5_2_route.odb $(LANE_VIEWS) $(COMMON_TCL) flow/figures.tcl $(ECO_TCL) \
    constraints/veleta.func.sdc FORCE
	$(stamp)
$(TOP)/5_3_eco_swaps.odb: $(TOP)/stamps/eco
	$(call openroad,veleta,flow/eco.tcl,5_3_eco,VELETA_TWO_CORNERS=1)
	@mv $(TOP)/5_3_eco.odb $@

# The routed database's guides, which the later parts put back (flow/veleta/eco_guides.tcl).
$(TOP)/stamps/route_guides: $(TOP)/5_2_route.odb $(COMMON_TCL) flow/veleta/route_guides.tcl FORCE
	$(stamp)
$(TOP)/5_2_route.guide: $(TOP)/stamps/route_guides
	$(call openroad,veleta,flow/veleta/route_guides.tcl,5_2_route_guides)

# The top's ECO stage ends with a repair in two sessions of one corner each, slow and then fast
# (flow/veleta/eco_repair.tcl): clock and data slew, hold into cfg_clk, which the two-corner sessions
# cannot judge, and the routing violations that the earlier parts left. The slow session's result is
# extracted for the fast one, so that hold is repaired on the routes of the slow session's clock
# buffers; 5_3_eco_repair_fast.odb exists only once both have ended.
ECO_REPAIR = CORNER=$(1) ECO_NAME=5_3_eco_repair_$(1) ECO_INPUT=$(PROJECT_ROOT)/$(2) \
  ECO_SPEF=$(PROJECT_ROOT)/$(3) ECO_DRC_IN=$(PROJECT_ROOT)/$(4) ECO_OUTPUT=$(PROJECT_ROOT)/$(5) \
  ECO_GUIDES=$(PROJECT_ROOT)/$(TOP)/5_2_route.guide
$(TOP)/stamps/eco_repair: $(TOP)/5_3_eco_swaps.odb $(TOP)/5_2_route.guide $(LANE_VIEWS) $(COMMON_TCL) \
    flow/eco_route.tcl flow/veleta/eco_guides.tcl flow/veleta/eco_repair.tcl constraints/veleta.func.sdc FORCE
	$(stamp)
$(TOP)/5_3_eco_repair_fast.odb: $(TOP)/stamps/eco_repair
	@rm -f $@
	$(call openroad,veleta,flow/veleta/eco_repair.tcl,5_3_eco_repair_slow,$(call ECO_REPAIR,slow,$(TOP)/5_3_eco_swaps.odb,$(TOP)/5_3_eco_electrical.spef,$(TOP)/reports/5_3_eco_electrical_drc.rpt,$(TOP)/5_3_eco_repair_slow.odb) ECO_EXTRACT=$(PROJECT_ROOT)/$(TOP)/5_3_eco_repair_slow.spef)
	$(call openroad,veleta,flow/veleta/eco_repair.tcl,5_3_eco_repair_fast,$(call ECO_REPAIR,fast,$(TOP)/5_3_eco_repair_slow.odb,$(TOP)/5_3_eco_repair_slow.spef,$(TOP)/reports/5_3_eco_repair_slow_drc.rpt,$(TOP)/5_3_eco_repair_fast.odb))

# Nets that the repair's rounds left without a wire, and the nets of the fast session's router
# report, are routed last (flow/veleta/eco_opens.tcl).
$(TOP)/stamps/eco_opens: $(TOP)/5_3_eco_repair_fast.odb $(COMMON_TCL) flow/eco_route.tcl flow/veleta/eco_guides.tcl \
    flow/veleta/eco_opens.tcl FORCE
	$(stamp)
$(TOP)/5_3_eco.odb: $(TOP)/stamps/eco_opens
	$(call openroad,veleta,flow/veleta/eco_opens.tcl,5_3_eco_opens)

# The top's GDS takes the lane's own GDS for the four lane instances.
TOP_FINAL := $(foreach type,odb def v spef gds,$(TOP)/6_final.$(type))
$(TOP)/stamps/final: $(TOP)/5_3_eco.odb $(LANE_VIEWS) $(TOP_LANE_DIR)/veleta_lane.lef $(LANE)/6_final.gds $(COMMON_TCL) flow/figures.tcl \
    flow/final.tcl flow/check_gds.py constraints/veleta.func.sdc FORCE
	$(stamp)
$(TOP_FINAL) &: $(TOP)/stamps/final
	$(call openroad,veleta,flow/final.tcl,6_final,VELETA_TWO_CORNERS=1 TOP_LANE_LEF=$(PROJECT_ROOT)/$(TOP_LANE_DIR)/veleta_lane.lef)
	$(call stream,veleta,$(ASAP7)/lef/fakeram7_256x32.lef $(ASAP7)/lef/fakeram_256x128.lef $(LANE)/veleta_lane.lef,$(PROJECT_ROOT)/$(LANE)/6_final.gds)

# STAGE TARGETS
.PHONY: lane-synth lane-floorplan lane-pdn lane-global lane-place lane-cts lane-grt lane-route lane-eco lane-final lane-views lane-views-early lane
.PHONY: top-synth top-floorplan top-pdn top-global top-place top-cts top-grt top-route top-eco top-final top
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-global: $(LANE)/4_1_global.odb
lane-place: $(LANE)/4_place.odb
lane-cts: $(LANE)/5_1_cts.odb
lane-grt: $(LANE)/5_2_grt.odb
lane-route: $(LANE)/5_2_route.odb
lane-eco: $(LANE)/5_3_eco.odb
lane-final: $(LANE_FINAL)
lane-views: $(LANE_VIEWS)
lane-views-early: $(LANE_EARLY_VIEWS)
lane: lane-views
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-global: $(TOP)/4_1_global.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_1_cts.odb
top-grt: $(TOP)/5_2_grt.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-final: $(TOP_FINAL)
top: top-final

# PICTURES
runs/%_placed.png: build/%/4_place.odb flow/picture.tcl
	$(call openroad,$*,flow/picture.tcl,picture,PICTURE=$(PROJECT_ROOT)/$@ QT_QPA_PLATFORM=offscreen)

runs/%_routed.png: build/%/6_final.odb flow/picture.tcl
	$(call openroad,$*,flow/picture.tcl,picture_routed,PICTURE=$(PROJECT_ROOT)/$@ PICTURE_DB=$(PROJECT_ROOT)/$< QT_QPA_PLATFORM=offscreen)
	@# The routed picture is 7 MB at full size; ImageMagick shrinks it for the repository.
	convert $@ -resize 1000x -colors 64 $@

.PHONY: pictures
pictures: runs/veleta_lane_placed.png runs/veleta_placed.png runs/veleta_lane_routed.png runs/veleta_routed.png

# CHECKS
# The CI flow takes the lane through global placement and stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
.PHONY: ci-flow check-lane-global
ci-flow: check-lane-global
check-lane-global: $(LANE)/4_1_global.odb
	$(call openroad,veleta_lane,flow/check.tcl,check_global,CHECK_DB=$(PROJECT_ROOT)/$<)
	@grep '^CHECK' $(LANE)/logs/check_global.log

.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(LANE)/4_1_global.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py veleta_lane $<

# The bad case must fail, and with the misses that it plants.
test-check-floorplan: $(LANE)/4_1_global.odb
	@mkdir -p build/tests
	$(call openroad,veleta_lane,tests/cases/bad_floorplan/plant.tcl,bad_floorplan,BAD_DB=$(PROJECT_ROOT)/build/tests/bad_floorplan.odb SOURCE_DB=$(PROJECT_ROOT)/$<)
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py veleta_lane build/tests/bad_floorplan.odb > build/tests/bad_floorplan.out 2>&1; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	@$(PYTHON) tests/cases/bad_floorplan/expect.py build/tests/bad_floorplan.out

.PHONY: ci-early
ci-early: $(LANE)/4_1_global.odb $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/veleta_lane.toml --early $(LANE)/4_1_global.odb
	$(SIGNOFF) run signoff/veleta.toml --early $(TOP)/1_synth.v

# The two levels' runs are separate targets, so that make -j runs them beside the lane's flow.
.PHONY: ci-signoff ci-signoff-lane ci-signoff-top
ci-signoff: ci-signoff-lane ci-signoff-top
ci-signoff-lane:
	$(SIGNOFF) run signoff/veleta_lane.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/veleta_lane.ci
ci-signoff-top:
	$(SIGNOFF) run signoff/veleta.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/veleta.ci
