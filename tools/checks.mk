# ============================================================================
# checks.mk
# Project checks by poppy, laypnr and openroad
# ============================================================================

# This file is read before pnr.mk, so its targets and prerequisites name the
# layout folder themselves, and recipes alone use the layout variables. The
# checks read the layout databases as they stand and never name them as
# prerequisites, so that no check starts a layout step; make signoff builds
# the layout first.
POPPY          ?= poppy
LAYPNR         ?= laypnr
OPENROAD       ?= openroad
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 3600
CHECKS_DIR     := $(BUILD)/checks/$(STEPPING)
CHECKS_PNR     := $(BUILD)/pnr/$(STEPPING)

# The routed database once it exists, else the placed one
# B0 keeps A0's chains, so the chain lengths and order are those that A0's
# stitch reported. A0 and C0 stitch their own.
CHECKS_SCAN ?= $(BUILD)/pnr/$(if $(filter b0,$(LAYOUT_STEPPING)),a0,$(LAYOUT_STEPPING))/reports

# An ECO stepping's RTL is the patched copy
CHECKS_RTL = $(if $(ECO_BASE),$(ECO1_RTL),$(RTL))

CHECKS_DB ?= $(if $(wildcard $(CHECKS_PNR)/final.odb),$(CHECKS_PNR)/final.odb,$(CHECKS_PNR)/placed.odb)

CELL_MODELS  = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
                 SIMPLE_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
MACRO_MODELS = $(foreach macro,$(PNR_MACROS),models/$(macro).v)

CHECKS     := check-scan check-reset-x check-utilization check-insertion check-idle-power check-views
CHECKS_BAD := check-scan-bad check-reset-x-bad check-utilization-bad check-insertion-bad check-idle-power-bad \
              check-views-bad

HELP_LINES += make checks          the project's own sign-off checks on the layout in $(CHECKS_DIR)
HELP_LINES += make checks-bad      each of those checks on a layout with a planted fault, which must fail

.PHONY: checks checks-bad $(CHECKS) $(CHECKS_BAD)

# Every check runs, and the target fails if any of them failed.
checks:
	@failed=""; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; echo "checks: all passed"

checks-bad:
	@failed=""; for check in $(CHECKS_BAD); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "FAIL checks-bad:$$failed"; exit 1; fi; echo "checks-bad: every planted fault caught"

# ----------------------------------------------------------------------------
# Simulation netlist
# ----------------------------------------------------------------------------

# The netlist as the database holds it, and a copy for the simulator in which
# every cell names the RVT model, since the kit models one flavour only.
define sim_netlist
	@mkdir -p $(dir $(2))
	CHECK_DB=$(1) NETLIST_OUT=$(2).v SDF_OUT=$(2).sdf timeout 600 $(LAYPNR) -threads $(CHECKS_THREADS) \
	  -exit scripts/sim_netlist.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; echo "FAIL netlist: no netlist written from $(1)"; exit 1; }
	sed -E 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' $(2).v > $(2)_sim.v
endef

# Written afresh for every run, from the database as it stands
define sim_netlist_of
	@if [ ! -f $(1) ]; then echo "FAIL netlist: no layout database ($(1))"; exit 1; fi
	$(call sim_netlist,$(1),$(2))
endef

# One simulation: netlist, register delays, models and a testbench
SIM_FILES = $(CELL_MODELS) $(MACRO_MODELS)

define poppy_run
	timeout $(CHECKS_TIMEOUT) $(POPPY) sim +notimingchecks $(SIM_FILES) $(1)_sim.v $(2) --top $(3) \
	  -sdf $(3).dut=$(1).sdf --threads $(CHECKS_THREADS) $(4) > $(5) 2>&1
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chain lengths from the stitch report, and the scan flops that the netlist
# holds, read when the run starts. Spare flops stay off the chains.
define scan_shift
	@echo "$(POPPY) sim tb/scan_shift_tb.sv on $(1)_sim.v > $(2)"
	@lengths=$$(awk '/^[0-9]+ +[0-9]+ /{printf "+length_%d=%d ", $$1, $$2}' $(CHECKS_SCAN)/scan_chains.txt); \
	 flops=$$(grep -E '^ SDF[HL]x' $(1)_sim.v | grep -cv '^ \S* spare_'); \
	 if $(call poppy_run,$(1),tb/scan_shift_tb.sv,scan_shift_tb,$$lengths +scan_flops=$$flops,$(2)); then :; else \
	   grep -E "^(FAIL|ERROR|poppy: error)" $(2) | head -n 40; echo "FAIL scan shift: simulation failed, see $(2)"; exit 1; fi
	@grep -E "^(PASS|FAIL)" $(2)
	@grep -q "^PASS scan shift" $(2) || { echo "FAIL scan shift: no verdict in $(2)"; exit 1; }
endef

check-scan: tb/scan_shift_tb.sv scripts/sim_netlist.tcl
	$(call sim_netlist_of,$(CHECKS_DB),$(CHECKS_DIR)/netlist)
	$(call scan_shift,$(CHECKS_DIR)/netlist,$(CHECKS_DIR)/scan_shift.log)

