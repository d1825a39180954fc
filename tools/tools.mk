# ============================================================================
# tools.mk
# Synthesis rules for gatesyn
# ============================================================================

GATESYN          ?= gatesyn
SYNTH_DIR        := $(BUILD)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC        := constraints/$(TOP)_func.sdc
SYNTH_THREADS    ?= 4
SYNTH_LEAK_PRICE ?= 0.3
SYNTH_BLACKBOX   ?=
SYNTH_TIMEOUT    ?= 3600

SYNTH_INPUTS   := $(RTL) $(SYNTH_SDC) tools/synth.tcl
SYNTH_SETTINGS := $(shell $(GATESYN) --version) leak_price=$(SYNTH_LEAK_PRICE) blackbox=$(SYNTH_BLACKBOX) platform=$(FLOW_HOME)

SYNTH_ENV = TMPDIR=/tmp \
            SYNTH_TOP=$(TOP) \
            SYNTH_DIR=$(SYNTH_DIR) \
            SYNTH_SDC=$(SYNTH_SDC) \
            SYNTH_THREADS=$(SYNTH_THREADS) \
            SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
            SYNTH_BLACKBOX="$(SYNTH_BLACKBOX)"

HELP_LINES += make synth-units     cell count by unit, from a run that keeps module borders

.PHONY: synth-units

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@mkdir -p $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH_ENV) SYNTH_UNITS=0 timeout $(SYNTH_TIMEOUT) $(GATESYN) tools/synth.tcl $(RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/mix.txt

# ----------------------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/units/units.txt: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_UNITS=1 timeout $(SYNTH_TIMEOUT) $(GATESYN) tools/synth.tcl $(RTL) \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/units/synth.log; exit 1; }

synth-units: $(SYNTH_DIR)/units/units.txt
	@cat $<
