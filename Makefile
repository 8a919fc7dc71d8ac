# Cromarty-VCAT block build
#
# build/ is a scratch folder; every result below is rebuilt from committed
# files. Stages are redone when the content of their inputs changes.

SHELL := /bin/bash
ROOT := $(abspath .)

# LEVEL
# The eleven-member block builds in build/. LEVEL=vcat_sink_twelve builds the
# twelve-member derivative from the same sources, with VCAT_TWELVE defined,
# in build/twelve.
LEVEL ?= vcat_sink
ifeq ($(LEVEL),vcat_sink)
BUILD := build
DESIGN := design.json
MEMBERS := 11
FIGURE_SUFFIX :=
else ifeq ($(LEVEL),vcat_sink_twelve)
BUILD := build/twelve
DESIGN := design_twelve.json
MEMBERS := 12
FIGURE_SUFFIX := _twelve
LAYOUT_SDC := $(BUILD)/layout.sdc
else
$(error LEVEL must be vcat_sink or vcat_sink_twelve)
endif
LEVEL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines", [])))')
CONFIG := signoff/$(LEVEL).toml
LEVELS := vcat_sink vcat_sink_twelve

.PHONY: all ci bench mutants coverage signoff checks model clean handoff

all: handoff

include eco/revb_sources.mk
-include tools/synth.mk
-include tools/layout.mk
-include tools/eco.mk
-include model/model.mk
-include scripts/checks.mk
include tests/late_join/late_join.mk
include tests/known_faults/known_faults.mk

# LAYOUT CONSTRAINTS
# The twelve-member base is laid out with the functional constraints and the
# headroom that revision B's ECO needs after swap control's frame comparison.
# Sign-off, the hand-off views and revision B's own timing read the functional
# constraints alone.
ifeq ($(LEVEL),vcat_sink_twelve)
$(LAYOUT_SDC): constraints/vcat_sink_func.sdc constraints/vcat_sink_twelve_headroom.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(LAYOUT_STAMPS)/inputs.md5: $(LAYOUT_SDC)
endif

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

clean:
	rm -rf $(BUILD)/*

# SPARES AND MASKS
# The reach of the spares and the types left free on revision A's and
# revision B's routed DEF, and the layers in which revision B's GDS differs
# from revision A's. The comparison must fail on a copy of revision A with
# one cell moved.
LAYER_PROPERTIES = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: spares-report eco-layers eco-layers-bad
spares-report: eco
	python3 scripts/spares_report.py $(LAYOUT_RESULTS)/6_final.def "$(LEVEL) revision A" > $(ECO_DIR)/spares.txt
	python3 scripts/spares_report.py $(ECO_RESULTS)/6_final.def "$(LEVEL) revision B" >> $(ECO_DIR)/spares.txt
	cat $(ECO_DIR)/spares.txt

eco-layers: eco
	$(KLAYOUT_PYTHON) scripts/compare_layers.py $(LAYOUT_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  $(LAYER_PROPERTIES) | tee $(ECO_DIR)/layers.txt

eco-layers-bad: final
	$(KLAYOUT_PYTHON) tests/cases/gds_cell_moved.py $(LAYOUT_RESULTS)/6_final.gds $(ECO_DIR)/moved.gds
	! $(KLAYOUT_PYTHON) scripts/compare_layers.py $(LAYOUT_RESULTS)/6_final.gds $(ECO_DIR)/moved.gds \
	  $(LAYER_PROPERTIES) > $(ECO_DIR)/layers_bad.txt
	grep 'FAIL, the files differ below the metal stack' $(ECO_DIR)/layers_bad.txt

# The spares over revision A's routed cells and SRAMs: spread groups in
# blue, the swap group in red, the APB group in amber, ties in white.
.PHONY: spares-figure
spares-figure: final
	python3 scripts/spares_picture.py $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/spares.ppm 800
	mkdir -p doc/figures
	convert $(LAYOUT_DIR)/spares.ppm doc/figures/spares$(FIGURE_SUFFIX).png

# CONTINUOUS INTEGRATION
# The eleven-member block gets the function checks of both revisions, the
# flow through placement with its own checks, the equivalence of the placed
# netlist, the early sign-off run on the placed DEF, the floorplan check and
# the spare check. The twelve-member derivative gets the lock and design
# checks of both revisions, the flow through placement, the early sign-off
# run, the floorplan check and the spare check. Every step runs, and the
# last line counts them.
CI_STEPS = ci-function ci-revb synth ci-place equiv-place early check-floorplan check-floorplan-bad check-spares check-spares-bad \
  checks-fail ci-twelve-design ci-twelve-early ci-twelve-floorplan ci-twelve-spares

ci-twelve-design:
	$(MAKE) --no-print-directory revb-src LEVEL=vcat_sink_twelve
	signoff run signoff/vcat_sink_twelve.toml --only lock,design --out build/twelve/signoff/ci
	signoff run signoff/vcat_sink_twelve_revb.toml --only lock,design --out build/twelve/signoff/ci-revb

ci-twelve-early:
	$(MAKE) --no-print-directory early LEVEL=vcat_sink_twelve

ci-twelve-floorplan:
	$(MAKE) --no-print-directory check-floorplan LEVEL=vcat_sink_twelve

ci-twelve-spares:
	$(MAKE) --no-print-directory check-spares LEVEL=vcat_sink_twelve

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

equiv-place: place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_RESULTS)/3_place.v

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# The whole command on each revision's final layout, one after the other,
# each followed by the project's own checks and the floorplan check on the
# same layout. The clock check reads the parasitics that the command
# extracted. Revision B then gets its changed paths at each corner, the
# spares left free and the layers that differ from revision A. make release
# runs the same with the release bars.
SIGNOFF_DIR = $(BUILD)/signoff/$(LEVEL)
SIGNOFF_DIR_REVB = $(BUILD)/signoff/$(LEVEL)_revb
SIGNOFF_FLAGS ?=

# Both levels, the eleven-member block first.
.PHONY: release checks-revb signoff-level
signoff:
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level || status=1; \
	done; \
	exit $$status

signoff-level: final eco
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR); status=$$?; \
	$(MAKE) --no-print-directory checks CLOCK_PARASITICS=$(SIGNOFF_DIR)/parasitics || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	signoff run $(REVB_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR_REVB) || status=1; \
	$(MAKE) --no-print-directory checks-revb || status=1; \
	$(MAKE) --no-print-directory check-floorplan-revb || status=1; \
	$(MAKE) --no-print-directory eco-paths ECO_PARASITICS=$(SIGNOFF_DIR_REVB)/parasitics || status=1; \
	$(MAKE) --no-print-directory spares-report eco-layers || status=1; \
	exit $$status

# The hand-off views of both revisions of both levels, each level in its own
# build folder.
handoff:
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; \
	done

# A release compares its figures with runs/signoff.csv, which runs of our own
# write beforehand (the sign-off command refuses --record with --release).
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# Revision B's checks read its own RTL, netlist and layout.
checks-revb: eco
	$(MAKE) --no-print-directory checks CHECKS_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(BUILD)/checks_revb \
	  RESET4_RTL="$(ECO_RTL)" SLVT_INPUTS="$(ECO_NETLIST) $(ECO_RESULTS)/6_final.def" \
	  CLOCK_PARASITICS=$(SIGNOFF_DIR_REVB)/parasitics