# A copy with chain 3 cut and chain 9 one flop short must fail on both.
check-scan-bad: tb/scan_shift_tb.sv tests/cases/scan_shift_bad.tcl scripts/sim_netlist.tcl
	@mkdir -p $(CHECKS_DIR)/bad
	CHECK_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_DIR)/bad/scan.odb SCAN_ORDER=$(CHECKS_SCAN)/scan_order.txt \
	  timeout 600 $(LAYPNR) -threads $(CHECKS_THREADS) -exit tests/cases/scan_shift_bad.tcl > $(CHECKS_DIR)/bad/scan_break.log 2>&1
	$(call sim_netlist,$(CHECKS_DIR)/bad/scan.odb,$(CHECKS_DIR)/bad/scan)
	@if $(MAKE) --no-print-directory -s scan-shift-run SCAN_NETLIST=$(CHECKS_DIR)/bad/scan \
	    SCAN_LOG=$(CHECKS_DIR)/bad/scan_shift.log > $(CHECKS_DIR)/bad/scan_check.log 2>&1; then \
	  cat $(CHECKS_DIR)/bad/scan_check.log; echo "check-scan passed a broken chain"; exit 1; fi
	@grep -E "^FAIL" $(CHECKS_DIR)/bad/scan_check.log
	@grep -q "^FAIL chain 3:" $(CHECKS_DIR)/bad/scan_check.log && grep -q "^FAIL chain 9:" $(CHECKS_DIR)/bad/scan_check.log \
	  || { echo "check-scan missed a planted fault"; exit 1; }
	@echo "check-scan caught the cut and the short chain"

.PHONY: scan-shift-run
scan-shift-run:
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_LOG))

# ----------------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------------

define reset_x
	@echo "$(POPPY) sim tb/reset_x_tb.sv on $(1)_sim.v > $(2)"
	@if $(call poppy_run,$(1),tb/reset_x_tb.sv,reset_x_tb,,$(2)); then :; else \
	   grep -E "^(FAIL|ERROR|poppy: error)" $(2) | head -n 40; echo "FAIL reset x: simulation failed, see $(2)"; exit 1; fi
	@grep -E "^(PASS|FAIL|reset_x)" $(2)
	@grep -q "^PASS reset x" $(2) || { echo "FAIL reset x: no verdict in $(2)"; exit 1; }
endef

# The RTL runs the same testbench as well, and both runs must pass. Where only
# the netlist fails, the RTL's optimism about unknown values hides the fault
# or the netlist's pessimism makes one.
check-reset-x: tb/reset_x_tb.sv scripts/sim_netlist.tcl
	$(call sim_netlist_of,$(CHECKS_DB),$(CHECKS_DIR)/netlist)
	@mkdir -p $(CHECKS_DIR)/rtl
	@echo "$(POPPY) sim tb/reset_x_tb.sv on the RTL > $(CHECKS_DIR)/rtl/reset_x.log"
	@status=0; timeout $(CHECKS_TIMEOUT) $(POPPY) sim $(CHECKS_RTL) $(SIM_FILES) tb/reset_x_tb.sv --top reset_x_tb \
	  --threads $(CHECKS_THREADS) > $(CHECKS_DIR)/rtl/reset_x.log 2>&1 || status=1; \
	  sed -n -e 's/^\(PASS\|FAIL\) reset x/\1 reset x (RTL)/p' -e 's/^FAIL /FAIL (RTL) /p' $(CHECKS_DIR)/rtl/reset_x.log | grep -v "^FAIL (RTL) reset x"; \
	  grep -q "^PASS reset x" $(CHECKS_DIR)/rtl/reset_x.log && [ $$status -eq 0 ] \
	  || echo "FAIL reset x (RTL): see $(CHECKS_DIR)/rtl/reset_x.log"; \
	  $(MAKE) --no-print-directory -s reset-x-run RESET_NETLIST=$(CHECKS_DIR)/netlist RESET_LOG=$(CHECKS_DIR)/reset_x.log || status=1; \
	  grep -q "^PASS reset x" $(CHECKS_DIR)/rtl/reset_x.log && exit $$status; exit 1

# A copy whose cfg_out_valid register has no data input must fail.
check-reset-x-bad: tb/reset_x_tb.sv tests/cases/reset_x_bad.tcl scripts/sim_netlist.tcl
	@mkdir -p $(CHECKS_DIR)/bad
	CHECK_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_DIR)/bad/reset.odb \
	  timeout 600 $(LAYPNR) -threads $(CHECKS_THREADS) -exit tests/cases/reset_x_bad.tcl > $(CHECKS_DIR)/bad/reset_break.log 2>&1
	$(call sim_netlist,$(CHECKS_DIR)/bad/reset.odb,$(CHECKS_DIR)/bad/reset)
	@if $(MAKE) --no-print-directory -s reset-x-run RESET_NETLIST=$(CHECKS_DIR)/bad/reset \
	    RESET_LOG=$(CHECKS_DIR)/bad/reset_x.log > $(CHECKS_DIR)/bad/reset_check.log 2>&1; then \
	  cat $(CHECKS_DIR)/bad/reset_check.log; echo "check-reset-x passed an unknown control output"; exit 1; fi
	@grep -E "^FAIL" $(CHECKS_DIR)/bad/reset_check.log | head -n 5
	@grep -q "^FAIL cfg_out_valid is x" $(CHECKS_DIR)/bad/reset_check.log \
	  || { echo "check-reset-x missed a planted fault"; exit 1; }
	@echo "check-reset-x caught the unknown cfg_out_valid"

.PHONY: reset-x-run
reset-x-run:
	$(call reset_x,$(RESET_NETLIST),$(RESET_LOG))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Steppings with spare groups, their reach and the cell views that give the
# cells' sizes, from the layout settings
SPARE_STEPPINGS := $(shell awk '$$1 == "set" && $$2 == "spare_steppings" {gsub(/[{}]/, ""); for (i = 3; i <= NF; i++) print $$i}' flow/settings.tcl)
SPARE_REACH     := $(shell awk '$$1 == "set" && $$2 == "spare_reach" {print $$3}' flow/settings.tcl)
SPARE_LEFS       = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_CHECK      = timeout 600 python3 scripts/spare_map.py --lef $(SPARE_LEFS) --reach $(SPARE_REACH)

ifneq ($(filter $(SPARE_STEPPINGS),$(STEPPING)),)
CHECKS     += check-spares
CHECKS_BAD += check-spares-bad
endif

