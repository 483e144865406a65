# Antakya-STE build and checks

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
PYTHON ?= python3

.PHONY: all ci model cases unit unit-datapath unit-periphery unit-tile param bench bench-engine bench-tile \
        coverage coverage-engine coverage-tile mutants mutants-engine mutants-tile early check check-placed-tile \
        signoff signoff-tile signoff-engine views clean

all: tile-place engine-place

include flow/tile/tile.mk
include flow/engine/engine.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk
include flow/checks/checks.mk
include flow/checks/analysis.mk
include flow/checks/integration.mk
include flow/checks/view_check.mk
include flow/views.mk

# reference model and vectors
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# unit benches of the RTL
unit: unit-datapath unit-periphery unit-tile

unit-datapath:
	bash tests/unit/run.sh

unit-periphery:
	bash tests/unit/ste_periphery/run.sh

unit-tile:
	mkdir -p build/unit/ste_tile
	$(MAKE) -C tests/unit/ste_tile BUILD=$(CURDIR)/build/unit/ste_tile

# the engine at N = 6, 7 and 8 outside the sign-off bench
param:
	bash tests/param/run.sh

# Cores of each sign-off run, sized for make ci's schedule below. The engine's mutants spend much
# of their run on one core and used at most ten at -j 15, so 8 leave room for the other steps.
MUTANT_CORES ?= 8
MUTANT_CORES_TILE ?= 3
FUNCTION_CORES ?= 2

# sign-off's function checks on the sources
bench-engine:
	signoff run signoff/engine.toml --only lock,design,bench -j $(FUNCTION_CORES) --out build/ci/engine-bench

bench-tile:
	signoff run signoff/tile.toml --only lock,design,bench -j $(FUNCTION_CORES) --out build/ci/tile-bench

bench: bench-engine bench-tile

mutants-engine:
	signoff run signoff/engine.toml --only mutants -j $(MUTANT_CORES) --out build/ci/engine-mutants

mutants-tile:
	signoff run signoff/tile.toml --only mutants -j $(MUTANT_CORES_TILE) --out build/ci/tile-mutants

mutants: mutants-engine mutants-tile

# sign-off's coverage check, from RTL freeze on
coverage-engine:
	signoff run signoff/engine.toml --only coverage -j $(FUNCTION_CORES) --out build/ci/engine-coverage

coverage-tile:
	signoff run signoff/tile.toml --only coverage -j $(FUNCTION_CORES) --out build/ci/tile-coverage

coverage: coverage-engine coverage-tile

# constraints and taps before routing
early: tile-early engine-early

# placed design against the floorplan and scan targets, legality and supply connection
check-placed-tile: tile-place
	PLACED_ODB=build/tile/results/asap7/tile/base/3_place.odb openroad -exit -no_init scripts/check_placed.tcl

check: tile-check check-placed-tile

# CI
# The steps run side by side, each with its own log in build/ci/logs, and a step waits only for
# the one whose output it reads (check and tile-early read the placed tile). Every step runs,
# and make ci prints the log of each failed step and fails at the end. The steps are listed
# longest first, so that make starts them first. Four run at a time: the tile's flow and the
# engine's mutants, which take about 13 minutes each, and two of the short steps beside them.
CI_LOGS = build/ci/logs
CI_JOBS ?= 4
CI_STEPS = tile-place mutants-engine engine-early mutants-tile unit-tile unit-periphery unit-datapath \
           coverage-engine coverage-tile bench-engine bench-tile model fourstate-rtl check tile-early

ci-step-check ci-step-tile-early: ci-step-tile-place

# A step's own make runs serially (-j1) and stops at its first error (-S), as make ci did when its
# steps ran one after the other.
ci-step-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -S -j1 $* > $(CI_LOGS)/$*.log 2>&1; then \
	  echo "ci: $* passed ($$(( $$(date +%s) - start )) s)"; \
	else \
	  echo "ci: $* FAILED ($$(( $$(date +%s) - start )) s)"; echo $* >> $(CI_LOGS)/failed; exit 1; \
	fi

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS)); status=$$?; \
	for step in $(CI_STEPS); do \
	  if grep -qx $$step $(CI_LOGS)/failed 2>/dev/null; then \
	    echo "==== $$step failed, $(CI_LOGS)/$$step.log:"; cat $(CI_LOGS)/$$step.log; \
	  elif [ ! -f $(CI_LOGS)/$$step.log ]; then \
	    echo "$$step (not run)" >> $(CI_LOGS)/failed; \
	  fi; \
	done; \
	if [ -s $(CI_LOGS)/failed ]; then echo "make ci: failed:"; cat $(CI_LOGS)/failed; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "make ci: failed (make exited with $$status)"; exit 1; fi; \
	echo "make ci: every step passed"

