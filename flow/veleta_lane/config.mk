export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RTL_LIST ?= $(PROJECT_ROOT)/rtl/lane_files.txt

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = veleta_lane
export DESIGN_NICKNAME = veleta_lane
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell grep -v '^\s*\#' $(RTL_LIST)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/veleta_lane.func.sdc
# ABC maps for the core clock, given here so that edits to the SDC leave the netlist alone.
export ABC_CLOCK_PERIOD_IN_PS = 943

# LIBRARIES
# Synthesis maps at the slow corner. LVT comes first, so it gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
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