HELP_LINES += make check-spares    every spare group whole and fixed, and every row point within reach of one, on the final DEF
HELP_LINES += make check-spares-bad the same on a copy without one group, which must fail, and on one with four cells in use

.PHONY: check-spares check-spares-bad

check-spares: scripts/spare_map.py
	@if [ ! -f $(CHECKS_PNR)/final.def ]; then echo "FAIL spares: no final DEF ($(CHECKS_PNR)/final.def)"; exit 1; fi
	$(SPARE_CHECK) --def $(CHECKS_PNR)/final.def

# A copy without the group nearest the middle of the west region must fail.
check-spares-bad: scripts/spare_map.py tests/cases/spares_bad.py
	@mkdir -p $(CHECKS_DIR)/bad
	@if [ ! -f $(CHECKS_PNR)/final.def ]; then echo "FAIL spares: no final DEF ($(CHECKS_PNR)/final.def)"; exit 1; fi
	python3 tests/cases/spares_bad.py $(CHECKS_PNR)/final.def $(CHECKS_DIR)/bad/spares.def
	@if $(SPARE_CHECK) --def $(CHECKS_DIR)/bad/spares.def > $(CHECKS_DIR)/bad/spares_check.log 2>&1; then \
	  cat $(CHECKS_DIR)/bad/spares_check.log; echo "check-spares passed a layout without a group"; exit 1; fi
	@grep -E "^FAIL" $(CHECKS_DIR)/bad/spares_check.log
	@grep -q "^FAIL spares: row point .* from the nearest group" $(CHECKS_DIR)/bad/spares_check.log \
	  || { echo "check-spares missed a planted fault"; exit 1; }
	@echo "check-spares caught the missing group"
	python3 tests/cases/spares_used.py $(CHECKS_PNR)/final.def $(CHECKS_DIR)/bad/spares_used.def \
	  > $(CHECKS_DIR)/bad/spares_used.log
	@cat $(CHECKS_DIR)/bad/spares_used.log
	@$(SPARE_CHECK) --def $(CHECKS_DIR)/bad/spares_used.def --map $(CHECKS_DIR)/bad/spares_used.tsv \
	  > $(CHECKS_DIR)/bad/spares_used_check.log 2>&1 \
	  || { cat $(CHECKS_DIR)/bad/spares_used_check.log; echo "FAIL spares: no map of the copy with cells in use"; exit 1; }
	@grep -E "^(Spare cells used|Groups touched)" $(CHECKS_DIR)/bad/spares_used_check.log
	@planted="$$(sed -n 's/^spares_used.py: used //p' $(CHECKS_DIR)/bad/spares_used.log)"; \
	  found="$$(awk -F '\t' '$$5 == "used" {print $$1}' $(CHECKS_DIR)/bad/spares_used.tsv | xargs)"; \
	  [ -n "$$planted" ] && [ "$$planted" = "$$found" ] \
	  || { echo "check-spares found cells in use \"$$found\" where \"$$planted\" were planted"; exit 1; }
	@echo "check-spares found the four cells in use"

# ----------------------------------------------------------------------------
# Mask note
# ----------------------------------------------------------------------------

# A metal-only stepping changes C0's final layout in M2 to M7 and V1 to V6
# alone (Parsnip-PFE Design Plan, section 7.14). The note lists every GDS
# layer whose flattened shapes differ from C0's, and the check fails on any
# other layer. Neither rule is in the lists of checks, since C0 is the base.
MASK_NOTE_BASE  ?= $(BUILD)/pnr/c0/final.gds
MASK_NOTE_ALLOW := M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
MASK_NOTE_CHECK  = timeout 1800 $(PYTHON_EXE) scripts/gds_layer_diff.py --allow $(MASK_NOTE_ALLOW) \
                     --threads $(CHECKS_THREADS)


.PHONY: check-mask-note check-mask-note-bad

check-mask-note: scripts/gds_layer_diff.py
	@mkdir -p $(CHECKS_DIR)
	$(MASK_NOTE_CHECK) --old $(MASK_NOTE_BASE) --new $(CHECKS_PNR)/final.gds --out $(CHECKS_DIR)/mask_note.tsv

# The copy must fail on M1 alone and list M3 as allowed.
check-mask-note-bad: scripts/gds_layer_diff.py tests/cases/gds_layer_diff_bad.py
	@mkdir -p $(CHECKS_DIR)/bad
	timeout 600 $(PYTHON_EXE) tests/cases/gds_layer_diff_bad.py $(MASK_NOTE_BASE) $(CHECKS_DIR)/bad/mask.gds
	@if $(MASK_NOTE_CHECK) --old $(MASK_NOTE_BASE) --new $(CHECKS_DIR)/bad/mask.gds --out $(CHECKS_DIR)/bad/mask_note.tsv \
	    > $(CHECKS_DIR)/bad/mask_note_check.log 2>&1; then \
	  cat $(CHECKS_DIR)/bad/mask_note_check.log; echo "check-mask-note passed a shape added on M1"; exit 1; fi
	@grep -E "^(FAIL|M1 |M3 )" $(CHECKS_DIR)/bad/mask_note_check.log
	@grep -q "^FAIL mask note: M1 (19/0) differs" $(CHECKS_DIR)/bad/mask_note_check.log \
	  && [ $$(grep -c "^FAIL" $(CHECKS_DIR)/bad/mask_note_check.log) -eq 1 ] \
	  && awk -F '\t' '$$1 == "30/0" && $$9 == "allowed" {found = 1} END {exit !found}' $(CHECKS_DIR)/bad/mask_note.tsv \
	  || { echo "check-mask-note missed a planted fault"; exit 1; }
	@echo "check-mask-note caught the M1 shape and allowed the M3 shape"

# ----------------------------------------------------------------------------
# Utilization and SLVT share
# ----------------------------------------------------------------------------

