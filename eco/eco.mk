# Included by the Makefile: the ECO stages on the routed partition and top.
ECO_TARGETS := eco-src synth-eco synth-eco-chan eco-cones eco-cones-chan eco-chan eco-views-chan eco-top report-eco report-eco-chan \
               eq-eco eq-eco-bad eq-eco-chan bench-eco unit-eco project-checks-eco function-eco function-eco-chan early-eco \
               eco-map-bad eco-map-bad-chan eco-top-cells eco-frozen-cells mask-diff mask-diff-chan mask-diff-bad start-check \
               start-check-chan start-check-bad signoff-eco-chan signoff-eco-top
.PHONY: $(ECO_TARGETS)

# THE CHANGE
# A change to a released design names its patch of rtl/, tb/, tests/ and
# model/ (ECO_PATCH). A metal-only change from the spare cells also names the
# map of each level that it touches (ECO_CHAN_MAP, ECO_MAP) and the
# fingerprint of each released GDS (CHAN_START_FINGERPRINT,
# START_FINGERPRINT). With ECO_LAYERS the rerouted nets keep to those routing
# layers and every other wire is held. Each ECO level has its own sign-off
# configuration.
ECO_PATCH ?=
ECO_MAP ?=
ECO_CHAN_MAP ?=
START_FINGERPRINT ?=
CHAN_START_FINGERPRINT ?=
ECO_LAYERS ?=
ECO_MASKS ?=
ECO_SIGNOFF ?= signoff/imc_top_eco.toml
ECO_CHAN_SIGNOFF ?= signoff/imc_chan_eco.toml

# TEST CHANGE
# While no patch is open, ECO_TEST=1 opens a test change, so that the
# failing cases below can be run: an inverter from the spare cells in front
# of one register's D pin at each level, u_nlms.power[30] in the partition
# and u_axil_regs.read_hold[8] in the top (eco/test). It is never released. Its
# start fingerprints are written from the rebuilt release GDS, so that the
# start check passes and only its failing case fails.
ECO_TEST ?=
ECO_TEST_DIR := build/eco_test
ifeq ($(ECO_TEST)$(strip $(ECO_PATCH)),1)
ECO_PATCH := eco/test/invert.patch
ECO_CHAN_MAP := eco/test/invert_chan.map
ECO_MAP := eco/test/invert_top.map
CHAN_START_FINGERPRINT := $(ECO_TEST_DIR)/imc_chan.fingerprint
START_FINGERPRINT := $(ECO_TEST_DIR)/imc_top.fingerprint
ECO_LAYERS := Metal2-Metal3
ECO_MASKS := Metal1 Via1 Metal2 Via2 Metal3
endif

# TEST CHANGE MAPS
# Written from the release layouts' routed databases. In each scope the
# register is taken whose D net (one driver, one load) and whose spare's tie
# net have no wire above Metal3, with the least new wire to a free spare. The
# top's scope is the read data register, which loads a plain D on its gated
# clock, so that one XOR in the RTL inverts a bit. The patch is written by
# hand for the registers chosen. Failing case: u_nlms.e_valid, the earlier
# endpoint, whose D net runs on Metal4 in release 6.0.
ECO_TEST_CHAN_SCOPE := u_nlms.*
ECO_TEST_TOP_SCOPE := u_axil_regs.read_hold*
ECO_TEST_REACH := 100
eco_test_pick = $(call layout,$(1),eco/test/pick_endpoint.tcl,$(2),START=build/$(1)/9_final.odb SPARE=$(3) SCOPE='$(4)' \
  REACH=$(ECO_TEST_REACH) NET=eco_test_inverted MAP=$(5))
eco-test-maps: $(CHAN)/9_final.odb $(TOP)/9_final.odb eco/test/pick_endpoint.tcl
	@mkdir -p $(ECO_TEST_DIR)
	$(call eco_test_pick,imc_chan,$(ECO_TEST_DIR)/pick_chan.log,sg13g2_inv_1,$(ECO_TEST_CHAN_SCOPE),eco/test/invert_chan.map)
	grep '^pick:' $(ECO_TEST_DIR)/pick_chan.log
	$(call eco_test_pick,imc_top,$(ECO_TEST_DIR)/pick_top.log,sg13g2_nor2_1,$(ECO_TEST_TOP_SCOPE),eco/test/invert_top.map)
	grep '^pick:' $(ECO_TEST_DIR)/pick_top.log
