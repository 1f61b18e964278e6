# Included by the Makefile: the ECO stages on the routed top.
ECO_TARGETS := eco-src synth-eco eco-cones eco-top report-eco eq-eco eq-eco-bad bench-eco unit-eco project-checks-eco \
               function-eco early-eco eco-map-bad eco-top-cells eco-frozen-cells mask-diff mask-diff-bad start-check \
               start-check-bad
.PHONY: $(ECO_TARGETS)

# THE CHANGE
# A change to a released top names its patch of rtl/, tb/, tests/ and model/
# (ECO_PATCH). A metal-only change from the spare cells also names its map
# (ECO_MAP) and the fingerprint of the released top's GDS (START_FINGERPRINT).
# The ECO top has its own sign-off configuration (ECO_SIGNOFF).
ECO_PATCH ?=
ECO_MAP ?=
START_FINGERPRINT ?=
ECO_SIGNOFF ?= signoff/imc_top_eco.toml

ECO := build/imc_top_eco
ECO_SRC := build/eco/src
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_CONES := $(ECO)/cones
ECO_STAGE := 10_spare

ifeq ($(strip $(ECO_PATCH)),)

# NO CHANGE OPEN
# Every ECO target stops here rather than build or check a change that does
# not exist.
$(ECO_TARGETS):
	@echo "ECO: no ECO is defined (ECO_PATCH is empty), so $@ has nothing to build or check"; exit 1

else

eco_need = @test -n "$(2)" || { echo "ECO: $@ needs $(1), which is empty"; exit 1; }

eco-src: $(ECO_SRC)/applied
synth-eco: $(ECO)/synth.v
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

$(eval $(call stamp,$(ECO)/synth.sha,$(ECO_SRC)/applied $(INCLUDES) tools/synth.tcl scripts/register_names.py constraints/imc_top.sdc))
$(ECO)/synth.v: $(ECO)/synth.sha
	$(call synthesize_into,imc_top,imc_chan,$(ECO),$(ECO_RTL))

# TESTBENCHES OF THE COPY
# RTL_PROBES adds the checks on the top's own nets, which only the RTL has.
ECO_RUNS ?= $(SIM_RUNS)
bench-eco: $(ECO_SRC)/applied
	$(MAKE) -f tools/sim.mk bench SIM_DIR=build/tb_eco SIM_RTL="$(ECO_RTL)" \
	  SIM_BENCH="+define+RTL_PROBES $(ECO_SRC)/tb/imc_tb.sv" RUN="$(ECO_RUNS)"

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

# SIGN-OFF OF THE ECO TOP
function-eco: $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF) --only $(FUNCTION_CHECKS) --out build/signoff/imc_top_eco.function

early-eco: $(ECO)/synth.v
	signoff run $(ECO_SIGNOFF) --early $(ECO)/synth.v --out build/signoff/imc_top_eco.early

# The project checks read from the ECO top's folder and stage, with the
# patched RTL for the four-state reset simulation, and the ECO's own checks.
ECO_CHECKS := CHECK_TOP=$(ECO) CHECK_TOP_STAGE=$(ECO_STAGE) CHECKS=build/checks/eco \
  XCHECK_DIR=build/checks/eco/reset_xcheck XCHECK_DESIGN="$(ECO_RTL)"
project-checks-eco:
	$(MAKE) -k $(ECO_CHECKS) scan-shift trunk-report reset-crossing flat-timing measure reset-xcheck power-feed-check \
	  eq-chan-final eq-eco mask-diff

