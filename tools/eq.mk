THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
RTL ?= $(sort $(wildcard rtl/*.v))
INCLUDES ?= $(wildcard rtl/*.vh)
EQ_STAGE ?= 4_gplace
EQ_BUDGET ?= 600
EQ_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MASTERS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
EQ_SRAM_LIBS := $(patsubst %,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%_slow_1p08V_125C.lib,$(SRAM_MASTERS))
eq_comma := ,
eq_space := $(eq_comma:,=) $(eq_comma:,=)
EQ_SRAM_YAML := $(subst $(eq_space),$(eq_comma)$(eq_space),$(patsubst %,'in/%',$(notdir $(EQ_SRAM_LIBS))))

.PHONY: eq-chan eq-chan-bad eq-chan-final

# $(call eq_inputs,FOLDER,LEVEL[,STAGE[,LAYOUT_FOLDER[,RTL_FILES]]])
# The netlist and the reference are written in one recipe, from the database
# and the RTL as they stand, so that no input of another build can slip in.
define eq_inputs
rm -rf $(1) && mkdir -p $(1)/in
LEVEL=$(2) OUT=$(or $(4),build/$(2)) THREADS=$(THREADS) STAGE=$(or $(3),$(EQ_STAGE)) NETLIST=$(1)/in/net.v \
  laypnr -exit flow/eq_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
cp $(EQ_STDCELL_LIB) $(EQ_SRAM_LIBS) $(1)/in/
gatesyn ref --top $(2) --lib $(1)/in/$(notdir $(EQ_STDCELL_LIB)) $(addprefix --lib $(1)/in/,$(notdir $(EQ_SRAM_LIBS))) \
  -I rtl --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(or $(5),$(RTL)) > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }
endef

# $(call eq_run,FOLDER,LEVEL)
# No synthesis stages are given as hints. Stages from another synthesis run
# than the netlist's sent the search astray (113 s against 8 s), and on the
# clock-gated partition of run 07 the ladder of stages found no answer.
define eq_run
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: ['in/$(notdir $(EQ_STDCELL_LIB))', $(EQ_SRAM_YAML)]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "reset: {rst_n: 0}" \
  "reset_cycles: 2" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_BUDGET)" \
  "report_json: report.json" > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
  code=$$?; grep -h 'Verdict\|Found difference' eqcheck.log | cut -c1-240; \
  test $$code -eq 0 || { echo "equivalence: exit $$code, only 0 passes"; exit 1; }
endef

EQ_CHAN := build/checks/eq_chan

eq-chan: build/imc_chan/$(EQ_STAGE).odb $(RTL) $(INCLUDES) flow/eq_netlist.tcl
	$(call eq_inputs,$(EQ_CHAN),imc_chan)
	$(call eq_run,$(EQ_CHAN),imc_chan)

# Failing case: the first NAND gate of the netlist becomes a NOR gate.
EQ_BAD := build/checks/eq_chan_bad
eq-chan-bad: build/imc_chan/$(EQ_STAGE).odb $(RTL) $(INCLUDES) flow/eq_netlist.tcl
	$(call eq_inputs,$(EQ_BAD),imc_chan)
	sed -i '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(EQ_BAD)/in/net.v
	$(call eq_run,$(EQ_BAD),imc_chan)

# MUTANT AGAINST THE RTL
# $(call eq_mutant,FOLDER,TOP,PATCH,FILES,CONSTANTS[,LIBS]): the unit TOP of
# FILES as the reference, and a copy of FILES with PATCH applied, synthesized,
# as the netlist. They are compared from reset with every input free but
# CONSTANTS. FOLDER/verdict reads equal, different or undecided, and only
# equal passes.
# LIBS are the Liberty files of the SRAMs that the unit holds, which stay
# boxes compared at their pins. With them control_rule is off, because an SRAM
# samples its pins only at the clock edge, and on the two-port wrapper the
# rule alone left the proof undecided (A_ADDR may pulse where the golden's
# cannot), since the netlist's port multiplexer differs in shape.
define eq_mutant
rm -rf $(1) && mkdir -p $(1)/in $(1)/mutant
cp --parents $(4) $(1)/mutant/
patch -s -p1 -d $(1)/mutant < $(3)
cp $(EQ_STDCELL_LIB) $(6) $(1)/in/
gatesyn ref --top $(2) --lib $(1)/in/$(notdir $(EQ_STDCELL_LIB)) $(addprefix --lib $(1)/in/,$(notdir $(6))) \
  -I rtl --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
gatesyn --top $(2) --lib $(1)/in/$(notdir $(EQ_STDCELL_LIB)) $(addprefix --lib $(1)/in/,$(notdir $(6))) \
  --threads $(THREADS) --same-polarity -I $(1)/mutant/rtl \
  -o $(1)/in/net.v $(addprefix $(1)/mutant/,$(4)) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: ['in/$(notdir $(EQ_STDCELL_LIB))'$(foreach lib,$(notdir $(6)),$(eq_comma) 'in/$(lib)')]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {$(5)}" \
  "reset: {rst_n: 0}" \
  "reset_cycles: 2" \
  "$(if $(6),control_rule: off)" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_BUDGET)" \
  "report_json: report.json" > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
  code=$$?; grep -h 'Verdict\|Found difference' eqcheck.log | cut -c1-240; \
  case $$code in 0) verdict=equal ;; 1) verdict=different ;; *) verdict="undecided (exit $$code)" ;; esac; \
  echo "$$verdict" > verdict; echo "mutant $(notdir $(3)) against the RTL: $$verdict"; test $$code -eq 0
endef

# FINAL NETLIST
# The partition's final netlist against the RTL, with every compare point
# proven. Sign-off's own comparison leaves some of the FFT's sums to random
# cycles.
EQ_CHAN_FINAL := build/checks/eq_chan_final

eq-chan-final: build/imc_chan/9_final.odb $(RTL) $(INCLUDES) flow/eq_netlist.tcl
	$(call eq_inputs,$(EQ_CHAN_FINAL),imc_chan,9_final)
	$(call eq_run,$(EQ_CHAN_FINAL),imc_chan)

# ECO CONES
# $(call cone_check,FOLDER): the cones of the patched netlist against those of
# the start netlist, each register, block and port input on its own, with the
# registers as free inputs (in/golden.v and in/candidate.v, written by
# eco/cones.py). Every point must be compared, and the names of those that
# differ go to FOLDER/differ.txt.
define cone_check
cp $(EQ_STDCELL_LIB) $(1)/in/
printf '%s\n' \
  "input_paths: ['in/golden.v', 'in/candidate.v']" \
  "verilog_design1_top: cones" \
  "verilog_design2_top: cones" \
  "liberty_files: ['in/$(notdir $(EQ_STDCELL_LIB))']" \
  "registers: paired" \
  "max_reported_differences: 1000000" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_BUDGET)" \
  "report_json: report.json" > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
  code=$$?; test $$code -le 1 || { tail -5 eqcheck.log; echo "cone check: exit $$code, no answer"; exit 1; }
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["comparison"]; \
  complete = r["verdict"] in ("EQUIVALENT", "NOT-EQUIVALENT") and not c["differences_truncated"] \
    and c["compare_points_compared"] == c["compare_points_comparable"] > 0; \
  complete or sys.exit("cone check: not every point was compared"); \
  print("".join(d["golden"] + "\n" for d in c["differences"]), end="")' $(1)/report.json > $(1)/differ.txt
echo "cone check: $$(wc -l < $(1)/differ.txt) of the compared points differ"
endef

# ECO EQUIVALENCE
# $(call eq_eco_inputs,FOLDER,OUT,STAGE,SYNTH): the ECO top's netlist, and as
# the golden the patched synthesis, both without the scan outputs.
define eq_eco_inputs
rm -rf $(1) && mkdir -p $(1)/in
LEVEL=imc_top OUT=$(2) THREADS=$(THREADS) CHAN_VIEWS=$(CHECK_VIEWS) STAGE=$(3) NETLIST=$(1)/in/net.v \
  laypnr -exit flow/eq_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
CHAN_VIEWS=$(CHECK_VIEWS) SYNTH=$(4) NETLIST=$(1)/in/golden.v \
  laypnr -exit eco/eq_golden.tcl > $(1)/golden.log 2>&1 || { tail -20 $(1)/golden.log; exit 1; }
cp $(EQ_STDCELL_LIB) $(EQ_SRAM_LIBS) $(CHECK_VIEWS)/imc_chan_slow.lib $(1)/in/
endef

# $(call eq_eco_run,FOLDER): register by register, with the partitions
# compared at their pins. With two clocks the pulse rule is off, and the
# crossings are left to the crossing checks.
define eq_eco_run
printf '%s\n' \
  "input_paths: ['in/golden.v', 'in/net.v']" \
  "verilog_design1_top: 'imc_top'" \
  "verilog_design2_top: 'imc_top'" \
  "liberty_files: ['in/$(notdir $(EQ_STDCELL_LIB))', $(EQ_SRAM_YAML), 'in/imc_chan_slow.lib']" \
  "registers: paired" \
  "clock: ['clk', 'bus_clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_BUDGET)" \
  "report_json: report.json" > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
  code=$$?; grep -h 'Verdict\|Found difference' eqcheck.log | cut -c1-240; \
  test $$code -eq 0 || { echo "equivalence: exit $$code, only 0 passes"; exit 1; }
endef

# RTL AGAINST A RELEASE
# The RTL, synthesized, against the RTL of a signed-off release: a power change
# that gates a clock or holds a data input must leave every output as it was,
# cycle by cycle from reset. The top is compared with its partitions as boxes.
# The SRAMs are boxes too, compared at their pins, so both designs take a copy
# of the unchanged wrapper in which each pin counts only where the macro reads
# it: address, write and read enable with the port enabled, data in with a
# write. A held address of an idle port is then no difference.
EQ_RELEASE ?= 1d64ee8
comma := ,

# $(call eq_release,FOLDER,LEVEL,CLOCKS,RESETS,BOXES)
define eq_release
rm -rf $(1) && mkdir -p $(1)/in $(1)/release
git archive $(EQ_RELEASE) rtl | tar -x -C $(1)/release
$(EQ_RELEASE_EDIT)
cmp rtl/mem_2p256x32.v $(1)/release/rtl/mem_2p256x32.v
mkdir -p $(1)/current/rtl && cp $(RTL) $(INCLUDES) $(1)/current/rtl/
sed -i -E -e 's/\((port_[ab])_(wen|ren)\),/(\1_\2 \& \1_men),/' \
  -e 's/\((port_[ab])_addr\),/(\1_addr \& {8{\1_men}}),/' \
  -e 's/\((port_[ab])_din\),/(\1_din \& {32{\1_men \& \1_wen}}),/' \
  $(1)/release/rtl/mem_2p256x32.v $(1)/current/rtl/mem_2p256x32.v
test $$(grep -c '_men' $(1)/current/rtl/mem_2p256x32.v) -ge 10
cp $(EQ_STDCELL_LIB) $(EQ_SRAM_LIBS) $(1)/in/
gatesyn ref --top $(2) --lib $(1)/in/$(notdir $(EQ_STDCELL_LIB)) $(addprefix --lib $(1)/in/,$(notdir $(EQ_SRAM_LIBS))) \
  $(addprefix --blackbox ,$(5)) -I $(1)/release/rtl --findings $(1)/in/release_findings.txt \
  -o $(1)/in/ref.v $(1)/release/rtl/*.v > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
$(call synthesize_into,$(2),$(5),$(1)/synth,$(addprefix $(1)/current/,$(RTL)))
cp $(1)/synth/synth.v $(1)/in/net.v
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: ['in/$(notdir $(EQ_STDCELL_LIB))', $(EQ_SRAM_YAML)]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(3)]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "reset: {$(4)}" \
  "reset_cycles: 2" \
  "max_reported_differences: 1000" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_BUDGET)" \
  "report_json: report.json" > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
  code=$$?; grep -h 'Verdict\|Found difference' eqcheck.log | cut -c1-240; \
  test $$code -eq 0 || { echo "equivalence with release $(EQ_RELEASE): exit $$code, only 0 passes"; exit 1; }
endef

.PHONY: eq-release eq-release-chan eq-release-top eq-release-chan-bad
eq-release: eq-release-chan eq-release-top
eq-release-chan: $(RTL) $(INCLUDES)
	$(call eq_release,build/checks/eq_release_chan,imc_chan,'clk',rst_n: 0)
eq-release-top: $(RTL) $(INCLUDES)
	$(call eq_release,build/checks/eq_release_top,imc_top,'clk'$(comma) 'bus_clk',rst_n: 0$(comma) bus_rst_n: 0,imc_chan)

# Failing case: the release's energy unit takes the imaginary part of each
# tap as its real part.
eq-release-chan-bad: EQ_RELEASE_EDIT = sed -i 's/^    tap_re <= neg_re;/    tap_re <= neg_im;/' build/checks/eq_release_chan_bad/release/rtl/nrg.v
eq-release-chan-bad: $(RTL) $(INCLUDES)
	$(call eq_release,build/checks/eq_release_chan_bad,imc_chan,'clk',rst_n: 0)
