# ============================================================================
# pnr.mk
# Layout rules for laypnr, pictures by openroad
# ============================================================================

LAYPNR       ?= laypnr
OPENROAD     ?= openroad
PNR_THREADS  ?= 4
PNR_TIMEOUT  ?= 5400
PNR_DIR      := $(BUILD)/pnr/$(STEPPING)
PNR_NETLIST  ?= $(BUILD)/synth/$(TOP).v
PNR_SDC      ?= constraints/$(TOP)_func.sdc
PNR_PLATFORM := $(FLOW_HOME)/platforms/asap7
PNR_LIBDIR   := $(PNR_PLATFORM)/lib/NLDM
PNR_MACROS   := fakeregfile_64x64 fakeram7_64x28 fakeram_256x64 fakeram_256x128

# Standard cells at SS in every flavour that synthesis offers, then the memories
PNR_LIBS := $(foreach vt,RVT LVT SLVT, \
              $(PNR_LIBDIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(PNR_LIBDIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(PNR_LIBDIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(PNR_LIBDIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
              $(PNR_LIBDIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
            $(foreach macro,$(PNR_MACROS),$(PNR_LIBDIR)/$(macro).lib)

PNR_ENV = DESIGN_NAME=$(TOP) \
          PLATFORM_DIR=$(PNR_PLATFORM) \
          TECH_LEF=$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
          SC_LEF="$(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
          ADDITIONAL_LEFS="$(foreach macro,$(PNR_MACROS),$(PNR_PLATFORM)/lef/$(macro).lef)" \
          LIB_FILES="$(strip $(PNR_LIBS))" \
          MAKE_TRACKS=$(PNR_PLATFORM)/openRoad/make_tracks.tcl \
          SET_RC_TCL=$(PNR_PLATFORM)/setRC.tcl \
          SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
          SDC_FILE=$(PNR_SDC) \
          RESULTS_DIR=$(PNR_DIR) \
          REPORTS_DIR=$(PNR_DIR)/reports

# One stage: laypnr on its script, bounded in threads and time
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "$(LAYPNR) $(1) > $(PNR_DIR)/logs/$(2).log"
	@$(PNR_ENV) timeout $(PNR_TIMEOUT) $(LAYPNR) -threads $(PNR_THREADS) -exit $(1) \
	  > $(PNR_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(PNR_DIR)/logs/$(2).log; exit 1; }
endef

PNR_COMMON := flow/setup.tcl flow/settings.tcl

HELP_LINES += make floorplan       outline, regions and macro columns in $(PNR_DIR)
HELP_LINES += make place           pins, power grid, scan and placement at SS
HELP_LINES += make picture         PNG of the placed layout
HELP_LINES += make check-floorplan placed layout against the floorplan and scan targets
HELP_LINES += make check-floorplan-bad   the same check on a broken copy, which must fail

.PHONY: floorplan pins pdn place picture check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PNR_DIR)/floorplan.odb: $(PNR_NETLIST) flow/floorplan.tcl $(PNR_COMMON)
	$(call pnr_stage,flow/floorplan.tcl,floorplan)
	@cat $(PNR_DIR)/reports/floorplan.rpt

$(PNR_DIR)/pins.odb: $(PNR_DIR)/floorplan.odb flow/pins.tcl $(PNR_COMMON)
	$(call pnr_stage,flow/pins.tcl,pins)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pins.odb flow/pdn.tcl $(PNR_COMMON)
	$(call pnr_stage,flow/pdn.tcl,pdn)

$(PNR_DIR)/placed.odb: $(PNR_DIR)/pdn.odb flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
                       $(PNR_SDC) $(PNR_COMMON)
	$(call pnr_stage,flow/place.tcl,place)
	@cat $(PNR_DIR)/reports/timing_units.rpt $(PNR_DIR)/reports/cells.rpt

$(PNR_DIR)/placed.def: $(PNR_DIR)/placed.odb

floorplan: $(PNR_DIR)/floorplan.odb
pins:      $(PNR_DIR)/pins.odb
pdn:       $(PNR_DIR)/pdn.odb
place:     $(PNR_DIR)/placed.odb

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def flow/picture.tcl
	@echo "$(OPENROAD) flow/picture.tcl > $@"
	@$(PNR_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }

picture: $(PNR_DIR)/placed.png

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

check-floorplan: $(PNR_DIR)/placed.odb
	CHECK_DB=$< timeout 600 $(LAYPNR) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl

# A copy with a pin moved east and a macro turned must fail the check.
check-floorplan-bad: $(PNR_DIR)/placed.odb
	@mkdir -p $(PNR_DIR)/bad
	CHECK_DB=$< BAD_DB=$(PNR_DIR)/bad/placed.odb timeout 600 $(LAYPNR) -threads $(PNR_THREADS) \
	  -exit tests/cases/floorplan_bad.tcl > $(PNR_DIR)/bad/break.log 2>&1
	@if CHECK_DB=$(PNR_DIR)/bad/placed.odb timeout 600 $(LAYPNR) -threads $(PNR_THREADS) \
	    -exit scripts/check_floorplan.tcl > $(PNR_DIR)/bad/check.log 2>&1; then \
	  cat $(PNR_DIR)/bad/check.log; echo "check-floorplan passed a broken layout"; exit 1; fi
	@grep -E "^FAIL" $(PNR_DIR)/bad/check.log
	@grep -q "^FAIL pin sides" $(PNR_DIR)/bad/check.log && grep -q "^FAIL macro orientation" $(PNR_DIR)/bad/check.log \
	  && grep -q "^FAIL scan chains" $(PNR_DIR)/bad/check.log \
	  || { echo "check-floorplan missed a planted fault"; exit 1; }
	@echo "check-floorplan caught the broken layout"
