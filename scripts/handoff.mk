# HAND-OFF
# The release folder for chip integration, built from the final layouts and
# their sign-off runs. Every input must exist: a missing one stops the target.

HANDOFF := build/handoff
HANDOFF_WORK := build/checks/handoff
HANDOFF_LEVELS := imc_chan imc_top
HANDOFF_MODES := func func_aged shift shift_aged
HANDOFF_ROLES := slow typ fast
HANDOFF_AGED_ROLES := slow fast
HANDOFF_TOLERANCE := 0.010
HANDOFF_AGREEMENT := 0.001                 # reference timing against sign-off

# LAYOUTS
# The final layouts of both levels. Another layout of imc_top, such as an
# ECO top, can be set with the four variables below. Flat timing and the
# trunk reports are those of the project checks of that top.
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_STAGE ?= 9_final
HANDOFF_TOP_SIGNOFF ?= build/signoff/imc_top/report.json
HANDOFF_CHECKS ?= build/checks
# The same for the partition, with the views that the top is timed with.
HANDOFF_CHAN ?= $(CHAN)
HANDOFF_CHAN_STAGE ?= 9_final
HANDOFF_CHAN_SIGNOFF ?= build/signoff/imc_chan/report.json
HANDOFF_CHAN_VIEWS ?= $(CHAN_VIEWS)
HANDOFF_VIEW_FILES = $(HANDOFF_CHAN_VIEWS)/imc_chan.lef $(HANDOFF_CHAN_VIEWS)/imc_chan_slow.lib $(HANDOFF_CHAN_VIEWS)/imc_chan_fast.lib
handoff_dir = $(if $(filter imc_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_CHAN))
handoff_stage = $(if $(filter imc_top,$(1)),$(HANDOFF_TOP_STAGE),$(HANDOFF_CHAN_STAGE))
handoff_layout = $(call handoff_dir,$(1))/$(call handoff_stage,$(1)).odb
handoff_signoff = $(if $(filter imc_top,$(1)),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_CHAN_SIGNOFF))
# The sessions' own OUT comes after the one that the layout and timing
# functions set, so the later assignment names the hand-off's folder.
handoff_env = OUT=$(call handoff_dir,$(1)) STAGE=$(call handoff_stage,$(1)) CHAN_VIEWS=$(HANDOFF_CHAN_VIEWS)
HANDOFF_CHECK_VARS := CHECK_TOP=$(HANDOFF_TOP) CHECK_TOP_STAGE=$(HANDOFF_TOP_STAGE) CHECKS=$(HANDOFF_CHECKS) \
  CHECK_CHAN=$(HANDOFF_CHAN) CHECK_CHAN_STAGE=$(HANDOFF_CHAN_STAGE) CHECK_VIEWS=$(HANDOFF_CHAN_VIEWS) FLAT_SIGNOFF=$(HANDOFF_CHAN_SIGNOFF) \
  $(if $(filter-out $(CHAN),$(HANDOFF_CHAN)),FLAT_START=$(CHAN)/final.def)
HANDOFF_FLAT := $(HANDOFF_CHECKS)/flat

# The RC corner that sign-off extracts for each timing corner. The hand-off's
# own SPEF of that RC corner serves every view, constraint and path list.
corner_rc = $(word 2,$(subst :, ,$(filter $(1):%,slow:max typ:nom fast:min)))
handoff_parasitics = $(HANDOFF)/spef/$(1)_$(call corner_rc,$(2)).spef
HANDOFF_SIGNOFF := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_signoff,$(level)))

