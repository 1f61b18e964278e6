THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CHAN ?= build/imc_chan
TOP ?= build/imc_top
CHAN_VIEWS ?= $(CHAN)/views
# The partition views that the checks time the top with.
CHECK_VIEWS ?= $(CHAN_VIEWS)
CHECKS ?= build/checks
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_SRAM_LIBS := $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

include tools/eq.mk

.PHONY: checks scan-shift scan-shift-bad scan-shift-mixed reset-crossing reset-crossing-bad trunk-report trunk-report-chan \
        trunk-report-top trunk-report-bad flat-timing flat-timing-bad measure measure-bad

checks: scan-shift trunk-report reset-crossing flat-timing measure

# The top that the checks read: the release top, or with CHECK_TOP and
# CHECK_TOP_STAGE another layout of it, such as the ECO's.
CHECK_STAGE ?= 9_final
CHECK_TOP ?= $(TOP)
CHECK_TOP_STAGE ?= $(CHECK_STAGE)
CHECK_CHAN ?= $(CHAN)
CHECK_CHAN_STAGE ?= $(CHECK_STAGE)
level_dir = $(if $(filter imc_top,$(1)),$(CHECK_TOP),$(CHECK_CHAN))
level_stage = $(if $(filter imc_top,$(1)),$(CHECK_TOP_STAGE),$(CHECK_CHAN_STAGE))

# $(call check_layout,LEVEL,SCRIPT,LOG,EXTRA_ENV)
define check_layout
mkdir -p $(dir $(3))
LEVEL=$(1) OUT=$(call level_dir,$(1)) THREADS=$(THREADS) CHAN_VIEWS=$(CHECK_VIEWS) $(4) \
  laypnr -exit $(2) > $(3) 2>&1; code=$$?; grep -v '^read \|^\[INFO\|^wrote ' $(3) | tail -n 40; exit $$code
endef

# The checks read the finished layouts, or with CHECK_STAGE=5_place the
# placed ones, with the placer's estimate of the wires and ideal clocks.
CHECK_ROUTED := $(if $(filter 4_gplace 5_place,$(CHECK_STAGE)),0,1)
CHECK_LAYOUTS := $(CHECK_CHAN)/$(CHECK_CHAN_STAGE).odb $(CHECK_TOP)/$(CHECK_TOP_STAGE).odb
netlist_of = $(if $(filter 1,$(CHECK_ROUTED)),$(call level_dir,$(1))/final.v,$(CHECKS)/netlists/$(1)_$(CHECK_STAGE).v)

$(CHECKS)/netlists/%_$(CHECK_STAGE).v: build/%/$(CHECK_STAGE).odb scripts/stage_netlist.tcl
	$(call check_layout,$*,scripts/stage_netlist.tcl,$(CHECKS)/netlists/$*_$(CHECK_STAGE).log,STAGE=$(CHECK_STAGE) NETLIST=$@)

# SCAN SHIFT
SCAN := $(CHECKS)/scan
SCAN_MODELS := +define+FUNCTIONAL \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# $(call scan_shift,NAME,TOP,TRACED_NETLISTS,SIMULATED_NETLISTS)
define scan_shift
mkdir -p $(SCAN)
python3 scripts/scan_shift.py --liberty $(CHECK_STDCELL_LIB) $(addprefix --liberty ,$(CHECK_SRAM_LIBS)) --top $(2) --bench $(SCAN)/$(1)_tb.sv $(3)
printf '%s\n' $(SCAN_MODELS) $(4) $(SCAN)/$(1)_tb.sv > $(SCAN)/$(1).f
poppy sim -f $(SCAN)/$(1).f --top scan_shift_tb -nospecify --threads 1 --build-threads 2 \
  --cache $(SCAN)/cache > $(SCAN)/$(1).log 2>&1; code=$$?; grep -v '^- \|warning' $(SCAN)/$(1).log | tail -n 24; exit $$code
endef

scan-shift: $(CHECK_LAYOUTS) $(if $(filter 0,$(CHECK_ROUTED)),$(call netlist_of,imc_chan) $(call netlist_of,imc_top))
	$(call scan_shift,imc_chan,imc_chan,$(call netlist_of,imc_chan),$(call netlist_of,imc_chan))
	$(call scan_shift,imc_top,imc_top,$(call netlist_of,imc_top) $(call netlist_of,imc_chan),$(call netlist_of,imc_chan) $(call netlist_of,imc_top))

