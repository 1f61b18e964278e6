# Synthesis, layout and equivalence commands. The Makefile names only the
# variables and functions below.

THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

# Warnings that mean a constraint matched nothing. A layout log that holds one fails.
UNMATCHED := STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0471|SDC-002

# $(call synthesize,LEVEL,BLACKBOXES)
define synthesize
mkdir -p build/$(1)
TOP=$(1) OUT=build/$(1) THREADS=$(THREADS) BLACKBOX="$(2)" RTL="$(RTL)" \
  gatesyn --run-record build/$(1)/synth.record.json tools/synth.tcl > build/$(1)/synth.log 2>&1 \
  || { tail -20 build/$(1)/synth.log; exit 1; }
! grep -E '$(UNMATCHED)' build/$(1)/synth.log
grep FLOW-040 build/$(1)/synth.log
endef

# $(call layout,LEVEL,SCRIPT,LOG,EXTRA_ENV)
define layout
LEVEL=$(1) OUT=build/$(1) THREADS=$(THREADS) CHAN_VIEWS=$(CHAN_VIEWS) $(4) \
  laypnr -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
! grep -E '$(UNMATCHED)' $(3)
endef

# $(call picture,LEVEL,PNG,WIDTH)
define picture
mkdir -p $(dir $(2))
QT_QPA_PLATFORM=offscreen LEVEL=$(1) OUT=build/$(1) CHAN_VIEWS=$(CHAN_VIEWS) IMAGE=$(2) IMAGE_WIDTH=$(3) \
  openroad -no_splash -exit flow/image.tcl > build/$(1)/image.log 2>&1 || { tail -20 build/$(1)/image.log; exit 1; }
endef
