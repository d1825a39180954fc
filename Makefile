# ============================================================================
# Makefile
# Build and check targets of pfe
# ============================================================================

SHELL    := /bin/bash
TOP      := pfe
BUILD    := build
STEPPING ?= c0
SIGNOFF  := signoff/$(TOP).toml
CORES    ?= 4

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Release 1.0 (A0, B0) and release 1.1 (A0E1, B0E1) are rebuilt from the
# commits that signed them off. This commit holds C0's RTL, so a layout of
# those steppings made here would not be the released one.
RELEASE_1_0 := a0 b0
RELEASE_1_1 := a0e1 b0e1
ifneq ($(filter $(RELEASE_1_0),$(STEPPING)),)
$(error STEPPING=$(STEPPING) is a stepping of release 1.0: build it from commit 1b2c265 (run F13), not from C0's sources)
endif
ifneq ($(filter $(RELEASE_1_1),$(STEPPING)),)
$(error STEPPING=$(STEPPING) is a stepping of release 1.1: build it from commit d3fbebe (run F12), not from C0's sources)
endif

# C1 was a metal-only trial on the final layout of release 2.0's C0, whose
# digest its stage checks. That layout is not the one that this commit
# builds, so C1 and its checks are built from commit d8774cd.
C1_COMMIT  := d8774cd
C1_TARGETS := c1-copy c1-synth c1-candidates signoff-c1 picture-c1 check-mask-note check-mask-note-bad metal-budget
ifneq ($(filter c1,$(STEPPING))$(filter $(C1_TARGETS),$(MAKECMDGOALS)),)
$(error C1 starts from release 2.0's C0 layout: build it from commit $(C1_COMMIT), not from these sources)
endif

# ECO 1 steppings are laid out by a script on the final layout of a 1.0
# stepping, and C1 by a metal-only change on C0's final layout. The layout
# and check scripts read the settings of the stepping that they start from.
ECO_STEPPINGS   := a0e1 b0e1
METAL_BASE      := $(if $(filter c1,$(STEPPING)),c0)
ECO_BASE        := $(or $(patsubst %e1,%,$(filter $(ECO_STEPPINGS),$(STEPPING))),$(METAL_BASE))
LAYOUT_STEPPING := $(or $(ECO_BASE),$(STEPPING))
ECO1_DIR        := $(BUILD)/eco1
ECO1_RTL        := $(addprefix $(ECO1_DIR)/,$(RTL))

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
	signoff run $(SIGNOFF) -D stepping=$(STEPPING) -j $(CORES) --only design,bench --out $(BUILD)/signoff_bench

PLACED_DEF  ?= $(BUILD)/pnr/$(STEPPING)/placed.def
EARLY_INPUT  = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF) -D stepping=$(STEPPING) -j $(CORES) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early

# ----------------------------------------------------------------------------
# ECO 1
# ----------------------------------------------------------------------------

# ECO 1 patched release 1.0's RTL and bench (eco/) into a copy that the ECO
# 1 checks, proofs and internal rules read. The patches apply to release 1.0's
# sources, which C0's sources replace, so the copy is not made here and every
# target that reads it stops with the commit to build it from.
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO1_SIGNOFF  := signoff/$(TOP)_eco1.toml

HELP_LINES += make eco1-copy       stops: release 1.1 and its patched copy are built from commit d3fbebe

.PHONY: eco1-copy eco1-sim eco1-synth equiv-eco1 equiv-eco1-b0 equiv-eco1-bad check-release

$(ECO1_DIR)/copied eco1-copy eco1-sim eco1-synth equiv-eco1 equiv-eco1-b0 equiv-eco1-bad check-release:
	@echo "$@: ECO 1 patches release 1.0's sources; build release 1.1 from commit d3fbebe (run F12)"
	@exit 1

# ----------------------------------------------------------------------------
# C0 pins
# ----------------------------------------------------------------------------

# C0 keeps B0's outline and pins of release 1.0. flow/b0_pins.def holds them,
# written from B0's released final DEF, which must hash as released. Release
# 1.0 builds it as build/pnr/b0/final.def (make signoff of commit 1b2c265).
B0_RELEASE_DEF ?= $(BUILD)/pnr/b0/final.def

HELP_LINES += make pins-c0         flow/b0_pins.def from B0's released final DEF (B0_RELEASE_DEF), checked against its digest

.PHONY: pins-c0
pins-c0:
	python3 scripts/pin_def.py --def $(B0_RELEASE_DEF) \
	  --digest $$(awk '$$2 == "build/pnr/b0/final.def" {print $$1}' eco/release_1.0_layouts.sha256) \
	  --name "B0's final DEF of release 1.0 (build/pnr/b0/final.def)" --out flow/b0_pins.def

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

STEPPINGS     ?= c0

HELP_LINES += make signoff         every stage to GDS and the hand-off views of each stepping, its sign-off run, the equivalence proofs and the own checks

.PHONY: signoff

# Each stepping of STEPPINGS is laid out from synthesis to GDS and its views.
# The internal rules and the sustained rate of the RTL, its sign-off run,
# equivalence proofs and own checks all run, whatever the others give, and
# the target fails if any did.
# SIGNOFF_FLAGS=--record has the runs write runs/signoff.csv after a change
# that moves the main figures.
signoff:
	$(MAKE) synth
	for stepping in $(STEPPINGS); do $(MAKE) STEPPING=$$stepping finish gds views || exit 1; done
	status=0; \
	$(MAKE) check-rules check-rules-bad || status=1; \
	$(MAKE) check-sustain check-sustain-bad || status=1; \
	for stepping in $(STEPPINGS); do \
	  signoff run $(SIGNOFF) -D stepping=$$stepping -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/$$stepping || status=1; \
	  $(MAKE) STEPPING=$$stepping equiv equiv-bad || status=1; \
	  $(MAKE) STEPPING=$$stepping checks || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_CHECKS        ?= lock,design,bench,mutants,coverage
CI_LAYOUT_CHECKS ?= placement,macros,grid,routing,slack
CI_FUNCTION_JOBS ?= 4
CI_EARLY_JOBS    ?= 3
CI_LAYOUT_JOBS   ?= 8
CI_PINS_JOBS     ?= 2

HELP_LINES += make ci              function checks, sustained rate, synthesis, C0 layout to detailed route and repair, layout sign-off checks, pin comparison with B0, spare cells, equivalence

.PHONY: ci ci-function ci-sustain ci-place ci-early ci-floorplan ci-finish ci-layout ci-pins ci-spares ci-equiv ci-picture

# The early run fails on an unconstrained endpoint or a constraint that
# matches nothing, and the layout checks on an illegal macro, an unconnected
# supply, an unrouted net, a router violation or negative slack, unless
# signoff/pending lists it. The constraint checks are not repeated on the
# routed layout, where they took an hour.
#
# The function checks run beside the layout, the early run and the floorplan
# checks beside the stages after placement, and equivalence, the pin
# comparison with B0 and the spare cell check beside the layout checks, each
# on its own share of the cores. The side runs take the finished stages as
# they stand (-o), so that no two of them check the same stamps.
CI_DONE_PLACE  = -o $(SYNTH_NETLIST) -o $(PNR_DIR)/placed.odb
CI_DONE_FINISH = $(CI_DONE_PLACE) -o $(PNR_DIR)/final.odb
ci:
	$(MAKE) -j 8 --output-sync=target ci-function ci-sustain ci-early ci-floorplan ci-layout ci-pins ci-spares ci-equiv \
	  ci-picture

ci-function:
	signoff run $(SIGNOFF) -D stepping=$(STEPPING) -j $(CI_FUNCTION_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff_ci

ci-sustain:
	$(MAKE) check-sustain check-sustain-bad

ci-place:
	$(MAKE) synth
	$(MAKE) place

ci-early: ci-place
	$(MAKE) early CORES=$(CI_EARLY_JOBS) $(CI_DONE_PLACE)

ci-floorplan: ci-place
	$(MAKE) check-floorplan $(CI_DONE_PLACE)
	$(MAKE) check-floorplan-bad $(CI_DONE_PLACE)

ci-finish: ci-place
	$(MAKE) finish -o $(SYNTH_NETLIST)

ci-layout: ci-finish
	signoff run $(SIGNOFF) -D stepping=$(STEPPING) -j $(CI_LAYOUT_JOBS) --only $(CI_LAYOUT_CHECKS) --out $(BUILD)/signoff_layout

# The frozen check compares C0's final DEF with B0's outline and pins.
ci-pins: ci-finish
	signoff run $(SIGNOFF) -D stepping=$(STEPPING) -j $(CI_PINS_JOBS) --only frozen --out $(BUILD)/signoff_pins

ci-spares: ci-finish
	$(MAKE) check-spares check-spares-bad $(CI_DONE_FINISH)

ci-equiv: ci-finish
	$(MAKE) equiv $(CI_DONE_FINISH)

ci-picture: ci-finish
	$(MAKE) picture $(CI_DONE_FINISH)
