.PHONY: bench bench-verilator bench-files cases reset-xcheck

SIM_DIR := build/tb
SIM_RUNS := workload chirp offgrid fullscale relock reset_clk reset_bus reset_both axi coef adapt mask
RUN ?= $(SIM_RUNS)
SIM_SEED ?= 1
PERIOD_NS ?= 7.35

# SOURCES
SIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS := $(SIM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(SIM_CELLS)/sg13g2_stdcell.v \
              $(SIM_CELLS)/sg13g2_udp.v
SIM_RTL ?= $(sort $(wildcard rtl/*.v))
SIM_BENCH ?= tb/imc_tb.sv
SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

# CASES
cases:
	python3 tests/gen_cases.py

# SIMULATOR
bench-files:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' +define+FUNCTIONAL +incdir+rtl $(SIM_SOURCES) > $(SIM_DIR)/files.f

bench: bench-files
	@status=0; \
	for run in $(RUN); do \
	  log=$(SIM_DIR)/poppy-$$run.log; \
	  start=$$(date +%s%N); \
	  poppy sim -f $(SIM_DIR)/files.f --top imc_tb --seed $(SIM_SEED) --threads 1 --build-threads 2 \
	    --cache $(SIM_DIR)/poppy-cache +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  stop=$$(date +%s%N); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  printf '%-12s %6.1f s  exit %s  %s\n' $$run $$(echo "($$stop - $$start) / 1000000000" | bc -l) $$code "$$last"; \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

# VERILATOR
$(SIM_DIR)/verilator/Vimc_tb: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -j 2 -Wno-fatal -DFUNCTIONAL -Irtl --top-module imc_tb \
	  -Mdir $(SIM_DIR)/verilator $(SIM_SOURCES) > $(SIM_DIR)/verilator-build.log 2>&1 \
	  || (tail -n 30 $(SIM_DIR)/verilator-build.log; exit 1)

bench-verilator: $(SIM_DIR)/verilator/Vimc_tb
	@status=0; \
	for run in $(RUN); do \
	  log=$(SIM_DIR)/verilator-$$run.log; \
	  start=$$(date +%s%N); \
	  $(SIM_DIR)/verilator/Vimc_tb +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  stop=$$(date +%s%N); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  printf '%-12s %6.1f s  exit %s  %s\n' $$run $$(echo "($$stop - $$start) / 1000000000" | bc -l) $$code "$$last"; \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

# FOUR-STATE RESET CHECK
# XCHECK_DESIGN is the design under test: the RTL by default, a netlist of
# the top later. The kit's models stay in XCHECK_MODELS.
XCHECK_DIR ?= build/verif/reset_xcheck
XCHECK_MODELS ?= $(SIM_MODELS)
XCHECK_DESIGN ?= $(sort $(wildcard rtl/*.v))
XCHECK_BENCH := tb/reset_xcheck_tb.sv

reset-xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' +define+FUNCTIONAL +incdir+rtl $(XCHECK_MODELS) $(XCHECK_DESIGN) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	poppy sim -f $(XCHECK_DIR)/files.f --top reset_xcheck_tb --seed $(SIM_SEED) --threads 1 --build-threads 2 \
	  --cache $(XCHECK_DIR)/cache > $(XCHECK_DIR)/sim.log 2>&1; \
	  code=$$?; grep -v "^- " $(XCHECK_DIR)/sim.log | tail -n 24; exit $$code