HANDOFF_GDS := $(HANDOFF_LEVELS:%=$(HANDOFF)/gds/%.gds)
HANDOFF_NETLISTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level)_lvs.v)
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),$(HANDOFF)/sdc/$(level)_$(mode)_$(role).sdc)))
HANDOFF_LEF := $(HANDOFF_LEVELS:%=$(HANDOFF)/lef/%.lef)
# A timing view for every mode and corner that sign-off times. The typical
# corner is not aged.
HANDOFF_VIEWS := $(foreach mode,func shift,$(HANDOFF_ROLES:%=$(mode):%)) $(foreach mode,func_aged shift_aged,$(HANDOFF_AGED_ROLES:%=$(mode):%))
view_mode = $(word 1,$(subst :, ,$(1)))
view_role = $(word 2,$(subst :, ,$(1)))
HANDOFF_READBACK := $(subst :,_,$(HANDOFF_VIEWS))
HANDOFF_LIB := $(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/lib/$(level)_$(subst :,_,$(view)).lib))
HANDOFF_SPEF := $(foreach level,$(HANDOFF_LEVELS),$(foreach role,$(HANDOFF_ROLES),$(HANDOFF)/spef/$(level)_$(call corner_rc,$(role)).spef))
HANDOFF_PATHS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_AGED_ROLES:%=$(HANDOFF_WORK)/paths/$(level)_func_aged_%.txt))
# A hand-off of ECO layouts (HANDOFF_MASK_CHANGES = 1) lists the masks that
# differ from the release layouts of each level.
HANDOFF_MASK_CHANGES ?=
HANDOFF_REPORTS := $(HANDOFF)/reports/aged_timing.txt $(HANDOFF_LEVELS:%=$(HANDOFF)/reports/trunk_%.txt) \
  $(if $(HANDOFF_MASK_CHANGES),$(HANDOFF_LEVELS:%=$(HANDOFF)/reports/mask_changes_%.txt))
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_NETLISTS) $(HANDOFF_SDC) $(HANDOFF_LEF) $(HANDOFF_LIB) $(HANDOFF_SPEF) $(HANDOFF_REPORTS)

.PHONY: handoff handoff-gds handoff-netlists handoff-sdc handoff-views handoff-spef handoff-reports handoff-reference handoff-reference-bad handoff-readback handoff-readback-bad

handoff: $(HANDOFF)/MANIFEST.txt $(HANDOFF_WORK)/readback.txt
handoff-gds: $(HANDOFF_GDS)
handoff-netlists: $(HANDOFF_NETLISTS)
handoff-sdc: $(HANDOFF_SDC)
handoff-views: $(HANDOFF_LEF) $(HANDOFF_LIB)
handoff-spef: $(HANDOFF_SPEF)
handoff-reports: $(HANDOFF_REPORTS)
handoff-readback: $(HANDOFF_WORK)/readback.txt
handoff-reference: $(HANDOFF_READBACK:%=$(HANDOFF_WORK)/reference/%.log)

# SIGN-OFF INPUTS
$(HANDOFF_SIGNOFF):
	@echo "$@ is missing: the hand-off needs the sign-off run of that level"; exit 1

# GDS
$(HANDOFF)/gds/imc_chan.gds: $(HANDOFF_CHAN)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/gds/imc_top.gds: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# NETLISTS
# $(call handoff_netlist,LEVEL)
define handoff_netlist
$(HANDOFF)/netlist/$(1).v $(HANDOFF)/netlist/$(1)_lvs.v &: $(call handoff_layout,$(1)) scripts/handoff_netlist.tcl
	@mkdir -p $(HANDOFF)/netlist $(HANDOFF_WORK)/logs
	$$(call layout,$(1),scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/logs/netlist_$(1).log,$(call handoff_env,$(1)) TIMING_NETLIST=$(HANDOFF)/netlist/$(1).v LVS_NETLIST=$(HANDOFF)/netlist/$(1)_lvs.v)
	@grep -h 'instances' $(HANDOFF_WORK)/logs/netlist_$(1).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(level))))

# CONSTRAINTS
# $(call handoff_sdc,LEVEL,MODE,ROLE)
define handoff_sdc
$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc: $(call handoff_layout,$(1)) constraints/$(1).sdc $(call handoff_parasitics,$(1),$(3)) scripts/handoff_sdc.tcl $(if $(filter imc_top,$(1)),$(HANDOFF_VIEW_FILES))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/raw
	$$(call layout,$(1),scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(3).log,$(call handoff_env,$(1)) MODE=$(2) CORNER=$(3) PARASITICS=$(call handoff_parasitics,$(1),$(3)) RAW=$(HANDOFF_WORK)/raw/$(1)_$(2)_$(3).sdc SDC=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_sdc,$(level),$(mode),$(role))))))