check-utilization: scripts/check_utilization.tcl
	@mkdir -p $(CHECKS_DIR)
	@if [ ! -f $(CHECKS_DB) ]; then echo "FAIL utilization: no layout database ($(CHECKS_DB))"; exit 1; fi
	@STEPPING=$(LAYOUT_STEPPING) CHECK_DB=$(CHECKS_DB) timeout 600 $(LAYPNR) -threads $(CHECKS_THREADS) \
	  -exit scripts/check_utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1; status=$$?; \
	  grep -E "^(Database|Core|Standard|PASS|FAIL)" $(CHECKS_DIR)/utilization.log; \
	  grep -q "^check_utilization: all checks passed" $(CHECKS_DIR)/utilization.log && [ $$status -eq 0 ] \
	  || { grep -q "^check_utilization: .* failed" $(CHECKS_DIR)/utilization.log \
	       || { tail -n 20 $(CHECKS_DIR)/utilization.log; echo "FAIL utilization: check did not run"; }; exit 1; }

# A copy with a sixth more cell area and half its RVT cells swapped to SLVT
# must fail on both counts.
check-utilization-bad: scripts/check_utilization.tcl tests/cases/utilization_bad.tcl
	@mkdir -p $(CHECKS_DIR)/bad
	CHECK_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_DIR)/bad/utilization.odb timeout 600 $(LAYPNR) -threads $(CHECKS_THREADS) \
	  -exit tests/cases/utilization_bad.tcl > $(CHECKS_DIR)/bad/utilization_break.log 2>&1
	@if STEPPING=$(LAYOUT_STEPPING) CHECK_DB=$(CHECKS_DIR)/bad/utilization.odb timeout 600 $(LAYPNR) -threads $(CHECKS_THREADS) \
	    -exit scripts/check_utilization.tcl > $(CHECKS_DIR)/bad/utilization.log 2>&1; then \
	  cat $(CHECKS_DIR)/bad/utilization.log; echo "check-utilization passed a layout over its targets"; exit 1; fi
	@grep -E "^FAIL" $(CHECKS_DIR)/bad/utilization.log
	@grep -q "^FAIL utilization .*over the target" $(CHECKS_DIR)/bad/utilization.log \
	  && grep -q "^FAIL slvt share" $(CHECKS_DIR)/bad/utilization.log \
	  || { echo "check-utilization missed a planted fault"; exit 1; }
	@echo "check-utilization caught the added area and the SLVT cells"

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# The routed database once it exists, else the one that the clock tree step
# wrote
CLOCK_DB ?= $(if $(wildcard $(CHECKS_PNR)/final.odb),$(CHECKS_PNR)/final.odb,$(CHECKS_PNR)/cts.odb)

# Each mode at SS and FF, every run to its end, then the verdict
define insertion
	@mkdir -p $(CHECKS_DIR)
	@if [ ! -f $(CLOCK_DB) ]; then echo "FAIL insertion delay: no clock tree database ($(CLOCK_DB))"; exit 1; fi
	@failed=0; for mode in func shift; do for corner in SS FF; do \
	  log=$(1)_$${mode}_$${corner}.log; \
	  CHECK_DB=$(CLOCK_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner $(2) timeout 1800 $(LAYPNR) -threads $(CHECKS_THREADS) \
	    -exit scripts/check_insertion.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL)" $$log || { tail -n 10 $$log; echo "FAIL insertion delay $$mode $$corner: no verdict in $$log"; failed=1; }; \
	done; done; exit $$failed
endef

check-insertion: scripts/check_insertion.tcl
	$(call insertion,$(CHECKS_DIR)/insertion,)

# The same database against a bound of 60 ps must fail.
check-insertion-bad: scripts/check_insertion.tcl tests/cases/insertion_tight.tcl
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(MAKE) --no-print-directory -s insertion-run INSERTION_LOGS=$(CHECKS_DIR)/bad/insertion \
	    INSERTION_CASE=CHECK_CASE=tests/cases/insertion_tight.tcl > $(CHECKS_DIR)/bad/insertion_check.log 2>&1; then \
	  cat $(CHECKS_DIR)/bad/insertion_check.log; echo "check-insertion passed a 60 ps bound"; exit 1; fi
	@grep -E "^FAIL" $(CHECKS_DIR)/bad/insertion_check.log
	@grep -q "^FAIL insertion delay func SS .* over 60 ps" $(CHECKS_DIR)/bad/insertion_check.log \
	  || { echo "check-insertion missed a planted fault"; exit 1; }
	@echo "check-insertion caught the tight bound"

