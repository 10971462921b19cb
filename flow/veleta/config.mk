export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = veleta
export DESIGN_NICKNAME = veleta
TOP_FILES = $(shell grep -hv '^\s*\#' $(PROJECT_ROOT)/rtl/top_files.txt $(PROJECT_ROOT)/rtl/cache_files.txt)
LANE_FILES = $(shell grep -v '^\s*\#' $(PROJECT_ROOT)/rtl/lane_files.txt)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TOP_FILES) $(filter-out $(TOP_FILES),$(LANE_FILES)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/veleta.func.sdc
# ABC maps for the core clock, given here so that edits to the SDC leave the netlist alone.
export ABC_CLOCK_PERIOD_IN_PS = 943

# LIBRARIES
# Synthesis maps at the slow corner. LVT comes first, so it gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
# The regfile is inside the lanes only, but its wrapper is elaborated with the lane RTL.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Register arrays written under per-entry clock gates would become multi-clock memories, which
# memory_map leaves unmapped. Every array here is meant as flops, so none is inferred as a memory.
export SYNTH_SLANG_ARGS = --no-implicit-memories
# Flat, so that ABC works across module edges. Registers keep their RTL names all the same.
export SYNTH_HIERARCHICAL = 0
# Adders are left to the ABC speed script, because the stock FAx1/HAxp5 map is slow on ASAP7 at
# this size.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# The lanes are hardened on their own and placed from their views, so their RTL is read only for the ports.
export SYNTH_BLACKBOXES = veleta_lane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/veleta/canonicalize.tcl
