# Commands of the power estimate at a layout stage. The Makefile names only
# the variables and functions below.

# The simulator counts each net's transitions from the partition's reset
# release, as sign-off's power does. A first run up to POWER_RESET_TICKS
# finds that time.
POWER_SIM_TOP_RTL := $(filter-out rtl/imc_chan.v,$(SIM_RTL))
POWER_RESET_TICKS := 2000000

# The layout tool charges an input pin the mean of its rise and fall energy
# for each transition, where sign-off's timer charges their sum. OpenROAD,
# from the stage's DEF, follows sign-off.
POWER_TIMER ?= openroad
POWER_INPUT_ENERGY := $(if $(filter openroad,$(POWER_TIMER)),sum,mean)

# $(call power_netlist,LEVEL,STAGE,NETLIST)
define power_netlist
mkdir -p $(dir $(3))
$(call layout,$(1),scripts/stage_netlist.tcl,$(3:.v=.log),STAGE=$(2) NETLIST=$(3))
endef

# $(call power_activity,FOLDER,SCOPE,NETLISTS)
# Writes FOLDER/nets.tsv. The full run must end with BENCH PASS.
define power_activity
mkdir -p $(1)
printf '%s\n' +define+FUNCTIONAL +incdir+rtl $(SIM_MODELS) $(POWER_SIM_TOP_RTL) $(3) $(SIM_BENCH) > $(1)/files.f
poppy sim -f $(1)/files.f --top imc_tb -nospecify --seed 1 --threads 1 --build-threads 2 --cache $(1)/cache \
  +test=workload +period_ns=$(PERIOD_NS) --activity $(1)/reset.saif --activity-scope imc_tb.$(2) \
  -timeout $(POWER_RESET_TICKS) --status $(1)/reset.status --status-ended > $(1)/reset.log 2>&1; \
  grep -q '^timeout' $(1)/reset.status || { tail -n 20 $(1)/reset.log; exit 1; }
release=$$(python3 scripts/power_saif.py release $(1)/reset.saif --scope imc_tb.$(2) --net rst_n) || exit 1; \
  poppy sim -f $(1)/files.f --top imc_tb -nospecify --seed 1 --threads 1 --build-threads 2 --cache $(1)/cache \
    +test=workload +period_ns=$(PERIOD_NS) --activity $(1)/activity.saif --activity-scope imc_tb.$(2) \
    --activity-from $$release > $(1)/sim.log 2>&1; \
  code=$$?; last=$$(grep -v '^- ' $(1)/sim.log | tail -n 1); echo "workload from $$release ticks: exit $$code, $$last"; \
  [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]
python3 scripts/power_saif.py table $(1)/activity.saif --scope imc_tb.$(2) --out $(1)/nets.tsv
endef

# $(call power_session,LEVEL,STAGE,FOLDER,EXTRA_ENV)
# Reads FOLDER/nets.tsv and writes instances.tsv and totals.json into
# FOLDER/POWER_TIMER.
define power_session
mkdir -p $(3)/$(POWER_TIMER)
LEVEL=$(1) OUT=build/$(1) THREADS=$(THREADS) CHAN_VIEWS=$(CHAN_VIEWS) STAGE=$(2) POWER_DIR=$(3)/$(POWER_TIMER) \
  NET_ACTIVITY=$(3)/nets.tsv SIGNOFF_MODE=func $(if $(filter openroad,$(POWER_TIMER)),FROM_DEF=1) $(4) \
  $(if $(filter openroad,$(POWER_TIMER)),openroad -no_splash,laypnr) -exit scripts/power_report.tcl \
  > $(3)/$(POWER_TIMER)/report.log 2>&1 || { tail -n 30 $(3)/$(POWER_TIMER)/report.log; exit 1; }
! grep -E '$(UNMATCHED)' $(3)/$(POWER_TIMER)/report.log
grep '^activity:\|^power:' $(3)/$(POWER_TIMER)/report.log
endef

# $(call sram_session,POWER_FOLDER,OUT)
# Sign-off's power session of a level, rerun in OpenROAD on one thread as
# sign-off runs it, with the arcs and pin activity of each SRAM macro.
define sram_session
mkdir -p $(2)
SIGNOFF_POWER=$(1) OUT=$(2) openroad -no_splash -no_init -threads 1 -exit scripts/sram_power.tcl \
  > $(2)/session.log 2>&1 || { tail -n 30 $(2)/session.log; exit 1; }
grep '^SRAM SESSION' $(2)/session.log
endef
