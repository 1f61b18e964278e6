# Included by the Makefile: the ECO stages on the routed top.
.PHONY: eco-src synth-eco eco-top report-eco eq-eco eq-eco-bad eco-frozen bench-eco

# ECO ON THE ROUTED TOP
# The block's metal-and-cell ECO flow (the specification's section on the
# ECO). A change is a patch of rtl/, tb/ and tests/unit/, named by ECO_PATCH.
# It is applied to a copy, its synthesis is compared cone by cone with the
# release synthesis, and the changed cones are built into the routed release
# top. The partition and the release databases stay as they are. Release 1.1
# made CH_MASK with it; that change is now part of rtl/.
ECO := build/imc_top_eco
ECO_SRC := build/eco/src
ECO_PATCH ?= eco/release_2_1.patch
eco_need_patch = $(if $(ECO_PATCH),,$(error ECO: name the change with ECO_PATCH=FILE))
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_CONES := $(ECO)/cones

eco-src: $(ECO_SRC)/applied
synth-eco: $(ECO)/synth.v
eco-top: $(ECO)/final.gds report-eco

# The testbench runs on the patched copy.
bench-eco: $(ECO_SRC)/applied
	$(MAKE) -f tools/sim.mk bench SIM_DIR=build/tb_eco SIM_RTL="$(ECO_RTL)" SIM_BENCH=$(ECO_SRC)/tb/imc_tb.sv RUN="$(SIM_RUNS)"

