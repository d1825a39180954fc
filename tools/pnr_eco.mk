# ============================================================================
# pnr_eco.mk
# ECO 1 layout rules for laypnr
# ============================================================================

HELP_LINES += make STEPPING=a0e1 finish   ECO 1 on A0's final layout of release 1.0 (b0e1 on B0's)

ifneq ($(filter $(ECO_STEPPINGS),$(STEPPING)),)

# The released final layout of the 1.0 stepping, which make signoff builds
# and checks against its digest first
ECO_START := $(BUILD)/pnr/$(ECO_BASE)/final.odb

$(eval $(call stage_stamp,eco1,$(ECO_START) flow/eco1.tcl $(PNR_SDC) $(PNR_COMMON),$(PNR_ROUTE_THREADS)))

$(PNR_DIR)/final.odb: PNR_ENV += ECO_START=$(ECO_START)
$(PNR_DIR)/final.odb: $(PNR_DIR)/stamps/eco1.sha256
	$(call pnr_stage,flow/eco1.tcl,eco1,$(PNR_ROUTE_THREADS))
	@grep -h "^ECO1 " $(PNR_DIR)/logs/eco1.log
	@cat $(PNR_DIR)/reports/eco1_timing.rpt | grep -E "setup WNS"
	@cat $(PNR_DIR)/reports/eco1_count.rpt

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb
	@test -f $@

finish: $(PNR_DIR)/final.odb

endif
