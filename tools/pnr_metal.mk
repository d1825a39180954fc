# ============================================================================
# pnr_metal.mk
# Metal-only change of C0 into C1, by gatesyn and laypnr
# ============================================================================


ifneq ($(METAL_BASE),)

METAL_START   := $(BUILD)/pnr/$(METAL_BASE)/final.odb
METAL_DEF     := $(BUILD)/pnr/$(METAL_BASE)/final.def
METAL_NETLIST := $(BUILD)/pnr/$(METAL_BASE)/final.v
PATCH_DIR     := $(PNR_DIR)/patch
PATCH_TOP     := c1_steer_nets
PATCH_SOURCES  = flow/c1_steer_nets.v $(C1_DIR)/rtl/pfe_acc_slot_steer.v
PATCH_SDC     := flow/c1_steer_nets.sdc
PATCH_MASTERS := $(foreach cell,INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1 XOR2x1,$(cell)_ASAP7_75t_R)

# ----------------------------------------------------------------------------
# Patch synthesis
# ----------------------------------------------------------------------------

# The steering module of C1's RTL, at the polarity of C0's nets, with the
# masters of the spare groups alone
$(PATCH_DIR)/inputs.sha256: FORCE
	@$(MAKE) --no-print-directory c1-copy
	$(call content_stamp,$(PATCH_SOURCES) $(PATCH_SDC) tools/synth_patch.tcl,$(SYNTH_SETTINGS) $(PATCH_MASTERS))

$(PATCH_DIR)/patch.v: $(PATCH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	PATCH_DIR=$(PATCH_DIR) PATCH_TOP=$(PATCH_TOP) PATCH_SDC=$(PATCH_SDC) PATCH_MASTERS="$(PATCH_MASTERS)" \
	  TMPDIR=/tmp timeout 600 $(GATESYN) tools/synth_patch.tcl $(PATCH_SOURCES) > $(PATCH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(PATCH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(PATCH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

$(eval $(call stage_stamp,patch_map,$(PATCH_DIR)/patch.v flow/c1_patch_ports.tsv scripts/spare_patch.py $(METAL_DEF) $(METAL_NETLIST),1))

$(PATCH_DIR)/patch.tsv: $(PNR_DIR)/stamps/patch_map.sha256
	python3 scripts/spare_patch.py --patch $(PATCH_DIR)/patch.v --ports flow/c1_patch_ports.tsv \
	  --netlist $(METAL_NETLIST) --def $(METAL_DEF) --out $@ --report $(PATCH_DIR)/map.txt \
	  --verilog $(PATCH_DIR)/patch_spares.v

# ----------------------------------------------------------------------------
# Metal-only layout
# ----------------------------------------------------------------------------

$(eval $(call stage_stamp,eco_c1,$(METAL_START) $(METAL_DEF) $(PATCH_DIR)/patch.tsv flow/eco_c1.tcl $(PNR_SDC) $(PNR_COMMON),$(PNR_ROUTE_THREADS)))

# The change starts only from C0's final layout as release 2.0 has it: its DEF
# must have the digest of C0's kept manifest.
METAL_RELEASED := views/$(METAL_BASE)/manifest.txt

$(PNR_DIR)/final.odb: PNR_ENV += ECO_START=$(METAL_START) PATCH_TABLE=$(PATCH_DIR)/patch.tsv
$(PNR_DIR)/final.odb: $(PNR_DIR)/stamps/eco_c1.sha256
	@released=$$(awk '$$3 == "pfe.def" {print $$1}' $(METAL_RELEASED)); \
	built=$$(sha256sum $(METAL_DEF) | cut -d' ' -f1); \
	if [ -z "$$released" ] || [ "$$released" != "$$built" ]; then \
	  echo "FAIL $(METAL_DEF) is not $(METAL_BASE)'s released final DEF ($$built, released $${released:-none})"; exit 1; fi; \
	echo "$(METAL_DEF): $$built, as released in $(METAL_RELEASED)"
	$(call pnr_stage,flow/eco_c1.tcl,eco_c1,$(PNR_ROUTE_THREADS))
	@grep -h "^C1 " $(PNR_DIR)/logs/eco_c1.log
	@grep -E "setup WNS" $(PNR_DIR)/reports/c1_timing.rpt
	@head -n 4 $(PNR_DIR)/reports/c1_count.rpt | cut -c 1-200
	@tail -n 4 $(PNR_DIR)/reports/c1_count.rpt

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb
	@test -f $@

# Required times in C0 at the loads that the patch takes, against the
# allocations' arrival
$(PNR_DIR)/reports/metal_budget.tsv: $(PATCH_DIR)/patch.tsv scripts/metal_budget.tcl $(METAL_START)
	@mkdir -p $(@D) $(PNR_DIR)/logs
	$(PNR_ENV) ECO_START=$(METAL_START) START_SPEF=$(BUILD)/pnr/$(METAL_BASE)/final.spef \
	  PATCH_TABLE=$(PATCH_DIR)/patch.tsv BUDGET_REPORT=$@ timeout 900 $(LAYPNR) -threads $(PNR_THREADS) \
	  -exit scripts/metal_budget.tcl > $(PNR_DIR)/logs/metal_budget.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/metal_budget.log; rm -f $@; exit 1; }
	@tail -n 2 $@

.PHONY: patch metal-budget

patch: $(PATCH_DIR)/patch.tsv
metal-budget: $(PNR_DIR)/reports/metal_budget.tsv
finish: $(PNR_DIR)/final.odb

endif
