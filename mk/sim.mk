SIM_DIR := build/sim
SIM_THREADS := 4
TEST ?= workload
PLUSARGS ?=
PERIOD_NS ?= 0.943
ASAP7_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog

SIM_RTL = $(shell awk '!seen[$$0]++' rtl/*_files.txt)
SIM_TB := tb/veleta_tb_pkg.sv tb/veleta_tb_tests.sv tb/veleta_axi_memory.sv tb/veleta_row_source.sv tb/veleta_tb.sv
SIM_MACROS := $(SIM_DIR)/models/fakeram7_256x32.v $(SIM_DIR)/models/fakeram_256x128.v
SIM_MODELS := $(SIM_MACROS) views/fakeregfile_128x64.v $(wildcard tb/cells/*.v)
SIM_BENCH := $(SIM_DIR)/obj/Vveleta_tb

SIM_RUNS := workload bytes bounds races evictions pending jobs core_reset cfg_reset reset_phase random:1 random:2

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-initial unique --x-assign unique -O2

.PHONY: model-test sim sim-build sim-all

model-test:
	python3 -m pytest -q model

# The kit's fakeram models OR every write into the old word. The copies used
# here store the written word, as the macro does.
$(SIM_DIR)/models/%.v: $(ASAP7_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(SIM_BENCH): $(SIM_RTL) $(SIM_TB) $(SIM_MODELS)
	verilator $(VERILATOR_FLAGS) -j $(SIM_THREADS) --Mdir $(SIM_DIR)/obj -o Vveleta_tb \
		--top-module veleta_tb -Itb $(SIM_MODELS) $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 \
		|| (tail -40 $(SIM_DIR)/build.log; false)

sim-build: $(SIM_BENCH)

sim: $(SIM_BENCH)
	$(SIM_BENCH) +test=$(TEST) $(PLUSARGS) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$(TEST).log 2>&1; \
		status=$$?; tail -25 $(SIM_DIR)/$(TEST).log; \
		test $$status -eq 0 && grep -v '^- ' $(SIM_DIR)/$(TEST).log | tail -1 | grep -q '^BENCH PASS'

# Every run of the bench, one after another; the seed follows the colon.
sim-all: $(SIM_BENCH)
	@failed=0; for run in $(SIM_RUNS); do \
		test=$${run%%:*}; case $$run in *:*) seed=$${run#*:};; *) seed=;; esac; \
		log=$(SIM_DIR)/$$test$${seed:+_$$seed}.log; args="+test=$$test$${seed:+ +seed=$$seed}"; \
		start=$$(date +%s.%N); $(SIM_BENCH) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		end=$$(date +%s.%N); verdict=$$(grep -m1 -o 'BENCH [A-Z]*.*' $$log || echo 'no verdict'); \
		printf '%-22s %6.2f s  %s\n' "$$args" $$(echo "$$end - $$start" | bc) "$$verdict"; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
		grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS' || failed=1; \
	done; test $$failed -eq 0