# Failing case: the first scan data pin of the partition is tied low, and the
# bench from the intact netlist is run on that copy.
scan-shift-bad: $(CHECK_CHAN)/$(CHECK_CHAN_STAGE).odb $(if $(filter 0,$(CHECK_ROUTED)),$(call netlist_of,imc_chan))
	mkdir -p $(SCAN)
	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(call netlist_of,imc_chan) > $(SCAN)/imc_chan_cut.v
	$(call scan_shift,imc_chan_cut,imc_chan,$(call netlist_of,imc_chan),$(SCAN)/imc_chan_cut.v)

# Failing case: one flop of the top's bus_clk chain is clocked from clk.
scan-shift-mixed: $(CHECK_LAYOUTS) $(if $(filter 0,$(CHECK_ROUTED)),$(call netlist_of,imc_chan) $(call netlist_of,imc_top))
	mkdir -p $(SCAN)
	awk '/\\u_axil_regs\.ctrl_run_q +\(/ { found = 1 } found && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(clk)"); found = 0 } { print }' \
	  $(call netlist_of,imc_top) > $(SCAN)/imc_top_mixed.v
	python3 scripts/scan_shift.py --liberty $(CHECK_STDCELL_LIB) $(addprefix --liberty ,$(CHECK_SRAM_LIBS)) --top imc_top \
	  --bench $(SCAN)/imc_top_mixed_tb.sv $(SCAN)/imc_top_mixed.v $(call netlist_of,imc_chan)

# TRUNK REPORT
trunk-report: trunk-report-chan trunk-report-top
trunk-report-chan: $(CHECK_CHAN)/$(CHECK_CHAN_STAGE).odb scripts/trunk_report.tcl
	$(call check_layout,imc_chan,scripts/trunk_report.tcl,$(CHECKS)/trunk/imc_chan.log,LAYOUT=$<)
trunk-report-top: $(CHECK_TOP)/$(CHECK_TOP_STAGE).odb scripts/trunk_report.tcl
	$(call check_layout,imc_top,scripts/trunk_report.tcl,$(CHECKS)/trunk/imc_top.log,LAYOUT=$<)

# Failing case: the first trunk net named after the clock loses its rule.
trunk-report-bad: $(CHECK_CHAN)/$(CHECK_CHAN_STAGE).odb scripts/trunk_report.tcl
	mkdir -p $(CHECKS)/trunk
	sed '0,/^\( *- clk[^ ]* .*\) + NONDEFAULTRULE [A-Za-z0-9_]*/s//\1/' $(CHECK_CHAN)/final.def > $(CHECKS)/trunk/imc_chan_bad.def
	$(call check_layout,imc_chan,scripts/trunk_report.tcl,$(CHECKS)/trunk/imc_chan_bad.log,LAYOUT=$(CHECKS)/trunk/imc_chan_bad.def)

# RESET CROSSINGS
RESET_NETLIST ?= $(CHECK_TOP)/synth.v
reset-crossing: $(RESET_NETLIST) scripts/reset_crossing.tcl
	$(call check_layout,imc_top,scripts/reset_crossing.tcl,$(CHECKS)/reset_crossing/imc_top.log,NETLIST=$<)

# Failing case: the run bit of the control register, which the clk domain
# reads, is cleared on its asynchronous pin by the synchronized bus reset.
reset-crossing-bad: $(TOP)/synth.v scripts/reset_crossing.tcl
	mkdir -p $(CHECKS)/reset_crossing
	bus_reset=$$(sed -n '/u_rst_sync_bus.u_rst_mux.u_mux /,/);/s/.*\.X(\([^)]*\)).*/\1/p' $<); \
	  test -n "$$bus_reset" && \
	  sed "/\\\\u_axil_regs\\.ctrl_run_q *(/,/);/s/\.RESET_B([^)]*)/.RESET_B($$bus_reset)/" $< > $(CHECKS)/reset_crossing/imc_top_bad.v
	$(call check_layout,imc_top,scripts/reset_crossing.tcl,$(CHECKS)/reset_crossing/imc_top_bad.log,NETLIST=$(CHECKS)/reset_crossing/imc_top_bad.v)