eco-test-maps-bad: $(CHAN)/9_final.odb eco/test/pick_endpoint.tcl
	@mkdir -p $(ECO_TEST_DIR)
	! $(call eco_test_pick,imc_chan,$(ECO_TEST_DIR)/pick_bad.log,sg13g2_inv_1,u_nlms.e_valid,$(ECO_TEST_DIR)/bad.map)
	grep -E '^pick: u_nlms.e_valid rejected, D net \S+ has wire on Metal4' $(ECO_TEST_DIR)/pick_bad.log
	grep -F 'pick: no register of u_nlms.e_valid can take a spare' $(ECO_TEST_DIR)/pick_bad.log
.PHONY: eco-test-maps eco-test-maps-bad

ECO := build/imc_top_eco
ECO_CHAN := build/imc_chan_eco
ECO_CHAN_VIEWS := $(ECO_CHAN)/views
ECO_SRC := build/eco/src
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_CONES := $(ECO)/cones
ECO_CHAN_CONES := $(ECO_CHAN)/cones
ECO_STAGE := 10_spare
# The partition that the ECO top holds: the ECO partition where the change
# has one, else the release partition.
ECO_TOP_CHAN := $(if $(strip $(ECO_CHAN_MAP)),$(ECO_CHAN),$(CHAN))
ECO_TOP_VIEWS := $(ECO_TOP_CHAN)/views

ifeq ($(strip $(ECO_PATCH)),)

# NO CHANGE OPEN
# Every ECO target stops here rather than build or check a change that does
# not exist.
$(ECO_TARGETS):
	@echo "ECO: no patch is open (ECO_PATCH is empty), so $@ has nothing to build or check"; exit 1

else

eco_need = @test -n "$(2)" || { echo "ECO: $@ needs $(1), which is empty"; exit 1; }

eco-src: $(ECO_SRC)/applied
synth-eco: $(ECO)/synth.v
synth-eco-chan: $(ECO_CHAN)/synth.v
eco-chan: $(ECO_CHAN)/final.gds report-eco-chan
eco-views-chan: $(ECO_CHAN_VIEWS)/imc_chan.lef
eco-top: $(ECO)/final.gds report-eco

# PATCHED COPY
# A patch that does not apply exactly stops here. The list of the patched
# files' checksums is what later stages depend on. The copy's cases are
# written by the copy's own model and generator.
ECO_COPIED = $(RTL) $(INCLUDES) tb/imc_tb.sv $(wildcard tests/unit/*/*.sv) tests/gen_cases.py $(wildcard model/*.py)
$(eval $(call stamp,$(ECO_SRC)/patch.sha,$(ECO_COPIED) $(ECO_PATCH)))
$(ECO_SRC)/applied: $(ECO_SRC)/patch.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/unit tests/gen_cases.py $(ECO_SRC)/tests/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_SRC)/patch.log 2>&1 \
	  || { cat $(ECO_SRC)/patch.log; echo "ECO: $(ECO_PATCH) does not apply"; exit 1; }
	cat $(ECO_SRC)/patch.log
	python3 $(ECO_SRC)/tests/gen_cases.py > $(ECO_SRC)/cases.log
	cd $(ECO_SRC) && sha256sum rtl/* tb/* > applied

# SYNTHESIS OF THE COPY
$(eval $(call stamp,$(ECO_CHAN)/synth.sha,$(ECO_SRC)/applied $(INCLUDES) tools/synth.tcl scripts/register_names.py constraints/imc_chan.sdc))
$(ECO_CHAN)/synth.v: $(ECO_CHAN)/synth.sha
	$(call synthesize_into,imc_chan,,$(ECO_CHAN),$(ECO_RTL))

$(eval $(call stamp,$(ECO)/synth.sha,$(ECO_SRC)/applied $(INCLUDES) tools/synth.tcl scripts/register_names.py constraints/imc_top.sdc))
$(ECO)/synth.v: $(ECO)/synth.sha
	$(call synthesize_into,imc_top,imc_chan,$(ECO),$(ECO_RTL))

# TESTBENCHES OF THE COPY
# RTL_PROBES adds the checks on the top's own nets, which only the RTL has.
# The copy's testbench reads the cases that the copy's generator wrote.
ECO_RUNS ?= $(SIM_RUNS)
bench-eco: $(ECO_SRC)/applied
	$(MAKE) -f tools/sim.mk bench SIM_DIR=build/tb_eco SIM_RTL="$(ECO_RTL)" \
	  SIM_BENCH="+define+RTL_PROBES $(ECO_SRC)/tb/imc_tb.sv" RUN="$(ECO_RUNS)" SIM_PLUSARGS="+cases=$(ECO_SRC)/tests/cases/"

# The unit testbenches with their file lists moved into the copy. Misses are
# listed as for make unit.
ECO_UNIT := build/eco/unit
unit-eco: $(ECO_SRC)/applied
	@mkdir -p $(ECO_UNIT)/lists
	@for list in $(ECO_SRC)/tests/unit/*/*.f; do \
	  sed -e 's#^+incdir+rtl$$#+incdir+$(ECO_SRC)/rtl#' -e 's#^rtl/#$(ECO_SRC)/rtl/#' \
	    -e 's#^tests/unit/#$(ECO_SRC)/tests/unit/#' $$list > $(ECO_UNIT)/lists/$$(basename $$list); \
	done
	@$(MAKE) --no-print-directory unit UNIT=$(ECO_UNIT) \
	  $(foreach run,$(UNIT_RUNS),unit_list.$(run)=$(ECO_UNIT)/lists/$(notdir $(unit_list.$(run))))

# SIGN-OFF OF THE ECO LEVELS
function-eco: $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF) --only $(FUNCTION_CHECKS) --out build/signoff/imc_top_eco.function
function-eco-chan: $(ECO_SRC)/applied
	signoff run $(ECO_CHAN_SIGNOFF) --only $(FUNCTION_CHECKS) --out build/signoff/imc_chan_eco.function

