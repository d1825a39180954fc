# ============================================================================
# views.mk
# Hand-off views of each stepping
# ============================================================================

# Each corner's timing model is written in a session of its own.
VIEWS_DIR := $(BUILD)/views/$(STEPPING)

$(VIEWS_DIR)/manifest.txt: $(PNR_DIR)/stamps/views.sha256
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	@for corner in SS TT FF; do \
	  echo "$(LAYPNR) flow/views.tcl $$corner > $(VIEWS_DIR)/logs/views_$$corner.log"; \
	  $(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner timeout 1800 $(LAYPNR) -threads $(PNR_THREADS) \
	    -exit flow/views.tcl > $(VIEWS_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	@cp $(PNR_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	@cp $(PNR_DIR)/final.v $(VIEWS_DIR)/$(TOP).v
	@cp $(PNR_DIR)/final.spef $(VIEWS_DIR)/$(TOP).spef
	@cp $(PNR_DIR)/final.def $(VIEWS_DIR)/$(TOP).def
	@cp constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc $(VIEWS_DIR)/
	@cd $(VIEWS_DIR) && sha256sum $(TOP).gds $(TOP).lef $(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib \
	  $(TOP).v $(TOP).spef $(TOP).def $(TOP)_func.sdc $(TOP)_shift.sdc > manifest.txt
	@cat $@

views: $(VIEWS_DIR)/manifest.txt

