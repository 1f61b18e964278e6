# Build of the partition imc_chan and the top imc_top.
# Stages are redone when the content of their inputs changes, not their dates.

CHAN := build/imc_chan
TOP := build/imc_top
CHAN_VIEWS := $(CHAN)/views
VIEW_FILES := $(CHAN_VIEWS)/imc_chan.lef $(CHAN_VIEWS)/imc_chan_slow.lib $(CHAN_VIEWS)/imc_chan_fast.lib
RTL = $(sort $(wildcard rtl/*.v))
INCLUDES = $(wildcard rtl/*.vh)
FLOW_COMMON := flow/common.tcl
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(patsubst %,$(SRAM_VIEWS)/lef/%.lef,$(SRAM_CELLS))
KIT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(patsubst %,$(SRAM_VIEWS)/gds/%.gds,$(SRAM_CELLS))

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so make sees a new date only then.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# CHANGES
# No change of a released design is open, so ECO_PATCH is empty. ECO 3
# (release 5.1) is written into the RTL, and its patch, maps and start
# fingerprints stay in eco/ as the record of that release, which is rebuilt
# from its own commit (b08cbdc).
ECO_PATCH :=

include tools/flow.mk
include tools/checks.mk
include tools/sim.mk
include tools/power.mk
include scripts/handoff.mk
include eco/eco.mk

.PHONY: all ci function function-chan function-top signoff signoff-chan signoff-top project-checks synth-chan floorplan-chan grid-chan gplace-chan place-chan cts-chan groute-chan route-chan final-chan \
        views-chan report-chan report-chan-final \
        synth-top floorplan-top grid-top gplace-top place-top cts-top groute-top route-top final-top \
        report-top report-top-final \
        register-names register-names-tag register-names-clash floorplan-check floorplan-check-top floorplan-plan floorplan-bad \
        gated-clocks gated-clocks-bad early early-chan early-top pictures breakdown clean-flow power-feed power-feed-check power-feed-check-bad fft-schedule fft-schedule-bad handoff \
        power-activity power-activity-bad trace-release trace-release-bad \
        unit-bad memory-turns-bad memory-stale-bad power-breakdown power-breakdown-bad power-breakdown-cut power-breakdown-changed \
        power-place power-place-top leakage leakage-bad leakage-missing leakage-cut \
        FORCE
FORCE:

all: final-chan views-chan final-top pictures

# GDS
# $(call stream,FOLDER,LEFS,CELL_GDS): the final DEF with its cells' layouts.
define stream
QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py -rd def=$(1)/final.def -rd lefs="$(2)" -rd gds="$(3)" \
  -rd map=$(PLATFORM)/sg13g2.map -rd out=$(1)/final.gds > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef

# PARTITION
synth-chan: $(CHAN)/synth.v
floorplan-chan: $(CHAN)/2_floorplan.odb
grid-chan: $(CHAN)/3_grid.odb
gplace-chan: $(CHAN)/4_gplace.odb
place-chan: $(CHAN)/5_place.odb report-chan
cts-chan: $(CHAN)/6_cts.odb
groute-chan: $(CHAN)/7_groute.odb
route-chan: $(CHAN)/8_route.odb
final-chan: $(CHAN)/final.gds report-chan-final
views-chan: $(CHAN_VIEWS)/imc_chan.lef

$(eval $(call stamp,$(CHAN)/synth.sha,$(RTL) $(INCLUDES) tools/synth.tcl scripts/register_names.py constraints/imc_chan.sdc))
$(CHAN)/synth.v: $(CHAN)/synth.sha
	$(call synthesize,imc_chan,)

$(eval $(call stamp,$(CHAN)/2_floorplan.sha,$(CHAN)/synth.v $(FLOW_COMMON) flow/imc_chan.tcl flow/floorplan_chan.tcl flow/scan_swap.tcl constraints/imc_chan.sdc))
$(CHAN)/2_floorplan.odb: $(CHAN)/2_floorplan.sha
	$(call layout,imc_chan,flow/floorplan_chan.tcl,$(CHAN)/2_floorplan.log)

$(eval $(call stamp,$(CHAN)/3_grid.sha,$(CHAN)/2_floorplan.odb $(FLOW_COMMON) flow/imc_chan.tcl flow/grid_chan.tcl))
$(CHAN)/3_grid.odb: $(CHAN)/3_grid.sha
	$(call layout,imc_chan,flow/grid_chan.tcl,$(CHAN)/3_grid.log)

$(eval $(call stamp,$(CHAN)/4_gplace.sha,$(CHAN)/3_grid.odb $(FLOW_COMMON) flow/imc_chan.tcl flow/place_global.tcl flow/spare_cells.tcl flow/scan_stitch.tcl constraints/imc_chan.sdc))
$(CHAN)/4_gplace.odb: $(CHAN)/4_gplace.sha
	$(call layout,imc_chan,flow/place_global.tcl,$(CHAN)/4_gplace.log)

$(eval $(call stamp,$(CHAN)/5_place.sha,$(CHAN)/4_gplace.odb $(FLOW_COMMON) flow/imc_chan.tcl flow/place_detail.tcl constraints/imc_chan.sdc $(LAYOUT_HOOKS)))
$(CHAN)/5_place.odb: $(CHAN)/5_place.sha
	$(call layout,imc_chan,flow/place_detail.tcl,$(CHAN)/5_place.log)

$(eval $(call stamp,$(CHAN)/6_cts.sha,$(CHAN)/5_place.odb $(FLOW_COMMON) flow/imc_chan.tcl flow/cts.tcl flow/macro_skew.tcl flow/trunk_imc_chan.tcl constraints/imc_chan.sdc $(LAYOUT_HOOKS)))
$(CHAN)/6_cts.odb: $(CHAN)/6_cts.sha
	$(call layout,imc_chan,flow/cts.tcl,$(CHAN)/6_cts.log)

$(eval $(call stamp,$(CHAN)/7_groute.sha,$(CHAN)/6_cts.odb $(FLOW_COMMON) flow/imc_chan.tcl flow/route_global.tcl constraints/imc_chan.sdc $(LAYOUT_HOOKS)))
$(CHAN)/7_groute.odb: $(CHAN)/7_groute.sha
	@mkdir -p $(CHAN)/reports
	$(call layout,imc_chan,flow/route_global.tcl,$(CHAN)/7_groute.log)

$(eval $(call stamp,$(CHAN)/8_route.sha,$(CHAN)/7_groute.odb $(FLOW_COMMON) flow/imc_chan.tcl flow/route_detail.tcl $(LAYOUT_HOOKS) constraints/imc_chan.sdc))
$(CHAN)/8_route.odb: $(CHAN)/8_route.sha
	$(call layout,imc_chan,flow/route_detail.tcl,$(CHAN)/8_route.log)

$(eval $(call stamp,$(CHAN)/8_trunk.sha,$(CHAN)/8_route.odb $(FLOW_COMMON) flow/imc_chan.tcl flow/route_trunk.tcl $(LAYOUT_HOOKS) constraints/imc_chan.sdc))
$(CHAN)/8_trunk.odb: $(CHAN)/8_trunk.sha
	$(call layout,imc_chan,flow/route_trunk.tcl,$(CHAN)/8_trunk.log)

$(eval $(call stamp,$(CHAN)/9_final.sha,$(CHAN)/8_trunk.odb $(FLOW_COMMON) flow/imc_chan.tcl flow/finish.tcl $(LAYOUT_HOOKS) constraints/imc_chan.sdc))
$(CHAN)/9_final.odb: $(CHAN)/9_final.sha
	$(call layout,imc_chan,flow/finish.tcl,$(CHAN)/9_final.log)

$(eval $(call stamp,$(CHAN)/gds.sha,$(CHAN)/9_final.odb flow/merge_gds.py))
$(CHAN)/final.gds: $(CHAN)/gds.sha
	$(call stream,$(CHAN),$(KIT_LEFS),$(KIT_GDS))

report-chan: $(CHAN)/reports/5_place_func_aged_slow.summary.rpt
report-chan-final: $(CHAN)/reports/9_final_func_aged_slow.summary.rpt
$(CHAN)/reports/%_func_aged_slow.summary.rpt: $(CHAN)/%.odb flow/report_stage.tcl
	@mkdir -p $(@D)
	$(call layout,imc_chan,flow/report_stage.tcl,$(CHAN)/reports/$*_func_aged_slow.log,STAGE=$* SIGNOFF_MODE=func_aged SIGNOFF_ROLE=slow)
	$(call layout,imc_chan,flow/report_stage.tcl,$(CHAN)/reports/$*_func_aged_fast.log,STAGE=$* SIGNOFF_MODE=func_aged SIGNOFF_ROLE=fast)

# Timing views and abstract of the routed partition, one corner a session.
# Each corner is timed on the parasitics that sign-off pairs with it: max RC
# for slow, min RC for fast and nominal for typical.
$(eval $(call stamp,$(CHAN_VIEWS)/views.sha,$(CHAN)/9_final.odb $(FLOW_COMMON) flow/abstract.tcl scripts/level_parasitics.tcl constraints/imc_chan.sdc))
$(CHAN_VIEWS)/imc_chan.lef: $(CHAN_VIEWS)/views.sha
	$(call level_parasitics,imc_chan,9_final,1,max,$(CHAN_VIEWS)/imc_chan_max.spef,$(CHAN_VIEWS)/imc_chan_max.v,$(CHAN_VIEWS)/max.log)
	$(call level_parasitics,imc_chan,9_final,1,min,$(CHAN_VIEWS)/imc_chan_min.spef,$(CHAN_VIEWS)/imc_chan_min.v,$(CHAN_VIEWS)/min.log)
	$(call level_parasitics,imc_chan,9_final,1,nom,$(CHAN_VIEWS)/imc_chan_nom.spef,$(CHAN_VIEWS)/imc_chan_nom.v,$(CHAN_VIEWS)/nom.log)
	$(call layout,imc_chan,flow/abstract.tcl,$(CHAN_VIEWS)/slow.log,CORNER=slow SPEF=$(CHAN_VIEWS)/imc_chan_max.spef)
	$(call layout,imc_chan,flow/abstract.tcl,$(CHAN_VIEWS)/fast.log,CORNER=fast SPEF=$(CHAN_VIEWS)/imc_chan_min.spef)
	$(call layout,imc_chan,flow/abstract.tcl,$(CHAN_VIEWS)/typ.log,CORNER=typ SPEF=$(CHAN_VIEWS)/imc_chan_nom.spef)
$(CHAN_VIEWS)/imc_chan_%.lib: $(CHAN_VIEWS)/imc_chan.lef ;

# TOP
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
grid-top: $(TOP)/3_grid.odb
gplace-top: $(TOP)/4_gplace.odb
place-top: $(TOP)/5_place.odb report-top
cts-top: $(TOP)/6_cts.odb
groute-top: $(TOP)/7_groute.odb
route-top: $(TOP)/8_route.odb
final-top: $(TOP)/final.gds report-top-final

$(eval $(call stamp,$(TOP)/synth.sha,$(RTL) $(INCLUDES) tools/synth.tcl scripts/register_names.py constraints/imc_top.sdc))
$(TOP)/synth.v: $(TOP)/synth.sha
	$(call synthesize,imc_top,imc_chan)

$(eval $(call stamp,$(TOP)/2_floorplan.sha,$(TOP)/synth.v $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl flow/floorplan_top.tcl flow/scan_swap.tcl constraints/imc_top.sdc))
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha
	$(call layout,imc_top,flow/floorplan_top.tcl,$(TOP)/2_floorplan.log)

$(eval $(call stamp,$(TOP)/3_grid.sha,$(TOP)/2_floorplan.odb $(FLOW_COMMON) flow/imc_top.tcl flow/grid_top.tcl))
$(TOP)/3_grid.odb: $(TOP)/3_grid.sha
	$(call layout,imc_top,flow/grid_top.tcl,$(TOP)/3_grid.log)

$(eval $(call stamp,$(TOP)/4_gplace.sha,$(TOP)/3_grid.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl flow/place_global.tcl flow/gated_groups.tcl flow/spare_cells.tcl flow/scan_stitch.tcl constraints/imc_top.sdc))
$(TOP)/4_gplace.odb: $(TOP)/4_gplace.sha
	$(call layout,imc_top,flow/place_global.tcl,$(TOP)/4_gplace.log)

$(eval $(call stamp,$(TOP)/5_place.sha,$(TOP)/4_gplace.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl flow/place_detail.tcl constraints/imc_top.sdc $(LAYOUT_HOOKS)))
$(TOP)/5_place.odb: $(TOP)/5_place.sha
	$(call layout,imc_top,flow/place_detail.tcl,$(TOP)/5_place.log)

$(eval $(call stamp,$(TOP)/6_cts.sha,$(TOP)/5_place.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl flow/cts.tcl flow/trunk_imc_top.tcl constraints/imc_top.sdc $(LAYOUT_HOOKS)))
$(TOP)/6_cts.odb: $(TOP)/6_cts.sha
	$(call layout,imc_top,flow/cts.tcl,$(TOP)/6_cts.log)

$(eval $(call stamp,$(TOP)/7_groute.sha,$(TOP)/6_cts.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl flow/route_global.tcl constraints/imc_top.sdc $(LAYOUT_HOOKS)))
$(TOP)/7_groute.odb: $(TOP)/7_groute.sha
	@mkdir -p $(TOP)/reports
	$(call layout,imc_top,flow/route_global.tcl,$(TOP)/7_groute.log)

$(eval $(call stamp,$(TOP)/8_route.sha,$(TOP)/7_groute.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl flow/route_detail.tcl $(LAYOUT_HOOKS) constraints/imc_top.sdc))
$(TOP)/8_route.odb: $(TOP)/8_route.sha
	$(call layout,imc_top,flow/route_detail.tcl,$(TOP)/8_route.log)

$(eval $(call stamp,$(TOP)/8_trunk.sha,$(TOP)/8_route.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl flow/route_trunk.tcl $(LAYOUT_HOOKS) constraints/imc_top.sdc))
$(TOP)/8_trunk.odb: $(TOP)/8_trunk.sha
	$(call layout,imc_top,flow/route_trunk.tcl,$(TOP)/8_trunk.log)

$(eval $(call stamp,$(TOP)/9_final.sha,$(TOP)/8_trunk.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl flow/finish.tcl $(LAYOUT_HOOKS) constraints/imc_top.sdc))
$(TOP)/9_final.odb: $(TOP)/9_final.sha
	$(call layout,imc_top,flow/finish.tcl,$(TOP)/9_final.log)

# The partition's own GDS comes first, and the kit's cells then overwrite
# their equal copies inside it.
$(eval $(call stamp,$(TOP)/gds.sha,$(TOP)/9_final.odb $(CHAN)/final.gds flow/merge_gds.py))
$(TOP)/final.gds: $(TOP)/gds.sha
	$(call stream,$(TOP),$(KIT_LEFS) $(CHAN_VIEWS)/imc_chan.lef,$(CHAN)/final.gds $(KIT_GDS))

report-top: $(TOP)/reports/5_place_func_aged_slow.summary.rpt
report-top-final: $(TOP)/reports/9_final_func_aged_slow.summary.rpt
$(TOP)/reports/%_func_aged_slow.summary.rpt: $(TOP)/%.odb $(VIEW_FILES) flow/report_stage.tcl
	@mkdir -p $(@D)
	$(call layout,imc_top,flow/report_stage.tcl,$(TOP)/reports/$*_func_aged_slow.log,STAGE=$* SIGNOFF_MODE=func_aged SIGNOFF_ROLE=slow)
	$(call layout,imc_top,flow/report_stage.tcl,$(TOP)/reports/$*_func_aged_fast.log,STAGE=$* SIGNOFF_MODE=func_aged SIGNOFF_ROLE=fast)

# PICTURES
PLACE_LAYERS := Metal1 Metal5 TopMetal1 TopMetal2
ROUTE_LAYERS := Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
pictures: doc/img/imc_chan_place.png doc/img/imc_top_place.png doc/img/imc_chan_final.png doc/img/imc_top_final.png
doc/img/imc_chan_place.png: $(CHAN)/5_place.odb flow/image.tcl
	$(call picture,imc_chan,$@,900,5_place,$(PLACE_LAYERS))
doc/img/imc_top_place.png: $(TOP)/5_place.odb flow/image.tcl
	$(call picture,imc_top,$@,600,5_place,$(PLACE_LAYERS))
doc/img/imc_chan_final.png: $(CHAN)/9_final.odb flow/image.tcl
	$(call picture,imc_chan,$@,900,final,$(ROUTE_LAYERS))
doc/img/imc_top_final.png: $(TOP)/9_final.odb flow/image.tcl
	$(call picture,imc_top,$@,600,final,$(ROUTE_LAYERS))

# The ECO levels whole, and the rerouted nets of each framed around them,
# while a change is open.
ECO_PICTURES := doc/img/imc_chan_eco_final.png doc/img/imc_top_eco_final.png doc/img/imc_chan_eco_nets.png doc/img/imc_top_eco_nets.png
ECO_NET_LAYERS := Metal1 Metal2 Metal3
ifneq ($(strip $(ECO_PATCH)),)
pictures: $(ECO_PICTURES)
endif
doc/img/imc_chan_eco_final.png: $(ECO_CHAN)/10_spare.odb flow/image.tcl
	$(call picture_in,imc_chan,$(ECO_CHAN),$@,900,final,$(ROUTE_LAYERS))
doc/img/imc_top_eco_final.png: $(ECO)/10_spare.odb flow/image.tcl
	$(call picture_in,imc_top,$(ECO),$@,600,final,$(ROUTE_LAYERS))
doc/img/imc_chan_eco_nets.png: $(ECO_CHAN)/10_spare.odb eco/image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=imc_chan OUT=$(ECO_CHAN) IMAGE=$@ IMAGE_WIDTH=900 STAGE=final IMAGE_LAYERS="$(ECO_NET_LAYERS)" \
	  openroad -no_splash -exit eco/image.tcl > $(ECO_CHAN)/nets_image.log 2>&1 || { tail -20 $(ECO_CHAN)/nets_image.log; exit 1; }
doc/img/imc_top_eco_nets.png: $(ECO)/10_spare.odb eco/image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=imc_top OUT=$(ECO) CHAN_VIEWS=$(ECO_TOP_VIEWS) IMAGE=$@ IMAGE_WIDTH=250 STAGE=final IMAGE_LAYERS="$(ECO_NET_LAYERS)" \
	  openroad -no_splash -exit eco/image.tcl > $(ECO)/nets_image.log 2>&1 || { tail -20 $(ECO)/nets_image.log; exit 1; }

# CHECKS

# Every register instance of both synthesized netlists bears its RTL name,
# and no name stands for two objects.
register-names: $(CHAN)/synth.v $(TOP)/synth.v scripts/register_names.py
	python3 scripts/register_names.py --check $(CHAN)/synth.v
	python3 scripts/register_names.py --check $(TOP)/synth.v

# Failing case: the first register of the partition keeps its tag.
register-names-tag: $(CHAN)/synth.v scripts/register_names.py
	@mkdir -p build/checks/names
	sed '0,/^\(  sg13g2_[a-z0-9_]*df[a-z0-9_]* \\[^ ]*\) /s//\1$$_DFF_PN0_ /' $(CHAN)/synth.v > build/checks/names/imc_chan_tag.v
	python3 scripts/register_names.py --check build/checks/names/imc_chan_tag.v

# Failing case: a wire of the partition bears the name of its first register.
register-names-clash: $(CHAN)/synth.v scripts/register_names.py
	@mkdir -p build/checks/names
	register=$$(sed -n '0,/^  sg13g2_[a-z0-9_]*df[a-z0-9_]* \(\\[^ ]*\) .*/s//\1/p' $(CHAN)/synth.v); \
	  test -n "$$register" && \
	  REGISTER="$$register" awk '!done && /^  wire / { print "  wire " ENVIRON["REGISTER"] " ;"; done = 1 } { print }' \
	  $(CHAN)/synth.v > build/checks/names/imc_chan_clash.v
	python3 scripts/register_names.py --check build/checks/names/imc_chan_clash.v

floorplan-check: $(CHAN)/5_place.odb
	$(call layout,imc_chan,scripts/floorplan_check.tcl,$(CHAN)/floorplan_check.log,STAGE=5_place)
	@grep '^FAIL\|^spares\|^pass: clock pins\|^pass: sram places: u_mem_ref\|^pass: partition repeat\|^pass: utilization' $(CHAN)/floorplan_check.log; tail -1 $(CHAN)/floorplan_check.log

# The top needs the routed partition, so it is not part of make ci.
floorplan-check-top: $(TOP)/5_place.odb
	$(call layout,imc_top,scripts/floorplan_check.tcl,$(TOP)/floorplan_check.log,STAGE=5_place)
	@grep '^FAIL\|^spares\|^region\|^pass: clock pins\|^pass: aspect\|^pass: repeat\|^pass: channels\|^pass: gap\|^pass: utilization' $(TOP)/floorplan_check.log; tail -1 $(TOP)/floorplan_check.log

# PLANNED TOP
# The top's outline is a top figure, but the top is placed only on the routed
# partition. CI therefore builds the top's floorplan stage alone, on an
# abstract and timing views of the placed partition, and holds it to the
# rules that apply at the floorplan.
PLAN := build/checks/plan
PLAN_VIEWS := $(PLAN)/views
PLAN_INPUTS := $(CHAN)/5_place.odb $(TOP)/synth.v scripts/plan_views.tcl $(FLOW_COMMON) flow/imc_chan.tcl flow/imc_top.tcl \
  flow/floorplan_top.tcl flow/scan_swap.tcl constraints/imc_chan.sdc constraints/imc_top.sdc

$(PLAN)/2_floorplan.def: $(PLAN_INPUTS)
	@mkdir -p $(PLAN_VIEWS)
	$(call layout,imc_chan,scripts/plan_views.tcl,$(PLAN_VIEWS)/slow.log,STAGE=5_place CORNER=slow PLAN_VIEWS=$(PLAN_VIEWS))
	$(call layout,imc_chan,scripts/plan_views.tcl,$(PLAN_VIEWS)/fast.log,STAGE=5_place CORNER=fast PLAN_VIEWS=$(PLAN_VIEWS))
	cp $(TOP)/synth.v $(PLAN)/synth.v
	$(call layout,imc_top,flow/floorplan_top.tcl,$(PLAN)/2_floorplan.log,OUT=$(PLAN) CHAN_VIEWS=$(PLAN_VIEWS))

floorplan-plan: $(PLAN)/2_floorplan.def
	$(call layout,imc_top,scripts/floorplan_check.tcl,$(PLAN)/floorplan_check.log,OUT=$(PLAN) CHAN_VIEWS=$(PLAN_VIEWS) STAGE=2_floorplan RULES=floorplan)
	@grep '^FAIL\|^pass: clock pins\|^pass: partition order\|^pass: aspect\|^pass: repeat\|^pass: channels\|^pass: gap' $(PLAN)/floorplan_check.log; tail -1 $(PLAN)/floorplan_check.log

# FLOORPLAN FAILING CASES
# One broken copy of a layout for each rule of the floorplan check, written
# by scripts/def_edit.tcl from the placed partition's DEF or the planned top's
# floorplan DEF. floorplan-bad passes only if every case fails, and on the
# FAIL line of its own rule. Component patterns are quoted so that the shell
# leaves them to the script.
FLOORPLAN_CASES := build/checks/floorplan
FLOORPLAN_BAD := keepout pin clock sram sram-orient check-ties repeat-chan utilization scan layers check \
  order orientation aspect repeat channel gap
floorplan_rule.keepout := keep-outs: no cell centre
floorplan_rule.pin := pin edges:
floorplan_rule.clock := clock pins: clk
floorplan_rule.sram := sram places: u_mem_ref and u_mem_tap side by side
floorplan_rule.sram-orient := sram places: u_mem_ana R0
floorplan_rule.check-ties := sram ties:
floorplan_rule.repeat-chan := partition repeat:
floorplan_rule.utilization := utilization:
floorplan_rule.scan := scan chains:
floorplan_rule.layers := routing layers: no pin above
floorplan_rule.check := spare cells: every spare input tied
floorplan_rule.order := partition order:
floorplan_rule.orientation := partition orientation: u_chan3
floorplan_rule.aspect := aspect:
floorplan_rule.repeat := repeat:
floorplan_rule.channel := channels:
floorplan_rule.gap := gap:
.PHONY: $(patsubst %,floorplan-%-bad,$(FLOORPLAN_BAD))

# $(call floorplan_case,CASE,LEVEL,DEF,EDITS,EXTRA_ENV)
define floorplan_case
@mkdir -p $(FLOORPLAN_CASES)
tclsh scripts/def_edit.tcl $(3) $(FLOORPLAN_CASES)/$(1).def $(4)
$(call layout,$(2),scripts/floorplan_check.tcl,$(FLOORPLAN_CASES)/$(1).log,LAYOUT=$(FLOORPLAN_CASES)/$(1).def $(5))
endef
chan_case = $(call floorplan_case,$(1),imc_chan,$(CHAN)/5_place.def,$(2))
plan_case = $(call floorplan_case,$(1),imc_top,$(PLAN)/2_floorplan.def,$(2),CHAN_VIEWS=$(PLAN_VIEWS) RULES=floorplan)
CHAN_CASE_INPUTS := $(CHAN)/5_place.odb scripts/def_edit.tcl scripts/floorplan_check.tcl
PLAN_CASE_INPUTS := $(PLAN)/2_floorplan.def scripts/def_edit.tcl scripts/floorplan_check.tcl

# Failing case: the first spare inverter moved 5 um below u_mem_ana, into
# its keep-out.
floorplan-keepout-bad: $(CHAN_CASE_INPUTS)
	$(call chan_case,keepout,-move-to spare_0_inv_1_0 '*u_mem_ana.u_sram' 100 -5)

# Failing case: rx_valid 5 um inside the west edge.
floorplan-pin-bad: $(CHAN_CASE_INPUTS)
	$(call chan_case,pin,-pin rx_valid 5 0)

# Failing case: clk 40 um north of mid-height, still on the east edge.
floorplan-clock-bad: $(CHAN_CASE_INPUTS)
	$(call chan_case,clock,-pin clk 0 40)

# Failing case: u_mem_ref one row north, off the south edge and out of line
# with u_mem_tap.
floorplan-sram-bad: $(CHAN_CASE_INPUTS)
	$(call chan_case,sram,-move '*u_mem_ref.u_sram' 0 3.78)

# Failing case: u_mem_ana mirrored about its vertical axis (MY), with its
# pins still facing south.
floorplan-sram-orient-bad: $(CHAN_CASE_INPUTS)
	$(call chan_case,sram-orient,-orient '*u_mem_ana.u_sram' FN)

# Failing case: the delay pin of u_mem_ana's SRAM off its tie-high.
floorplan-check-ties-bad: $(CHAN_CASE_INPUTS)
	$(call chan_case,check-ties,-disconnect '*u_mem_ana.u_sram' A_DLY)

# Failing case: the partition's die one row taller.
floorplan-repeat-chan-bad: $(CHAN_CASE_INPUTS)
	$(call chan_case,repeat-chan,-grow 3.78 0)

# Failing case: every third row taken out, as if the core were a third
# smaller.
floorplan-utilization-bad: $(CHAN_CASE_INPUTS)
	$(call chan_case,utilization,-drop-rows 3)

# Failing case: the scan input of the first flop in the nets' order taken off
# its net, which cuts its chain there.
floorplan-scan-bad: $(CHAN_CASE_INPUTS)
	$(call chan_case,scan,-disconnect 'u_*' SCD)

# Failing case: rx_valid on TopMetal2, above the partition's layers.
floorplan-layers-bad: $(CHAN_CASE_INPUTS)
	$(call chan_case,layers,-pin-layer rx_valid TopMetal2)

# Failing case: one input of the first spare NAND gate off its tie net.
floorplan-check-bad: $(CHAN_CASE_INPUTS)
	$(call chan_case,check,-disconnect spare_0_nand2_1_0 A)

# Failing case: u_chan1 and u_chan2 exchanged.
floorplan-order-bad: $(PLAN_CASE_INPUTS)
	$(call plan_case,order,-swap u_chan1 u_chan2)

# Failing case: u_chan3 mirrored about its horizontal axis (MX).
floorplan-orientation-bad: $(PLAN_CASE_INPUTS)
	$(call plan_case,orientation,-orient u_chan3 FS)

# Failing case: the die grown 200 um east, with its east pins.
floorplan-aspect-bad: $(PLAN_CASE_INPUTS)
	$(call plan_case,aspect,-grow 0 200)

# Failing case: the southern partition moved one row south, off the strap
# grid below the one before.
floorplan-repeat-bad: $(PLAN_CASE_INPUTS)
	$(call plan_case,repeat,-move u_chan3 0 -3.78)

# Failing case: the northern partition moved ten rows north, which keeps its
# repeat on the strap grid and widens its channel past 60 um. The die grows
# north with it, and the clock pins keep to its mid-height.
floorplan-channel-bad: $(PLAN_CASE_INPUTS)
	$(call plan_case,channel,-move u_chan0 0 37.8 -grow 37.8 0 -pin clk 0 18.9 -pin bus_clk 0 18.9)

# Failing case: the blockage between the partitions and the top column
# widened by 25 um.
floorplan-gap-bad: $(PLAN_CASE_INPUTS)
	$(call plan_case,gap,-widen 25)

floorplan-bad:
	@mkdir -p $(FLOORPLAN_CASES)
	@caught=0; missed=""; \
	$(foreach case,$(FLOORPLAN_BAD),rm -f $(FLOORPLAN_CASES)/$(case).log; \
	  if $(MAKE) --no-print-directory floorplan-$(case)-bad > $(FLOORPLAN_CASES)/$(case).make.log 2>&1; then \
	    missed="$$missed $(case)"; echo "$(case): passed"; \
	  elif grep -q '^FAIL: $(floorplan_rule.$(case))' $(FLOORPLAN_CASES)/$(case).log 2>/dev/null; then \
	    caught=$$((caught + 1)); echo "$(case):"; grep '^FAIL' $(FLOORPLAN_CASES)/$(case).log; \
	  else \
	    missed="$$missed $(case)"; echo "$(case): not on its own rule"; tail -n 5 $(FLOORPLAN_CASES)/$(case).make.log; \
	  fi;) \
	echo "floorplan cases: $$caught of $(words $(FLOORPLAN_BAD)) failed on their own rule"; \
	[ -z "$$missed" ] || { echo "not failed as expected:$$missed"; exit 1; }

# GATED CLOCKS
# Leaf wire, extent and skew of each clock gate's group in the top's
# coefficient store, read from one stage of the top from the clock tree on.
GATED_TOP ?= $(TOP)
GATED_VIEWS ?= $(CHAN_VIEWS)
GATED_STAGE ?= 9_final
GATED_SCOPE ?= u_coef_bank
GATED := build/checks/gated

gated-clocks: scripts/gated_clocks.tcl
	@mkdir -p $(GATED)
	$(call layout,imc_top,scripts/gated_clocks.tcl,$(GATED)/$(GATED_SCOPE)_$(GATED_STAGE).log,OUT=$(GATED_TOP) CHAN_VIEWS=$(GATED_VIEWS) STAGE=$(GATED_STAGE) SCOPE=$(GATED_SCOPE))
	@sed -n '/^gate /,$$p' $(GATED)/$(GATED_SCOPE)_$(GATED_STAGE).log

# Failing cases: a stage that was never written, and the clk reset
# synchronizer, which holds registers but no clock gate. Each must stop on its
# own error.
gated-clocks-bad: scripts/gated_clocks.tcl
	@mkdir -p $(GATED)
	@missed=""; \
	for case in "9_missing $(GATED_SCOPE) no database" "$(GATED_STAGE) u_rst_sync_clk no clock gate under"; do \
	  set -- $$case; stage=$$1; scope=$$2; shift 2; \
	  if $(MAKE) --no-print-directory gated-clocks GATED_STAGE=$$stage GATED_SCOPE=$$scope > $(GATED)/bad_$$scope.make.log 2>&1; then \
	    missed="$$missed $$scope/$$stage"; echo "$$scope at $$stage: passed"; \
	  elif grep -q "^Error: .*$$*" $(GATED)/$${scope}_$$stage.log; then \
	    echo "$$scope at $$stage:"; grep '^Error' $(GATED)/$${scope}_$$stage.log; \
	  else \
	    missed="$$missed $$scope/$$stage"; echo "$$scope at $$stage: not on its own error"; tail -n 5 $(GATED)/bad_$$scope.make.log; \
	  fi; \
	done; \
	[ -z "$$missed" ] || { echo "not failed as expected:$$missed"; exit 1; }

early: early-chan early-top
early-chan: $(CHAN)/4_gplace.odb
	signoff run signoff/imc_chan.toml --early $(CHAN)/4_gplace.def --out build/signoff/imc_chan.early
early-top: $(TOP)/synth.v
	signoff run signoff/imc_top.toml --early $(if $(wildcard $(TOP)/4_gplace.def),$(TOP)/4_gplace.def,$(TOP)/synth.v) --out build/signoff/imc_top.early

# AREA BREAKDOWN
# The partition synthesized with its units kept apart, and the cells of its
# final layout by origin.
BREAKDOWN := build/breakdown
BREAKDOWN_UNITS := chan_seq pfb_mac afb hbrot fft16 nrg nlms nlms_recip sfb chan_odly
breakdown: export KEEP_UNITS := $(BREAKDOWN_UNITS)
breakdown:
	$(call synthesize_units,imc_chan,$(BREAKDOWN),$(RTL))
	python3 scripts/area_breakdown.py $(BREAKDOWN)/units.rpt $(CHECK_STDCELL_LIB) \
	  $(if $(wildcard $(CHAN)/final.def),--def $(CHAN)/final.def) | tee $(BREAKDOWN)/breakdown.txt

# CANCELLER TIMING
# The canceller synthesized alone under its own constraints
# (constraints/nlms.sdc), at two lanes and 6.667 ns unless NLMS_TIMING_LANES
# and NLMS_TIMING_PERIOD say otherwise. summary.txt lists the worst slack of
# each endpoint group with its path. A shorter period compares the logic
# depth of two versions, since synthesis then cannot buy the time back with
# larger cells.
NLMS_TIMING_LANES ?= 2
NLMS_TIMING_PERIOD ?= 6.667
NLMS_TIMING := build/nlms_timing/lanes_$(NLMS_TIMING_LANES)_$(NLMS_TIMING_PERIOD)
NLMS_RTL := rtl/cg.v rtl/nlms.v rtl/nlms_recip.v

.PHONY: nlms-timing
nlms-timing: export PARAMETERS := NLMS_LANES=$(NLMS_TIMING_LANES)
nlms-timing: export UNIT_PERIOD := $(NLMS_TIMING_PERIOD)
nlms-timing:
	$(call synthesize_units,nlms,$(NLMS_TIMING),$(NLMS_RTL))
	python3 scripts/unit_timing.py $(NLMS_TIMING)/ends.rpt | tee $(NLMS_TIMING)/summary.txt

# FFT SCHEDULE
# The butterfly order in the FFT engine against the frame schedule: operands,
# drain and spectrum read, the shared multiplier and the energy unit's bins.
fft-schedule: rtl/fft16.v scripts/fft_schedule.py
	python3 scripts/fft_schedule.py rtl/fft16.v

# Failing case: every stage in index order, which asks the multiplier twice
# in four phases.
fft-schedule-bad: scripts/fft_schedule.py
	python3 scripts/fft_schedule.py rtl/fft16.v --index-order

# POWER ACTIVITY
# Where the workload's activity goes in RTL: clock gates, register edges,
# shared arithmetic and SRAM ports of partition 0 and the top's own logic.
# The tables are written for the lane count of ACTIVITY_LANES, and the
# partition netlist's SRAMs must show it.
ACTIVITY_LANES := 2
POWER_ACTIVITY = python3 scripts/power_activity.py --partition $(CHAN)/synth.v --top $(TOP)/synth.v \
  --period-ns $(PERIOD_NS) --end-ps $$(cat $(POWER_DIR)/workload.end) --lanes $(ACTIVITY_LANES)

power-activity: $(POWER_DIR)/activity.txt
$(POWER_DIR)/activity.txt: $(POWER_DIR)/workload.vcd $(CHAN)/synth.v $(TOP)/synth.v scripts/power_activity.py
	$(POWER_ACTIVITY) --vcd $< --out $@

# Failing case: the dump cut after half of its lines, so that it stops before
# the run's end.
power-activity-bad: $(POWER_DIR)/workload.vcd $(CHAN)/synth.v $(TOP)/synth.v
	@mkdir -p build/checks/power
	head -n $$(( $$(wc -l < $<) / 2 )) $< > build/checks/power/workload_cut.vcd
	$(POWER_ACTIVITY) --vcd build/checks/power/workload_cut.vcd --out build/checks/power/activity_cut.txt

# Failing case: the partition synthesized from a copy of the RTL with one MAC
# lane, whose canceller memories are single-port under one_lane, given to the
# two-lane tables. The script must stop on its lane check, before it reads
# the dump.
POWER_LANES := build/checks/power/one_lane

.PHONY: power-activity-lanes-bad
power-activity-lanes-bad: $(POWER_DIR)/workload.vcd $(TOP)/synth.v scripts/power_activity.py
	rm -rf $(POWER_LANES) && mkdir -p $(POWER_LANES)/rtl
	cp $(RTL) $(INCLUDES) $(POWER_LANES)/rtl/
	sed -i 's/^\(  parameter NLMS_LANES = \)2$$/\11/' $(POWER_LANES)/rtl/imc_chan.v
	grep -q '^  parameter NLMS_LANES = 1$$' $(POWER_LANES)/rtl/imc_chan.v
	$(call synthesize_into,imc_chan,,$(POWER_LANES)/synth,$(addprefix $(POWER_LANES)/,$(RTL)))
	! $(subst $(CHAN)/synth.v,$(POWER_LANES)/synth/synth.v,$(POWER_ACTIVITY)) --vcd $< \
	  --out $(POWER_LANES)/activity.txt 2> $(POWER_LANES)/activity.log
	grep "not those of two MAC lanes" $(POWER_LANES)/activity.log

# RELEASE TRACE
# Every testbench run on the release's RTL and on the current one, each with
# the trace top beside the same testbench and cases, compared at every clk
# and bus_clk edge from the release of both resets to the end of the run.
# The release is taken from its commit (TRACE_RELEASE), with the RTL part of
# the patch that the release applied there (TRACE_RELEASE_PATCH), if any.
# Release 6.0 has one lane, so its runs on the two-lane cases must finish
# but their verdict is not judged (TRACE_RELEASE_VERDICT). The differences
# that eight taps make after the first adapting frame, and ID, stand in
# TRACE_ALLOWED with a reason for each signal and run.
TRACE := build/trace
TRACE_RELEASE := 1f5d0b1
TRACE_RELEASE_PATCH :=
TRACE_RELEASE_VERDICT := ignore
TRACE_ALLOWED := tests/trace/release_6_0_allowed.txt
TRACE_COMPARE = python3 scripts/trace_compare.py $(TRACE)/release $(1) --runs "$(RUN)" \
  --release-verdict $(TRACE_RELEASE_VERDICT) $(if $(TRACE_ALLOWED),--allow $(TRACE_ALLOWED))

# An open change is traced on its patched copy, whose testbench reads the
# copy's cases on both sides. The change names the release it patches and
# its allowed differences in the variables above.
ifeq ($(strip $(ECO_PATCH)),)
TRACE_RTL := rtl
TRACE_BENCH := $(SIM_BENCH)
TRACE_CASES := bench-cases
else
TRACE_RTL := $(ECO_SRC)/rtl
TRACE_BENCH := $(ECO_SRC)/tb/imc_tb.sv
TRACE_CASES := $(ECO_SRC)/applied
trace-release trace-release-bad: SIM_PLUSARGS += +cases=$(ECO_SRC)/tests/cases/
endif

# A patch whose RTL part does not apply exactly stops here.
$(TRACE)/release_src/rtl: FORCE
	rm -rf $(TRACE)/release_src
	mkdir -p $(TRACE)/release_src
	git archive $(TRACE_RELEASE) rtl $(TRACE_RELEASE_PATCH) | tar -x -C $(TRACE)/release_src
	$(if $(TRACE_RELEASE_PATCH),awk '/^diff --git / { keep = ($$3 ~ /^a\/rtl\//) } keep' \
	  $(TRACE)/release_src/$(TRACE_RELEASE_PATCH) > $(TRACE)/release_src/rtl.patch)
	$(if $(TRACE_RELEASE_PATCH),grep -q '^+++ b/rtl/' $(TRACE)/release_src/rtl.patch)
	$(if $(TRACE_RELEASE_PATCH),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(TRACE)/release_src \
	  < $(TRACE)/release_src/rtl.patch)

# Both RTLs are simulated side by side, and the comparison judges their runs.
trace-release: $(TRACE_CASES) $(TRACE)/release_src/rtl
	@($(call trace_sim,$(TRACE)/release,$(TRACE)/release_src/rtl)) & \
	($(call trace_sim,$(TRACE)/current,$(TRACE_RTL),$(TRACE_BENCH))) & \
	wait
	$(call TRACE_COMPARE,$(TRACE)/current)

# Failing case: channel 0's first valid stage set instead of cleared while the
# grid is off, which puts one extra pulse on out0_valid after each lock.
trace-release-bad: $(TRACE_CASES) $(TRACE)/release_src/rtl
	rm -rf $(TRACE)/bad_src
	mkdir -p $(TRACE)/bad_src
	cp $(TRACE_RTL)/*.v $(TRACE_RTL)/*.vh $(TRACE)/bad_src
	sed -i "s/valid_stage\[0\] <= grid_on ? in_valid : 4'd0;/valid_stage[0] <= grid_on ? in_valid : 4'd1;/" \
	  $(TRACE)/bad_src/out_align.v
	! cmp -s $(TRACE_RTL)/out_align.v $(TRACE)/bad_src/out_align.v
	@($(call trace_sim,$(TRACE)/release,$(TRACE)/release_src/rtl)) & \
	($(call trace_sim,$(TRACE)/bad,$(TRACE)/bad_src,$(TRACE_BENCH))) & \
	wait
	$(call TRACE_COMPARE,$(TRACE)/bad)

# Failing case: flat timing's bus_clk to clk setup margin in func_aged at the
# slow corner lowered to 0.200 ns, below the 0.270 ns that a late bus_clk may
# take. The comparison must name that margin.
.PHONY: flat-crossing-bad
flat-crossing-bad:
	@mkdir -p $(FLAT)/crossing
	sed 's/^\(figure flat func_aged slow bus_clk_to_clk setup\) .*/\1 0.2000/' $(FLAT)/figures.txt > $(FLAT)/crossing/figures.txt
	! cmp -s $(FLAT)/figures.txt $(FLAT)/crossing/figures.txt
	! python3 scripts/flat_compare.py --layout $(CHECK_CHAN)/$(CHECK_CHAN_STAGE).def $(if $(FLAT_START),--start $(FLAT_START)) \
	  $(FLAT)/crossing/figures.txt $(FLAT_SIGNOFF) > $(FLAT)/crossing/compare.txt
	grep 'func_aged slow bus_clk_to_clk setup: +0.2000 ns, at least 0.270' $(FLAT)/crossing/compare.txt

# Failing case: the top's constraints with the cell that drives the enable of
# the coefficient store's analysis clock gate derated to eight times its late
# delay. Only paths into that gate's GATE pin lose slack, and its bus_clk to
# clk setup margin falls below the 0.270 ns that a late bus_clk may take. The
# comparison must name that pin, and nothing else may fail.
FLAT_GATE := u_coef_bank.u_cg_ana.u_gate
FLAT_GATE_BAD := $(FLAT)/gate_bad
.PHONY: flat-gate-bad
flat-gate-bad: $(FLAT_PARASITICS) scripts/flat_timing.tcl scripts/flat_compare.py
	@mkdir -p $(FLAT_GATE_BAD)
	{ cat constraints/imc_top.sdc; \
	  echo 'set gate_net [get_nets -of_objects [get_pins $(FLAT_GATE)/GATE]]'; \
	  echo 'if {[llength [get_pins -of_objects $$gate_net -filter "direction == input"]] != 1} { error "$(FLAT_GATE)/GATE shares its net" }'; \
	  echo 'set_timing_derate -late -cell_delay 8.0 [get_cells -of_objects [get_pins -of_objects $$gate_net -filter "direction == output"]]'; \
	} > $(FLAT_GATE_BAD)/imc_top.sdc
	@status=0; \
	$(call flat_session,gate_bad,func_aged,slow,REPORT_DIR=$(FLAT_GATE_BAD) SDC=$(FLAT_GATE_BAD)/imc_top.sdc) \
	$(call flat_session,gate_bad_views,func_aged,slow,REPORT_DIR=$(FLAT_GATE_BAD) SDC=$(FLAT_GATE_BAD)/imc_top.sdc VIEWS=$(CHECK_VIEWS)) wait; \
	$(call flat_status,$(FLAT)/gate_bad_func_aged_slow.log $(FLAT)/gate_bad_views_func_aged_slow.log) \
	exit $$status
	cat $(FLAT)/gate_bad_func_aged_slow.log $(FLAT)/gate_bad_views_func_aged_slow.log | grep '^figure\|^path' > $(FLAT_GATE_BAD)/figures.txt
	! python3 scripts/flat_compare.py --modes func_aged --corners slow --layout $(CHECK_CHAN)/$(CHECK_CHAN_STAGE).def \
	  $(if $(FLAT_START),--start $(FLAT_START)) $(FLAT_GATE_BAD)/figures.txt $(FLAT_SIGNOFF) > $(FLAT_GATE_BAD)/compare.txt
	sed -n '/^FAIL/,$$p' $(FLAT_GATE_BAD)/compare.txt
	grep -q '^  func_aged slow bus_clk_to_clk setup: .*, at least 0.270 (.* -> $(FLAT_GATE)/GATE)$$' $(FLAT_GATE_BAD)/compare.txt
	test $$(sed -n '/^FAIL/,$$p' $(FLAT_GATE_BAD)/compare.txt | grep -c '^  ') -eq 1

# SUPPLY FEED
# Sign-off feeds the top at both ends of each TopMetal2 strap on the block's
# edge. The committed list is compared with one written from the final layout.
power-feed: $(TOP)/9_final.odb scripts/power_feed.py
	python3 scripts/power_feed.py $(TOP)/final.def signoff/imc_top.feed.toml
power-feed-check: $(CHECK_TOP)/$(CHECK_TOP_STAGE).odb scripts/power_feed.py
	@mkdir -p $(CHECKS)/feed
	python3 scripts/power_feed.py $(CHECK_TOP)/final.def $(CHECKS)/feed/imc_top.feed.toml
	diff signoff/imc_top.feed.toml $(CHECKS)/feed/imc_top.feed.toml

# Failing case: the top's first TopMetal2 strap is missing from the layout.
power-feed-check-bad: $(TOP)/9_final.odb scripts/power_feed.py
	@mkdir -p build/checks/feed
	awk '/TopMetal2 [0-9]+ \+ SHAPE STRIPE/ && !done { done = 1; next } { print }' $(TOP)/final.def > build/checks/feed/imc_top_bad.def
	python3 scripts/power_feed.py build/checks/feed/imc_top_bad.def build/checks/feed/imc_top_bad.feed.toml
	diff signoff/imc_top.feed.toml build/checks/feed/imc_top_bad.feed.toml

# UNIT TESTBENCHES
# $(call unit_bench,RUN,FILE_LIST,TOP,PLUSARGS,PARAMETERS)
UNIT := build/unit
define unit_bench
unit_list.$(1) := $(2)
unit_top.$(1) := $(3)
unit_plusargs.$(1) := $(4)
unit_parameters.$(1) := $(5)
endef

$(eval $(call unit_bench,memory,tests/unit/chan/mem_2p256x32.f,mem_2p256x32_tb,,))
$(eval $(call unit_bench,memory_1p_lower,tests/unit/chan/mem_1p256x32.f,mem_1p256x32_tb,,CLEAR_HALF=0))
$(eval $(call unit_bench,memory_1p_upper,tests/unit/chan/mem_1p256x32.f,mem_1p256x32_tb,,CLEAR_HALF=1))
$(eval $(call unit_bench,nlms_1_lane,tests/unit/nlms/nlms.f,nlms_tb,,NLMS_LANES=1))
$(eval $(call unit_bench,nlms_2_lanes,tests/unit/nlms/nlms.f,nlms_tb,,NLMS_LANES=2))
$(eval $(call unit_bench,axil_regs_seed_1,tests/unit/top/axil_regs.f,axil_regs_tb,+seed=1,))
$(eval $(call unit_bench,axil_regs_seed_2,tests/unit/top/axil_regs.f,axil_regs_tb,+seed=2,))
$(eval $(call unit_bench,frame_ctrl_seed_1,tests/unit/top/frame_ctrl.f,frame_ctrl_tb,+seed=1,))
$(eval $(call unit_bench,frame_ctrl_seed_2,tests/unit/top/frame_ctrl.f,frame_ctrl_tb,+seed=2,))
$(eval $(call unit_bench,chan_bypass,tests/unit/chan/imc_chan.f,imc_chan_tb,+vectors=$(UNIT)/vectors/bypass,))
$(foreach seed,1 2 3 4,$(eval $(call unit_bench,chan_seed_$(seed),tests/unit/chan/imc_chan.f,imc_chan_tb,+vectors=$(UNIT)/vectors/seed_$(seed),)))
$(eval $(call unit_bench,chan_branch_sum,tests/unit/chan/imc_chan.f,imc_chan_tb,+vectors=$(UNIT)/vectors/branch_sum,))
$(eval $(call unit_bench,chan_protocol,tests/unit/chan/chan_protocol.f,chan_protocol_tb,+fault=none,))
$(eval $(call unit_bench,chan_reset,tests/unit/chan/chan_reset.f,chan_reset_tb,,))
$(eval $(call unit_bench,hbrot_seed_1,tests/unit/chan/hbrot.f,hbrot_tb,+seed=1,))
$(eval $(call unit_bench,hbrot_seed_2,tests/unit/chan/hbrot.f,hbrot_tb,+seed=2,))
$(eval $(call unit_bench,sfb_seed_1,tests/unit/chan/sfb.f,sfb_tb,+seed=1,))
$(eval $(call unit_bench,sfb_seed_2,tests/unit/chan/sfb.f,sfb_tb,+seed=2,))

UNIT_RUNS := memory memory_1p_lower memory_1p_upper nlms_1_lane nlms_2_lanes axil_regs_seed_1 axil_regs_seed_2 frame_ctrl_seed_1 frame_ctrl_seed_2 \
             chan_bypass chan_seed_1 chan_seed_2 chan_seed_3 chan_seed_4 chan_branch_sum chan_protocol chan_reset \
             hbrot_seed_1 hbrot_seed_2 \
             sfb_seed_1 sfb_seed_2

# The partition's stream runs take vectors from the reference model: the
# canceller bypassed, four seeds with adapting and tap-clear frames, and the
# largest branch sum of the specification (46,300).
VECTOR_SOURCES := tests/unit/chan/gen_chan_vectors.py $(wildcard model/*.py) rtl/coef_proto.vh
UNIT_VECTORS := $(UNIT)/vectors/bypass/out.hex $(foreach seed,1 2 3 4,$(UNIT)/vectors/seed_$(seed)/out.hex) \
                $(UNIT)/vectors/branch_sum/out.hex
unit-vectors: $(UNIT_VECTORS)

$(UNIT)/vectors/bypass/out.hex: $(VECTOR_SOURCES)
	python3 tests/unit/chan/gen_chan_vectors.py --out $(@D) --enable 0
$(UNIT)/vectors/seed_%/out.hex: $(VECTOR_SOURCES)
	python3 tests/unit/chan/gen_chan_vectors.py --out $(@D) --enable 1 --seed $*
$(UNIT)/vectors/branch_sum/out.hex: $(VECTOR_SOURCES)
	python3 tests/unit/chan/gen_chan_vectors.py --out $(@D) --branch-sum 46300

# Failing case: the first seed's vectors with one expected output changed,
# the two-port memory run with its port collision, the single-port one with
# both requesters in one cycle, and a run whose file list is missing. All
# four must be listed as misses.
$(eval $(call unit_bench,chan_wrong_output,tests/unit/chan/imc_chan.f,imc_chan_tb,+vectors=$(UNIT)/vectors/wrong_output,))
$(eval $(call unit_bench,memory_collision,tests/unit/chan/mem_2p256x32.f,mem_2p256x32_tb,+collide,))
$(eval $(call unit_bench,memory_1p_turns,tests/unit/chan/mem_1p256x32.f,mem_1p256x32_tb,+collide,CLEAR_HALF=1))
$(eval $(call unit_bench,memory_1p_stale,tests/unit/chan/mem_1p256x32.f,mem_1p256x32_tb,+stale,CLEAR_HALF=0))
$(eval $(call unit_bench,missing_list,tests/unit/chan/missing.f,imc_chan_tb,,))

$(UNIT)/vectors/wrong_output/out.hex: $(UNIT)/vectors/seed_1/out.hex
	rm -rf $(@D)
	cp -r $(<D) $(@D)
	sed -i '100{s/0$$/x/;s/[1-9a-f]$$/0/;s/x$$/1/}' $@

unit-bad: $(UNIT)/vectors/wrong_output/out.hex
	$(MAKE) --no-print-directory unit UNIT_RUNS="chan_wrong_output memory_collision memory_1p_turns memory_1p_stale missing_list"

# Failing case: both requesters of the single-port wrapper in one cycle. The
# run must miss, and on the wrapper's own check rather than on any other.
memory-turns-bad:
	! $(MAKE) --no-print-directory unit UNIT_RUNS=memory_1p_turns
	grep -m 1 "two operations in one cycle" $(UNIT)/memory_1p_turns.log

# Failing case: the canceller's two-lane run with the update shift of -6
# dropped from its counts, as if the near-zero stretch had never reached it.
# The run must miss on the shift check.
$(eval $(call unit_bench,nlms_shift_masked,tests/unit/nlms/nlms.f,nlms_tb,+mask_shift=-6,NLMS_LANES=2))

.PHONY: nlms-shift-bad
nlms-shift-bad:
	! $(MAKE) --no-print-directory unit UNIT_RUNS=nlms_shift_masked
	grep -m 1 "update shifts of a lane never taken" $(UNIT)/nlms_shift_masked.log

# LANE 1 MUTANTS
# Hand-made mutants of the second lane's datapath and shifter. Each patch is
# applied to a copy of the canceller, and its two-lane unit run must miss.
# The target fails if any mutant passes the unit test.
NLMS_MUTANTS := nlms_lane1_product_sign nlms_carry_save_bit nlms_lane1_left_shift nlms_lane1_tap_word nlms_lane1_over_im
NLMS_MUTANT_DIR := build/nlms_mutants
$(foreach mutant,$(NLMS_MUTANTS),$(eval $(call unit_bench,mutant_$(mutant),$(NLMS_MUTANT_DIR)/$(mutant)/nlms.f,nlms_tb,,NLMS_LANES=2)))

.PHONY: nlms-mutants
nlms-mutants:
	@survived=""; \
	for mutant in $(NLMS_MUTANTS); do \
	  folder=$(NLMS_MUTANT_DIR)/$$mutant; \
	  rm -rf $$folder && mkdir -p $$folder/rtl && cp rtl/nlms.v $$folder/rtl/ || exit 1; \
	  patch -s -p1 -d $$folder < tests/mutants/$$mutant.patch || exit 1; \
	  sed "s#^rtl/nlms.v#$$folder/rtl/nlms.v#" tests/unit/nlms/nlms.f > $$folder/nlms.f; \
	  grep -q "^$$folder/rtl/nlms.v" $$folder/nlms.f || exit 1; \
	  if $(MAKE) --no-print-directory unit UNIT_RUNS=mutant_$$mutant > $$folder/unit.log 2>&1; then \
	    survived="$$survived $$mutant"; echo "$$mutant survived"; \
	  else \
	    echo "$$mutant caught: $$(grep -m 1 '^nlms_tb: \|^ERROR' $(UNIT)/mutant_$$mutant.log)"; \
	  fi; \
	done; \
	[ -z "$$survived" ] || { echo "surviving mutants:$$survived"; exit 1; }

# Failing case: a patch that changes only a comment, which no test can catch.
# The target must report it as a survivor.
.PHONY: nlms-mutants-bad
nlms-mutants-bad:
	@mkdir -p $(NLMS_MUTANT_DIR)
	! $(MAKE) --no-print-directory nlms-mutants NLMS_MUTANTS=nlms_comment_only > $(NLMS_MUTANT_DIR)/bad.log 2>&1
	grep "^surviving mutants: nlms_comment_only$$" $(NLMS_MUTANT_DIR)/bad.log

# Failing case: a read of a word that neither the clear nor a write has set
# since the clear, which the single-port wrapper rejects.
memory-stale-bad:
	! $(MAKE) --no-print-directory unit UNIT_RUNS=memory_1p_stale
	grep -m 1 "neither cleared nor written since the clear" $(UNIT)/memory_1p_stale.log

# PROTOCOL CHECKS
# Failing cases: the protocol testbench with one rule of the partition's ports
# broken in each run. A run must fail, report its own error once and no other
# error of the protocol checks. The errors are quoted as the partition prints
# them, with the phase in which each fault is captured.
PROTOCOL_FAULTS := frm_start_alone smp_zero_alone strobe_with_clr frm_start_in_clear frm_start_off_grid \
                   smp_acc_off_grid smp_acc_missing smp_acc_before_lock control_change test_mode_change scan_en_alone
protocol_error.frm_start_alone := frm_start without smp_acc
protocol_error.smp_zero_alone := smp_zero without smp_acc
protocol_error.strobe_with_clr := sample strobe together with clr
protocol_error.frm_start_in_clear := frm_start while the partition clears
protocol_error.frm_start_off_grid := frm_start at the end of phase 11
protocol_error.smp_acc_off_grid := smp_acc at the end of phase 5, off the slot grid
protocol_error.smp_acc_missing := no smp_acc at the end of phase 11
protocol_error.smp_acc_before_lock := smp_acc without frm_start while the partition does not run
protocol_error.control_change := per-frame controls changed, seen at the end of phase 40
protocol_error.test_mode_change := test_mode changed while rst_n is high
protocol_error.scan_en_alone := scan_en without test_mode
$(foreach fault,$(PROTOCOL_FAULTS),$(eval $(call unit_bench,protocol_$(fault),tests/unit/chan/chan_protocol.f,chan_protocol_tb,+fault=$(fault),)))

.PHONY: bench-protocol-bad
bench-protocol-bad:
	@mkdir -p $(UNIT)
	@passed=0; failed=0; misses=""; caught=0; silent=""; \
	$(foreach fault,$(PROTOCOL_FAULTS),$(call unit_sim,protocol_$(fault)) \
	  if [ $$code -ne 0 ] && [ $$(grep -c "imc_chan: " $$log) -eq 1 ] && grep -qF "imc_chan: $(protocol_error.$(fault))" $$log; then \
	    caught=$$((caught + 1)); \
	  else \
	    silent="$$silent $(fault)"; grep -h "imc_chan: " $$log | head -n 3; \
	  fi;) \
	echo "protocol faults: $$caught of $(words $(PROTOCOL_FAULTS)) caught with their own error"; \
	[ -z "$$silent" ] || { echo "not caught as expected:$$silent"; exit 1; }

# SIGN-OFF
# Both levels from a clean tree to GDS, signed off partition first, and the
# project's own checks on the final layouts. Every step runs, one at a time,
# and the target fails if any of them did. An open change adds its ECO
# levels and their checks (eco/eco.mk).
signoff:
	rm -rf $(CHAN) $(TOP)
	$(MAKE) final-chan views-chan final-top pictures
	$(MAKE) -k -j1 signoff-chan signoff-top project-checks

signoff-chan:
	signoff run signoff/imc_chan.toml --out build/signoff/imc_chan
signoff-top:
	signoff run signoff/imc_top.toml --out build/signoff/imc_top

project-checks:
	$(MAKE) -k scan-shift trunk-report reset-crossing flat-timing measure reset-xcheck power-feed-check eq-chan-final \
	  floorplan-check floorplan-check-top trace-release

# POWER
# Sign-off's power of each level by unit and class, and the same table from
# the flow's own power session on the workload's activity at a layout stage
# (STAGE, default 5_place). POWER_SIGNOFF names another set of sign-off
# folders.
POWER := build/power
POWER_SIGNOFF ?= build/signoff
POWER_STAGE := $(or $(STAGE),5_place)
POWER_ROUTED := $(filter 9_final final,$(POWER_STAGE))
# The partition instance whose activity sign-off's power of imc_chan takes.
POWER_INSTANCE := dut.u_chan0
POWER_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(patsubst %,$(SRAM_VIEWS)/lib/%_typ_1p20V_25C.lib,$(SRAM_CELLS))
POWER_CHAN := $(POWER)/imc_chan_$(POWER_STAGE)
POWER_TOP := $(POWER)/imc_top_$(POWER_STAGE)

# $(call power_breakdown,FOLDER,LEVEL,OUT,OPTIONS)
power_breakdown = python3 scripts/power_breakdown.py $(1) --level $(2) $(addprefix --liberty ,$(POWER_LIBERTY)) --out $(3) $(4)
# $(call power_files,FOLDER): the tables of a power session instead of sign-off's.
power_files = --instances $(1)/$(POWER_TIMER)/instances.tsv --totals $(1)/$(POWER_TIMER)/totals.json \
  --netlist $(1)/netlist.v --activity $(1)/nets.tsv \
  --input-energy $(POWER_INPUT_ENERGY) --source "$(POWER_STAGE) on the workload, $(POWER_TIMER) timer"

power-breakdown:
	$(call power_breakdown,$(POWER_SIGNOFF)/imc_chan,imc_chan,$(POWER)/imc_chan.breakdown.txt,--clock clk)
	$(call power_breakdown,$(POWER_SIGNOFF)/imc_top,imc_top,$(POWER)/imc_top.breakdown.txt,\
	  --clock clk --clock bus_clk --partition imc_chan=$(POWER_SIGNOFF)/imc_chan)

# Failing cases: the partition's instance table cut after 60,000 rows, and
# the same table with the power of one SRAM doubled. Both must fail.
power-breakdown-bad:
	$(MAKE) --no-print-directory -k power-breakdown-cut power-breakdown-changed

power-breakdown-cut:
	mkdir -p $(POWER)/bad
	head -n 60000 $(POWER_SIGNOFF)/imc_chan/power/instances.tsv > $(POWER)/bad/cut.tsv
	$(call power_breakdown,$(POWER_SIGNOFF)/imc_chan,imc_chan,$(POWER)/bad/cut.breakdown.txt,\
	  --clock clk --instances $(POWER)/bad/cut.tsv)

power-breakdown-changed:
	mkdir -p $(POWER)/bad
	awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g '$$1 == "u_mem_syn.u_sram" { $$3 = $$3 + $$6; $$6 = 2 * $$6 } { print }' \
	  $(POWER_SIGNOFF)/imc_chan/power/instances.tsv > $(POWER)/bad/changed.tsv
	$(call power_breakdown,$(POWER_SIGNOFF)/imc_chan,imc_chan,$(POWER)/bad/changed.breakdown.txt,\
	  --clock clk --instances $(POWER)/bad/changed.tsv)

power-place: $(POWER_CHAN)/$(POWER_TIMER).breakdown.txt
power-place-top: $(POWER_TOP)/$(POWER_TIMER).breakdown.txt

$(POWER_CHAN)/netlist.v: $(CHAN)/$(POWER_STAGE).odb scripts/stage_netlist.tcl
	$(call power_netlist,imc_chan,$(POWER_STAGE),$@)
$(POWER_CHAN)/nets.tsv: $(POWER_CHAN)/netlist.v $(POWER_SIM_TOP_RTL) $(SIM_BENCH) scripts/power_saif.py | bench-cases
	$(call power_activity,$(POWER_CHAN),$(POWER_INSTANCE),$<)
$(POWER_CHAN)/$(POWER_TIMER)/instances.tsv: $(POWER_CHAN)/nets.tsv scripts/power_report.tcl $(if $(POWER_ROUTED),$(CHAN_VIEWS)/imc_chan.lef)
	$(call power_session,imc_chan,$(POWER_STAGE),$(POWER_CHAN),$(if $(POWER_ROUTED),SPEF=$(CHAN_VIEWS)/imc_chan_nom.spef))
$(POWER_CHAN)/$(POWER_TIMER).breakdown.txt: $(POWER_CHAN)/$(POWER_TIMER)/instances.tsv scripts/power_breakdown.py
	$(call power_breakdown,$(POWER_CHAN),imc_chan,$@,--clock clk $(call power_files,$(POWER_CHAN)))

# The top's own cells, with each partition at the figure of its sign-off.
$(POWER_TOP)/netlist.v: $(TOP)/$(POWER_STAGE).odb $(VIEW_FILES) scripts/stage_netlist.tcl
	$(call power_netlist,imc_top,$(POWER_STAGE),$@)
$(POWER_TOP)/nets.tsv: $(POWER_TOP)/netlist.v $(CHAN)/final.v $(POWER_SIM_TOP_RTL) $(SIM_BENCH) scripts/power_saif.py | bench-cases
	$(call power_activity,$(POWER_TOP),dut,$< $(CHAN)/final.v)
$(POWER_TOP)/nominal.spef: $(TOP)/$(POWER_STAGE).odb scripts/level_parasitics.tcl
	$(call level_parasitics,imc_top,$(POWER_STAGE),1,nom,$@,$(POWER_TOP)/nominal.v,$(POWER_TOP)/nominal.log)
$(POWER_TOP)/$(POWER_TIMER)/instances.tsv: $(POWER_TOP)/nets.tsv scripts/power_report.tcl $(POWER_SIGNOFF)/imc_chan/report.json \
                            $(if $(POWER_ROUTED),$(POWER_TOP)/nominal.spef)
	$(call power_session,imc_top,$(POWER_STAGE),$(POWER_TOP),PARTITION_REPORT=$(POWER_SIGNOFF)/imc_chan/report.json \
	  $(if $(POWER_ROUTED),SPEF=$(POWER_TOP)/nominal.spef))
$(POWER_TOP)/$(POWER_TIMER).breakdown.txt: $(POWER_TOP)/$(POWER_TIMER)/instances.tsv scripts/power_breakdown.py
	$(call power_breakdown,$(POWER_TOP),imc_top,$@,--clock clk --clock bus_clk \
	  --partition imc_chan=$(POWER_SIGNOFF)/imc_chan $(call power_files,$(POWER_TOP)))

# SRAM POWER
# Sign-off's power of the partition's SRAM macros by pin and arc, rerun from
# its own power script and inputs (SRAM_SIGNOFF, the partition's sign-off
# folder), recomputed from the kit's typical views, and set against each
# cycle's enable states of the workload on the current RTL and on each
# earlier release in SRAM_RELEASES. The partition and block figures follow
# with the macros charged per access, against those of release 2.1, whose
# sign-off figures are the power goals.
SRAM_POWER := build/sram_power
SRAM_SIGNOFF ?= $(POWER_SIGNOFF)/imc_chan
SRAM_SIGNOFF_TOP ?= $(POWER_SIGNOFF)/imc_top
SRAM_CURRENT := 7.0
SRAM_CURRENT_DEFINE := +define+SRAM_DUMP_TWO_LANES
SRAM_RELEASES := 4.0 2.1
SRAM_LIBERTY := $(patsubst %,$(SRAM_VIEWS)/lib/%_typ_1p20V_25C.lib,$(SRAM_CELLS))

# Each earlier release: its commit, the patch that its RTL takes, its clock
# period, the level of its block in the commit's record of sign-off figures,
# and the dump's define for two-port wrappers. Both have one lane, so their
# workload misses the outputs of the two-lane cases and may fail on data
# mismatches alone (sram_data_only). The stimulus and the testbench's bus
# traffic are the same as on the current RTL.
sram_commit.4.0 := fc3ff16
sram_period.4.0 := 6.667
sram_block.4.0 := imc_top
sram_define.4.0 := +define+SRAM_DUMP_TWO_PORT
sram_data_only.4.0 := yes
sram_commit.2.1 := 13910e9
sram_patch.2.1 := eco/release_2_1.patch
sram_period.2.1 := 7.35
sram_block.2.1 := imc_top_eco
sram_define.2.1 := +define+SRAM_DUMP_TWO_PORT
sram_data_only.2.1 := yes

# $(call sram_release,RELEASE): the release's RTL with its patch, its record
# of sign-off figures and its workload dump. The blank line keeps the
# commands of two releases apart in a foreach.
define sram_release
rm -rf $(SRAM_POWER)/$(1)
mkdir -p $(SRAM_POWER)/$(1)/src
git archive $(sram_commit.$(1)) rtl runs/signoff.csv $(sram_patch.$(1)) | tar -x -C $(SRAM_POWER)/$(1)/src
$(if $(sram_patch.$(1)),awk '/^diff / { keep = ($$3 ~ /^a\/rtl\//) } keep' \
  $(SRAM_POWER)/$(1)/src/$(sram_patch.$(1)) > $(SRAM_POWER)/$(1)/src/rtl.patch)
$(if $(sram_patch.$(1)),grep -q '^+++ b/rtl/' $(SRAM_POWER)/$(1)/src/rtl.patch)
$(if $(sram_patch.$(1)),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(SRAM_POWER)/$(1)/src \
  < $(SRAM_POWER)/$(1)/src/rtl.patch)
$(call sram_dump,$(SRAM_POWER)/$(1)/dump,$(SRAM_POWER)/$(1)/src/rtl,$(sram_define.$(1)),$(sram_period.$(1)),$(sram_data_only.$(1)))

endef

SRAM_RECORD = $(SRAM_POWER)/$(1)/src/runs/signoff.csv
SRAM_REPORT = python3 scripts/sram_power.py --signoff-power $(SRAM_SIGNOFF)/power $(addprefix --liberty ,$(SRAM_LIBERTY)) \
  --dump $(SRAM_CURRENT) $(SRAM_POWER)/current/sram_pins.vcd $(SRAM_POWER)/current/status.txt \
  --level-power $(SRAM_CURRENT) $(SRAM_SIGNOFF)/report.json $(SRAM_SIGNOFF_TOP)/report.json \
  $(foreach release,$(SRAM_RELEASES),--dump $(release) $(SRAM_POWER)/$(release)/dump/sram_pins.vcd \
    $(SRAM_POWER)/$(release)/dump/status.txt --level-power $(release) \
    $(call SRAM_RECORD,$(release)):imc_chan $(call SRAM_RECORD,$(release)):$(sram_block.$(release)))

.PHONY: sram-power sram-power-bad sram-power-period-bad
sram-power: bench-cases
	$(call sram_session,$(SRAM_SIGNOFF)/power,$(SRAM_POWER)/session)
	$(call sram_dump,$(SRAM_POWER)/current,rtl,$(SRAM_CURRENT_DEFINE))
	$(foreach release,$(SRAM_RELEASES),$(call sram_release,$(release)))
	$(SRAM_REPORT) --session $(SRAM_POWER)/session --out $(SRAM_POWER)/report.txt

# Failing case: the session's arcs without the section of u_mem_ana.
sram-power-bad: sram-power
	rm -rf $(SRAM_POWER)/bad
	mkdir -p $(SRAM_POWER)/bad
	cp $(SRAM_POWER)/session/macros.tsv $(SRAM_POWER)/session/pins.tsv $(SRAM_POWER)/bad
	awk '/^power: find power / { keep = ($$4 != "u_mem_ana.u_sram") } keep' \
	  $(SRAM_POWER)/session/arcs.txt > $(SRAM_POWER)/bad/arcs.txt
	! cmp -s $(SRAM_POWER)/session/arcs.txt $(SRAM_POWER)/bad/arcs.txt
	$(SRAM_REPORT) --session $(SRAM_POWER)/bad --out $(SRAM_POWER)/bad/report.txt

# Failing case: release 2.1's record with the partition's period at 150 MHz,
# so that its figures no longer belong to the 136 MHz dump.
sram-power-period-bad: sram-power
	sed '/^imc_chan,period_ns,/s/,[0-9.]*$$/,6.667/' $(call SRAM_RECORD,2.1) > $(SRAM_POWER)/2.1/period.csv
	! cmp -s $(call SRAM_RECORD,2.1) $(SRAM_POWER)/2.1/period.csv
	$(subst $(call SRAM_RECORD,2.1):imc_chan,$(SRAM_POWER)/2.1/period.csv:imc_chan,$(SRAM_REPORT)) \
	  --session $(SRAM_POWER)/session --out $(SRAM_POWER)/2.1/period_report.txt

# LEAKAGE
# Leakage of each level's final database at the slow corner (1.08 V, 125 C),
# the top with each partition at the figure of its own database.
# LEAKAGE_BUILD names another build folder.
LEAKAGE := build/leakage
LEAKAGE_BUILD ?= build

# $(call leakage,LEVEL,BUILD,REPORT,EXTRA_ENV)
define leakage
@mkdir -p $(dir $(3))
rm -f $(3)
$(call layout,$(1),scripts/leakage.tcl,$(3:.rpt=.log),DATABASE=$(2)/$(1)/9_final.odb REPORT=$(3) $(4))
grep -q '^leakage total:' $(3)
cat $(3)
endef

leakage:
	$(call leakage,imc_chan,$(LEAKAGE_BUILD),$(LEAKAGE)/imc_chan.rpt)
	$(call leakage,imc_top,$(LEAKAGE_BUILD),$(LEAKAGE)/imc_top.rpt,PARTITION_REPORT=$(LEAKAGE)/imc_chan.rpt)

# Failing cases: a build folder without databases, the top with the
# partition's report cut before its total, a kit folder without the SRAM
# Liberty, and classes that miss cells which the timer counts. The target
# passes only when every run stops with its own message.
leakage-bad: leakage
	! $(MAKE) --no-print-directory leakage-missing
	grep 'no database' $(LEAKAGE)/bad/missing.log
	! $(MAKE) --no-print-directory leakage-cut
	grep 'no total' $(LEAKAGE)/bad/imc_top.log
	! $(MAKE) --no-print-directory leakage-no-liberty
	grep 'no Liberty' $(LEAKAGE)/bad/no_liberty.log
	! $(MAKE) --no-print-directory leakage-no-class
	grep 'classes add to' $(LEAKAGE)/bad/no_class.log

leakage-missing:
	$(call leakage,imc_chan,$(LEAKAGE)/bad/empty,$(LEAKAGE)/bad/missing.rpt)

leakage-cut:
	@mkdir -p $(LEAKAGE)/bad
	grep -v '^leakage total:' $(LEAKAGE)/imc_chan.rpt > $(LEAKAGE)/bad/cut.rpt
	$(call leakage,imc_top,$(LEAKAGE_BUILD),$(LEAKAGE)/bad/imc_top.rpt,PARTITION_REPORT=$(LEAKAGE)/bad/cut.rpt)

# The partition with PDK_ROOT on an empty folder, so that its SRAMs find no
# Liberty, and with the scan flop named as the partition master, so that the
# timer counts the flops and no class holds them.
.PHONY: leakage-no-liberty leakage-no-class
leakage-no-liberty:
	$(call leakage,imc_chan,$(LEAKAGE_BUILD),$(LEAKAGE)/bad/no_liberty.rpt,PDK_ROOT=$(LEAKAGE)/bad/no_kit)

leakage-no-class:
	$(call leakage,imc_chan,$(LEAKAGE_BUILD),$(LEAKAGE)/bad/no_class.rpt,PARTITION_MASTER=sg13g2_sdfrbpq_1)

# CASES OF THE TESTBENCH
# The testbench reads the committed cases in tests/cases. Before a run they
# are compared with what the generator writes from the current model, so a
# model change without new cases stops here (make cases writes them).
CASES_CHECK := build/checks/cases

# $(call cases_compare,FOLDER): FOLDER against the generator's fresh cases.
define cases_compare
diff -r -q $(1) $(CASES_CHECK)/generated > $(CASES_CHECK)/$(notdir $(1)).diff \
  || { cat $(CASES_CHECK)/$(notdir $(1)).diff; echo "cases: $(1) differs from what tests/gen_cases.py writes"; exit 1; }
endef

.PHONY: bench-cases bench-cases-bad
bench-cases:
	@rm -rf $(CASES_CHECK) && mkdir -p $(CASES_CHECK)
	@python3 tests/gen_cases.py --out $(CASES_CHECK)/generated > $(CASES_CHECK)/generated.log
	@$(call cases_compare,tests/cases)
bench bench-verilator: bench-cases

# Failing case: the committed cases with one expected output word of the
# skip run changed. The comparison must fail.
bench-cases-bad: bench-cases
	cp -r tests/cases $(CASES_CHECK)/changed
	sed -i '100{s/0$$/x/;s/[1-9a-f]$$/0/;s/x$$/1/}' $(CASES_CHECK)/changed/skip.out.hex
	! cmp -s tests/cases/skip.out.hex $(CASES_CHECK)/changed/skip.out.hex
	$(call cases_compare,$(CASES_CHECK)/changed)

# Failing case: the cases written with the model at one lane, which leaves
# taps 4 to 7 of the workload at zero and has no lane 1 term to clamp. The
# generator must stop on both.
.PHONY: bench-cases-lanes-bad
bench-cases-lanes-bad:
	@rm -rf $(CASES_CHECK)/one_lane && mkdir -p $(CASES_CHECK)/one_lane
	! python3 tests/gen_cases.py --lanes 1 --out $(CASES_CHECK)/one_lane/cases > $(CASES_CHECK)/one_lane/generated.log \
	  2> $(CASES_CHECK)/one_lane/error.log
	grep "^workload: taps 4 to 7 are not written nonzero on every channel" $(CASES_CHECK)/one_lane/error.log
	grep "^fullscale: no imaginary update term of lane 1 lies above the clamp" $(CASES_CHECK)/one_lane/error.log

# SKIPPED UPDATES
# Failing case: the canceller without the skip, so that a slot whose error
# saturates still updates its taps. The skip run must fail on its outputs.
SKIP_BAD := build/tb_skip_bad
.PHONY: bench-skip-bad
bench-skip-bad: bench-cases
	@mkdir -p $(SKIP_BAD)
	sed 's/^\(      sft_upd_en <= mul_upd_en\) && !upd_skip;/\1;/' rtl/nlms.v > $(SKIP_BAD)/nlms.v
	! cmp -s rtl/nlms.v $(SKIP_BAD)/nlms.v
	$(MAKE) --no-print-directory bench SIM_DIR=$(SKIP_BAD) RUN=skip \
	  SIM_RTL="$(filter-out rtl/nlms.v,$(RTL)) $(SKIP_BAD)/nlms.v" \
	  || { grep -m 8 "^ERROR\|errors:\|^skipped" $(SKIP_BAD)/$(BENCH_LOG_PREFIX)-skip.log; exit 1; }

# LANE 1 CLAMP
# Failing case: the canceller without the positive clamp of lane 1's
# imaginary update term, sign-off's mutant 18 of imc_chan at release 7.0. The
# fullscale run must fail on its outputs.
CLAMP_BAD := build/tb_clamp_bad
.PHONY: bench-clamp-bad
bench-clamp-bad: bench-cases
	@rm -rf $(CLAMP_BAD)/rtl && mkdir -p $(CLAMP_BAD)/rtl
	cp rtl/nlms.v $(CLAMP_BAD)/rtl/
	patch -s -p1 -d $(CLAMP_BAD) < tests/mutants/nlms_lane1_over_im.patch
	! $(MAKE) --no-print-directory bench SIM_DIR=$(CLAMP_BAD) RUN=fullscale \
	  SIM_RTL="$(filter-out rtl/nlms.v,$(RTL)) $(CLAMP_BAD)/rtl/nlms.v"
	grep -m 4 "^ERROR" $(CLAMP_BAD)/$(BENCH_LOG_PREFIX)-fullscale.log

# RTL PROBES
# The testbench checks cfg_en and tap_clr on the top's own nets only when
# RTL_PROBES is defined, since the netlist runs of sign-off do not have those
# nets. The bad run leaves frame_ctrl's tap_clr output open and must fail.
PROBES := build/tb_probes
PROBES_BAD := build/tb_probes_bad
.PHONY: bench-probes bench-probes-bad
bench-probes: bench-cases
	$(MAKE) --no-print-directory bench SIM_DIR=$(PROBES) SIM_BENCH="+define+RTL_PROBES tb/imc_tb.sv"
	grep -h "checked at the partition ports" $(PROBES)/$(BENCH_LOG_PREFIX)-*.log

bench-probes-bad: bench-cases
	@mkdir -p $(PROBES_BAD)
	rm -f $(PROBES_BAD)/$(BENCH_LOG_PREFIX)-chirp.log
	sed 's/^\(    \.tap_clr  *\)(tap_clr),/\1(),/' rtl/imc_top.v > $(PROBES_BAD)/imc_top.v
	! cmp -s rtl/imc_top.v $(PROBES_BAD)/imc_top.v
	-$(MAKE) --no-print-directory bench SIM_DIR=$(PROBES_BAD) RUN=chirp SIM_BENCH="+define+RTL_PROBES tb/imc_tb.sv" \
	  SIM_RTL="$(filter-out rtl/imc_top.v,$(RTL)) $(PROBES_BAD)/imc_top.v"
	grep -m 3 -h "tap_clr .* at the partitions" $(PROBES_BAD)/$(BENCH_LOG_PREFIX)-chirp.log
	! grep -q "BENCH PASS" $(PROBES_BAD)/$(BENCH_LOG_PREFIX)-chirp.log

# MODEL DEPTH
# The model's depth at four and eight taps on the convergence study's input
# and on the workload case, written as the table of the specification.
.PHONY: depth-taps
depth-taps:
	python3 model/depth_taps.py --out doc/plan/depth_taps.rst

# SECOND LANE TAPS
# Failing case: port B of each partition's u_mem_tap, which takes the second
# lane's writes, given a zero word. The workload run with RTL_PROBES must
# fail on the tap writes of every channel.
TAPS_BAD := build/tb_taps_bad
.PHONY: bench-taps-bad
bench-taps-bad: bench-cases
	@mkdir -p $(TAPS_BAD)
	rm -f $(TAPS_BAD)/$(BENCH_LOG_PREFIX)-workload.log
	sed "/^  end else begin : two_lanes$$/,/^  end$$/s/^\(      \.b_din  *\)(tap_b_din),/\1(32'd0),/" rtl/imc_chan.v \
	  > $(TAPS_BAD)/imc_chan.v
	test "$$(diff rtl/imc_chan.v $(TAPS_BAD)/imc_chan.v | grep -c '^>')" = 1
	-$(MAKE) --no-print-directory bench SIM_DIR=$(TAPS_BAD) RUN=workload SIM_BENCH="+define+RTL_PROBES tb/imc_tb.sv" \
	  SIM_RTL="$(filter-out rtl/imc_chan.v,$(RTL)) $(TAPS_BAD)/imc_chan.v"
	test "$$(grep -c 'ERROR .*: channel [0-3] writes tap [4-7] only as zero' $(TAPS_BAD)/$(BENCH_LOG_PREFIX)-workload.log)" = 16
	! grep -q "BENCH PASS" $(TAPS_BAD)/$(BENCH_LOG_PREFIX)-workload.log

# RANDOM START STATE
# Every flop of both synthesized netlists without a reset starts from a drawn
# value, and each partition draws its own again when its reset falls. The
# workload and both runs with a clk reset in mid-frame run with five seeds.
UNRESET := build/verif/unreset
UNRESET_RUNS := workload reset_clk reset_both
UNRESET_SEEDS := 1 2 3 4 5
UNRESET_START = python3 scripts/unreset_start.py --partition $(CHAN)/synth.v --top $(TOP)/synth.v

.PHONY: unreset-start unreset-start-bad unreset-start-forced
unreset-start: $(CHAN)/synth.v $(TOP)/synth.v scripts/unreset_start.py bench-cases
	@mkdir -p $(UNRESET)
	$(UNRESET_START) --list $(UNRESET)/registers.txt --bench $(UNRESET)/unreset_start.sv
	$(call unreset_runs,$(UNRESET),$(UNRESET)/unreset_start.sv,$(UNRESET_RUNS),$(UNRESET_SEEDS))

# Failing case: the first held sample of partition 0 forced to a constant,
# which the analysis reads back and the pins show. The run must miss on the
# testbench's data comparison.
unreset-start-bad:
	! $(MAKE) --no-print-directory unreset-start-forced
	grep -m 1 " data mismatches" $(UNRESET)/forced/workload-1.log

unreset-start-forced: $(CHAN)/synth.v $(TOP)/synth.v scripts/unreset_start.py bench-cases
	@mkdir -p $(UNRESET)/forced
	$(UNRESET_START) --list $(UNRESET)/forced/registers.txt --bench $(UNRESET)/forced/unreset_start.sv \
	  --force "u_chan0.u_seq.g_held[0].data=32'h5a5a5a5a"
	$(call unreset_runs,$(UNRESET)/forced,$(UNRESET)/forced/unreset_start.sv,workload,1)

# MUTANT PROOFS
# The mutants that no run can catch, each applied to a copy of the RTL of the
# smallest unit that holds it and proved equal to it from reset. Mutants 99
# and 101 are named by the release 5.0 draw. Mutant 101 and the drain count
# need the partition's reset synchronizer and sequencer, whose clear follows
# every reset, so they are proved with them. The SRAM wrapper's test hold is
# proved with test_mode held at 0.
MUTANTS := build/checks/mutants
MUTANT_FFT := rtl/fft16.v rtl/cg.v
MUTANT_AFB := tests/mutants/afb_reset_env.v rtl/rst_sync.v rtl/rst_mux.v rtl/chan_seq.v rtl/afb.v rtl/cg.v
MUTANT_DRAIN := tests/mutants/fft16_reset_env.v rtl/rst_sync.v rtl/rst_mux.v rtl/chan_seq.v rtl/fft16.v rtl/cg.v
MUTANT_SRAM_LIB := $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eq-mutants eq-mutant-99 eq-mutant-101 eq-mutant-drain eq-mutant-test-hold eq-mutant-bad \
        eq-mutant-position-1 eq-mutant-afb-alone eq-mutant-drain-alone eq-mutant-test-hold-free
eq-mutants: eq-mutant-99 eq-mutant-101 eq-mutant-drain eq-mutant-test-hold

eq-mutant-99: tests/mutants/fft16_bottom_position_0.patch $(MUTANT_FFT)
	$(call eq_mutant,$(MUTANTS)/99,fft16,$<,$(MUTANT_FFT),scan_en: 0)

eq-mutant-101: tests/mutants/afb_read_branch_no_reset.patch $(MUTANT_AFB)
	$(call eq_mutant,$(MUTANTS)/101,afb_reset_env,$<,$(MUTANT_AFB),scan_en: 0$(comma) test_mode: 0)

eq-mutant-drain: tests/mutants/fft16_drain_count_no_reset.patch $(MUTANT_DRAIN)
	$(call eq_mutant,$(MUTANTS)/drain,fft16_reset_env,$<,$(MUTANT_DRAIN),scan_en: 0$(comma) test_mode: 0)

eq-mutant-test-hold: tests/mutants/mem_2p256x32_test_hold_a.patch rtl/mem_2p256x32.v
	$(call eq_mutant,$(MUTANTS)/test_hold,mem_2p256x32,$<,rtl/mem_2p256x32.v,test_mode: 0,$(MUTANT_SRAM_LIB))

# Failing cases: mutant 99's change on position 1, which the forward pass
# writes as a bottom result, mutant 101 in afb alone and the drain count in
# fft16 alone, where the clear and run are free inputs, and the test hold
# with test_mode free. Each must end with a difference.
eq-mutant-bad:
	! $(MAKE) --no-print-directory eq-mutant-position-1
	grep -qx different $(MUTANTS)/position_1/verdict
	! $(MAKE) --no-print-directory eq-mutant-afb-alone
	grep -qx different $(MUTANTS)/afb_alone/verdict
	! $(MAKE) --no-print-directory eq-mutant-drain-alone
	grep -qx different $(MUTANTS)/drain_alone/verdict
	! $(MAKE) --no-print-directory eq-mutant-test-hold-free
	grep -qx different $(MUTANTS)/test_hold_free/verdict

eq-mutant-position-1: tests/mutants/fft16_bottom_position_1.patch $(MUTANT_FFT)
	$(call eq_mutant,$(MUTANTS)/position_1,fft16,$<,$(MUTANT_FFT),scan_en: 0)

eq-mutant-afb-alone: tests/mutants/afb_read_branch_no_reset.patch
	$(call eq_mutant,$(MUTANTS)/afb_alone,afb,$<,rtl/afb.v rtl/cg.v,scan_en: 0)

eq-mutant-drain-alone: tests/mutants/fft16_drain_count_no_reset.patch $(MUTANT_FFT)
	$(call eq_mutant,$(MUTANTS)/drain_alone,fft16,$<,$(MUTANT_FFT),scan_en: 0)

eq-mutant-test-hold-free: tests/mutants/mem_2p256x32_test_hold_a.patch rtl/mem_2p256x32.v
	$(call eq_mutant,$(MUTANTS)/test_hold_free,mem_2p256x32,$<,rtl/mem_2p256x32.v,,$(MUTANT_SRAM_LIB))

# SIGN-OFF FUNCTION CHECKS
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
function: function-chan function-top
function-chan: bench-cases
	signoff run signoff/imc_chan.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/imc_chan.function
function-top: bench-cases
	signoff run signoff/imc_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/imc_top.function

# The committed cases against the generator, the FFT schedule check, the
# unit testbenches, the single-port wrapper's bad runs, the decision window
# testbench, the testbench with its RTL probes, the bad runs of the probes
# and of the partition's protocol checks, the trace of the pins and
# registers against release 5.1, the sign-off function checks of both
# levels, the flow through global placement of the partition, its
# equivalence with the RTL, the register names, the floorplan check, the
# planned top's floorplan with its outline failing cases and early sign-off
# of both levels. The trace needs the release commit, so a checkout without
# it fails there.
ci:
	$(MAKE) bench-cases fft-schedule unit memory-turns-bad memory-stale-bad bench-window bench-probes bench-probes-bad bench-protocol-bad
	$(MAKE) nlms-shift-bad nlms-mutants nlms-mutants-bad bench-cases-lanes-bad bench-taps-bad bench-clamp-bad
	$(MAKE) trace-release
	$(MAKE) -j2 function-chan function-top
	$(MAKE) gplace-chan eq-chan register-names floorplan-check floorplan-plan floorplan-bad early

clean-flow:
	rm -rf $(CHAN) $(TOP)
