# B0 ECO
# B0 is built from A0's routed databases by the two scripts flow/veleta_lane/eco_b0.tcl and
# flow/veleta/eco_b0.tcl, into build/b0/veleta_lane and build/b0/veleta. The B0 RTL is also
# synthesized there, because sign-off proves each B0 netlist against it.
B0_BUILD := build/b0
B0_LANE := $(B0_BUILD)/veleta_lane
B0_TOP := $(B0_BUILD)/veleta

# SYNTHESIS OF THE B0 RTL
# ORFS takes the patched copy through VERILOG_FILES, in the order of the file lists. Settings stay
# those of each level's config.mk.
b0_files = $(abspath $(patsubst rtl/%,$(B0_RTL)/%,$(1)))
B0_LANE_RTL := $(call b0_files,$(LANE_RTL))
B0_TOP_RTL := $(call b0_files,$(call rtl_files,top cache) $(filter-out $(call rtl_files,top cache),$(LANE_RTL)))
$(B0_RTL)/%.sv: $(B0_STAMP) ;

# $(call synthesize_b0,LEVEL,FILES)
define synthesize_b0
	@mkdir -p $(B0_BUILD)/$(1)/logs $(B0_BUILD)/$(1)/reports
	@echo "yosys (ORFS) $(1) B0 -> $(B0_BUILD)/$(1)/logs/1_synth.log"
	@rm -rf $(B0_BUILD)/$(1)/orfs
	@env -u MAKEFLAGS -u MFLAGS nice make -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(B0_BUILD)/$(1)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)' \
	  VERILOG_FILES='$(2)' $(PROJECT_ROOT)/$(B0_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	  > $(B0_BUILD)/$(1)/logs/1_synth.log 2>&1 || { tail -40 $(B0_BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@cp $(B0_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(B0_BUILD)/$(1)/1_synth.v
	@cp $(B0_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(B0_BUILD)/$(1)/reports/1_synth_stat.txt
endef

$(B0_LANE)/stamps/synth: SETTINGS = $(ORFS_DONT_USE)
$(B0_LANE)/stamps/synth: $(B0_STAMP) $(B0_LANE_RTL) flow/veleta_lane/config.mk FORCE
	$(stamp)
$(B0_LANE)/1_synth.v: $(B0_LANE)/stamps/synth
	$(call synthesize_b0,veleta_lane,$(B0_LANE_RTL))

$(B0_TOP)/stamps/synth: SETTINGS = $(ORFS_DONT_USE)
$(B0_TOP)/stamps/synth: $(B0_STAMP) $(B0_TOP_RTL) flow/veleta/config.mk flow/veleta/canonicalize.tcl FORCE
	$(stamp)
$(B0_TOP)/1_synth.v: $(B0_TOP)/stamps/synth
	$(call synthesize_b0,veleta,$(B0_TOP_RTL))

# ECO SCRIPTS
# Each script reads its level's A0 database (and, at the top, A0's synthesized netlist, which names
# the drivers of the bank compares), rewires spares and routes the touched nets in detail.
# B0_ROUTE_PASSES bounds the router's repair passes.
B0_ROUTE_PASSES ?= 5

# $(call openroad_b0,LEVEL,SCRIPT,LOG,ENVIRONMENT)
define openroad_b0
	@mkdir -p $(B0_BUILD)/$(1)/logs
	@echo "openroad $(2) -> $(B0_BUILD)/$(1)/logs/$(3).log"
	@LEVEL=$(1) A0_DIR=$(PROJECT_ROOT)/build/$(1) BUILD_DIR=$(PROJECT_ROOT)/$(B0_BUILD)/$(1) $(4) \
	  nice $(OPENROAD) -no_splash -threads $(THREADS) -exit $(2) > $(B0_BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -40 $(B0_BUILD)/$(1)/logs/$(3).log; exit 1; }
	@grep '^ECO change' $(B0_BUILD)/$(1)/logs/$(3).log
endef

# $(call stream_b0,LEVEL,MACRO_LEFS,MACRO_GDS), as stream in mk/flow.mk for the B0 folder
define stream_b0
	@echo "klayout def2stream.py -> $(B0_BUILD)/$(1)/logs/6_gds.log"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(B0_BUILD)/$(1)/klayout.lyt --lef-files $(STREAM_LEFS) $(2) --reference-dir $(B0_BUILD)/$(1) \
	  > $(B0_BUILD)/$(1)/logs/6_gds.log 2>&1
	@cd $(B0_BUILD)/$(1) && GDS_ALLOW_EMPTY='fake.*' nice klayout -zz -rd design_name=$(1) -rd in_def=6_final.def \
	  -rd in_files="$(STREAM_GDS) $(3)" -rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> logs/6_gds.log 2>&1 || { tail -40 logs/6_gds.log; exit 1; }
	@$(PYTHON) flow/check_gds.py $(B0_BUILD)/$(1)/6_final.gds $(1) >> $(B0_BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(B0_BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@grep '^GDS' $(B0_BUILD)/$(1)/logs/6_gds.log
endef

B0_ECO_TCL := $(COMMON_TCL) flow/eco_spares.tcl flow/eco_route.tcl

B0_LANE_FINAL := $(foreach type,odb def v gds,$(B0_LANE)/6_final.$(type))
$(B0_LANE)/stamps/eco: private SETTINGS = route_passes=$(B0_ROUTE_PASSES)
$(B0_LANE)/stamps/eco: $(LANE)/6_final.odb $(B0_ECO_TCL) flow/veleta_lane/eco_b0.tcl flow/check_gds.py FORCE
	$(stamp)
$(B0_LANE_FINAL) &: $(B0_LANE)/stamps/eco
	$(call openroad_b0,veleta_lane,flow/veleta_lane/eco_b0.tcl,6_eco_b0,ROUTE_PASSES=$(B0_ROUTE_PASSES))
	$(call stream_b0,veleta_lane,$(ASAP7)/lef/fakeram7_256x32.lef $(ASAP7)/lef/fakeregfile_128x64.lef)

# The B0 lane keeps A0's abstract, so the top's database needs no new lane view; its GDS takes the
# B0 lane's.
B0_TOP_FINAL := $(foreach type,odb def v gds,$(B0_TOP)/6_final.$(type))
$(B0_TOP)/stamps/eco: private SETTINGS = route_passes=$(B0_ROUTE_PASSES)
$(B0_TOP)/stamps/eco: $(TOP)/6_final.odb $(TOP)/1_synth.v $(B0_LANE)/6_final.gds $(LANE)/veleta_lane.lef \
    $(B0_ECO_TCL) flow/veleta/eco_b0.tcl flow/check_gds.py FORCE
	$(stamp)
$(B0_TOP_FINAL) &: $(B0_TOP)/stamps/eco
	$(call openroad_b0,veleta,flow/veleta/eco_b0.tcl,6_eco_b0,ROUTE_PASSES=$(B0_ROUTE_PASSES))
	$(call stream_b0,veleta,$(ASAP7)/lef/fakeram7_256x32.lef $(ASAP7)/lef/fakeram_256x128.lef $(LANE)/veleta_lane.lef,$(PROJECT_ROOT)/$(B0_LANE)/6_final.gds)

# EXTRACTION AND THE B0 LANE'S VIEWS
# Each B0 database is extracted (flow/extract.tcl), and the B0 lane gets its own timing views, one
# session a corner, as A0's (flow/views.tcl). Its abstract must equal A0's in every line but
# comments, since the B0 top keeps A0's lane abstract.
# $(call openroad_b0_step,LEVEL,SCRIPT,LOG,ENVIRONMENT)
define openroad_b0_step
	@mkdir -p $(B0_BUILD)/$(1)/logs
	@echo "openroad $(2) -> $(B0_BUILD)/$(1)/logs/$(3).log"
	@LEVEL=$(1) BUILD_DIR=$(PROJECT_ROOT)/$(B0_BUILD)/$(1) $(4) nice $(OPENROAD) -no_splash -threads $(THREADS) \
	  -exit $(2) > $(B0_BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -40 $(B0_BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

$(B0_LANE)/stamps/extract: $(B0_LANE)/6_final.odb $(COMMON_TCL) flow/extract.tcl FORCE
	$(stamp)
$(B0_LANE)/6_final.spef: $(B0_LANE)/stamps/extract
	$(call openroad_b0_step,veleta_lane,flow/extract.tcl,6_extract)
$(B0_TOP)/stamps/extract: $(B0_TOP)/6_final.odb $(COMMON_TCL) flow/extract.tcl FORCE
	$(stamp)
$(B0_TOP)/6_final.spef: $(B0_TOP)/stamps/extract
	$(call openroad_b0_step,veleta,flow/extract.tcl,6_extract)

B0_LANE_VIEWS := $(B0_LANE)/veleta_lane.lef $(foreach corner,slow typical fast,$(B0_LANE)/veleta_lane_$(corner).lib)
$(B0_LANE)/stamps/views: $(B0_LANE)/6_final.odb $(B0_LANE)/6_final.spef $(COMMON_TCL) flow/views.tcl \
    constraints/veleta_lane.func.sdc FORCE
	$(stamp)
$(B0_LANE_VIEWS) &: $(B0_LANE)/stamps/views $(LANE)/veleta_lane.lef
	$(call openroad_b0_step,veleta_lane,flow/views.tcl,7_views_slow,CORNER=slow VELETA_NO_DRIVER=1 VELETA_FLOW=1)
	$(call openroad_b0_step,veleta_lane,flow/views.tcl,7_views_typical,CORNER=typical VELETA_NO_DRIVER=1 VELETA_FLOW=1)
	$(call openroad_b0_step,veleta_lane,flow/views.tcl,7_views_fast,CORNER=fast VELETA_NO_DRIVER=1 VELETA_FLOW=1)
	@grep -v '^ *#' $(LANE)/veleta_lane.lef > $(B0_LANE)/a0_abstract.body
	@grep -v '^ *#' $(B0_LANE)/veleta_lane.lef > $(B0_LANE)/b0_abstract.body
	@if ! cmp -s $(B0_LANE)/a0_abstract.body $(B0_LANE)/b0_abstract.body; then \
	  echo "the B0 lane's abstract differs from A0's"; exit 1; fi
	@echo "B0 lane abstract equals A0's"

.PHONY: b0-lane b0-top b0
b0-lane: $(B0_LANE_FINAL) $(B0_LANE)/1_synth.v $(B0_LANE)/6_final.spef $(B0_LANE_VIEWS)
b0-top: $(B0_TOP_FINAL) $(B0_TOP)/1_synth.v $(B0_TOP)/6_final.spef
b0: b0-lane b0-top

# BASE LAYERS
# Every layer below M1 and every placement of B0 must equal A0's (scripts/compare_gds.py).
.PHONY: check-b0-gds test-compare-gds
check-b0-gds: $(LANE)/6_final.gds $(B0_LANE)/6_final.gds $(TOP)/6_final.gds $(B0_TOP)/6_final.gds
	$(PYTHON) scripts/compare_gds.py $(LANE)/6_final.gds $(B0_LANE)/6_final.gds veleta_lane
	$(PYTHON) scripts/compare_gds.py $(TOP)/6_final.gds $(B0_TOP)/6_final.gds veleta

# The bad case must fail, with the moved cell and the Active polygon that it plants, and a change on
# M2 alone must pass.
test-compare-gds: $(LANE)/6_final.gds
	@mkdir -p build/tests/bad_gds
	$(PYTHON) tests/cases/bad_gds/plant.py $(LANE)/6_final.gds veleta_lane build/tests/bad_gds
	@if $(PYTHON) scripts/compare_gds.py $(LANE)/6_final.gds build/tests/bad_gds/bad.gds veleta_lane \
	  > build/tests/bad_gds/bad.out 2>&1; then echo "compare_gds.py passed a moved cell and an Active polygon"; exit 1; fi
	@$(PYTHON) tests/cases/bad_gds/expect.py build/tests/bad_gds/bad.out
	$(PYTHON) scripts/compare_gds.py $(LANE)/6_final.gds build/tests/bad_gds/metal.gds veleta_lane

# SIGN-OFF OF THE B0 LAYOUTS
# Equivalence with the synthesized B0 RTL, and the frozen base of A0.
.PHONY: signoff-b0-layout
signoff-b0-layout: b0
	$(SIGNOFF) run signoff/veleta_lane_b0.toml --only equiv,frozen -j $(THREADS) --out build/signoff/veleta_lane_b0.layout
	$(SIGNOFF) run signoff/veleta_b0.toml --only equiv,frozen -j $(THREADS) --out build/signoff/veleta_b0.layout

# SPARE COVERAGE AFTER B0
# The spares that B0 took count as logic, and the reach is measured to the free ones.
.PHONY: check-floorplan-b0 check-floorplan-b0-lane check-floorplan-b0-top
check-floorplan-b0: check-floorplan-b0-lane check-floorplan-b0-top
check-floorplan-b0-lane: $(B0_LANE)/6_final.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py veleta_lane $<
check-floorplan-b0-top: $(B0_TOP)/6_final.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py veleta $<

# B0 SIGN-OFF CONFIGURATIONS
# Written from A0's by scripts/b0_config.py. CI checks that the committed ones are current, and that
# the check fails on a B0 configuration that has lost a table of A0's.
.PHONY: b0-configs check-b0-configs test-check-b0-configs
b0-configs:
	$(PYTHON) scripts/b0_config.py
check-b0-configs:
	$(PYTHON) scripts/b0_config.py --check
test-check-b0-configs:
	@mkdir -p build/tests/bad_b0_config
	@cp signoff/veleta_b0.toml build/tests/bad_b0_config/
	@sed '/^\[power\]/,$$d' signoff/veleta_lane_b0.toml > build/tests/bad_b0_config/veleta_lane_b0.toml
	@if $(PYTHON) scripts/b0_config.py --check build/tests/bad_b0_config > build/tests/bad_b0_config/out.txt 2>&1; then \
	  echo "b0_config.py passed a stale configuration"; exit 1; fi
	@grep -q 'stale: build/tests/bad_b0_config/veleta_lane_b0.toml$$\| stale: build/tests/bad_b0_config/veleta_lane_b0.toml ' build/tests/bad_b0_config/out.txt
	@echo "b0_config.py fails a stale configuration"
ci: check-b0-configs test-check-b0-configs