.PHONY: insertion-run
insertion-run:
	$(call insertion,$(INSERTION_LOGS),$(INSERTION_CASE))

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# The bench's idle and workload runs on the layout netlist. Flops start from
# a random state and memories and variables at 0, as on silicon after reset,
# since unknown values would count as time without toggles. A first run
# gives the window that the bench marks with its FIGURE lines, and a second
# run writes the activity of that window alone and must mark the same start.
define power_run
	@echo "$(POPPY) sim tb/pfe_tb.sv +test=$(2) on $(1)/netlist_sim.v > $(1)/$(2).log"
	@$(POPPY) sim +notimingchecks $(SIM_FILES) $(1)/netlist_sim.v $(BENCH_FILES) --top pfe_tb \
	  -sdf pfe_tb.dut=$(1)/netlist.sdf --threads $(CHECKS_THREADS) -initreg random:1 --x-initial 0 \
	  +test=$(2) +period_ns=0.8928 > $(1)/$(2).log 2>&1 \
	  && tail -n 3 $(1)/$(2).log | grep -q "^BENCH PASS" \
	  || { grep -E "^BENCH FAIL|^ERROR" $(1)/$(2).log | head -n 5; echo "FAIL idle power: the $(2) run failed on the netlist"; exit 1; }
	@start=$$(awk '/^FIGURE $(2)_start_ns /{printf "%d", $$3 * 1000 + 0.5}' $(1)/$(2).log); \
	 end=$$(awk '/^FIGURE $(2)_end_ns /{printf "%d", $$3 * 1000 + 0.5}' $(1)/$(2).log); \
	 if [ -z "$$start" ] || [ -z "$$end" ]; then echo "FAIL idle power: no window in $(1)/$(2).log"; exit 1; fi; \
	 echo "$(POPPY) sim tb/pfe_tb.sv +test=$(2), activity from $$start to $$end ps > $(1)/$(2).saif"; \
	 timeout $(CHECKS_TIMEOUT) $(POPPY) sim +notimingchecks $(SIM_FILES) $(1)/netlist_sim.v $(BENCH_FILES) --top pfe_tb \
	  -sdf pfe_tb.dut=$(1)/netlist.sdf --threads $(CHECKS_THREADS) -initreg random:1 --x-initial 0 \
	  +test=$(2) +period_ns=0.8928 --activity $(1)/$(2).saif --activity-scope pfe_tb.dut \
	  --activity-from $$start -timeout $$end > $(1)/$(2)_window.log 2>&1; \
	 grep -q "^FIGURE $(2)_start_ns $$(grep "^FIGURE $(2)_start_ns" $(1)/$(2).log | cut -d' ' -f3)$$" $(1)/$(2)_window.log \
	  && grep -q "^(DURATION $$((end - start)))" $(1)/$(2).saif \
	  || { echo "FAIL idle power: the $(2) window run did not repeat the first run"; exit 1; }
	python3 scripts/check_power_activity.py $(1)/netlist.v $(1)/$(2).saif pfe_tb/dut $(1)/$(2)_pins.saif
endef

# The database is copied first, so that the netlist and the power analysis
# read one layout even while the flow writes a new one.
define idle_power
	@mkdir -p $(2)
	@if [ ! -f $(1) ]; then echo "FAIL idle power: no layout database ($(1))"; exit 1; fi
	cp $(1) $(2)/layout.odb
	$(call sim_netlist,$(2)/layout.odb,$(2)/netlist)
	$(call power_run,$(2),idle)
	$(call power_run,$(2),workload)
	@CHECK_DB=$(2)/layout.odb CHECK_SPEF=$(basename $(1)).spef IDLE_SAIF=$(2)/idle_pins.saif \
	  WORKLOAD_SAIF=$(2)/workload_pins.saif timeout 1800 $(LAYPNR) -threads $(CHECKS_THREADS) \
	  -exit scripts/check_power.tcl > $(2)/power.log 2>&1; status=$$?; \
	  grep -E "^(Database|idle|workload|PASS|FAIL)" $(2)/power.log \
	  || { tail -n 20 $(2)/power.log; echo "FAIL idle power: no verdict in $(2)/power.log"; }; exit $$status
endef

# An ECO stepping runs the patched copy's bench
BENCH_FILES = $(if $(ECO_BASE),$(ECO1_DIR)/,)tb/pfe_ref_model.sv $(if $(ECO_BASE),$(ECO1_DIR)/,)tb/pfe_tb.sv

check-idle-power: scripts/check_power.tcl scripts/check_power_activity.py scripts/sim_netlist.tcl $(BENCH_FILES)
	$(call idle_power,$(CHECKS_DB),$(CHECKS_DIR)/power)

# A copy with 4,000 flops toggling on clk_llc at every edge, with no clock
# gate, must fail the limit.
check-idle-power-bad: scripts/check_power.tcl scripts/check_power_activity.py tests/cases/idle_power_bad.tcl $(BENCH_FILES)
	@mkdir -p $(CHECKS_DIR)/bad
	@if [ ! -f $(CHECKS_DB) ]; then echo "FAIL idle power: no layout database ($(CHECKS_DB))"; exit 1; fi
	CHECK_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_DIR)/bad/power.odb PLANTED_FLOPS=4000 timeout 600 $(LAYPNR) \
	  -threads $(CHECKS_THREADS) -exit tests/cases/idle_power_bad.tcl > $(CHECKS_DIR)/bad/power_break.log 2>&1
	@if $(MAKE) --no-print-directory -s idle-power-run POWER_DB=$(CHECKS_DIR)/bad/power.odb \
	    POWER_DIR=$(CHECKS_DIR)/bad/power > $(CHECKS_DIR)/bad/power_check.log 2>&1; then \
	  cat $(CHECKS_DIR)/bad/power_check.log; echo "check-idle-power passed free-running flops"; exit 1; fi
	@grep -E "^(idle|workload|FAIL)" $(CHECKS_DIR)/bad/power_check.log
	@grep -q "^FAIL idle power .* of the workload's" $(CHECKS_DIR)/bad/power_check.log \
	  || { echo "check-idle-power missed a planted fault"; exit 1; }
	@echo "check-idle-power caught the free-running flops"

.PHONY: idle-power-run
idle-power-run:
	$(call idle_power,$(POWER_DB),$(POWER_DIR))

# ----------------------------------------------------------------------------
# Internal rules
# ----------------------------------------------------------------------------

# The rule checker is bound into the design, so the bench runs as it stands.
# The reset_llc run is the one with resets in mid-traffic, where table_ready
# is seen high in reset and not only unknown at power-up, and the replaced
# run is the directed run of replaced generations.
RULES_RUNS    := workload allocation region_burst reset_llc replaced
RULES_NAMES   := table_ready trigger_enable victim_order free_entries \
                 replacement_record shadow_victim queued_records trained_content
RULES_THREADS ?= 3
RULES_TIMEOUT ?= 300

# Planted bug and the rule that must catch it
RULES_BUGS := mutant_4:table_ready mutant_22:trigger_enable mutant_27:victim_order mutant_28:free_entries \
              mutant_100:trained_content \
              bug_replacement_record:replacement_record bug_shadow_victim:shadow_victim \
              bug_queued_records:queued_records bug_trained_content:trained_content