# TIMING VIEWS
# One mode and corner a session; the functional session at the slow corner
# also writes the LEF.
# $(call handoff_view,LEVEL,MODE,ROLE)
define handoff_view
$(HANDOFF)/lib/$(1)_$(2)_$(3).lib $(if $(filter func_slow,$(2)_$(3)),$(HANDOFF)/lef/$(1).lef) &: $(call handoff_layout,$(1)) constraints/$(1).sdc \
  $(call handoff_parasitics,$(1),$(3)) scripts/handoff_views.tcl $(if $(filter imc_top,$(1)),$(HANDOFF_VIEW_FILES))
	@mkdir -p $(HANDOFF)/lib $(HANDOFF)/lef $(HANDOFF_WORK)/logs
	$$(call layout,$(1),scripts/handoff_views.tcl,$(HANDOFF_WORK)/logs/view_$(1)_$(2)_$(3).log,$(call handoff_env,$(1)) MODE=$(2) CORNER=$(3) PARASITICS=$(call handoff_parasitics,$(1),$(3)) VIEWS_OUT=$(HANDOFF)/lib $(if $(filter func_slow,$(2)_$(3)),LEF=$(HANDOFF)/lef/$(1).lef))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_view,$(level),$(call view_mode,$(view)),$(call view_role,$(view))))))

# PARASITICS
# The extraction function takes the top's folder from CHECK_TOP, which is set
# here to the hand-off's top.
# $(call handoff_spef,LEVEL,ROLE)
define handoff_spef
$(HANDOFF)/spef/$(1)_$(call corner_rc,$(2)).spef: CHECK_TOP = $(HANDOFF_TOP)
$(HANDOFF)/spef/$(1)_$(call corner_rc,$(2)).spef: CHECK_CHAN = $(HANDOFF_CHAN)
$(HANDOFF)/spef/$(1)_$(call corner_rc,$(2)).spef: CHECK_VIEWS = $(HANDOFF_CHAN_VIEWS)
$(HANDOFF)/spef/$(1)_$(call corner_rc,$(2)).spef: $(call handoff_layout,$(1)) scripts/level_parasitics.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/extracted
	$$(call level_parasitics,$(1),$(call handoff_stage,$(1)),1,$(call corner_rc,$(2)),$$@,$(HANDOFF_WORK)/extracted/$(1)_$(2).v,$(HANDOFF_WORK)/logs/spef_$(1)_$(2).log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_spef,$(level),$(role)))))

# REPORTS
# The flat figures and the trunk logs are remade, with the checks read from
# the hand-off's top, when a layout is newer. Flat timing and the trunk report
# fail while they find a miss, and that outcome is what the hand-off carries,
# so only a log without its figures or its verdict stops here.
$(HANDOFF_FLAT)/figures.txt $(HANDOFF_FLAT)/compare.txt &: $(call handoff_layout,imc_chan) $(call handoff_layout,imc_top) scripts/flat_timing.tcl \
  scripts/level_parasitics.tcl scripts/flat_compare.py $(HANDOFF_CHAN_SIGNOFF)
	$(MAKE) $(HANDOFF_CHECK_VARS) flat-timing || true
	grep -q '^figure flat ' $(HANDOFF_FLAT)/figures.txt
	grep -q '^PASS: \|^FAIL: ' $(HANDOFF_FLAT)/compare.txt
$(HANDOFF_CHECKS)/trunk/imc_chan.log: $(call handoff_layout,imc_chan) scripts/trunk_report.tcl
	$(MAKE) $(HANDOFF_CHECK_VARS) trunk-report-chan || true
$(HANDOFF_CHECKS)/trunk/imc_top.log: $(call handoff_layout,imc_top) scripts/trunk_report.tcl
	$(MAKE) $(HANDOFF_CHECK_VARS) trunk-report-top || true

# The masks that differ between each released level and the hand-off's, from
# the layer-by-layer comparison of their GDS files after the release GDS has
# matched its fingerprint.
$(HANDOFF)/reports/mask_changes_imc_chan.txt: $(CHAN)/final.gds $(HANDOFF_CHAN)/final.gds scripts/mask_diff.py
	@mkdir -p $(@D)
	$(MAKE) start-check-chan
	$(MASK_PYTHON) scripts/mask_diff.py $(CHAN)/final.gds $(HANDOFF_CHAN)/final.gds $(LAYER_PROPERTIES) $@.new $(ECO_MASKS)
	mv $@.new $@