# CONE COMPARISON
# Connection lists of the release synthesis, the patched synthesis and the
# routed release top. The points whose function differs are the change's
# endpoints.
eco-cones: $(ECO_CONES)/endpoints.txt
$(eval $(call stamp,$(ECO_CONES)/cones.sha,$(TOP)/synth.v $(ECO)/synth.v $(TOP)/9_final.odb $(CHAN_VIEWS)/imc_chan.lef eco/cones.py eco/netlist_dump.tcl))
$(ECO_CONES)/endpoints.txt: $(ECO_CONES)/cones.sha
	rm -rf $(ECO_CONES)/in && mkdir -p $(ECO_CONES)/in
	$(call layout,imc_top,eco/netlist_dump.tcl,$(ECO_CONES)/start.log,NETLIST=$(TOP)/synth.v DUMP=$(ECO_CONES)/start.txt)
	$(call layout,imc_top,eco/netlist_dump.tcl,$(ECO_CONES)/patched.log,NETLIST=$(ECO)/synth.v DUMP=$(ECO_CONES)/patched.txt)
	$(call layout,imc_top,eco/netlist_dump.tcl,$(ECO_CONES)/layout.log,NETLIST=$(TOP)/final.v DUMP=$(ECO_CONES)/layout.txt)
	python3 eco/cones.py cut $(ECO_CONES)/start.txt $(ECO_CONES)/patched.txt --golden $(ECO_CONES)/in/golden.v \
	  --candidate $(ECO_CONES)/in/candidate.v --points $(ECO_CONES)/points.tsv
	$(call cone_check,$(ECO_CONES))
	awk -F'\t' 'NR == FNR { differ[$$1] = 1; next } ($$1 in differ) && $$3 == "pin" { gsub(/\\/, "", $$4); print $$4 "\t" $$5 }' \
	  $(ECO_CONES)/differ.txt $(ECO_CONES)/points.tsv > $@.new
	test -s $@.new || { echo "cone check: no endpoint found"; exit 1; }
	test $$(wc -l < $@.new) -eq $$(wc -l < $(ECO_CONES)/differ.txt) || { echo "cone check: a differing point is not a register pin"; exit 1; }
	mv $@.new $@
	cat $@

# METAL-ONLY CHANGE FROM THE SPARE CELLS
# The map names each spare cell pin and the net that it joins. The stage
# checks that the mapped cones reach every endpoint of the cone comparison
# and nothing else, reroutes the touched nets alone, and fails on any cell
# that was added, removed, resized or moved.
$(eval $(call stamp,$(ECO)/10_spare.sha,$(ECO_MAP) $(ECO_CONES)/endpoints.txt $(TOP)/9_final.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl eco/spare_eco.tcl $(LAYOUT_HOOKS) constraints/imc_top.sdc))
$(ECO)/10_spare.odb: $(ECO)/10_spare.sha
	$(call eco_need,ECO_MAP,$(ECO_MAP))
	@mkdir -p $(ECO)/reports
	$(call layout,imc_top,eco/spare_eco.tcl,$(ECO)/10_spare.log,OUT=$(ECO) START=$(TOP)/9_final.odb MAP=$(ECO_MAP) ENDPOINTS=$(ECO_CONES)/endpoints.txt)

# The change is made on the release top as make rebuilds it. Its GDS must
# match the fingerprint of the released top's GDS, partitions, cells and
# SRAMs included, or no ECO GDS is written.
start-check: $(TOP)/final.gds $(START_FINGERPRINT) scripts/gds_fingerprint.py scripts/mask_diff.py
	$(call eco_need,START_FINGERPRINT,$(START_FINGERPRINT))
	$(MASK_PYTHON) scripts/gds_fingerprint.py $(TOP)/final.gds $(LAYER_PROPERTIES) --check $(START_FINGERPRINT)

# Failing case: one shape count of the stored fingerprint changed.
start-check-bad: $(TOP)/final.gds $(START_FINGERPRINT) scripts/gds_fingerprint.py scripts/mask_diff.py
	$(call eco_need,START_FINGERPRINT,$(START_FINGERPRINT))
	@mkdir -p $(MASK_DIFF)
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "imc_top" && $$2 == "8/0" { $$3 = $$3 + 1 } { print }' $(START_FINGERPRINT) > $(MASK_DIFF)/start_bad.fingerprint
	! cmp -s $(MASK_DIFF)/start_bad.fingerprint $(START_FINGERPRINT)
	! $(MASK_PYTHON) scripts/gds_fingerprint.py $(TOP)/final.gds $(LAYER_PROPERTIES) --check $(MASK_DIFF)/start_bad.fingerprint

$(eval $(call stamp,$(ECO)/gds.sha,$(ECO)/10_spare.odb $(CHAN)/final.gds flow/merge_gds.py))
$(ECO)/final.gds: $(ECO)/gds.sha
	$(MAKE) start-check
	$(call stream,$(ECO),$(KIT_LEFS) $(CHAN_VIEWS)/imc_chan.lef,$(CHAN)/final.gds $(KIT_GDS))

