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
# C1 copy
# ----------------------------------------------------------------------------

# C1 is C0 with the patches of eco/c1 applied to a copy of rtl/ and tb/. The
# copy is made afresh each time, in a folder of its own so that runs side by
# side don't meet, and a file in build/c1 is rewritten only when its content
# changes, so that the stages after it rerun for new content.
C1_DIR     := $(BUILD)/c1
C1_PATCHES := $(sort $(wildcard eco/c1/*.patch))
C1_DESIGN  := eco/c1/design.json
C1_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(C1_DESIGN)"))["files"]))')

HELP_LINES += make c1-copy         C0's RTL and bench with the patches of eco/c1, in $(C1_DIR)
HELP_LINES += make c1-synth        synthesized netlist of C1's RTL in $(C1_DIR)/synth

.PHONY: c1-copy c1-synth

c1-copy:
	@mkdir -p $(C1_DIR)
	@new=$$(mktemp -d $(C1_DIR)/new.XXXXXX) && cp -r rtl tb $$new/ && \
	for patch in $(C1_PATCHES); do \
	  patch -p1 -s -d $$new --no-backup-if-mismatch < $$patch || { echo "FAIL c1-copy: $$patch does not apply"; rm -rf $$new; exit 1; }; \
	done && rsync -rc --delete $$new/rtl $$new/tb $(C1_DIR)/ && rm -rf $$new
	@echo "c1-copy: $(C1_PATCHES) applied in $(C1_DIR)"

c1-synth: c1-copy
	$(MAKE) synth SYNTH_DIR=$(C1_DIR)/synth RTL="$(C1_RTL)"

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
# The internal rules of the RTL, its sign-off run, equivalence proofs and own
# checks all run, whatever the others give, and the target fails if any did.
# SIGNOFF_FLAGS=--record has the runs write runs/signoff.csv after a change
# that moves the main figures.
signoff:
	$(MAKE) synth
	for stepping in $(STEPPINGS); do $(MAKE) STEPPING=$$stepping finish gds views || exit 1; done
	status=0; \
	$(MAKE) check-rules check-rules-bad || status=1; \
	for stepping in $(STEPPINGS); do \
	  signoff run $(SIGNOFF) -D stepping=$$stepping -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/$$stepping || status=1; \
	  $(MAKE) STEPPING=$$stepping equiv equiv-bad || status=1; \
	  $(MAKE) STEPPING=$$stepping checks || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# C1 picture
# ----------------------------------------------------------------------------

# The metal that C1 adds to C0, on M2 to M7 and V1 to V6
C1_PICTURE_LAYERS := 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0

HELP_LINES += make picture-c1      PNG of the metal that C1 adds to C0's final GDS

.PHONY: picture-c1

$(BUILD)/pnr/c1/change.png: $(BUILD)/pnr/c0/final.gds $(BUILD)/pnr/c1/final.gds scripts/patch_picture.py
	timeout 900 $(PYTHON_EXE) scripts/patch_picture.py --old $(BUILD)/pnr/c0/final.gds --new $(BUILD)/pnr/c1/final.gds \
	  --layers $(C1_PICTURE_LAYERS) --out $@

picture-c1: $(BUILD)/pnr/c1/change.png

# ----------------------------------------------------------------------------
# C1 sign-off
# ----------------------------------------------------------------------------

HELP_LINES += make signoff-c1      C1's metal-only layout on C0's final layout, its GDS, mask note and sign-off run, and C1's internal rules

.PHONY: signoff-c1

# C1 starts from C0's final layout, which make signoff builds. C1 is not a
# release: its layout misses setup (Parsnip-PFE Design Plan, section 15.7),
# and signoff/pending lists what stays open.
signoff-c1:
	$(MAKE) c1-synth
	$(MAKE) STEPPING=c1 finish gds
	status=0; \
	$(MAKE) STEPPING=c1 check-rules check-rules-bad || status=1; \
	$(MAKE) STEPPING=c1 check-mask-note check-mask-note-bad || status=1; \
	signoff run signoff/$(TOP)_c1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/c1 || status=1; \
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
CI_C1_JOBS       ?= 3

HELP_LINES += make ci              function checks, synthesis, C0 layout to detailed route and repair, layout sign-off checks, pin comparison with B0, spare cells, equivalence, C1's function checks and its metal-only layout on C0's

.PHONY: ci ci-function ci-place ci-early ci-floorplan ci-finish ci-layout ci-pins ci-spares ci-equiv ci-picture \
        ci-c1-function ci-c1-rules ci-c1-metal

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
# C1's copy is made once before the parallel part, whose rules make it again
# with no change.
ci:
	$(MAKE) c1-copy
	$(MAKE) -j 8 --output-sync=target ci-function ci-early ci-floorplan ci-layout ci-pins ci-spares ci-equiv ci-picture \
	  ci-c1-function ci-c1-rules ci-c1-metal

ci-function:
	signoff run $(SIGNOFF) -D stepping=$(STEPPING) -j $(CI_FUNCTION_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff_ci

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

# C1's function checks run on its patched copy. Its layout is made on C0's
# final layout of this run, and judged for the metal-only change and its
# routing; its timing, which misses, is left to make signoff-c1.
ci-c1-function:
	$(MAKE) c1-copy
	signoff run signoff/$(TOP)_c1.toml -j $(CI_C1_JOBS) --only $(CI_CHECKS),faults --out $(BUILD)/signoff_c1_ci

ci-c1-rules:
	$(MAKE) c1-copy
	$(MAKE) STEPPING=c1 check-rules check-rules-bad

ci-c1-metal: ci-finish
	$(MAKE) STEPPING=c1 finish
	signoff run signoff/$(TOP)_c1.toml -j $(CI_PINS_JOBS) --only frozen,routing --out $(BUILD)/signoff_c1_metal