$(HANDOFF)/reports/mask_changes_imc_top.txt: $(TOP)/final.gds $(HANDOFF_TOP)/final.gds scripts/mask_diff.py
	@mkdir -p $(@D)
	$(MAKE) start-check
	$(MASK_PYTHON) scripts/mask_diff.py $(TOP)/final.gds $(HANDOFF_TOP)/final.gds $(LAYER_PROPERTIES) $@.new $(ECO_MASKS)
	mv $@.new $@

$(HANDOFF)/reports/trunk_%.txt: $(HANDOFF_CHECKS)/trunk/%.log
	@mkdir -p $(@D)
	grep -q '^segments off the trunk rule: ' $<
	{ echo "Clock trunk report of $*, from $(call handoff_layout,$*) (make trunk-report)."; echo; \
	  grep -E '^(off rule|trunk nets|segments off)' $<; } > $@

# The path lists are timed in sign-off's timer, which the layout tool's
# differs from by 13 ps on the partition's worst SRAM read.
# $(call handoff_paths,LEVEL,ROLE)
define handoff_paths
$(HANDOFF_WORK)/paths/$(1)_func_aged_$(2).txt: $(call handoff_layout,$(1)) constraints/$(1).sdc $(call handoff_parasitics,$(1),$(2)) scripts/handoff_paths.tcl $(if $(filter imc_top,$(1)),$(HANDOFF_VIEW_FILES))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	$$(call reference_timing,$(1),scripts/handoff_paths.tcl,$(HANDOFF_WORK)/logs/paths_$(1)_$(2).log,$(call handoff_env,$(1)) MODE=func_aged CORNER=$(2) PARASITICS=$(call handoff_parasitics,$(1),$(2)) PATHS=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach role,$(HANDOFF_AGED_ROLES),$(eval $(call handoff_paths,$(level),$(role)))))

$(HANDOFF)/reports/aged_timing.txt: $(HANDOFF_SIGNOFF) $(HANDOFF_FLAT)/figures.txt $(HANDOFF_FLAT)/compare.txt $(HANDOFF_PATHS) scripts/handoff_report.py
	@mkdir -p $(@D)
	python3 scripts/handoff_report.py --flat $(HANDOFF_FLAT)/figures.txt --flat-verdict $(HANDOFF_FLAT)/compare.txt \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(call handoff_layout,$(level)) $(call handoff_signoff,$(level)) \
	    $(HANDOFF_WORK)/paths/$(level)_func_aged_slow.txt $(HANDOFF_WORK)/paths/$(level)_func_aged_fast.txt) \
	  --out $@

# FILE LIST
# Remade on every call, since the commit can change without any file, and
# replaced only when its content differs.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_SIGNOFF) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --out $@.new \
	  $(foreach level,$(HANDOFF_LEVELS),--source $(level) $(call handoff_layout,$(level)) $(call handoff_signoff,$(level))) \
	  --target handoff-gds $(HANDOFF_GDS) --target handoff-netlists $(HANDOFF_NETLISTS) \
	  --target handoff-sdc $(HANDOFF_SDC) --target handoff-views $(HANDOFF_LEF) $(HANDOFF_LIB) \
	  --target handoff-spef $(HANDOFF_SPEF) --target handoff-reports $(HANDOFF_REPORTS)
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# READ-BACK
# The top's abstract and constraints in a fresh timer session for every view,
# each with its own mode's view, compared with the top's sign-off figures.

# $(call handoff_readback,MODE,ROLE)
define handoff_readback
$(HANDOFF_WORK)/readback/$(1)_$(2).log: $(HANDOFF)/lef/imc_top.lef $(HANDOFF)/lib/imc_top_$(1)_$(2).lib $(HANDOFF)/sdc/imc_top_$(1)_$(2).sdc scripts/handoff_readback.tcl
	@mkdir -p $(HANDOFF_WORK)/readback/board_$(1)_$(2)
	$$(call layout,imc_top,scripts/handoff_readback.tcl,$$@.new,HANDOFF=$(HANDOFF) MODE=$(1) CORNER=$(2) SDC=$(HANDOFF)/sdc/imc_top_$(1)_$(2).sdc WORK=$(HANDOFF_WORK)/readback/board_$(1)_$(2))
	grep '^constrained' $$@.new
	mv $$@.new $$@
