.PHONY: bench bench-verilator bench-files cases reset-xcheck unit unit-vectors bench-window bench-window-bad bench-window-late \
        bench-window-early

SIM_DIR := build/tb
SIM_RUNS := workload chirp offgrid fullscale+skip relock reset_clk reset_bus reset_both axi coef adapt mask
RUN ?= $(SIM_RUNS)
SIM_SEED ?= 1
PERIOD_NS ?= 6.667
SIM_PLUSARGS ?=

# SOURCES
SIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS := $(SIM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SIM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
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
BENCH_LOG_PREFIX := poppy

bench-files:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' +define+FUNCTIONAL +incdir+rtl $(SIM_SOURCES) > $(SIM_DIR)/files.f

bench: bench-files
	@status=0; \
	for run in $(RUN); do \
	  log=$(SIM_DIR)/$(BENCH_LOG_PREFIX)-$$run.log; \
	  start=$$(date +%s%N); \
	  poppy sim -f $(SIM_DIR)/files.f --top imc_tb --seed $(SIM_SEED) --threads 1 --build-threads 2 \
	    --cache $(SIM_DIR)/poppy-cache +test=$$run $(SIM_PLUSARGS) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  stop=$$(date +%s%N); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  printf '%-14s %6.1f s  exit %s  %s\n' $$run $$(echo "($$stop - $$start) / 1000000000" | bc -l) $$code "$$last"; \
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
	  $(SIM_DIR)/verilator/Vimc_tb +test=$$run $(SIM_PLUSARGS) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  stop=$$(date +%s%N); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  printf '%-14s %6.1f s  exit %s  %s\n' $$run $$(echo "($$stop - $$start) / 1000000000" | bc -l) $$code "$$last"; \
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

# UNIT TESTBENCHES
# The runs, their file lists and vectors are listed in the Makefile. A run
# passes when the simulator exits 0 and the last line of the bench is
# BENCH PASS, so a bench that does not build or start fails too.
define unit_sim
log=$(UNIT)/$(1).log; \
PDK_ROOT=$(PDK_ROOT) poppy sim -f $(unit_list.$(1)) --top $(unit_top.$(1)) $(addprefix -G ,$(unit_parameters.$(1))) \
  --seed 1 --threads 1 --build-threads 2 --cache $(UNIT)/cache $(unit_plusargs.$(1)) > $$log 2>&1; \
code=$$?; \
last=$$(grep -v "^- " $$log | tail -n 1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
  passed=$$((passed + 1)); verdict=pass; \
else \
  failed=$$((failed + 1)); verdict=MISS; misses="$$misses $(1)"; \
fi; \
printf '%-22s %-4s  exit %s  %s\n' $(1) $$verdict $$code "$$last";
endef

unit: unit-vectors
	@mkdir -p $(UNIT)
	@passed=0; failed=0; misses=""; \
	$(foreach run,$(UNIT_RUNS),$(call unit_sim,$(run))) \
	[ -z "$$misses" ] || echo "unit misses:$$misses"; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# DECISION WINDOW TESTBENCH
WINDOW_DIR := build/verif/decision_window
WINDOW_RUNS := bus between
WINDOW_BENCH := tests/bench/decision_window_tb.sv

# $(call window_runs,FOLDER,DEFINES)
define window_runs
@mkdir -p $(1)
@printf '%s\n' +define+FUNCTIONAL $(2) +incdir+rtl $(SIM_MODELS) $(SIM_RTL) $(WINDOW_BENCH) > $(1)/files.f
@status=0; \
for run in $(WINDOW_RUNS); do \
  log=$(1)/$$run.log; \
  poppy sim -f $(1)/files.f --top decision_window_tb --seed $(SIM_SEED) --threads 1 --build-threads 2 \
    --cache $(1)/cache +boundary=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
  code=$$?; \
  last=$$(grep -v "^- " $$log | tail -n 1); \
  grep "^ERROR" $$log | head -n 6; \
  printf '%-8s exit %s  %s  %s\n' $$run $$code "$$(grep '^boundary ' $$log)" "$$last"; \
  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
done; \
exit $$status
endef

bench-window:
	$(call window_runs,$(WINDOW_DIR),)

# Failing cases: the bench's decision model samples every register one edge
# late, then one edge early. Both must fail.
bench-window-bad:
	$(MAKE) --no-print-directory -k bench-window-late bench-window-early

bench-window-late:
	$(call window_runs,$(WINDOW_DIR)/late,+define+WINDOW_SHIFT=1)

bench-window-early:
	$(call window_runs,$(WINDOW_DIR)/early,+define+WINDOW_SHIFT=-1)

# ACTIVITY DUMP
# The workload run with a second top that dumps partition 0 and the top's own
# units. The run's end time, read from the simulator's status file, goes to
# workload.end, against which the analysis checks that the dump is whole.
POWER_DIR ?= build/power
POWER_DUMP_SOURCES := $(SIM_SOURCES) tests/power/activity_dump.sv

$(POWER_DIR)/workload.vcd: $(POWER_DUMP_SOURCES) $(wildcard tests/cases/*.hex) | bench-cases
	@mkdir -p $(POWER_DIR)
	@rm -f $@ $(POWER_DIR)/workload.end $(POWER_DIR)/status.txt
	@printf '%s\n' +define+FUNCTIONAL +incdir+rtl $(POWER_DUMP_SOURCES) > $(POWER_DIR)/files.f
	@poppy sim -f $(POWER_DIR)/files.f --top imc_tb --top activity_dump --seed $(SIM_SEED) --threads 1 --build-threads 2 \
	  --cache $(POWER_DIR)/cache --status $(POWER_DIR)/status.txt --status-ended +test=workload +period_ns=$(PERIOD_NS) \
	  +vcd_arrays +activity_vcd=$@.part > $(POWER_DIR)/workload.log 2>&1; \
	code=$$?; \
	last=$$(grep -v "^- " $(POWER_DIR)/workload.log | tail -n 1); \
	printf 'workload with dump  exit %s  %s\n' $$code "$$last"; \
	[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || { tail -n 20 $(POWER_DIR)/workload.log; exit 1; }
	@sed -n 's/^finish \([0-9][0-9]*\)$$/\1/p' $(POWER_DIR)/status.txt > $(POWER_DIR)/workload.end
	@test -s $(POWER_DIR)/workload.end || { echo "no end time in $(POWER_DIR)/status.txt"; exit 1; }
	@mv $@.part $@

# RANDOM START STATE
# $(call unreset_runs,FOLDER,START_BENCH,RUNS,SEEDS): every run in RUNS once
# for each seed, with the second top that draws the start values of the flops
# without reset. A run passes when the simulator exits 0, the draw is logged
# and the testbench ends with BENCH PASS.
define unreset_runs
@mkdir -p $(1)
@printf '%s\n' +define+FUNCTIONAL +incdir+rtl $(SIM_SOURCES) $(2) > $(1)/files.f
@passed=0; failed=0; misses=""; \
for run in $(3); do \
  for seed in $(4); do \
    log=$(1)/$$run-$$seed.log; \
    poppy sim -f $(1)/files.f --top imc_tb --top unreset_start --seed $(SIM_SEED) --threads 1 --build-threads 2 \
      --cache $(1)/cache +test=$$run +period_ns=$(PERIOD_NS) +unreset_seed=$$seed > $$log 2>&1; \
    code=$$?; \
    last=$$(grep -v "^- " $$log | tail -n 1); \
    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && grep -q "^unreset start: .* flops drawn" $$log; then \
      passed=$$((passed + 1)); verdict=pass; \
    else \
      failed=$$((failed + 1)); verdict=MISS; misses="$$misses $$run/$$seed"; \
    fi; \
    printf '%-10s seed %-2s %-4s exit %s  %s  %s\n' $$run $$seed $$verdict $$code "$$(grep -h ' outputs checked' $$log)" "$$last"; \
  done; \
done; \
[ -z "$$misses" ] || echo "unreset start misses:$$misses"; \
echo "unreset start: $$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# RELEASE TRACE
# $(call trace_sim,FOLDER,RTL_FOLDER,BENCH): every run in RUN with the trace
# top beside the testbench (BENCH, default SIM_BENCH), on the RTL in
# RTL_FOLDER. Each run leaves its trace (RUN.txt), its log and RUN.end, which
# holds the exit code and the last line of the testbench.
TRACE_TOP := tests/trace/release_trace.sv

define trace_sim
rm -rf $(1); \
mkdir -p $(1); \
printf '%s\n' +define+FUNCTIONAL +incdir+$(2) $(SIM_MODELS) $$(ls $(2)/*.v) $(or $(3),$(SIM_BENCH)) $(TRACE_TOP) > $(1)/files.f; \
for run in $(RUN); do \
  poppy sim -f $(1)/files.f --top imc_tb --top release_trace --seed $(SIM_SEED) --threads 1 --build-threads 1 \
    --cache $(1)/cache +test=$$run $(SIM_PLUSARGS) +period_ns=$(PERIOD_NS) +trace=$(1)/$$run.txt > $(1)/$$run.log 2>&1; \
  code=$$?; \
  printf '%s %s\n' $$code "$$(grep -v '^- ' $(1)/$$run.log | tail -n 1)" > $(1)/$$run.end; \
done
endef

# SRAM PIN DUMP
# $(call sram_dump,FOLDER,RTL_FOLDER,DEFINES,PERIOD,DATA_ONLY): the workload
# with a second top that dumps the SRAM wrappers of partition 0, on the RTL
# in RTL_FOLDER, at the clock period PERIOD (ns, default PERIOD_NS). The
# run's end time stays in FOLDER/status.txt, against which the analysis
# checks that the dump is whole. With DATA_ONLY set the run may also end
# with BENCH FAIL on data mismatches alone, as an RTL of another lane count
# than the cases does.
SRAM_DUMP_TOP := tests/power/sram_pins_dump.sv
SRAM_DATA_ONLY := ^([0-9]+) errors: \1 data mismatches, 0 outputs off the latency$$

define sram_dump
rm -rf $(1)/sram_pins.vcd $(1)/status.txt
mkdir -p $(1)
printf '%s\n' +define+FUNCTIONAL $(3) +incdir+$(2) $(SIM_MODELS) $$(ls $(2)/*.v) $(SIM_BENCH) $(SRAM_DUMP_TOP) > $(1)/files.f
poppy sim -f $(1)/files.f --top imc_tb --top sram_pins_dump --seed $(SIM_SEED) --threads 1 --build-threads 2 \
  --cache $(1)/cache --status $(1)/status.txt --status-ended +test=workload +period_ns=$(or $(4),$(PERIOD_NS)) \
  +sram_vcd=$(1)/sram_pins.vcd > $(1)/sim.log 2>&1; \
code=$$?; \
last=$$(grep -v '^- ' $(1)/sim.log | tail -n 1); \
printf 'SRAM pins, %s at %s ns: exit %s  %s\n' $(2) $(or $(4),$(PERIOD_NS)) $$code "$$last"; \
[ $$code -eq 0 ] && { [ "$$last" = "BENCH PASS" ] || { [ -n "$(5)" ] && [ "$$last" = "BENCH FAIL" ] \
  && grep -Eq '$(SRAM_DATA_ONLY)' $(1)/sim.log; }; } || { tail -n 20 $(1)/sim.log; exit 1; }
endef