# MASK COMPARISON
# The release top's GDS against the ECO top's, layer by layer. Only metal and
# via masks may differ, and no cell or instance may change.
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_DIFF := build/checks/eco/mask_diff
mask-diff: $(TOP)/final.gds $(ECO)/final.gds scripts/mask_diff.py start-check
	@mkdir -p $(MASK_DIFF)
	$(MASK_PYTHON) scripts/mask_diff.py $(TOP)/final.gds $(ECO)/final.gds $(LAYER_PROPERTIES) $(MASK_DIFF)/report.tsv

# Failing case: one poly rectangle added at the centre of the ECO top's own
# cell.
mask-diff-bad: $(TOP)/final.gds $(ECO)/final.gds scripts/mask_diff.py
	@mkdir -p $(MASK_DIFF)
	$(MASK_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  centre = top.bbox().center(); top.shapes(layout.layer(5, 0)).insert(db.Box(centre.x, centre.y, centre.x + 130, centre.y + 2000)); \
	  layout.write(sys.argv[2])' $(ECO)/final.gds $(MASK_DIFF)/poly_added.gds
	! $(MASK_PYTHON) scripts/mask_diff.py $(TOP)/final.gds $(MASK_DIFF)/poly_added.gds $(LAYER_PROPERTIES) $(MASK_DIFF)/bad.tsv
	grep -q '^fault.*GatPoly' $(MASK_DIFF)/bad.tsv

# Failing case: the map without the connection of the first endpoint of the
# cone comparison stops the stage before any routing.
ECO_MAP_BAD := build/checks/eco_map_bad
eco-map-bad: $(ECO_CONES)/endpoints.txt $(TOP)/9_final.odb
	$(call eco_need,ECO_MAP,$(ECO_MAP))
	@mkdir -p $(ECO_MAP_BAD)/reports
	head -n 1 $(ECO_CONES)/endpoints.txt > $(ECO_MAP_BAD)/endpoint.txt
	awk -F'\t' 'NR == FNR { instance = $$1; pin = $$2; next } !($$1 == instance && $$2 == pin)' \
	  $(ECO_MAP_BAD)/endpoint.txt $(ECO_MAP) > $(ECO_MAP_BAD)/bad.map
	! cmp -s $(ECO_MAP_BAD)/bad.map $(ECO_MAP)
	! $(call layout,imc_top,eco/spare_eco.tcl,$(ECO_MAP_BAD)/stage.log,OUT=$(ECO_MAP_BAD) START=$(TOP)/9_final.odb MAP=$(ECO_MAP_BAD)/bad.map ENDPOINTS=$(ECO_CONES)/endpoints.txt)
	grep -qF "ECO cannot be applied: endpoint $$(tr '\t' / < $(ECO_MAP_BAD)/endpoint.txt)" $(ECO_MAP_BAD)/stage.log

# Setup and hold of the ECO top in every mode at both corners, on extracted
# wires, one session each.
ECO_REPORT_MODES := func func_aged shift shift_aged
ECO_REPORTS := $(foreach mode,$(ECO_REPORT_MODES),$(foreach corner,slow fast,$(ECO)/reports/$(ECO_STAGE)_$(mode)_$(corner).log))
eco_corner = $(lastword $(subst _, ,$(1)))
eco_mode = $(patsubst %_$(call eco_corner,$(1)),%,$(1))
report-eco: $(ECO_REPORTS)
$(ECO)/reports/$(ECO_STAGE)_%.log: $(ECO)/$(ECO_STAGE).odb eco/report.tcl
	$(call layout,imc_top,eco/report.tcl,$@,OUT=$(ECO) STAGE=$(ECO_STAGE) SIGNOFF_MODE=$(call eco_mode,$*) SIGNOFF_ROLE=$(call eco_corner,$*))

# Equivalence of the ECO top's netlist with the patched RTL's synthesis,
# register by register. The unused spare flops are only links of their scan
# chains and have no partner, so they are bypassed in the compared copy.
EQ_ECO := build/checks/eq_eco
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
	  sed -i -e "s/^ sg13g2_nand2_1 $$spare / sg13g2_nor2_1 $$spare /;t" -e "s/^ sg13g2_nor2_1 $$spare / sg13g2_nand2_1 $$spare /" \
	    $(EQ_ECO_BAD)/in/net.v
	! cmp -s $(EQ_ECO_BAD)/in/net.v $(EQ_ECO_BAD)/net_unchanged.v
	$(call eq_eco_run,$(EQ_ECO_BAD))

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