endef
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_readback,$(call view_mode,$(view)),$(call view_role,$(view)))))

# REFERENCE TIMING
# Each port's own slack of every kind on the whole final top, with the
# hand-off's SPEF and the project's constraints read as sign-off reads them.
# It stands in where sign-off's report names no figure for a port, once it
# agrees with every figure that the report does name.
# $(call handoff_reference,MODE,ROLE)
define handoff_reference
$(HANDOFF_WORK)/reference/$(1)_$(2).log: $(call handoff_layout,imc_top) constraints/imc_top.sdc $(call handoff_parasitics,imc_top,$(2)) scripts/handoff_reference.tcl $(HANDOFF_VIEW_FILES)
	$$(call reference_timing,imc_top,scripts/handoff_reference.tcl,$$@.new,$(call handoff_env,imc_top) MODE=$(1) CORNER=$(2) PARASITICS=$(call handoff_parasitics,imc_top,$(2)))
	grep -q '^reference ' $$@.new
	mv $$@.new $$@
endef
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_reference,$(call view_mode,$(view)),$(call view_role,$(view)))))

$(HANDOFF_WORK)/readback.txt: $(HANDOFF_READBACK:%=$(HANDOFF_WORK)/readback/%.log) $(HANDOFF_READBACK:%=$(HANDOFF_WORK)/reference/%.log) \
  $(HANDOFF_TOP_SIGNOFF) scripts/handoff_compare.py
	python3 scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) --agreement $(HANDOFF_AGREEMENT) $(HANDOFF_TOP_SIGNOFF) \
	  $(HANDOFF_READBACK:%=$(HANDOFF_WORK)/readback/%.log) $(HANDOFF_READBACK:%=$(HANDOFF_WORK)/reference/%.log) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Failing case: the input delays of rx0_i[0] are taken out of a copy of the
# functional constraints.
handoff-readback-bad: $(HANDOFF)/lef/imc_top.lef $(HANDOFF)/lib/imc_top_func_slow.lib $(HANDOFF)/sdc/imc_top_func_slow.sdc scripts/handoff_readback.tcl
	mkdir -p $(HANDOFF_WORK)/readback/board_cut
	grep -v 'set_input_delay .*get_ports {rx0_i\[0\]}' $(HANDOFF)/sdc/imc_top_func_slow.sdc > $(HANDOFF_WORK)/readback/imc_top_func_slow_cut.sdc
	$(call layout,imc_top,scripts/handoff_readback.tcl,$(HANDOFF_WORK)/readback/cut.log,HANDOFF=$(HANDOFF) MODE=func CORNER=slow SDC=$(HANDOFF_WORK)/readback/imc_top_func_slow_cut.sdc WORK=$(HANDOFF_WORK)/readback/board_cut)

# Failing case: the reference of func at the slow corner is timed with the
# min-RC SPEF, so it no longer agrees with sign-off.
handoff-reference-bad: $(call handoff_layout,imc_top) $(call handoff_parasitics,imc_top,fast) scripts/handoff_reference.tcl \
  $(HANDOFF_WORK)/readback/func_slow.log $(HANDOFF_TOP_SIGNOFF) scripts/handoff_compare.py
	$(call reference_timing,imc_top,scripts/handoff_reference.tcl,$(HANDOFF_WORK)/reference/wrong_rc/func_slow.log,$(call handoff_env,imc_top) MODE=func CORNER=slow PARASITICS=$(call handoff_parasitics,imc_top,fast))
	python3 scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) --agreement $(HANDOFF_AGREEMENT) $(HANDOFF_TOP_SIGNOFF) \
	  $(HANDOFF_WORK)/readback/func_slow.log $(HANDOFF_WORK)/reference/wrong_rc/func_slow.log