# FLAT TIMING
# Each level is extracted at the RC corner that sign-off pairs with each
# timing corner, max RC with slow and min RC with fast, and the whole chip is
# timed with propagated clocks in every mode at both corners.
FLAT := $(CHECKS)/flat
FLAT_ROUTED := $(CHECK_ROUTED)
FLAT_STAGE := $(CHECK_STAGE)
FLAT_MODES := func func_aged shift shift_aged
FLAT_CORNERS := slow fast
FLAT_SIGNOFF ?= build/signoff/imc_chan/report.json
# The release partition that an ECO partition's sign-off reads as its start.
FLAT_START ?=
flat_rc = $(if $(filter slow,$(1)),max,min)
flat_spef = $(FLAT)/$(1)_$(call level_stage,$(1))_$(2).spef
flat_netlist = $(FLAT)/$(1)_$(call level_stage,$(1))_$(2).v

# laypnr's extract_parasitics reads 4% more wire capacitance than OpenROAD's
# from the same rules and layout, which cost 56 ps of setup inside the
# partition against its sign-off. OpenROAD therefore extracts, from the
# stage's DEF, as sign-off does.
# $(call level_parasitics,LEVEL,STAGE,ROUTED,RC,SPEF,NETLIST,LOG)
define level_parasitics
mkdir -p $(dir $(5)) $(dir $(7))
LEVEL=$(1) OUT=$(call level_dir,$(1)) THREADS=$(THREADS) CHAN_VIEWS=$(CHECK_VIEWS) STAGE=$(2) ROUTED=$(3) RC=$(4) SPEF=$(5) NETLIST=$(6) \
  openroad -no_splash -exit scripts/level_parasitics.tcl > $(7) 2>&1 || { tail -20 $(7); exit 1; }
endef

# The layout tool's timer reads the reference-pin port budgets of the
# project's constraints otherwise than sign-off: on the final top it timed
# outputs up to 0.33 ns and input holds up to 39 ps worse than OpenROAD,
# sign-off's timer, with the same SPEF. A session that must equal sign-off on
# those constraints therefore runs in OpenROAD, on the stage's DEF.
# $(call reference_timing,LEVEL,SCRIPT,LOG,EXTRA_ENV)
define reference_timing
mkdir -p $(dir $(3))
LEVEL=$(1) OUT=$(call level_dir,$(1)) THREADS=$(THREADS) CHAN_VIEWS=$(CHECK_VIEWS) $(4) \
  openroad -no_splash -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
! grep -E '$(UNMATCHED)' $(3)
endef

define flat_extraction
$(call flat_spef,$(1),$(2)): $(call level_dir,$(1))/$(call level_stage,$(1)).odb scripts/level_parasitics.tcl
	$$(call level_parasitics,$(1),$(call level_stage,$(1)),$(FLAT_ROUTED),$(2),$$@,$(call flat_netlist,$(1),$(2)),$(FLAT)/$(1)_$(2).log)
endef
$(foreach level,imc_chan imc_top,$(foreach rc,max min,$(eval $(call flat_extraction,$(level),$(rc)))))

FLAT_PARASITICS := $(foreach level,imc_chan imc_top,$(foreach rc,max min,$(call flat_spef,$(level),$(rc))))

# The layout tool's timer gave an SRAM's output 26% more slew than sign-off's
# timer on the same parasitics, 13 ps of setup on a path inside a partition
# (first clean sign-off run after run 14). The sessions therefore run in
# OpenSTA, single-threaded, eight at a time.
# $(call flat_session,KIND,MODE,CORNER,EXTRA_ENV): in the background, with its
# exit code in LOG.status.
define flat_session
( CORNER=$(3) MODE=$(2) ROUTED=$(FLAT_ROUTED) REPORT_DIR=$(FLAT)/reports \
  TOP_NETLIST=$(call flat_netlist,imc_top,$(call flat_rc,$(3))) TOP_SPEF=$(call flat_spef,imc_top,$(call flat_rc,$(3))) \
  CHAN_NETLIST=$(call flat_netlist,imc_chan,$(call flat_rc,$(3))) CHAN_SPEF=$(call flat_spef,imc_chan,$(call flat_rc,$(3))) $(4) \
  sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2)_$(3).log 2>&1; echo $$? > $(FLAT)/$(1)_$(2)_$(3).log.status ) &
endef

# $(call flat_status,LOG...): fails when a session failed or left no status.
define flat_status
for log in $(1); do \
  if [ "$$(cat $$log.status 2>/dev/null)" != 0 ]; then echo "$$log: session failed"; grep -h 'Error' $$log; status=1; fi; \
done;
endef