early-eco: $(ECO)/synth.v
	signoff run $(ECO_SIGNOFF) --early $(ECO)/synth.v --out build/signoff/imc_top_eco.early

signoff-eco-chan:
	signoff run $(ECO_CHAN_SIGNOFF) --out build/signoff/imc_chan_eco
signoff-eco-top:
	signoff run $(ECO_SIGNOFF) --out build/signoff/imc_top_eco

# The project checks read from the ECO levels' folders and stages, with the
# patched RTL for the four-state reset simulation, and the ECO's own checks.
ECO_CHECKS := CHECK_TOP=$(ECO) CHECK_TOP_STAGE=$(ECO_STAGE) CHECKS=build/checks/eco \
  XCHECK_DIR=build/checks/eco/reset_xcheck XCHECK_DESIGN="$(ECO_RTL)" CHECK_VIEWS=$(ECO_TOP_VIEWS) \
  $(if $(strip $(ECO_CHAN_MAP)),CHECK_CHAN=$(ECO_CHAN) CHECK_CHAN_STAGE=$(ECO_STAGE) FLAT_SIGNOFF=build/signoff/imc_chan_eco/report.json \
  FLAT_START=$(CHAN)/final.def)
project-checks-eco:
	$(MAKE) -k $(ECO_CHECKS) scan-shift trunk-report reset-crossing flat-timing measure reset-xcheck power-feed-check \
	  $(if $(strip $(ECO_CHAN_MAP)),eq-eco-chan mask-diff-chan,eq-chan-final) eq-eco mask-diff trace-release

# CONE COMPARISON
# Connection lists of the release synthesis and the patched synthesis of a
# level, cut at every register, clock gate, block and port. The points whose
# function differs are the change's endpoints.
# $(call eco_cones,LEVEL,FOLDER,START_SYNTH,PATCHED_SYNTH)
define eco_cones
rm -rf $(2)/in && mkdir -p $(2)/in
$(call layout,$(1),eco/netlist_dump.tcl,$(2)/start.log,DUMP_LEVEL=$(1) NETLIST=$(3) DUMP=$(2)/start.txt)
$(call layout,$(1),eco/netlist_dump.tcl,$(2)/patched.log,DUMP_LEVEL=$(1) NETLIST=$(4) DUMP=$(2)/patched.txt)
python3 eco/cones.py cut $(2)/start.txt $(2)/patched.txt --golden $(2)/in/golden.v \
  --candidate $(2)/in/candidate.v --points $(2)/points.tsv
$(call cone_check,$(2))
awk -F'\t' 'NR == FNR { differ[$$1] = 1; next } ($$1 in differ) && $$3 == "pin" { gsub(/\\/, "", $$4); print $$4 "\t" $$5 }' \
  $(2)/differ.txt $(2)/points.tsv > $(2)/endpoints.txt.new
test -s $(2)/endpoints.txt.new || { echo "cone check: no endpoint found"; exit 1; }
test $$(wc -l < $(2)/endpoints.txt.new) -eq $$(wc -l < $(2)/differ.txt) || { echo "cone check: a differing point is not a register pin"; exit 1; }
mv $(2)/endpoints.txt.new $(2)/endpoints.txt
cat $(2)/endpoints.txt
endef