# C1 runs its patched copy in build/c1 with rule steer compiled in (PFE_C1).
# Its planted bugs are C0's, whose files C1 leaves as they are, and two of
# the steering, each a patch of rtl/ paths applied to a copy of C1's rtl/.
ifeq ($(STEPPING),c1)
RULES_DIR     ?= $(BUILD)/rules_c1
RULES_RTL     ?= $(C1_RTL)
RULES_BENCH   ?= $(C1_DIR)/tb/pfe_ref_model.sv $(C1_DIR)/tb/pfe_tb.sv tests/rules/pfe_internal_rules.sv
RULES_NEEDS    = c1-copy tests/rules/pfe_internal_rules.sv
RULES_SOURCE   = $(C1_DIR)
RULES_FILES    = $(patsubst $(C1_DIR)/%,%,$(C1_RTL))
RULES_DEFINES := +define+PFE_C1
RULES_NAMES   += steer
RULES_BUGS    += c1_bug_steer_read_macro:steer c1_bug_steer_other_port:steer
endif

RULES_DIR     ?= $(BUILD)/rules
RULES_RTL     ?= $(RTL)
RULES_BENCH   ?= tb/pfe_ref_model.sv tb/pfe_tb.sv tests/rules/pfe_internal_rules.sv
RULES_NEEDS   ?= $(RULES_BENCH)
RULES_SOURCE  ?= .
RULES_FILES   ?= $(RTL)

HELP_LINES += make check-rules     internal rules and ending causes on the bench runs
HELP_LINES += make check-rules-bad each planted bug of tests/cases/rule_*.patch on a copy, which its rule must catch

.PHONY: check-rules check-rules-bad

check-rules: $(RULES_NEEDS)
	@mkdir -p $(RULES_DIR)
	@failed=0; for run in $(RULES_RUNS); do \
	  log=$(RULES_DIR)/$$run.log; \
	  echo "$(POPPY) sim tests/rules/pfe_internal_rules.sv +test=$$run > $$log"; \
	  timeout $(RULES_TIMEOUT) $(POPPY) sim $(RULES_RTL) $(SIM_FILES) $(RULES_BENCH) $(RULES_DEFINES) --top pfe_tb \
	    --threads $(RULES_THREADS) --build-threads $(RULES_THREADS) +test=$$run +period_ns=0.8928 > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(PASS|FAIL) " $$log; \
	  grep -q "^FAIL " $$log && failed=1; \
	  if [ $$status -ne 0 ]; then grep -E "^ERROR|error:" $$log | head -n 5; \
	    echo "FAIL simulator ($$run): exit status $$status, see $$log"; failed=1; fi; \
	  if ! grep -q "^BENCH PASS" $$log; then failed=1; grep -q "^BENCH FAIL" $$log \
	    && echo "FAIL bench ($$run): $$(grep -m 1 "^BENCH FAIL" $$log)" \
	    || echo "FAIL bench ($$run): no verdict in $$log"; fi; \
	  for rule in $(RULES_NAMES); do grep -qE "^(PASS|FAIL) rule $$rule \($$run\)" $$log \
	    || { echo "FAIL rule $$rule ($$run): no verdict in $$log"; failed=1; }; done; \
	  grep -qE "^(PASS|FAIL) causes \($$run\)" $$log || { echo "FAIL causes ($$run): no verdict in $$log"; failed=1; }; \
	done; \
	for run in $(RULES_RUNS); do sed -n -E 's/^(CAUSES|MEETINGS) //p' $(RULES_DIR)/$$run.log; done; \
	if [ $$failed -ne 0 ]; then echo "FAIL check-rules: see $(RULES_DIR)"; exit 1; fi; \
	echo "check-rules: every rule passed in runs $(RULES_RUNS)"

