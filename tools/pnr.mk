# ============================================================================
# pnr.mk
# Layout rules for laypnr, pictures by openroad
# ============================================================================

LAYPNR       ?= laypnr
OPENROAD     ?= openroad
PNR_THREADS  ?= 4
PNR_ROUTE_THREADS ?= 8
PNR_TIMEOUT  ?= 5400
PNR_DIR      := $(BUILD)/pnr/$(STEPPING)
# B0 is laid out from A0's finished netlist and keeps A0's pins. C0 is laid
# out from its own synthesized netlist and keeps B0's pins of release 1.0.
PNR_NETLIST  ?= $(if $(filter b0,$(STEPPING)),$(BUILD)/pnr/a0/final.v,$(BUILD)/synth/$(TOP).v)
PNR_PIN_REFERENCE ?= $(if $(filter b0,$(STEPPING)),$(BUILD)/pnr/a0/pins.def,$(if $(filter c0,$(STEPPING)),flow/b0_pins.def))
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

# The same at FF, for hold from the clock tree on; the memories have one view
PNR_LIBS_FAST := $(foreach vt,RVT LVT SLVT, \
              $(PNR_LIBDIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
              $(PNR_LIBDIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
              $(PNR_LIBDIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
              $(PNR_LIBDIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
              $(PNR_LIBDIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
            $(foreach macro,$(PNR_MACROS),$(PNR_LIBDIR)/$(macro).lib)

PNR_ENV = DESIGN_NAME=$(TOP) STEPPING=$(LAYOUT_STEPPING) PNR_TOOL_SETTINGS=tools/pnr_settings.tcl \
          PLATFORM_DIR=$(PNR_PLATFORM) \
          TECH_LEF=$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
          SC_LEF="$(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
          ADDITIONAL_LEFS="$(foreach macro,$(PNR_MACROS),$(PNR_PLATFORM)/lef/$(macro).lef)" \
          LIB_FILES="$(strip $(PNR_LIBS))" \
          LIB_FILES_FAST="$(strip $(PNR_LIBS_FAST))" \
          MAKE_TRACKS=$(PNR_PLATFORM)/openRoad/make_tracks.tcl \
          SET_RC_TCL=$(PNR_PLATFORM)/setRC.tcl \
          SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
          SDC_FILE=$(PNR_SDC) \
          RESULTS_DIR=$(PNR_DIR) \
          REPORTS_DIR=$(PNR_DIR)/reports \
          $(if $(PNR_PIN_REFERENCE),PIN_REFERENCE_DEF=$(PNR_PIN_REFERENCE))

# One stage: laypnr on its script, bounded in threads (the third argument, else
# PNR_THREADS) and time
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "$(LAYPNR) $(1) > $(PNR_DIR)/logs/$(2).log"
	@$(PNR_ENV) timeout $(PNR_TIMEOUT) $(LAYPNR) -threads $(or $(3),$(PNR_THREADS)) -exit $(1) \
	  > $(PNR_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(PNR_DIR)/logs/$(2).log; exit 1; }
endef

PNR_COMMON := flow/setup.tcl flow/settings.tcl tools/pnr_settings.tcl

HELP_LINES += make floorplan       outline, regions and macro columns in $(PNR_DIR)
HELP_LINES += make place           pins, power grid, scan and placement at SS
HELP_LINES += make cts             clock trees, then setup and hold repair at SS and FF
HELP_LINES += make grouted         global route, congestion and repair on routed estimates
HELP_LINES += make route           detailed route and router DRC count
HELP_LINES += make eco             setup and hold repair on extracted wires, routed again
HELP_LINES += make finish          fill, supply connections, final DEF, netlist and timing
HELP_LINES += make gds             final layout merged with the kit cells into GDS
HELP_LINES += make views           hand-off views in $(BUILD)/views/STEPPING: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, DEF, SDC per mode and corner
HELP_LINES += make picture         PNG of the placed layout
HELP_LINES += make picture-final   PNG of the finished layout
HELP_LINES += make check-floorplan placed layout against the floorplan and scan targets
HELP_LINES += make check-floorplan-bad   the same check on a broken copy, which must fail

.PHONY: floorplan pins pdn place cts grouted route eco finish gds views picture picture-final check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage depends on a stamp that holds the hashes of its inputs, the tool's
# version and the thread count, so it reruns when their content changes and
# never for a date alone.
PNR_TOOL := $(shell $(LAYPNR) --version 2>/dev/null)

define stage_stamp
$(PNR_DIR)/stamps/$(1).sha256: FORCE $(2)
	$$(call content_stamp,$(2),$(PNR_TOOL) threads=$(3))
endef

# An ECO stepping has no stages of its own before its final layout, which
# tools/pnr_eco.mk makes from a 1.0 stepping's.
ifeq ($(ECO_BASE),)
$(eval $(call stage_stamp,floorplan,$(PNR_NETLIST) flow/floorplan.tcl $(PNR_COMMON),$(PNR_THREADS)))
$(eval $(call stage_stamp,pins,$(PNR_DIR)/floorplan.odb flow/pins.tcl $(PNR_PIN_REFERENCE) $(PNR_COMMON),$(PNR_THREADS)))
$(eval $(call stage_stamp,pdn,$(PNR_DIR)/pins.odb flow/pdn.tcl $(PNR_COMMON),$(PNR_THREADS)))
$(eval $(call stage_stamp,place,$(PNR_DIR)/pdn.odb flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_restitch.tcl flow/spare_cells.tcl flow/spare_clocks.tcl \
                                $(PNR_SDC) $(PNR_COMMON),$(PNR_THREADS)))
$(eval $(call stage_stamp,cts,$(PNR_DIR)/placed.odb flow/cts.tcl $(PNR_SDC) $(PNR_COMMON),$(PNR_THREADS)))
$(eval $(call stage_stamp,global_route,$(PNR_DIR)/cts.odb flow/global_route.tcl $(PNR_SDC) $(PNR_COMMON),$(PNR_THREADS)))
$(eval $(call stage_stamp,route,$(PNR_DIR)/grouted.odb flow/route.tcl $(PNR_SDC) $(PNR_COMMON),$(PNR_ROUTE_THREADS)))
$(eval $(call stage_stamp,eco,$(PNR_DIR)/routed.odb flow/eco.tcl $(PNR_SDC) $(PNR_COMMON),$(PNR_ROUTE_THREADS)))
$(eval $(call stage_stamp,finish,$(PNR_DIR)/eco.odb flow/finish.tcl $(PNR_SDC) $(PNR_COMMON),$(PNR_THREADS)))

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/stamps/floorplan.sha256
	$(call pnr_stage,flow/floorplan.tcl,floorplan)
	@cat $(PNR_DIR)/reports/floorplan.rpt

$(PNR_DIR)/pins.odb: $(PNR_DIR)/stamps/pins.sha256
	$(call pnr_stage,flow/pins.tcl,pins)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/stamps/pdn.sha256
	$(call pnr_stage,flow/pdn.tcl,pdn)

$(PNR_DIR)/placed.odb: $(PNR_DIR)/stamps/place.sha256
	$(call pnr_stage,flow/place.tcl,place)
	@cat $(PNR_DIR)/reports/timing_units.rpt $(PNR_DIR)/reports/cells.rpt

$(PNR_DIR)/placed.def: $(PNR_DIR)/placed.odb

$(PNR_DIR)/cts.odb: $(PNR_DIR)/stamps/cts.sha256
	$(call pnr_stage,flow/cts.tcl,cts)
	@cat $(PNR_DIR)/reports/cts_timing.rpt $(PNR_DIR)/reports/cts_cells.rpt

$(PNR_DIR)/grouted.odb: $(PNR_DIR)/stamps/global_route.sha256
	$(call pnr_stage,flow/global_route.tcl,global_route)
	@cat $(PNR_DIR)/reports/global_route_timing.rpt $(PNR_DIR)/reports/global_route_cells.rpt

# Detailed routing and the repair after it run on more threads than the other
# stages.
$(PNR_DIR)/routed.odb: $(PNR_DIR)/stamps/route.sha256
	$(call pnr_stage,flow/route.tcl,route,$(PNR_ROUTE_THREADS))
	@cat $(PNR_DIR)/reports/route_timing.rpt $(PNR_DIR)/reports/route_drc_count.rpt

$(PNR_DIR)/eco.odb: $(PNR_DIR)/stamps/eco.sha256
	$(call pnr_stage,flow/eco.tcl,eco,$(PNR_ROUTE_THREADS))
	@cat $(PNR_DIR)/reports/eco_timing.rpt $(PNR_DIR)/reports/eco_count.rpt

$(PNR_DIR)/final.odb: $(PNR_DIR)/stamps/finish.sha256
	$(call pnr_stage,flow/finish.tcl,finish)
	@cat $(PNR_DIR)/reports/final_timing.rpt $(PNR_DIR)/reports/final_cells.rpt

$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb
	@test -f $@

floorplan: $(PNR_DIR)/floorplan.odb
pins:      $(PNR_DIR)/pins.odb
pdn:       $(PNR_DIR)/pdn.odb
place:     $(PNR_DIR)/placed.odb
cts:       $(PNR_DIR)/cts.odb
grouted:   $(PNR_DIR)/grouted.odb
route:     $(PNR_DIR)/routed.odb
eco:       $(PNR_DIR)/eco.odb
finish:    $(PNR_DIR)/final.odb
endif

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The memories have abstracts only, so their cells stay empty in the GDS.
PYTHON_EXE ?= python3

$(eval $(call stage_stamp,gds,$(PNR_DIR)/final.def scripts/merge_gds.py,1))

$(PNR_DIR)/final.gds: $(PNR_DIR)/stamps/gds.sha256
	@echo "merge_gds.py > $(PNR_DIR)/logs/gds.log"
	@timeout 1800 $(PYTHON_EXE) scripts/merge_gds.py --def $(PNR_DIR)/final.def --top $(TOP) \
	  --tech $(PNR_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(foreach macro,$(PNR_MACROS),$(PNR_PLATFORM)/lef/$(macro).lef) \
	  --gds $(foreach vt,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fake.*' --out $@ > $(PNR_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_DIR)/logs/gds.log

gds: $(PNR_DIR)/final.gds

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def flow/picture.tcl
	@echo "$(OPENROAD) flow/picture.tcl > $@"
	@$(PNR_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }

picture: $(PNR_DIR)/placed.png

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.tcl
	@echo "$(OPENROAD) flow/picture.tcl > $@"
	@$(PNR_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  timeout 900 $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/picture_final.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/picture_final.log; exit 1; }

picture-final: $(PNR_DIR)/final.png

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

check-floorplan: $(PNR_DIR)/placed.odb
	STEPPING=$(LAYOUT_STEPPING) CHECK_DB=$< timeout 600 $(LAYPNR) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl

# A copy with a pin moved east and a macro turned must fail the check.
check-floorplan-bad: $(PNR_DIR)/placed.odb
	@mkdir -p $(PNR_DIR)/bad
	CHECK_DB=$< BAD_DB=$(PNR_DIR)/bad/placed.odb timeout 600 $(LAYPNR) -threads $(PNR_THREADS) \
	  -exit tests/cases/floorplan_bad.tcl > $(PNR_DIR)/bad/break.log 2>&1
	@if STEPPING=$(LAYOUT_STEPPING) CHECK_DB=$(PNR_DIR)/bad/placed.odb timeout 600 $(LAYPNR) -threads $(PNR_THREADS) \
	    -exit scripts/check_floorplan.tcl > $(PNR_DIR)/bad/check.log 2>&1; then \
	  cat $(PNR_DIR)/bad/check.log; echo "check-floorplan passed a broken layout"; exit 1; fi
	@grep -E "^FAIL" $(PNR_DIR)/bad/check.log
	@grep -q "^FAIL pin sides" $(PNR_DIR)/bad/check.log && grep -q "^FAIL macro orientation" $(PNR_DIR)/bad/check.log \
	  && grep -q "^FAIL scan chains" $(PNR_DIR)/bad/check.log \
	  && grep -q "enters its lockup latch from the synchronizer stage" $(PNR_DIR)/bad/check.log \
	  || { echo "check-floorplan missed a planted fault"; exit 1; }
	@echo "check-floorplan caught the broken layout"