eco-cones: $(ECO_CONES)/endpoints.txt
$(eval $(call stamp,$(ECO_CONES)/cones.sha,$(TOP)/synth.v $(ECO)/synth.v $(TOP)/9_final.odb $(CHAN_VIEWS)/imc_chan.lef eco/cones.py eco/netlist_dump.tcl))
$(ECO_CONES)/endpoints.txt: $(ECO_CONES)/cones.sha
	$(call eco_cones,imc_top,$(ECO_CONES),$(TOP)/synth.v,$(ECO)/synth.v)
	$(call layout,imc_top,eco/netlist_dump.tcl,$(ECO_CONES)/layout.log,NETLIST=$(TOP)/final.v DUMP=$(ECO_CONES)/layout.txt)

eco-cones-chan: $(ECO_CHAN_CONES)/endpoints.txt
$(eval $(call stamp,$(ECO_CHAN_CONES)/cones.sha,$(CHAN)/synth.v $(ECO_CHAN)/synth.v eco/cones.py eco/netlist_dump.tcl))
$(ECO_CHAN_CONES)/endpoints.txt: $(ECO_CHAN_CONES)/cones.sha
	$(call eco_cones,imc_chan,$(ECO_CHAN_CONES),$(CHAN)/synth.v,$(ECO_CHAN)/synth.v)

# METAL-ONLY CHANGE FROM THE SPARE CELLS
# The map names each spare cell pin and the net that it joins. The stage
# checks that the mapped cones reach every endpoint of the cone comparison
# and nothing else, reroutes the touched nets alone, and fails on any cell
# that was added, removed, resized or moved, and on any held wire that moved.
ECO_SPARE_INPUTS := $(FLOW_COMMON) eco/spare_eco.tcl $(LAYOUT_HOOKS)
$(eval $(call stamp,$(ECO_CHAN)/10_spare.sha,$(ECO_CHAN_MAP) $(ECO_CHAN_CONES)/endpoints.txt $(CHAN)/9_final.odb $(ECO_SPARE_INPUTS) flow/imc_chan.tcl constraints/imc_chan.sdc))
$(ECO_CHAN)/10_spare.odb: $(ECO_CHAN)/10_spare.sha
	$(call eco_need,ECO_CHAN_MAP,$(ECO_CHAN_MAP))
	@mkdir -p $(ECO_CHAN)/reports
	$(call layout,imc_chan,eco/spare_eco.tcl,$(ECO_CHAN)/10_spare.log,OUT=$(ECO_CHAN) START=$(CHAN)/9_final.odb MAP=$(ECO_CHAN_MAP) \
	  ENDPOINTS=$(ECO_CHAN_CONES)/endpoints.txt ECO_LAYERS=$(ECO_LAYERS))

$(eval $(call stamp,$(ECO)/10_spare.sha,$(ECO_MAP) $(ECO_CONES)/endpoints.txt $(TOP)/9_final.odb $(ECO_TOP_VIEWS)/imc_chan.lef $(ECO_TOP_VIEWS)/imc_chan_slow.lib $(ECO_TOP_VIEWS)/imc_chan_fast.lib $(ECO_SPARE_INPUTS) flow/imc_top.tcl constraints/imc_top.sdc))
$(ECO)/10_spare.odb: $(ECO)/10_spare.sha
	$(call eco_need,ECO_MAP,$(ECO_MAP))
	@mkdir -p $(ECO)/reports
	$(call layout,imc_top,eco/spare_eco.tcl,$(ECO)/10_spare.log,OUT=$(ECO) START=$(TOP)/9_final.odb MAP=$(ECO_MAP) \
	  ENDPOINTS=$(ECO_CONES)/endpoints.txt ECO_LAYERS=$(ECO_LAYERS) CHAN_VIEWS=$(ECO_TOP_VIEWS))