# A patch that does not apply exactly stops here. The list of the patched
# files' checksums is what later stages depend on.
ECO_COPIED = $(RTL) $(INCLUDES) tb/imc_tb.sv $(wildcard tests/unit/*/*.sv)
$(eval $(call stamp,$(ECO_SRC)/patch.sha,$(ECO_COPIED) $(ECO_PATCH)))
$(ECO_SRC)/applied: $(ECO_SRC)/patch.sha
	$(eco_need_patch)
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/unit $(ECO_SRC)/tests/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_SRC)/patch.log 2>&1 \
	  || { cat $(ECO_SRC)/patch.log; echo "ECO: $(ECO_PATCH) does not apply"; exit 1; }
	cat $(ECO_SRC)/patch.log
	cd $(ECO_SRC) && sha256sum rtl/* tb/* > applied

$(eval $(call stamp,$(ECO)/synth.sha,$(ECO_SRC)/applied $(INCLUDES) tools/synth.tcl scripts/register_names.py constraints/imc_top.sdc))
$(ECO)/synth.v: $(ECO)/synth.sha
	$(call synthesize_into,imc_top,imc_chan,$(ECO),$(ECO_RTL))

# Connection lists of the release synthesis, the patched synthesis and the
# routed release top, the cone comparison and the edits for the layout.
$(eval $(call stamp,$(ECO)/edits.sha,$(TOP)/synth.v $(ECO)/synth.v $(TOP)/9_final.odb $(CHAN_VIEWS)/imc_chan.lef eco/cones.py eco/netlist_dump.tcl))
$(ECO)/edits.txt: $(ECO)/edits.sha
	rm -rf $(ECO_CONES) && mkdir -p $(ECO_CONES)/in
	$(call layout,imc_top,eco/netlist_dump.tcl,$(ECO_CONES)/start.log,NETLIST=$(TOP)/synth.v DUMP=$(ECO_CONES)/start.txt)
	$(call layout,imc_top,eco/netlist_dump.tcl,$(ECO_CONES)/patched.log,NETLIST=$(ECO)/synth.v DUMP=$(ECO_CONES)/patched.txt)
	$(call layout,imc_top,eco/netlist_dump.tcl,$(ECO_CONES)/layout.log,NETLIST=$(TOP)/final.v DUMP=$(ECO_CONES)/layout.txt)
	python3 eco/cones.py cut $(ECO_CONES)/start.txt $(ECO_CONES)/patched.txt --golden $(ECO_CONES)/in/golden.v \
	  --candidate $(ECO_CONES)/in/candidate.v --points $(ECO_CONES)/points.tsv
	$(call cone_check,$(ECO_CONES))
	python3 eco/cones.py edits $(ECO_CONES)/start.txt $(ECO_CONES)/patched.txt --points $(ECO_CONES)/points.tsv \
	  --differ $(ECO_CONES)/differ.txt --layout $(ECO_CONES)/layout.txt --out $@

ECO_ENV = OUT=$(ECO) START=$(TOP)/9_final.odb EDITS=$(ECO)/edits.txt

$(eval $(call stamp,$(ECO)/10_eco.sha,$(ECO)/edits.txt $(TOP)/9_final.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl eco/eco_top.tcl $(LAYOUT_HOOKS) constraints/imc_top.sdc))
$(ECO)/10_eco.odb: $(ECO)/10_eco.sha
	@mkdir -p $(ECO)/reports
	$(call layout,imc_top,eco/eco_top.tcl,$(ECO)/10_eco.log,$(ECO_ENV))

$(eval $(call stamp,$(ECO)/11_eco_repair.sha,$(ECO)/10_eco.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl eco/eco_repair.tcl $(LAYOUT_HOOKS) constraints/imc_top.sdc))
$(ECO)/11_eco_repair.odb: $(ECO)/11_eco_repair.sha
	$(call layout,imc_top,eco/eco_repair.tcl,$(ECO)/11_eco_repair.log,$(ECO_ENV))

$(eval $(call stamp,$(ECO)/12_eco_final.sha,$(ECO)/11_eco_repair.odb $(VIEW_FILES) $(FLOW_COMMON) flow/imc_top.tcl eco/eco_finish.tcl $(LAYOUT_HOOKS) constraints/imc_top.sdc))
$(ECO)/12_eco_final.odb: $(ECO)/12_eco_final.sha
	$(call layout,imc_top,eco/eco_finish.tcl,$(ECO)/12_eco_final.log,$(ECO_ENV))

$(eval $(call stamp,$(ECO)/gds.sha,$(ECO)/12_eco_final.odb $(CHAN)/final.gds flow/merge_gds.py))
$(ECO)/final.gds: $(ECO)/gds.sha
	$(call stream,$(ECO),$(KIT_LEFS) $(CHAN_VIEWS)/imc_chan.lef,$(CHAN)/final.gds $(KIT_GDS))

# Setup and hold of the ECO top in every mode at both corners, on extracted
# wires, one session each.
ECO_REPORT_MODES := func func_aged shift shift_aged
ECO_REPORTS := $(foreach mode,$(ECO_REPORT_MODES),$(foreach corner,slow fast,$(ECO)/reports/12_eco_final_$(mode)_$(corner).log))
eco_corner = $(lastword $(subst _, ,$(1)))
eco_mode = $(patsubst %_$(call eco_corner,$(1)),%,$(1))
report-eco: $(ECO_REPORTS)
$(ECO)/reports/12_eco_final_%.log: $(ECO)/12_eco_final.odb eco/report.tcl
	$(call layout,imc_top,eco/report.tcl,$@,$(ECO_ENV) STAGE=12_eco_final SIGNOFF_MODE=$(call eco_mode,$*) SIGNOFF_ROLE=$(call eco_corner,$*))

# The [frozen] table for the ECO top's sign-off configuration lists the start
# cells that the ECO removed, written from the ECO's own change list.
eco-frozen: $(ECO)/12_eco_final.odb eco/frozen_table.py
	python3 eco/frozen_table.py $(ECO)/eco_changes.tsv $(ECO)/imc_top_eco.frozen.toml

# Equivalence of the ECO top's netlist with the patched RTL's synthesis.
EQ_ECO := build/checks/eq_eco
eq-eco: $(ECO)/12_eco_final.odb $(ECO)/synth.v flow/eq_netlist.tcl eco/eq_golden.tcl
	$(call eq_eco_inputs,$(EQ_ECO),$(ECO),12_eco_final,$(ECO)/synth.v)
	$(call eq_eco_run,$(EQ_ECO))

# Failing case: one gate of the ECO's new cones changes its function.
EQ_ECO_BAD := build/checks/eq_eco_bad
eq-eco-bad: $(ECO)/12_eco_final.odb $(ECO)/synth.v flow/eq_netlist.tcl eco/eq_golden.tcl
	$(call eq_eco_inputs,$(EQ_ECO_BAD),$(ECO),12_eco_final,$(ECO)/synth.v)
	sed -i '0,/^ sg13g2_nand2_1 eco_/s// sg13g2_nor2_1 eco_/' $(EQ_ECO_BAD)/in/net.v
	! cmp -s $(EQ_ECO_BAD)/in/net.v $(EQ_ECO)/in/net.v
	$(call eq_eco_run,$(EQ_ECO_BAD))
