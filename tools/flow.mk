# Synthesis, layout and equivalence commands. The Makefile names only the
# variables and functions below.

THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
# Single-port for the analysis history; two-port for the reference lines and
# taps at two MAC lanes, and for the synthesis history.
SRAM_MASTERS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_SLOW_LIBS := $(patsubst %,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%_slow_1p08V_125C.lib,$(SRAM_MASTERS))

# Warnings that mean a constraint matched nothing. A layout log that holds one fails.
UNMATCHED := STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0471|SDC-002

# $(call synthesize,LEVEL,BLACKBOXES)
# Synthesis writes synth_raw.v, and synth.v is that netlist with the registers
# under their RTL names.
define synthesize
mkdir -p build/$(1)
TOP=$(1) OUT=build/$(1) THREADS=$(THREADS) BLACKBOX="$(2)" RTL="$(RTL)" \
  gatesyn --run-record build/$(1)/synth.record.json tools/synth.tcl > build/$(1)/synth.log 2>&1 \
  || { tail -20 build/$(1)/synth.log; exit 1; }
! grep -E '$(UNMATCHED)' build/$(1)/synth.log
grep FLOW-040 build/$(1)/synth.log
python3 scripts/register_names.py build/$(1)/synth_raw.v build/$(1)/synth.v
endef

# $(call synthesize_into,LEVEL,BLACKBOXES,OUT,RTL): the same synthesis from
# another copy of the RTL into another folder.
define synthesize_into
mkdir -p $(3)
TOP=$(1) OUT=$(3) THREADS=$(THREADS) BLACKBOX="$(2)" RTL="$(4)" \
  gatesyn --run-record $(3)/synth.record.json tools/synth.tcl > $(3)/synth.log 2>&1 \
  || { tail -20 $(3)/synth.log; exit 1; }
! grep -E '$(UNMATCHED)' $(3)/synth.log
grep FLOW-040 $(3)/synth.log
python3 scripts/register_names.py $(3)/synth_raw.v $(3)/synth.v
endef

# $(call synthesize_units,TOP,FOLDER,FILES): synthesis with the units kept
# apart, for their areas alone. Its netlist keeps the names as synthesized,
# since a unit's register may carry the name of its own output port.
define synthesize_units
mkdir -p $(2)
TOP=$(1) OUT=$(2) THREADS=$(THREADS) BLACKBOX="" RTL="$(3)" \
  gatesyn --run-record $(2)/synth.record.json tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
! grep -E '$(UNMATCHED)' $(2)/synth.log
grep FLOW-040 $(2)/synth.log
endef

# Steps of the layout tool's own, which the stages run where they are given.
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)

# $(call layout,LEVEL,SCRIPT,LOG,EXTRA_ENV)
define layout
LEVEL=$(1) OUT=build/$(1) THREADS=$(THREADS) CHAN_VIEWS=$(CHAN_VIEWS) HOOKS=tools/hooks $(4) \
  laypnr -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
! grep -E '$(UNMATCHED)' $(3)
endef

# $(call picture,LEVEL,PNG,WIDTH,STAGE,LAYERS)
define picture
mkdir -p $(dir $(2))
QT_QPA_PLATFORM=offscreen LEVEL=$(1) OUT=build/$(1) CHAN_VIEWS=$(CHAN_VIEWS) IMAGE=$(2) IMAGE_WIDTH=$(3) STAGE=$(4) IMAGE_LAYERS="$(5)" \
  openroad -no_splash -exit flow/image.tcl > build/$(1)/image.log 2>&1 || { tail -20 build/$(1)/image.log; exit 1; }
endef

# $(call picture_in,LEVEL,FOLDER,PNG,WIDTH,STAGE,LAYERS): the same from another folder.
define picture_in
mkdir -p $(dir $(3))
QT_QPA_PLATFORM=offscreen LEVEL=$(1) OUT=$(2) CHAN_VIEWS=$(CHAN_VIEWS) IMAGE=$(3) IMAGE_WIDTH=$(4) STAGE=$(5) IMAGE_LAYERS="$(6)" \
  openroad -no_splash -exit flow/image.tcl > $(2)/image.log 2>&1 || { tail -20 $(2)/image.log; exit 1; }
endef

# $(call equivalence,LEVEL,STAGE)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
EQ_DIR = build/$(1)/eq
define equivalence
rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
LEVEL=$(1) OUT=build/$(1) THREADS=$(THREADS) STAGE=$(2) NETLIST=$(EQ_DIR)/in/net.v \
  laypnr -exit flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
cp $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS) $(EQ_DIR)/in/
cp -r build/$(1)/stages $(EQ_DIR)/in/stages
gatesyn ref --top $(1) --lib $(EQ_DIR)/in/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(addprefix --lib $(EQ_DIR)/in/,$(notdir $(SRAM_SLOW_LIBS))) -I rtl --remove-port scan_out \
  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 \
  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: ['in/sg13g2_stdcell_slow_1p08V_125C.lib', 'in/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib', 'in/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib']" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "reset: {rst_n: 0}" \
  "reset_cycles: 2" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 3600" \
  "report_json: report.json" > $(EQ_DIR)/job.yaml
cd $(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
tail -3 $(EQ_DIR)/eqcheck.log
touch $(EQ_DIR)/pass
endef