# TIMING VIEWS OF THE ECO PARTITION
# Extracted as the release partition's are, and written one corner a session.
$(ECO_CHAN_VIEWS)/imc_chan.lef: CHECK_CHAN := $(ECO_CHAN)
$(eval $(call stamp,$(ECO_CHAN_VIEWS)/views.sha,$(ECO_CHAN)/10_spare.odb $(FLOW_COMMON) eco/abstract.tcl scripts/level_parasitics.tcl constraints/imc_chan.sdc))
$(ECO_CHAN_VIEWS)/imc_chan.lef: $(ECO_CHAN_VIEWS)/views.sha
	$(call level_parasitics,imc_chan,$(ECO_STAGE),1,max,$(ECO_CHAN_VIEWS)/imc_chan_max.spef,$(ECO_CHAN_VIEWS)/imc_chan_max.v,$(ECO_CHAN_VIEWS)/max.log)
	$(call level_parasitics,imc_chan,$(ECO_STAGE),1,min,$(ECO_CHAN_VIEWS)/imc_chan_min.spef,$(ECO_CHAN_VIEWS)/imc_chan_min.v,$(ECO_CHAN_VIEWS)/min.log)
	$(call level_parasitics,imc_chan,$(ECO_STAGE),1,nom,$(ECO_CHAN_VIEWS)/imc_chan_nom.spef,$(ECO_CHAN_VIEWS)/imc_chan_nom.v,$(ECO_CHAN_VIEWS)/nom.log)
	$(call layout,imc_chan,eco/abstract.tcl,$(ECO_CHAN_VIEWS)/slow.log,OUT=$(ECO_CHAN) STAGE=$(ECO_STAGE) CHAN_VIEWS=$(ECO_CHAN_VIEWS) CORNER=slow SPEF=$(ECO_CHAN_VIEWS)/imc_chan_max.spef)
	$(call layout,imc_chan,eco/abstract.tcl,$(ECO_CHAN_VIEWS)/fast.log,OUT=$(ECO_CHAN) STAGE=$(ECO_STAGE) CHAN_VIEWS=$(ECO_CHAN_VIEWS) CORNER=fast SPEF=$(ECO_CHAN_VIEWS)/imc_chan_min.spef)
	$(call layout,imc_chan,eco/abstract.tcl,$(ECO_CHAN_VIEWS)/typ.log,OUT=$(ECO_CHAN) STAGE=$(ECO_STAGE) CHAN_VIEWS=$(ECO_CHAN_VIEWS) CORNER=typ SPEF=$(ECO_CHAN_VIEWS)/imc_chan_nom.spef)
	cmp -s $(CHAN_VIEWS)/imc_chan.lef $(ECO_CHAN_VIEWS)/imc_chan.lef || { echo "ECO: the partition's abstract differs from the release's"; exit 1; }
$(ECO_CHAN_VIEWS)/imc_chan_%.lib: $(ECO_CHAN_VIEWS)/imc_chan.lef ;

# RELEASE GDS
# A change is made on the release layouts as make rebuilds them. Their GDS
# must match the fingerprints of the released GDS, cells and SRAMs included,
# or no ECO GDS is written.
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_DIFF := build/checks/eco/mask_diff
start-check: $(TOP)/final.gds $(START_FINGERPRINT) scripts/gds_fingerprint.py scripts/mask_diff.py
	$(call eco_need,START_FINGERPRINT,$(START_FINGERPRINT))
	$(MASK_PYTHON) scripts/gds_fingerprint.py $(TOP)/final.gds $(LAYER_PROPERTIES) --check $(START_FINGERPRINT)
start-check-chan: $(CHAN)/final.gds $(CHAN_START_FINGERPRINT) scripts/gds_fingerprint.py scripts/mask_diff.py
	$(call eco_need,CHAN_START_FINGERPRINT,$(CHAN_START_FINGERPRINT))
	$(MASK_PYTHON) scripts/gds_fingerprint.py $(CHAN)/final.gds $(LAYER_PROPERTIES) --check $(CHAN_START_FINGERPRINT)

# Failing case: one shape count of the stored fingerprint changed.
start-check-bad: $(TOP)/final.gds $(START_FINGERPRINT) scripts/gds_fingerprint.py scripts/mask_diff.py
	$(call eco_need,START_FINGERPRINT,$(START_FINGERPRINT))
	@mkdir -p $(MASK_DIFF)
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "imc_top" && $$2 == "8/0" { $$3 = $$3 + 1 } { print }' $(START_FINGERPRINT) > $(MASK_DIFF)/start_bad.fingerprint
	! cmp -s $(MASK_DIFF)/start_bad.fingerprint $(START_FINGERPRINT)
	! $(MASK_PYTHON) scripts/gds_fingerprint.py $(TOP)/final.gds $(LAYER_PROPERTIES) --check $(MASK_DIFF)/start_bad.fingerprint

ifeq ($(ECO_TEST),1)
$(CHAN_START_FINGERPRINT): $(CHAN)/final.gds scripts/gds_fingerprint.py
	@mkdir -p $(@D)
	$(MASK_PYTHON) scripts/gds_fingerprint.py $(CHAN)/final.gds $(LAYER_PROPERTIES) $@
$(START_FINGERPRINT): $(TOP)/final.gds scripts/gds_fingerprint.py
	@mkdir -p $(@D)
	$(MASK_PYTHON) scripts/gds_fingerprint.py $(TOP)/final.gds $(LAYER_PROPERTIES) $@