# Full sign-off from the sources: both levels to GDS, the sign-off command at each level, the own
# checks, the hand-off views and the view check. Every step runs, and the target fails at the end if
# any of them failed. A step that cannot run (its level failed to build) counts as failed.
SIGNOFF_DIR = build/signoff
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= 12
SIGNOFF_TILE_JOBS ?= 4
TILE_SIDE_STEPS = scan-tile fourstate-tile-netlist tile-clock tile-check-routed checks-floorplan-tile \
                  checks-slices signoff-views-tile
ENGINE_FLAT_STEPS = checks-flat-timing-func-slow checks-flat-timing-shift-slow checks-flat-timing-func-fast \
                    checks-flat-timing-shift-fast checks-clock-slow checks-clock-fast
ENGINE_SIDE_STEPS = signoff-views-engine scan-engine fourstate-engine-netlist checks-slvt \
                    checks-floorplan-engine integration-layout

signoff-tile: tile-views
	signoff run signoff/tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TILE_JOBS) --out $(SIGNOFF_DIR)/tile

signoff-engine: engine-final tile-views
	signoff run signoff/engine.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/engine

# Each step logs its time and the peak memory of its processes in steps.log. -k, so that one failed
# own check does not stop the others (Engine R2 lost five that way).
signoff-step-%:
	@$(PYTHON) scripts/step_run.py $(SIGNOFF_DIR)/steps.log $* $(MAKE) --no-print-directory -k $* \
	  || echo "$*" >> $(SIGNOFF_DIR)/failed

# Side steps run with a raised OOM score, so that the kernel takes one of them before a sign-off run.
side-step-%:
	@echo 500 > /proc/self/oom_score_adj; $(MAKE) --no-print-directory signoff-step-$*

signoff-tile-side:
	@$(MAKE) --no-print-directory -j 1 $(addprefix side-step-,$(TILE_SIDE_STEPS))

signoff-engine-flat:
	@$(MAKE) --no-print-directory -j 1 $(addprefix side-step-,$(ENGINE_FLAT_STEPS))

signoff-engine-side:
	@$(MAKE) --no-print-directory -j 1 $(addprefix side-step-,$(ENGINE_SIDE_STEPS))

signoff-not-run = for step in $(1); do echo "$$step (not run: $(2) failed)" >> $(SIGNOFF_DIR)/failed; done

# Three phases, each waiting only for what it reads.
# - The tile's flow, with the engine's synthesis beside it (it reads no tile view).
# - The engine's flow on twelve threads, beside the tile's sign-off, the tile's own checks and the
#   tile's views. The engine's power and levels checks read the tile's sign-off run, so that run
#   ends before the engine's starts: with both side by side (Engine R7 from an empty build folder)
#   the engine's power check counted the tiles at their Liberty's power (102.6 mW against 383.0 mW).
# - The engine's sign-off, beside one lane of flat timing and clock sessions and one of the other
#   own checks, the views, the view check and the integration notes' figures, then their power
#   split, which reads the engine's sign-off report. The sign-off's processes held up to 28.2 GB together at 12 jobs and a
#   flat session holds 8.6 GB, so one flat session at a time runs beside it (with three and the
#   tile's sign-off the OOM handler killed it in Engine R7).
signoff:
	@mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_DIR)/failed $(SIGNOFF_DIR)/steps.log
	@$(MAKE) --no-print-directory -j 2 signoff-step-tile-views signoff-step-engine-netlist
	@if grep -qx tile-views $(SIGNOFF_DIR)/failed 2>/dev/null; then \
	  $(call signoff-not-run,engine-final signoff-tile $(TILE_SIDE_STEPS) signoff-engine $(ENGINE_FLAT_STEPS) $(ENGINE_SIDE_STEPS) integration-power,tile-views); \
	else \
	  $(MAKE) --no-print-directory -j 3 signoff-step-engine-final signoff-step-signoff-tile signoff-tile-side; \
	  if grep -qx engine-final $(SIGNOFF_DIR)/failed 2>/dev/null; then \
	    $(call signoff-not-run,signoff-engine $(ENGINE_FLAT_STEPS) $(ENGINE_SIDE_STEPS) integration-power,engine-final); \
	  else \
	    $(MAKE) --no-print-directory -j 3 signoff-step-signoff-engine signoff-engine-flat signoff-engine-side; \
	    $(MAKE) --no-print-directory signoff-step-integration-power; \
	  fi; \
	fi
	@cat $(SIGNOFF_DIR)/steps.log
	@if [ -s $(SIGNOFF_DIR)/failed ]; then echo "make signoff: failed:"; cat $(SIGNOFF_DIR)/failed; exit 1; fi
	@echo "make signoff: every step passed"

clean:
	rm -rf build/ci build/unit