# Each patch goes onto its own copy of the RTL. A copy that ends in a
# simulator error or leaves a verdict out is no catch, while a bench failure
# beside the rule's is shown and still counts.
check-rules-bad: $(RULES_NEEDS) $(wildcard tests/cases/rule_*.patch)
	@failed=0; for bug in $(RULES_BUGS); do \
	  name=$${bug%%:*}; rule=$${bug#*:}; copy=$(RULES_DIR)/bad/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(RULES_SOURCE)/rtl $$copy/; \
	  if ! patch -p1 -s -d $$copy --no-backup-if-mismatch < tests/cases/rule_$$name.patch; then \
	    echo "FAIL check-rules-bad: rule_$$name.patch does not apply"; failed=1; continue; fi; \
	  $(MAKE) --no-print-directory -s check-rules RULES_DIR=$$copy \
	    RULES_RTL="$(addprefix $$copy/,$(RULES_FILES))" > $$copy/check.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "FAIL check-rules-bad: check-rules passed rule_$$name.patch"; failed=1; \
	  elif grep -qE "^FAIL simulator|no verdict" $$copy/check.log; then \
	    grep -E "^FAIL simulator|no verdict" $$copy/check.log | head -n 5; \
	    echo "FAIL check-rules-bad: rule_$$name.patch did not build or run, see $$copy/check.log"; failed=1; \
	  elif grep -qE "^FAIL rule $$rule " $$copy/check.log; then \
	    grep -E "^FAIL (rule|bench) " $$copy/check.log; \
	    echo "check-rules caught rule_$$name.patch on rule $$rule"; \
	  else grep -E "^FAIL" $$copy/check.log | head -n 5; \
	    echo "FAIL check-rules-bad: rule $$rule missed rule_$$name.patch"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; echo "check-rules-bad: every planted bug caught by its rule"

# ----------------------------------------------------------------------------
# Sustained rate
# ----------------------------------------------------------------------------

# The bench's runs sustain and full_table at the built size and at the
# smallest accepted one, each on three seeds, with the size set on the second
# top pfe_tb_size. Every run must end in BENCH PASS after its figures lines,
# one from sustain and one for each of full_table's three rounds. SUSTAIN_RTL
# names another RTL folder, with the file names of design.json.
SUSTAIN_RTL     ?= rtl
SUSTAIN_RUNS    ?= sustain full_table
SUSTAIN_SIZES   ?= 96 64
SUSTAIN_SEEDS   ?= 7 1 11
SUSTAIN_DIR     ?= $(BUILD)/sustain
SUSTAIN_TIMEOUT ?= 600
SUSTAIN_FILES    = $(addprefix $(SUSTAIN_RTL)/,$(notdir $(RTL)))
SUSTAIN_BENCH   := tb/pfe_ref_model.sv tb/pfe_tb.sv tb/pfe_tb_size.sv

# Figures lines of each run
SUSTAIN_LINES_sustain    := 1
SUSTAIN_LINES_full_table := 3

HELP_LINES += make check-sustain   the bench's sustain and full_table runs at 96 and 64 entries on three seeds each, RTL from SUSTAIN_RTL (rtl)

.PHONY: check-sustain

check-sustain: $(SUSTAIN_BENCH)
	@mkdir -p $(SUSTAIN_DIR)
	@failed=0; for entries in $(SUSTAIN_SIZES); do for seed in $(SUSTAIN_SEEDS); \
	do for test_lines in $(foreach test,$(SUSTAIN_RUNS),$(test):$(SUSTAIN_LINES_$(test))); do \
	  test=$${test_lines%:*}; lines=$${test_lines#*:}; label=$$(echo $$test | tr a-z A-Z); \
	  run="$$test ENTRIES=$$entries seed=$$seed"; log=$(SUSTAIN_DIR)/$${test}_$${entries}_$$seed.log; \
	  echo "$(POPPY) sim $(SUSTAIN_RTL) +test=$$test ENTRIES=$$entries seed=$$seed > $$log"; \
	  timeout $(SUSTAIN_TIMEOUT) $(POPPY) sim $(SUSTAIN_FILES) $(SIM_FILES) $(SUSTAIN_BENCH) --top pfe_tb --top pfe_tb_size \
	    -G ENTRIES=$$entries --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) +test=$$test +seed=$$seed \
	    +period_ns=0.8928 > $$log 2>&1; \
	  status=$$?; \
	  sed -n "s/^$$label seed=[0-9]* /$$run /p" $$log; \
	  grep -E "^BENCH FAIL \[" $$log | head -n 5; \
	  if [ $$status -ne 0 ]; then grep -E "^ERROR|error:" $$log | head -n 5; \
	    echo "FAIL $$run: exit status $$status, see $$log"; failed=1; \
	  elif ! grep -qx "SIZE ENTRIES=$$entries" $$log; then echo "FAIL $$run: design not built at $$entries entries"; failed=1; \
	  elif [ $$(grep -c "^$$label seed=$$seed " $$log) -ne $$lines ]; then \
	    echo "FAIL $$run: $$(grep -c "^$$label seed=$$seed " $$log) figures lines in $$log, expected $$lines"; failed=1; \
	  elif grep -q "^BENCH FAIL" $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    echo "FAIL $$run: $$(grep -m 1 "^BENCH FAIL [0-9]" $$log || echo "no verdict in $$log")"; failed=1; fi; \
	done; done; done; \
	if [ $$failed -ne 0 ]; then echo "FAIL check-sustain: see $(SUSTAIN_DIR)"; exit 1; fi; \
	echo "check-sustain: every run passed on $(SUSTAIN_RTL): $(SUSTAIN_RUNS) at ENTRIES $(SUSTAIN_SIZES), seeds $(SUSTAIN_SEEDS)"

# Each planted fault must make its own run drop hit updates, given after the
# patch's name. The allocator without its filling-queue term must fail run
# sustain, and with a free entry ranked over the filling term, as in release
# 2.2, run full_table. A copy that fails to build or run, or fails on
# anything else, is no catch. Both runs are reported for each fault.
SUSTAIN_BAD   := $(SUSTAIN_DIR)/bad
SUSTAIN_FAULTS = sustain_filling_ignored:sustain sustain_free_first:full_table

HELP_LINES += make check-sustain-bad the same on copies whose allocator ignores a filling write queue or ranks a free entry over it, which must fail

.PHONY: check-sustain-bad

check-sustain-bad: $(SUSTAIN_BENCH) $(foreach fault,$(SUSTAIN_FAULTS),tests/cases/$(firstword $(subst :, ,$(fault))).patch)
	@rm -rf $(SUSTAIN_BAD); failed=0; for fault_run in $(SUSTAIN_FAULTS); do \
	  fault=$${fault_run%:*}; catcher=$${fault_run#*:}; copy=$(SUSTAIN_BAD)/$$fault; \
	  mkdir -p $$copy; cp -r $(SUSTAIN_RTL) $$copy/rtl; \
	  if ! patch -p1 -s -N -d $$copy --no-backup-if-mismatch < tests/cases/$$fault.patch; then \
	    echo "FAIL check-sustain-bad: $$fault.patch does not apply"; failed=1; continue; fi; \
	  $(MAKE) --no-print-directory -s check-sustain SUSTAIN_RTL=$$copy/rtl SUSTAIN_DIR=$$copy/runs \
	    > $$copy/check.log 2>&1; status=$$?; \
	  grep -E "UPDATE_DROPS = " $$copy/check.log | sed "s/^/$$fault: /"; \
	  if [ $$status -eq 0 ]; then echo "FAIL check-sustain-bad: check-sustain passed $$fault"; failed=1; continue; fi; \
	  if grep -qE "exit status|not built|figures lines|no verdict" $$copy/check.log; then \
	    echo "FAIL check-sustain-bad: a run did not build or end on $$fault, see $$copy/check.log"; failed=1; continue; fi; \
	  for test in $(SUSTAIN_RUNS); do \
	    runs=$$(ls $$copy/runs/$${test}_*.log | wc -l); \
	    caught=$$(grep -l "BENCH FAIL .*UPDATE_DROPS = [1-9]" $$copy/runs/$${test}_*.log | wc -l); \
	    echo "check-sustain-bad: $$fault: $$caught of $$runs $$test runs dropped hit updates"; \
	  done; \
	  if [ $$(grep -l "BENCH FAIL .*UPDATE_DROPS = [1-9]" $$copy/runs/$${catcher}_*.log 2>/dev/null | wc -l) -eq 0 ]; then \
	    echo "FAIL check-sustain-bad: run $$catcher missed $$fault"; failed=1; \
	  else echo "check-sustain-bad: $$fault caught by run $$catcher"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; echo "check-sustain-bad: every planted fault caught by its run"

# ----------------------------------------------------------------------------
# Steering candidates of C1
# ----------------------------------------------------------------------------

# C0, C1 and the two rejected steering rules (tests/cases/c1_candidate_*.patch
# on a copy of C1's rtl/) run the same bench runs with the rules bound in: the
# workload, allocation and region_burst with the bench's own seeds, and the
# workload and allocation with seeds 1 to 3. The rejected rules steer on other
# terms, so rule steer fails on them and is shown in the table, not judged.
# Any other rule that fails, or a run without its figures, fails the target.
CANDIDATES_DIR   ?= $(BUILD)/c1_candidates
CANDIDATES       := c0 c1 always head_only
CANDIDATE_RUNS   := workload.bench allocation.bench region_burst.bench \
                    workload.1 workload.2 workload.3 allocation.1 allocation.2 allocation.3
CANDIDATE_FILES   = $(patsubst $(C1_DIR)/%,%,$(C1_RTL))


.PHONY: c1-candidates

c1-candidates: c1-copy tests/rules/pfe_internal_rules.sv scripts/candidate_table.py $(wildcard tests/cases/c1_candidate_*.patch)
	@rm -rf $(CANDIDATES_DIR)
	@for candidate in $(filter-out c0 c1,$(CANDIDATES)); do \
	  mkdir -p $(CANDIDATES_DIR)/$$candidate; cp -r $(C1_DIR)/rtl $(CANDIDATES_DIR)/$$candidate/; \
	  patch -p1 -s -d $(CANDIDATES_DIR)/$$candidate --no-backup-if-mismatch < tests/cases/c1_candidate_$$candidate.patch \
	    || { echo "FAIL c1-candidates: c1_candidate_$$candidate.patch does not apply"; exit 1; }; \
	done
	@failed=0; logs=""; for candidate in $(CANDIDATES); do \
	  case $$candidate in \
	    c0) sources="$(RTL) tb/pfe_ref_model.sv tb/pfe_tb.sv"; defines=""; unjudged='^$$' ;; \
	    c1) sources="$(C1_RTL) $(C1_DIR)/tb/pfe_ref_model.sv $(C1_DIR)/tb/pfe_tb.sv"; defines=+define+PFE_C1; unjudged='^$$' ;; \
	    *)  sources="$(addprefix $(CANDIDATES_DIR)/$$candidate/,$(CANDIDATE_FILES)) $(C1_DIR)/tb/pfe_ref_model.sv \
	          $(C1_DIR)/tb/pfe_tb.sv"; defines=+define+PFE_C1; unjudged='^FAIL rule steer' ;; \
	  esac; \
	  mkdir -p $(CANDIDATES_DIR)/$$candidate; \
	  for run in $(CANDIDATE_RUNS); do \
	    test=$${run%.*}; seed=$${run#*.}; log=$(CANDIDATES_DIR)/$$candidate/$$run.log; logs="$$logs $$log"; \
	    echo "$(POPPY) sim $$candidate +test=$$test $$([ $$seed = bench ] || echo +seed=$$seed) > $$log"; \
	    timeout $(RULES_TIMEOUT) $(POPPY) sim $$sources $(SIM_FILES) tests/rules/pfe_internal_rules.sv $$defines --top pfe_tb \
	      --threads $(RULES_THREADS) --build-threads $(RULES_THREADS) +test=$$test $$([ $$seed = bench ] || echo +seed=$$seed) \
	      +period_ns=0.8928 > $$log 2>&1 || { echo "FAIL c1-candidates: simulator failed, see $$log"; failed=1; }; \
	    grep -q "^BENCH PASS" $$log || { echo "FAIL c1-candidates: no BENCH PASS in $$log"; failed=1; }; \
	    grep -q "^PASS causes" $$log || { echo "FAIL c1-candidates: no PASS causes in $$log"; failed=1; }; \
	    grep -E "^FAIL rule" $$log | grep -vE "$$unjudged" && failed=1; \
	    [ $$candidate != c1 ] || grep -q "^PASS rule steer" $$log || { echo "FAIL c1-candidates: no PASS rule steer in $$log"; failed=1; }; \
	    [ $$(grep -c "^CAUSES " $$log) -eq 7 ] || { echo "FAIL c1-candidates: figures missing in $$log"; failed=1; }; \
	  done; \
	done; \
	{ echo "Generated by make c1-candidates from the logs in $(CANDIDATES_DIR), sources of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl eco tb tests || echo ' with local changes')"; \
	  echo; python3 scripts/candidate_table.py $$logs; } > $(CANDIDATES_DIR)/figures.txt || failed=1; \
	cat $(CANDIDATES_DIR)/figures.txt; \
	if [ $$failed -ne 0 ]; then echo "FAIL c1-candidates: see $(CANDIDATES_DIR)"; exit 1; fi