endif

$(eval $(call stamp,$(ECO_CHAN)/gds.sha,$(ECO_CHAN)/10_spare.odb flow/merge_gds.py))
$(ECO_CHAN)/final.gds: $(ECO_CHAN)/gds.sha
	$(MAKE) start-check-chan
	$(call stream,$(ECO_CHAN),$(KIT_LEFS),$(KIT_GDS))

$(eval $(call stamp,$(ECO)/gds.sha,$(ECO)/10_spare.odb $(ECO_TOP_CHAN)/final.gds flow/merge_gds.py))
$(ECO)/final.gds: $(ECO)/gds.sha
	$(MAKE) start-check
	$(call stream,$(ECO),$(KIT_LEFS) $(ECO_TOP_VIEWS)/imc_chan.lef,$(ECO_TOP_CHAN)/final.gds $(KIT_GDS))

# MASK COMPARISON
# The release GDS of a level against the ECO's, layer by layer. Only the
# masks of ECO_MASKS (default every metal and via mask) may differ, and no
# cell or instance may change.
mask-diff: $(TOP)/final.gds $(ECO)/final.gds scripts/mask_diff.py start-check
	@mkdir -p $(MASK_DIFF)
	$(MASK_PYTHON) scripts/mask_diff.py $(TOP)/final.gds $(ECO)/final.gds $(LAYER_PROPERTIES) $(MASK_DIFF)/report.tsv $(ECO_MASKS)
mask-diff-chan: $(CHAN)/final.gds $(ECO_CHAN)/final.gds scripts/mask_diff.py start-check-chan
	@mkdir -p $(MASK_DIFF)
	$(MASK_PYTHON) scripts/mask_diff.py $(CHAN)/final.gds $(ECO_CHAN)/final.gds $(LAYER_PROPERTIES) $(MASK_DIFF)/report_chan.tsv $(ECO_MASKS)

