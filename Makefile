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

# ECO 1 steppings are laid out by a script on the final layout of a 1.0
# stepping, whose settings the layout and check scripts read.
ECO_STEPPINGS   := a0e1 b0e1
ECO_BASE        := $(patsubst %e1,%,$(filter $(ECO_STEPPINGS),$(STEPPING)))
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
	signoff run $(SIGNOFF) -j $(CORES) --only design,bench --out $(BUILD)/signoff_bench

PLACED_DEF  ?= $(BUILD)/pnr/$(STEPPING)/placed.def
EARLY_INPUT  = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF) -j $(CORES) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early

# ----------------------------------------------------------------------------
# ECO 1
# ----------------------------------------------------------------------------

# Release 1.0's RTL, bench, models, constraints and layout flow stay as they
# are. ECO 1's changes to RTL, bench and reference model are patches in eco/,
# applied to a copy in ECO1_DIR, which eco/design.json names.
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES  := $(sort $(wildcard rtl/*.v tb/*.sv))
ECO1_SIGNOFF  := signoff/$(TOP)_eco1.toml

HELP_LINES += make eco1-copy       release 1.0 RTL and bench with the patches of eco/ applied, in $(ECO1_DIR)
HELP_LINES += make eco1-sim        the patched copy's testbench through sign-off's design and bench checks
HELP_LINES += make check-release   release 1.0 sources, and each built 1.0 final DEF, against their digests in eco/

HELP_LINES += make eco1-synth      the patched copy synthesized in $(ECO1_DIR)/synth
HELP_LINES += make equiv-eco1      prove a0e1's final netlist equal to the patched copy's synthesized netlist and RTL
HELP_LINES += make equiv-eco1-b0   prove b0e1's final netlist equal to a0e1's
HELP_LINES += make equiv-eco1-bad  the released A0 netlist and netlists with one changed gate against them, which must fail

.PHONY: eco1-copy eco1-sim eco1-synth equiv-eco1 equiv-eco1-b0 equiv-eco1-bad check-release

$(ECO1_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO1_SOURCES) $(ECO1_PATCHES),patch -p1)

$(ECO1_DIR)/copied: $(ECO1_DIR)/inputs.sha256
	@rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	@mkdir -p $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	@cp $(filter rtl/%,$(ECO1_SOURCES)) $(ECO1_DIR)/rtl/
	@cp $(filter tb/%,$(ECO1_SOURCES)) $(ECO1_DIR)/tb/
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 -s -d $(ECO1_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

eco1-copy: $(ECO1_DIR)/copied

# Synthesis and the equivalence proofs of the patched copy reuse the rules of
# release 1.0, with the copy's RTL, netlist and folders.
ECO1_MAKE = $(MAKE) --no-print-directory RTL="$(ECO1_RTL)" SYNTH_DIR=$(ECO1_DIR)/synth EQUIV_DIR=$(BUILD)/equiv/eco1

eco1-synth: $(ECO1_DIR)/copied
	$(ECO1_MAKE) synth

equiv-eco1: eco1-synth
	$(ECO1_MAKE) STEPPING=a0e1 equiv

equiv-eco1-b0:
	$(ECO1_MAKE) STEPPING=b0e1 equiv-b0 EQUIV_A0_NETLIST=$(BUILD)/pnr/a0e1/final.v EQUIV_B0_PNR=$(BUILD)/pnr/b0e1

equiv-eco1-bad: eco1-synth
	$(ECO1_MAKE) STEPPING=a0e1 equiv-unpatched equiv-bad
	$(ECO1_MAKE) STEPPING=b0e1 equiv-b0-bad EQUIV_A0_NETLIST=$(BUILD)/pnr/a0e1/final.v EQUIV_B0_PNR=$(BUILD)/pnr/b0e1

eco1-sim: $(ECO1_DIR)/copied
	signoff run $(ECO1_SIGNOFF) -j $(CORES) --only design,bench --out $(BUILD)/signoff_eco1_bench

# The sources of release 1.0 must hash as listed. A final DEF of a 1.0
# stepping, once built, must hash as doc/release.rst gives it, so that ECO 1
# starts from the released layout.
RELEASE_CHECKED ?= a0 b0

check-release:
	sha256sum --check --quiet --strict eco/release_1.0_sources.sha256
	@for stepping in $(RELEASE_CHECKED); do \
	  if [ -f $(BUILD)/pnr/$$stepping/final.def ]; then \
	    grep " build/pnr/$$stepping/final.def$$" eco/release_1.0_layouts.sha256 \
	      | sed 's| build/| $(BUILD)/|' | sha256sum --check --strict || exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

STEPPINGS     ?= a0e1 b0e1

HELP_LINES += make signoff         every stage to GDS and the hand-off views of each stepping, its sign-off run and the own checks

.PHONY: signoff


# The ECO steppings of STEPPINGS are signed off with their own configuration.
# Release 1.0's A0 and B0 are laid out first, B0 from A0's final netlist, and
# their final DEFs must hash as released before ECO 1 starts from them. The
# 1.0 steppings of STEPPINGS also get their GDS and views. The patched copy's
# internal rules are checked once for the ECO steppings. Each stepping's
# sign-off run and own checks all run, whatever the others give, and the
# target fails if any did. SIGNOFF_FLAGS=--record has the runs write
# runs/signoff.csv after a change that moves the main figures.
signoff:
	$(MAKE) synth
	sha256sum --check --quiet --strict eco/release_1.0_sources.sha256
	for stepping in a0 b0; do \
	  $(MAKE) STEPPING=$$stepping finish $$(echo " $(STEPPINGS) " | grep -q " $$stepping " && echo gds views) || exit 1; \
	done
	$(MAKE) check-release
	$(if $(filter $(ECO_STEPPINGS),$(STEPPINGS)),$(MAKE) eco1-synth)
	for stepping in $(filter $(ECO_STEPPINGS),$(STEPPINGS)); do $(MAKE) STEPPING=$$stepping gds views || exit 1; done
	status=0; \
	$(if $(filter $(ECO_STEPPINGS),$(STEPPINGS)),$(MAKE) check-rules check-rules-bad || status=1;) \
	for stepping in $(STEPPINGS); do \
	  config=$(SIGNOFF); \
	  case " $(ECO_STEPPINGS) " in *" $$stepping "*) config=$(ECO1_SIGNOFF);; esac; \
	  signoff run $$config -D stepping=$$stepping -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/$$stepping || status=1; \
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

HELP_LINES += make ci              function checks, synthesis, A0 and B0 layout to detailed route, layout sign-off checks, equivalence, ECO 1 on A0

.PHONY: ci ci-function ci-place ci-early ci-floorplan ci-finish ci-layout ci-equiv ci-picture
.PHONY: ci-b0-place ci-b0-floorplan ci-b0-finish ci-b0-pins ci-b0-equiv

# The early run fails on an unconstrained endpoint or a constraint that
# matches nothing, and the layout checks on an illegal macro, an unconnected
# supply, an unrouted net, a router violation or negative slack, unless
# signoff/pending lists it. The constraint checks are not repeated on the
# routed layout, where they took an hour.
#
# The function checks run beside the layout, the early run and the floorplan
# checks beside the stages after placement, and equivalence beside the layout
# checks, each on its own share of the cores. The side runs take the finished
# stages as they stand (-o), so that no two of them check the same stamps.
CI_DONE_PLACE  = -o $(SYNTH_NETLIST) -o $(PNR_DIR)/placed.odb
CI_DONE_FINISH = $(CI_DONE_PLACE) -o $(PNR_DIR)/final.odb
ci:
	$(MAKE) -j 5 --output-sync=target ci-function ci-early ci-floorplan ci-layout ci-equiv ci-picture \
	  ci-b0-floorplan ci-b0-equiv ci-b0-pins ci-eco1-bench ci-eco1-equiv

ci-function:
	signoff run $(SIGNOFF) -j $(CI_FUNCTION_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff_ci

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
	signoff run $(SIGNOFF) -j $(CI_LAYOUT_JOBS) --only $(CI_LAYOUT_CHECKS) --out $(BUILD)/signoff_layout

ci-equiv: ci-finish
	$(MAKE) equiv $(CI_DONE_FINISH)

ci-picture: ci-finish
	$(MAKE) picture $(CI_DONE_FINISH)

# ----------------------------------------------------------------------------
# Continuous integration of ECO 1
# ----------------------------------------------------------------------------

# The patched copy's bench and its internal rules run beside the layout. ECO 1
# then patches A0's routed layout as soon as it is finished and found equal to
# the released one, which takes under a minute, and its netlist is proved
# equal to the patched RTL. The stage fails CI on a router violation that it
# left.
CI_ECO1_JOBS ?= 2

.PHONY: ci-eco1-bench ci-eco1-layout ci-eco1-equiv

ci-eco1-bench: $(ECO1_DIR)/copied
	signoff run $(ECO1_SIGNOFF) -j $(CI_ECO1_JOBS) --only lock,design,bench --out $(BUILD)/signoff_ci_eco1
	$(MAKE) check-rules check-rules-bad

ci-eco1-layout: ci-finish
	$(MAKE) check-release RELEASE_CHECKED=a0
	$(MAKE) STEPPING=a0e1 finish
	@grep -q "^Router violations 0$$" $(BUILD)/pnr/a0e1/reports/eco1_count.rpt \
	  || { echo "ECO 1 left router violations on a0e1"; exit 1; }

ci-eco1-equiv: ci-eco1-layout
	$(MAKE) equiv-eco1

# ----------------------------------------------------------------------------
# Continuous integration of B0
# ----------------------------------------------------------------------------

# B0 is laid out from A0's final netlist and pins, so it follows A0's finish.
# It also waits for the function checks, the early run and A0's equivalence,
# which are done by then, and takes their cores beside A0's layout checks: the
# B0 stages run on 4 threads and 8 for routing, as outside CI, so that CI
# builds the same B0 layout. A0's files have no rule under STEPPING=b0, so no
# B0 step can start an A0 stage.
CI_B0_PNR         = $(BUILD)/pnr/b0
CI_B0_DONE_PLACE  = -o $(CI_B0_PNR)/placed.odb
CI_B0_DONE_FINISH = $(CI_B0_DONE_PLACE) -o $(CI_B0_PNR)/final.odb

ci-b0-place: ci-finish ci-function ci-early ci-equiv
	$(MAKE) STEPPING=b0 place

ci-b0-floorplan: ci-b0-place
	$(MAKE) STEPPING=b0 check-floorplan $(CI_B0_DONE_PLACE)

ci-b0-finish: ci-b0-place
	$(MAKE) STEPPING=b0 finish $(CI_B0_DONE_PLACE)

# The frozen check compares B0's final DEF with A0's: logic, pins and pin
# order on the west, north and south edges. It is run by hand and stays out of
# ci until it passes on B0.
ci-b0-pins: ci-b0-finish
	signoff run $(SIGNOFF) -D stepping=b0 -j $(CI_PINS_JOBS) --only frozen --out $(BUILD)/signoff_b0_pins

ci-b0-equiv: ci-b0-finish
	$(MAKE) STEPPING=b0 equiv-b0 $(CI_B0_DONE_FINISH)
