# ============================================================================
# Makefile
# Build and check targets of pfe
# ============================================================================

SHELL    := /bin/bash
TOP      := pfe
BUILD    := build
STEPPING ?= a0
SIGNOFF  := signoff/$(TOP).toml
CORES    ?= 4

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DELETE_ON_ERROR:
.PHONY: help synth sim early FORCE

help:
	@echo "make synth           synthesized netlist, cell counts and timing in $(BUILD)/synth"
	@echo "make sim             the testbench through sign-off's design and bench checks"
	@echo "make early           constraints and taps on PLACED_DEF if it exists, else on the netlist"
	@echo '$(subst ','"'"',$(HELP_LINES))' | sed -e 's/^ *//' -e 's/ make /\nmake /g'
	@echo "variables            STEPPING=$(STEPPING) CORES=$(CORES)"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs or settings changes, so
# a stage that depends on it reruns for new content and never for a new date.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------

include $(wildcard tools/*.mk)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

sim:
	signoff run $(SIGNOFF) -j $(CORES) --only design,bench --out $(BUILD)/signoff_bench

PLACED_DEF  ?= $(BUILD)/pnr/$(STEPPING)/placed.def
EARLY_INPUT  = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF) -j $(CORES) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 4

HELP_LINES += make signoff         every stage to GDS, the whole sign-off run and the own checks

.PHONY: signoff

# The sign-off run and the own checks both run, whatever the first gives, and
# the target fails if either did.
signoff:
	$(MAKE) synth
	$(MAKE) gds
	status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_CHECKS        ?= lock,design,bench,mutants,coverage
CI_LAYOUT_CHECKS ?= placement,macros,grid,routing,slack

HELP_LINES += make ci              function checks, synthesis, layout to detailed route, layout sign-off checks, equivalence

.PHONY: ci

# The early run fails on an unconstrained endpoint or a constraint that
# matches nothing, and the layout checks on an illegal macro, an unconnected
# supply, an unrouted net, a router violation or negative slack, unless
# signoff/pending lists it. The constraint checks are not repeated on the
# routed layout, where they took an hour.
ci:
	signoff run $(SIGNOFF) -j $(CORES) --only $(CI_CHECKS) --out $(BUILD)/signoff_ci
	$(MAKE) synth
	$(MAKE) finish
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	signoff run $(SIGNOFF) -j $(CORES) --only $(CI_LAYOUT_CHECKS) --out $(BUILD)/signoff_layout
	$(MAKE) equiv
	$(MAKE) picture