FLAT_LOGS := $(foreach kind,flat views,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(kind)_$(mode)_$(corner).log)))

flat-timing: $(FLAT_PARASITICS) scripts/flat_timing.tcl scripts/flat_compare.py
	mkdir -p $(FLAT)/reports
	rm -f $(FLAT)/flat_*.log* $(FLAT)/views_*.log*
	@status=0; \
	$(foreach modes,func:func_aged shift:shift_aged,$(foreach mode,$(subst :, ,$(modes)),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,flat,$(mode),$(corner)) \
	  $(call flat_session,views,$(mode),$(corner),VIEWS=$(CHECK_VIEWS)))) wait;) \
	$(call flat_status,$(FLAT_LOGS)) \
	cat $(FLAT_LOGS) | grep '^figure\|^path' > $(FLAT)/figures.txt; \
	python3 scripts/flat_compare.py --layout $(CHECK_CHAN)/$(CHECK_CHAN_STAGE).def $(if $(FLAT_START),--start $(FLAT_START)) $(FLAT)/figures.txt $(FLAT_SIGNOFF) > $(FLAT)/compare.txt || status=1; \
	cat $(FLAT)/compare.txt; exit $$status

# Failing case: the slow corner is timed with the partitions' min-RC
# parasitics, which sign-off pairs with the fast corner.
flat-timing-bad: $(FLAT_PARASITICS) scripts/flat_timing.tcl scripts/flat_compare.py
	mkdir -p $(FLAT)/wrong_rc
	@status=0; \
	$(call flat_session,wrong_rc,func_aged,slow,REPORT_DIR=$(FLAT)/wrong_rc CHAN_SPEF=$(call flat_spef,imc_chan,min)) \
	$(call flat_session,wrong_rc_views,func_aged,slow,REPORT_DIR=$(FLAT)/wrong_rc VIEWS=$(CHECK_VIEWS)) wait; \
	$(call flat_status,$(FLAT)/wrong_rc_func_aged_slow.log $(FLAT)/wrong_rc_views_func_aged_slow.log) \
	cat $(FLAT)/wrong_rc_func_aged_slow.log $(FLAT)/wrong_rc_views_func_aged_slow.log | grep '^figure\|^path' > $(FLAT)/wrong_rc_figures.txt; \
	python3 scripts/flat_compare.py --modes func_aged --corners slow --layout $(CHECK_CHAN)/$(CHECK_CHAN_STAGE).def $(if $(FLAT_START),--start $(FLAT_START)) $(FLAT)/wrong_rc_figures.txt $(FLAT_SIGNOFF) || status=1; \
	exit $$status

# MEASURED FIGURES
measure: $(CHECK_LAYOUTS) scripts/measure.tcl
	@mkdir -p $(CHECKS)/measure
	@status=0; \
	$(foreach level,imc_chan imc_top,$(foreach corner,slow fast, \
	  LEVEL=$(level) OUT=$(call level_dir,$(level)) CHAN_VIEWS=$(CHECK_VIEWS) THREADS=$(THREADS) STAGE=$(call level_stage,$(level)) ROUTED=$(CHECK_ROUTED) CORNER=$(corner) \
	  laypnr -exit scripts/measure.tcl > $(CHECKS)/measure/$(level)_$(corner).log 2>&1 || { tail -n 3 $(CHECKS)/measure/$(level)_$(corner).log; status=1; }; \
	  sed -n '/^figure  /,$$p' $(CHECKS)/measure/$(level)_$(corner).log;)) \
	exit $$status

# Failing case: the second partition moved 25 um south, which widens the
# channel above it past the limit.
measure-bad: $(TOP)/9_final.odb scripts/measure.tcl
	mkdir -p $(CHECKS)/measure
	awk '$$2 == "u_chan1" && $$3 == "imc_chan" { $$8 = $$8 - 25 * 1000 } { print }' $(TOP)/final.def > $(CHECKS)/measure/imc_top_moved.def
	LEVEL=imc_top OUT=$(TOP) CHAN_VIEWS=$(CHECK_VIEWS) THREADS=$(THREADS) STAGE=9_final ROUTED=1 CORNER=slow LAYOUT=$(CHECKS)/measure/imc_top_moved.def \
	  laypnr -exit scripts/measure.tcl > $(CHECKS)/measure/imc_top_moved.log 2>&1; code=$$?; \
	  grep 'channel\|Error' $(CHECKS)/measure/imc_top_moved.log; exit $$code