# Failing cases: one poly rectangle added at the centre of the ECO top's own
# cell, and one Metal4 rectangle, which only a change beyond ECO_MASKS makes.
# The rectangle's script stands in a variable because the commas of its code
# would split the arguments of $(if).
# $(MASK_ADD_BOX) GDS OUT_GDS LAYER WIDTH
MASK_ADD_BOX = $(MASK_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
  centre = top.bbox().center(); top.shapes(layout.layer(int(sys.argv[3]), 0)).insert(db.Box(centre.x, centre.y, centre.x + int(sys.argv[4]), centre.y + 2000)); \
  layout.write(sys.argv[2])'
mask-diff-bad: $(TOP)/final.gds $(ECO)/final.gds scripts/mask_diff.py
	@mkdir -p $(MASK_DIFF)
	$(MASK_ADD_BOX) $(ECO)/final.gds $(MASK_DIFF)/poly_added.gds 5 130
	! $(MASK_PYTHON) scripts/mask_diff.py $(TOP)/final.gds $(MASK_DIFF)/poly_added.gds $(LAYER_PROPERTIES) $(MASK_DIFF)/bad.tsv $(ECO_MASKS)
	grep -q '^fault.*GatPoly' $(MASK_DIFF)/bad.tsv
	$(if $(strip $(ECO_MASKS)),$(MASK_ADD_BOX) $(ECO)/final.gds $(MASK_DIFF)/metal4_added.gds 50 200)
	$(if $(strip $(ECO_MASKS)),! $(MASK_PYTHON) scripts/mask_diff.py $(TOP)/final.gds $(MASK_DIFF)/metal4_added.gds $(LAYER_PROPERTIES) $(MASK_DIFF)/bad_metal4.tsv $(ECO_MASKS))
	$(if $(strip $(ECO_MASKS)),grep -q '^fault.*Metal4' $(MASK_DIFF)/bad_metal4.tsv)

# Failing case: the map without the connection of the first endpoint of the
# cone comparison stops the stage before any routing.
ECO_MAP_BAD := build/checks/eco_map_bad
# $(call eco_map_bad,LEVEL,FOLDER,MAP,ENDPOINTS,START)
define eco_map_bad
@mkdir -p $(2)/reports
head -n 1 $(4) > $(2)/endpoint.txt
awk -F'\t' 'NR == FNR { instance = $$1; pin = $$2; next } !($$1 == instance && $$2 == pin)' $(2)/endpoint.txt $(3) > $(2)/bad.map
! cmp -s $(2)/bad.map $(3)
! $(call layout,$(1),eco/spare_eco.tcl,$(2)/stage.log,OUT=$(2) START=$(5) MAP=$(2)/bad.map ENDPOINTS=$(4) CHAN_VIEWS=$(ECO_TOP_VIEWS))
grep -qF "ECO cannot be applied: endpoint $$(tr '\t' / < $(2)/endpoint.txt)" $(2)/stage.log
endef
# The top's stage reads the views of the partition that the ECO top holds.
eco-map-bad: $(ECO_CONES)/endpoints.txt $(TOP)/9_final.odb $(ECO_TOP_VIEWS)/imc_chan.lef
	$(call eco_need,ECO_MAP,$(ECO_MAP))
	$(call eco_map_bad,imc_top,$(ECO_MAP_BAD)/imc_top,$(ECO_MAP),$(ECO_CONES)/endpoints.txt,$(TOP)/9_final.odb)
eco-map-bad-chan: $(ECO_CHAN_CONES)/endpoints.txt $(CHAN)/9_final.odb
	$(call eco_need,ECO_CHAN_MAP,$(ECO_CHAN_MAP))
	$(call eco_map_bad,imc_chan,$(ECO_MAP_BAD)/imc_chan,$(ECO_CHAN_MAP),$(ECO_CHAN_CONES)/endpoints.txt,$(CHAN)/9_final.odb)

# Setup and hold of each ECO level in every mode at both corners, on
# extracted wires, one session each.
ECO_REPORT_MODES := func func_aged shift shift_aged
eco_reports = $(foreach mode,$(ECO_REPORT_MODES),$(foreach corner,slow fast,$(1)/reports/$(ECO_STAGE)_$(mode)_$(corner).log))
eco_corner = $(lastword $(subst _, ,$(1)))
eco_mode = $(patsubst %_$(call eco_corner,$(1)),%,$(1))
report-eco: $(call eco_reports,$(ECO))
report-eco-chan: $(call eco_reports,$(ECO_CHAN))
$(ECO)/reports/$(ECO_STAGE)_%.log: $(ECO)/$(ECO_STAGE).odb eco/report.tcl
	$(call layout,imc_top,eco/report.tcl,$@,OUT=$(ECO) STAGE=$(ECO_STAGE) SIGNOFF_MODE=$(call eco_mode,$*) SIGNOFF_ROLE=$(call eco_corner,$*) CHAN_VIEWS=$(ECO_TOP_VIEWS))
$(ECO_CHAN)/reports/$(ECO_STAGE)_%.log: $(ECO_CHAN)/$(ECO_STAGE).odb eco/report.tcl
	$(call layout,imc_chan,eco/report.tcl,$@,OUT=$(ECO_CHAN) STAGE=$(ECO_STAGE) SIGNOFF_MODE=$(call eco_mode,$*) SIGNOFF_ROLE=$(call eco_corner,$*))

# EQUIVALENCE
# The ECO top's netlist against the patched RTL's synthesis, register by
# register. The unused spare flops are only links of their scan chains and
# have no partner, so they are bypassed in the compared copy.
EQ_ECO := build/checks/eq_eco
eq-eco eq-eco-bad: CHECK_VIEWS := $(ECO_TOP_VIEWS)
eq-eco: $(ECO)/$(ECO_STAGE).odb $(ECO)/synth.v flow/eq_netlist.tcl eco/eq_golden.tcl eco/eq_spares.py
	$(call eq_eco_inputs,$(EQ_ECO),$(ECO),$(ECO_STAGE),$(ECO)/synth.v)
	python3 eco/eq_spares.py $(EQ_ECO)/in/net.v $(EQ_ECO)/in/net.v
	$(call eq_eco_run,$(EQ_ECO))

# Failing case: the first used spare NAND becomes a NOR in the compared
# netlist, or the first used spare NOR a NAND.
EQ_ECO_BAD := build/checks/eq_eco_bad
eq-eco-bad: $(ECO)/$(ECO_STAGE).odb $(ECO)/synth.v flow/eq_netlist.tcl eco/eq_golden.tcl eco/eq_spares.py
	$(call eq_eco_inputs,$(EQ_ECO_BAD),$(ECO),$(ECO_STAGE),$(ECO)/synth.v)
	python3 eco/eq_spares.py $(EQ_ECO_BAD)/in/net.v $(EQ_ECO_BAD)/in/net.v
	cp $(EQ_ECO_BAD)/in/net.v $(EQ_ECO_BAD)/net_unchanged.v
	spare=$$(awk -F'\t' '$$1 == "spare" && $$2 ~ /_n(and|or)2_1_/ { print $$2; exit }' $(ECO)/eco_changes.tsv); \
	  test -n "$$spare" || { echo "eq-eco-bad: the change uses no NAND or NOR spare"; exit 1; }; \
	  sed -i -e "s/^ sg13g2_nand2_1 $$spare /ECO_SWAP_NOR/;t" -e "s/^ sg13g2_nor2_1 $$spare / sg13g2_nand2_1 $$spare /" -e "s/^ECO_SWAP_NOR/ sg13g2_nor2_1 $$spare /" \
	    $(EQ_ECO_BAD)/in/net.v
	! cmp -s $(EQ_ECO_BAD)/in/net.v $(EQ_ECO_BAD)/net_unchanged.v
	$(call eq_eco_run,$(EQ_ECO_BAD))

# The ECO partition's final netlist against the patched RTL, with every
# compare point proven, as eq-chan-final does for the release partition.
EQ_ECO_CHAN := build/checks/eq_eco_chan
eq-eco-chan: $(ECO_CHAN)/$(ECO_STAGE).odb $(ECO_SRC)/applied $(INCLUDES) flow/eq_netlist.tcl
	$(call eq_inputs,$(EQ_ECO_CHAN),imc_chan,$(ECO_STAGE),$(ECO_CHAN),$(ECO_RTL))
	$(call eq_run,$(EQ_ECO_CHAN),imc_chan)

# CELL ECO (RELEASE 1.1)
# The patched netlist's cones copied into the layout as new cells, in a
# folder of their own, for a change that the spares cannot carry.
ECO_CELLS := build/imc_top_eco_cells
eco-top-cells: $(ECO_CELLS)/final.gds
$(eval $(call stamp,$(ECO_CELLS)/edits.sha,$(ECO_CONES)/endpoints.txt eco/cones.py))
$(ECO_CELLS)/edits.txt: $(ECO_CELLS)/edits.sha
	python3 eco/cones.py edits $(ECO_CONES)/start.txt $(ECO_CONES)/patched.txt --points $(ECO_CONES)/points.tsv \
	  --differ $(ECO_CONES)/differ.txt --layout $(ECO_CONES)/layout.txt --out $@

ECO_ENV = OUT=$(ECO_CELLS) START=$(TOP)/9_final.odb EDITS=$(ECO_CELLS)/edits.txt

$(eval $(call stamp,$(ECO_CELLS)/10_eco.sha,$(ECO_CELLS)/edits.txt $(TOP)/9_final.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl eco/eco_top.tcl $(LAYOUT_HOOKS) constraints/imc_top.sdc))
$(ECO_CELLS)/10_eco.odb: $(ECO_CELLS)/10_eco.sha
	@mkdir -p $(ECO_CELLS)/reports
	$(call layout,imc_top,eco/eco_top.tcl,$(ECO_CELLS)/10_eco.log,$(ECO_ENV))

$(eval $(call stamp,$(ECO_CELLS)/11_eco_repair.sha,$(ECO_CELLS)/10_eco.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl eco/eco_repair.tcl $(LAYOUT_HOOKS) constraints/imc_top.sdc))
$(ECO_CELLS)/11_eco_repair.odb: $(ECO_CELLS)/11_eco_repair.sha
	$(call layout,imc_top,eco/eco_repair.tcl,$(ECO_CELLS)/11_eco_repair.log,$(ECO_ENV))

$(eval $(call stamp,$(ECO_CELLS)/12_eco_final.sha,$(ECO_CELLS)/11_eco_repair.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl eco/eco_finish.tcl $(LAYOUT_HOOKS) constraints/imc_top.sdc))
$(ECO_CELLS)/12_eco_final.odb: $(ECO_CELLS)/12_eco_final.sha
	$(call layout,imc_top,eco/eco_finish.tcl,$(ECO_CELLS)/12_eco_final.log,$(ECO_ENV))

$(eval $(call stamp,$(ECO_CELLS)/gds.sha,$(ECO_CELLS)/12_eco_final.odb $(CHAN)/final.gds flow/merge_gds.py))
$(ECO_CELLS)/final.gds: $(ECO_CELLS)/gds.sha
	$(call stream,$(ECO_CELLS),$(KIT_LEFS) $(CHAN_VIEWS)/imc_chan.lef,$(CHAN)/final.gds $(KIT_GDS))

# The [frozen] table of a cell ECO's sign-off lists the start cells that it
# removed, written from the stage's own change list.
eco-frozen-cells: $(ECO_CELLS)/12_eco_final.odb eco/frozen_table.py
	python3 eco/frozen_table.py $(ECO_CELLS)/eco_changes.tsv $(ECO_CELLS)/imc_top_eco.frozen.toml

endif
